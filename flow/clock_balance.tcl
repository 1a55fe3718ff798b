# ======================================================================
# clock_balance.tcl  Branch balance of clk on the global routes
# ======================================================================

# The tree stage balances clk on its own global routes, but the global
# route after timing repair leads some trunk nets another way, and whole
# halves of the tree then arrive earlier or later. The routed arrivals
# follow this stage's global routes to within about 0.1 ns at a tap, so
# the branches are balanced again here, before detailed routing. A branch
# is a cell whose output drives the middle or leaf buffers of a local
# tree: a tap, a middle buffer, a gate kept whole or an end of a gate's
# own trunk.

set clock_balance_rounds 3
set clock_balance_ladders [list \
    [list sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16] \
    [list sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16]]

proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc balance_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set net [balance_output $inst]
        if {$net eq "" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {_(?:net|tree)_(?:mid|leaf)[0-9]*_[0-9]+$} [[$iterm getInst] getName]]} {
                lappend branches $inst
                break
            }
        }
    }
    return $branches
}

# Register and SRAM clock pins below a net, through the tree's cells;
# antenna diodes are no sinks
proc balance_sinks {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set next [balance_output [$iterm getInst]]
            if {$next ne "" && [$next getSigType] eq "CLOCK"} {
                lappend stack $next
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc balance_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc branch_median {inst} {
    set values {}
    foreach iterm [balance_sinks [balance_output $inst]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend values [get_property $pin arrival_max_rise]
    }
    return [balance_median $values]
}

proc branch_input {inst} {
    return [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
}

# The pad ahead of a branch, where one drives its input alone
proc branch_pad {inst} {
    set net [[branch_input $inst] getNet]
    set loads 0
    set pad ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match clk_*pad_* [[$iterm getInst] getName]]} {
                set pad [$iterm getInst]
            }
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1 ? $pad : ""}]
}

proc add_branch_pad {inst} {
    set block [ord::get_db_block]
    set input [branch_input $inst]
    set feed [$input getNet]
    incr ::balance_pads
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] clk_gpad_$::balance_pads]
    set net [odb::dbNet_create $block clk_gpad_net_$::balance_pads]
    $net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $pad setDoNotTouch 1
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $net
    $inst setDoNotTouch $kept
}

# The next stronger cell of a branch's kind, or none
proc stronger_cell {inst} {
    set master [[$inst getMaster] getName]
    foreach ladder $::clock_balance_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            return [lindex $ladder [expr {$index + 1}]]
        }
    }
    return ""
}

proc remove_branch_pad {inst pad} {
    set input [branch_input $inst]
    set pad_net [$input getNet]
    set feed [[$pad findITerm A] getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $feed
    $inst setDoNotTouch $kept
    $pad setDoNotTouch 0
    foreach iterm [$pad getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
}

# Branch cells below a branch, which a change to it moves too
proc branches_below {inst} {
    set found {}
    set stack [list [balance_output $inst]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set next [balance_output [$iterm getInst]]
            if {$next ne "" && [$next getSigType] eq "CLOCK"} {
                lappend found [[$iterm getInst] getName]
                lappend stack $next
            }
        }
    }
    return $found
}

# Each round a branch more than half a pad before the branches' median
# gains a pad, and one more than half a pad after it loses the pad ahead
# of it, or else steps to the next stronger cell of its kind. The branches are taken from the root down, and
# one that a change above has moved waits for the next round. The median
# is taken once, before any change.
proc balance_clock_branches {} {
    set ::balance_pads 0
    set branches [balance_branches]
    estimate_parasitics -global_routing
    set branches [lsort -real -index 1 [lmap inst $branches {
        set pin [get_pins [$inst getName]/[[[branch_input $inst] getMTerm] getName]]
        list $inst [get_property $pin arrival_max_rise]
    }]]
    set branches [lmap entry $branches { lindex $entry 0 }]
    set medians [dict create]
    foreach inst $branches {
        dict set medians [$inst getName] [branch_median $inst]
    }
    set aim [balance_median [dict values $medians]]
    set values [dict values $medians]
    puts [format "clock balance: %d branches, medians %.3f to %.3f ns, aim %.3f ns" \
        [llength $branches] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $aim]
    set half [expr {$::clock_pad_step / 2.0}]
    for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
        global_route -start_incremental
        set added 0
        set removed 0
        set stronger 0
        set moved [dict create]
        foreach inst $branches {
            if {[dict exists $moved [$inst getName]]} {
                continue
            }
            set median [dict get $medians [$inst getName]]
            if {$median < $aim - $half} {
                add_branch_pad $inst
                incr added
            } elseif {$median > $aim + $half && [branch_pad $inst] ne ""} {
                remove_branch_pad $inst [branch_pad $inst]
                incr removed
            } elseif {$median > $aim + $half && [stronger_cell $inst] ne ""} {
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster [stronger_cell $inst]]
                $inst setDoNotTouch $kept
                incr stronger
            } else {
                continue
            }
            foreach name [branches_below $inst] {
                dict set moved $name 1
            }
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        foreach inst $branches {
            dict set medians [$inst getName] [branch_median $inst]
        }
        set values [dict values $medians]
        puts [format "clock balance round %d: %d pads added, %d removed, %d cells stronger, medians %.3f to %.3f ns" \
            $round $added $removed $stronger [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        if {$added + $removed + $stronger == 0} {
            break
        }
    }
    dict for {name median} $medians {
        if {abs($median - $aim) > $half} {
            puts [format "clock balance: %s at %.3f ns, aim %.3f ns" $name $median $aim]
        }
    }
}
