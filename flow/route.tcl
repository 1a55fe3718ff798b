# ======================================================================
# route.tcl  Global route, repair, antennas and detailed route
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set reports [file join [stage_dir route] reports]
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
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------
# Overflow left by the global router is judged by the detailed router,
# whose violations are the measure that counts.
global_route -allow_congestion -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing

# Nets that repair touches are routed again when the edits end
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
detailed_route -output_drc [file join $reports drc.rpt] -verbose 1 -droute_time_limit $route_time_limit
check_antennas -report_file [file join $reports antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage route

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
# Extraction keeps its result where routing left shorts, so that timing
# is still reported. The stage then fails on the router's violations.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $corner_rules $corner] -allow_connection_faults
    set spef [file join [stage_dir route] $corner.spef]
    write_spef $spef
    foreach {mode sdc} $flow_modes {
        read_spef -corner ${mode}_$corner $spef
    }
}
report_stage route

set drc [open [file join $reports drc.rpt]]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
write_text [file join $reports violations.rpt] "router violations $violations"
if {$violations > 0} {
    error "route: $violations violations left by the router"
}
