# ======================================================================
# finish.tcl  Fill, supply connections and final views
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]

set clock_tree_built 1
load_stage close

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
fill_rows
global_connect
check_placement

foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_stage final
write_verilog [file join [stage_dir final] final.v]
write_verilog -include_pwr_gnd [file join [stage_dir final] final_pg.v]
foreach corner {slow fast} {
    set spef [file join [stage_dir close] $corner.spef]
    foreach {mode sdc} $flow_modes {
        read_spef -corner ${mode}_$corner $spef
    }
}
# Port budgets take their reference from the extracted tree
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]
report_stage final
