# ======================================================================
# groute.tcl  Global route, timing repair and antennas
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set reports [file join [stage_dir groute] reports]
file mkdir $reports

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Signals stay on met1 to met4 under the top's met5 grid. The lower
# layers are held back from the global router, which leaves the detailed
# router room at the SRAM pin rows and the channel mouths.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Nets that repair touches are routed again when the edits end
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------
balance_clock_branches
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
save_stage groute
