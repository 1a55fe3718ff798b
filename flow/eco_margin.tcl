# ======================================================================
# eco_margin.tcl  Setup slack kept for the variance-floor change
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [setting MARGIN_STAGE close]
load_stage $stage
set clock_tree_built 1
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]
if {$stage in {route close final}} {
    set parasitics [expr {$stage eq "route" ? "route" : "close"}]
    foreach corner {slow fast} {
        foreach {mode sdc} $flow_modes {
            read_spef -corner ${mode}_$corner [file join [stage_dir $parasitics] $corner.spef]
        }
    }
} else {
    estimate_parasitics -placement
}

# The floor compares S through the leading-zero count and clamps the
# reciprocal's output, so it needs slack into and out of the first stage
# and out of the result and zero-count registers. Only paths between
# registers count: a chain that ends at one of these registers also
# drives its scan_out port, a path that the floor leaves alone.
set least [setting ECO_MARGIN_NS 3.0]
set registers [all_registers -data_pins]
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
    set ends [expr {$direction eq "-from" ? [list -to $registers] : {}}]
    set path [lindex [find_timing_paths $direction $pins {*}$ends -scenes [lindex $flow_modes 0]_slow] 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= $least ? "PASS" : "FAIL"}]
    puts [format "%s %-30s %7.3f ns, at least %.1f ns, stage %s" $verdict $name $slack $least $stage]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
# ----------------------------------------------------------------------
# Ungated sequencer leaf
# ----------------------------------------------------------------------
# The sticky full-scale flag joins a leaf of the sequencer that no clock
# gate drives, so it sees every cycle. The leaf is traced back through
# the tree's buffers and inverters to the clock port.
proc leaf_is_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|clkbuf|clkinv)} $master]} {
            return 0
        }
        set input [$driver getFirstInput]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set block [ord::get_db_block]
set leaf_unit [setting ECO_LEAF_UNIT u_sequencer]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $leaf_unit.* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    dict incr leaves [[$clock getNet] getName]
}
set ungated {}
dict for {name count} $leaves {
    if {[leaf_is_ungated [$block findNet $name]]} {
        lappend ungated [list $name $count]
    }
}
if {[llength $ungated]} {
    set best [lindex [lsort -integer -decreasing -index 1 $ungated] 0]
    puts [format "PASS %-30s %d of %d leaves, largest %s with %d flops, stage %s" \
        "ungated $leaf_unit leaf" [llength $ungated] [dict size $leaves] {*}$best $stage]
} else {
    puts [format "FAIL %-30s none of %d leaves, stage %s" \
        "ungated $leaf_unit leaf" [dict size $leaves] $stage]
    incr failed
}

if {$failed} {
    error "eco margin: $failed of 4 checks failed"
}
