# ======================================================================
# eco_margin.tcl  Setup slack kept for the variance-floor change
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [setting MARGIN_STAGE cts]
load_stage $stage
set clock_tree_built 1
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]
if {$stage in {route final}} {
    foreach corner {slow fast} {
        foreach {mode sdc} $flow_modes {
            read_spef -corner ${mode}_$corner [file join [stage_dir route] $corner.spef]
        }
    }
} else {
    estimate_parasitics -placement
}

# The floor compares S through the leading-zero count and clamps the
# reciprocal's output, so it needs slack into and out of the first stage
# and out of the result and zero-count registers.
set least [setting ECO_MARGIN_NS 3.0]
set groups [list \
    "into the first stage"           -to   [get_pins -hierarchical {u_recip.variance*/D}] \
    "out of the first stage"         -from [get_pins -hierarchical {u_recip.variance*/CLK}] \
    "out of result and zero count"   -from [get_pins -hierarchical {u_recip.estimate*/CLK u_recip.zeros*/CLK}]]

set failed 0
foreach {name direction pins} $groups {
    if {![llength $pins]} {
        puts "FAIL $name: no register pins found"
        incr failed
        continue
    }
    set path [lindex [find_timing_paths $direction $pins -scenes [lindex $flow_modes 0]_slow] 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= $least ? "PASS" : "FAIL"}]
    puts [format "%s %-30s %7.3f ns, at least %.1f ns, stage %s" $verdict $name $slack $least $stage]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
if {$failed} {
    error "eco margin: $failed of 3 groups below $least ns"
}
