# ======================================================================
# cts.tcl  Clock trees and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# The SRAM clock pins are sinks of the trunk's local trees like the
# registers, each on the leaf of the registers nearest to it, so that they
# take the registers' latency. The tree builder had given them a tree of
# their own, clocked well ahead of the registers around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sram_clock_pins $iterm
            }
        }
    }
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# Left to itself, the tree builder led clk from the die centre back and
# forth across the die in pairs of buffers, 14 to 19 stages deep, and
# padded every branch to match the widest clock gate (run route-centre).
# clk therefore gets a trunk of its own: a cell at the pin, then a tree
# of inverters that halves the sinks at their median, along the longer
# side of their spread, until each part holds about clock_tap_sinks of
# them. Each node sits at the centre of its sinks, and the last ones are
# the taps, below which the local trees are built here too.
proc macro_boxes {margin} {
    set block [ord::get_db_block]
    set halo [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

# Boxes of blocked that hold (x, y)
proc boxes_at {x y blocked} {
    lmap box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set box
    }
}

# Nearest point to (x, y) inside the core and outside every box of
# blocked, by default the macros with their halo. Boxes can overlap, so
# the exits of each box that holds a point are tried in turn.
proc free_point {x y {blocked ""}} {
    if {$blocked eq ""} {
        set blocked $::trunk_blocked
    }
    set block [ord::get_db_block]
    set step [expr {round(5 * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set points [list [list $x $y]]
    for {set pass 0} {$pass < 6} {incr pass} {
        set free {}
        set next {}
        foreach point $points {
            lassign $point px py
            if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
                continue
            }
            set holding [boxes_at $px $py $blocked]
            if {![llength $holding]} {
                lappend free [list $px $py [expr {abs($px - $x) + abs($py - $y)}]]
                continue
            }
            foreach box $holding {
                lassign $box x0 y0 x1 y1
                lappend next [list [expr {$x0 - $step}] $py] [list [expr {$x1 + $step}] $py] \
                                 [list $px [expr {$y0 - $step}]] [list $px [expr {$y1 + $step}]]
            }
        }
        if {[llength $free]} {
            return [lrange [lindex [lsort -integer -index 2 $free] 0] 0 1]
        }
        set points [lsort -unique $next]
    }
    error "cts: no free point near ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}])"
}

proc trunk_cell {name master x y input_net {blocked ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set cell [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin([$mterm getIoType]) [$mterm getName]
        }
    }
    [$cell findITerm $pin(INPUT)] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm $pin(OUTPUT)] connect $net
    lassign [free_point $x $y $blocked] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::trunk_cells $cell
    return $net
}

# Axis (0 for x) and place of the cut that halves a part of the trunk.
# The median along the longer side of the points' spread is the rule,
# but a half whose centre lies within a macro's clearance would put a
# node's sinks on both sides of that macro, with a wire around it. The
# edges and middles of the macros under the points are therefore tried
# too, and the cut taken that leaves the fewest such halves, then the
# most even shares. A cut off the median must leave each half at least
# clock_cut_share of the points.
proc centre_blocked {points} {
    if {![llength $points]} {
        return 0
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [expr {[llength [boxes_at [expr {round($sx / $n)}] [expr {round($sy / $n)}] $::node_blocked]] > 0}]
}

proc part_cut {points} {
    set n [llength $points]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set long [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set candidates [list [list $long [lindex [expr {$long ? $ys : $xs}] [expr {$n / 2}]]] \
                         [list [expr {1 - $long}] [lindex [expr {$long ? $xs : $ys}] [expr {$n / 2}]]]]
    foreach box $::node_blocked {
        lassign $box x0 y0 x1 y1
        if {$x1 <= [lindex $xs 0] || $x0 >= [lindex $xs end] || $y1 <= [lindex $ys 0] || $y0 >= [lindex $ys end]} {
            continue
        }
        foreach value [list $x0 $x1 [expr {($x0 + $x1) / 2}]] {
            lappend candidates [list 0 $value]
        }
        foreach value [list $y0 $y1 [expr {($y0 + $y1) / 2}]] {
            lappend candidates [list 1 $value]
        }
    }
    set best ""
    foreach candidate $candidates index [lsearch -all $candidates *] {
        lassign $candidate axis cut
        set low  [lmap point $points { if {[lindex $point $axis] < $cut} { set point } else { continue } }]
        set high [lmap point $points { if {[lindex $point $axis] >= $cut} { set point } else { continue } }]
        set share [expr {min([llength $low], [llength $high]) / double($n)}]
        if {$index > 1 && $share < $::clock_cut_share} {
            continue
        }
        # shares within a tenth count as even, and the median along the
        # longer side wins a tie
        set score [list [expr {[centre_blocked $low] + [centre_blocked $high]}] \
                        [expr {-round($share * 10)}] $index]
        if {$best eq "" || [score_less $score $best_score]} {
            set best $candidate
            set best_score $score
        }
    }
    return $best
}

proc score_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

proc trunk_node {name points box input_net depth} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $points]
    set net [trunk_cell $name $::clock_trunk_cell [expr {round($sx / $n)}] [expr {round($sy / $n)}] \
                 $input_net $::node_blocked]
    dict set ::trunk_parents [$net getName] [$input_net getName]
    if {$depth == $::trunk_depth} {
        lappend ::clock_taps [list $net $box]
        return
    }

    lassign $box x0 y0 x1 y1
    lassign [part_cut $points] axis cut
    if {$axis == 0} {
        set halves [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
    } else {
        set halves [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
    }
    set low  [lmap point $points { if {[lindex $point $axis] < $cut} { set point } else { continue } }]
    set high [lmap point $points { if {[lindex $point $axis] >= $cut} { set point } else { continue } }]
    trunk_node ${name}_0 $low  [lindex $halves 0] $net [expr {$depth + 1}]
    trunk_node ${name}_1 $high [lindex $halves 1] $net [expr {$depth + 1}]
}

proc tap_of {x y} {
    foreach entry $::clock_taps {
        lassign [lindex $entry 1] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return [lindex $entry 0]
        }
    }
    error "cts: no tap region holds ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

# Parts of at most limit items ({object x y}), halved at the median
# along the longer side of their spread, and parts wider than span um
# halved too
proc bisect {items limit {span 0}} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set wide [expr {$span > 0 && $width + $height > $span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[llength $items] <= $limit && !$wide} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [bisect [lrange $sorted $half end] $limit $span]]
}

proc centre {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    return [list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    return $loads
}

set clock_port     clk
set trunk_blocked  [macro_boxes $macro_halo]
# Trunk nodes keep clock_node_clearance from the macros, because the
# narrow channels between macro columns are the most crowded part of the
# die, and a node there is routed round the column to its far child.
set node_blocked   [macro_boxes [expr {max($macro_halo, $clock_node_clearance)}]]
set trunk_cells    {}
set trunk_parents  {}
set clock_taps     {}
set port_net [[$block findBTerm $clock_port] getNet]
set sinks    [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]

# ----------------------------------------------------------------------
# Clock gates as leaf drivers
# ----------------------------------------------------------------------
# A clock gate takes the place of a leaf buffer: the registers of each
# gate are halved by place, at most clock_leaf_sinks a part, and each
# part has a copy of the gate at its centre, on the gate's enable and
# test enable. Every register, gated or not, then lies the same number of
# stages below the root. A gate copied once for each tap had kept 1,600
# CORDIC registers across 900 um, and its branch came 1 ns after the
# rest (run cts-t3, probes on the placement of route-n1). Only a gate
# whose registers spread wider than clock_gate_copy_spread is copied, since
# eqcheck did not decide a netlist with copies of every gate (run
# equiv-t3): the others stay whole, below.
set clock_gates {}
set whole_gates {}
set gate_count 0
set clone_count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        continue
    }
    set loads [net_loads [$output getNet]]
    set xs [lsort -integer [lmap item $loads { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $loads { lindex $item 2 }]]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$spread <= $clock_gate_copy_spread} {
        # kept whole, with a tree of its own below it. Its output net keeps
        # the netlist's SIGNAL type unless set here: routed as a signal
        # below the clock layers, the gates' branches came out 0.3 to 0.5
        # ns later than their estimates, against about 0.15 ns for the taps
        # (runs route-t3s and close-t3s)
        lassign [free_point {*}[centre $loads]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$output getNet] setSigType CLOCK
        lappend whole_gates $inst
        incr gate_count
        continue
    }
    set parts [bisect $loads $clock_gate_sinks $clock_leaf_span]
    incr gate_count
    foreach part $parts index [lsearch -all $parts *] {
        if {$index == 0} {
            set gate $inst
            set net [$output getNet]
        } else {
            set name "[$inst getName]_clone_[incr clone_count]"
            set gate [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach item $part {
                set load [lindex $item 0]
                $load disconnect
                $load connect $net
            }
        }
        lassign [free_point {*}[centre $part]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend clock_gates $gate
    }
}
puts "trunk: $gate_count clock gates, [llength $whole_gates] kept whole, $clone_count copies"

# The trunk halves every register and SRAM clock pin; a gate goes with
# the tap where it stands
set points {}
foreach iterm $sinks {
    if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
    }
}
foreach gate [concat $clock_gates $whole_gates] {
    foreach item [net_loads [[$gate findITerm GCLK] getNet]] {
        lappend points [lrange $item 1 2]
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
set sinks [lmap iterm $sinks { if {[[$iterm getInst] findITerm GCLK] ne "NULL"} { continue } else { set iterm } }]
foreach gate $clock_gates {
    lappend sinks [$gate findITerm CLK]
}

# Taps lie one stage below the root for each halving. An odd count takes
# a buffer at the pin, so that the inverters come in pairs.
set trunk_depth [expr {max(0, round(log(double([llength $points]) / $clock_tap_sinks) / log(2)))}]
set pin_box   [[$block findBTerm $clock_port] getBBox]
set core      [$block getCoreArea]
set pin_x     [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
set pin_y     [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
set pin_cell  [expr {$trunk_depth % 2 ? $clock_root_buffer : $clock_trunk_cell}]
set pin_net   [trunk_cell ${clock_port}_pin $pin_cell $pin_x $pin_y $port_net]
# The pin lies on the south edge, 2 mm from the centre of the sinks where
# the trunk's root stands; driven by one cell the wire put 0.79 ns of
# slew at the root, over the 0.75 ns limit (run route-t3p). Repeaters at
# most clock_root_span apart carry it, each a buffer, so that the
# polarity holds; halving the wire's length quarters its own delay, so
# the latency stays about the same.
set sx 0.0
set sy 0.0
foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
}
set root_x [expr {round($sx / [llength $points])}]
set root_y [expr {round($sy / [llength $points])}]
set root_length [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]
set root_chain [list $pin_net]
set repeaters [expr {int(ceil($root_length / $clock_root_span)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {$index / double($repeaters + 1)}]
    set x [expr {round($pin_x + $share * ($root_x - $pin_x))}]
    set y [expr {round($pin_y + $share * ($root_y - $pin_y))}]
    set pin_net [trunk_cell ${clock_port}_root_$index $clock_root_buffer $x $y $pin_net $node_blocked]
    lappend root_chain $pin_net
}
puts "trunk: [format %.0f $root_length] um from the pin to the root, $repeaters repeaters"
set die       [$block getDieArea]
trunk_node ${clock_port}_trunk $points [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $pin_net 0
puts "trunk: [llength $trunk_cells] cells, [llength $clock_taps] taps of [llength $points] sinks"

# ----------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------
# The tree builder grew binary local trees, five to seven buffers below
# each tap after 3.2 ns of trunk (runs cts-n2a and cts-n2b), so the
# local trees of clk are built here, two levels deep: the plain sinks of
# a tap are halved at their median until each part holds at most
# clock_leaf_sinks, with a leaf buffer at its centre; the leaf buffers
# and the gates of the tap are grouped the same way, at most
# clock_mid_fanout a group, under a middle buffer at the group's centre.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Buffers a level below net: one for each part of items (input pins with
# their places); returns the new buffers' input pins with their places
proc tree_level {net items limit cell prefix {span 0}} {
    set level {}
    set index 0
    foreach part [bisect $items $limit $span] {
        lassign [centre $part] x y
        set part_net [trunk_cell ${prefix}_$index $cell $x $y $net]
        incr index
        foreach item $part {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        set buffer [net_driver $part_net]
        lappend ::local_cells $buffer
        lassign [$buffer getLocation] bx by
        lappend level [list [$buffer findITerm A] $bx $by]
    }
    return $level
}

set tap_items {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set tap [tap_of $x $y]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        dict lappend tap_items [$tap getName] gate [list $iterm $x $y]
    } else {
        dict lappend tap_items [$tap getName] plain [list $iterm $x $y]
    }
}
set local_cells {}
foreach entry $clock_taps {
    set net [lindex $entry 0]
    set items [dict get $tap_items [$net getName]]
    set plain [concat {*}[lmap {kind item} $items { if {$kind eq "plain"} { list $item } else { continue } }]]
    set gates [concat {*}[lmap {kind item} $items { if {$kind eq "gate"} { list $item } else { continue } }]]
    set plain [lmap item $plain { list [lindex $item 0] {*}[lrange $item 1 2] }]
    foreach item [concat $plain $gates] {
        [lindex $item 0] connect $net
    }
    set leaves [tree_level $net $plain $clock_leaf_sinks $clock_leaf_cell [$net getName]_leaf $clock_leaf_span]
    # A tap drives at most clock_tap_fanout middle buffers, so a crowded
    # tap's middle buffers take more loads each. Their span limit goes
    # last, at clock_mid_fanout_max loads, since without it one middle
    # buffer can drive leaves on both sides of a macro.
    set items [concat $leaves $gates]
    set fanout $clock_mid_fanout
    set span $clock_mid_span
    while {[llength [bisect $items $fanout $span]] > $clock_tap_fanout} {
        if {$span > 0 && $fanout < $clock_mid_fanout_max} {
            incr fanout
        } elseif {$span > 0} {
            set span 0
            set fanout $clock_mid_fanout
        } else {
            incr fanout
        }
    }
    tree_level $net $items $fanout $clock_mid_cell [$net getName]_mid $span
}

# A gate kept whole keeps all its registers and gets a tree of its
# own below it, built level by level like a tap's until it drives at most
# clock_gate_fanout cells; the balance below hangs it on the trunk.
# A whole gate whose registers spread wider than clock_gate_trunk_spread
# drives a trunk of its own, an inverter at the centre of its registers
# and then clock_gate_trunk_depth halvings (odd, so that the inverters
# come in pairs), with the two-level local trees of a tap below each end:
# a plain tree below the CORDIC's gate took five levels and 5.45 ns at
# its median (run cts-t3, probes on the placement of route-n1).
proc gate_trunk {name items net depth} {
    lassign [centre $items] x y
    set node [trunk_cell $name $::clock_trunk_cell $x $y $net]
    if {$depth == 0} {
        return [list [list $node $items]]
    }
    set parts [halve_box $items]
    set ends {}
    foreach part $parts index {0 1} {
        if {[llength $part]} {
            lappend ends {*}[gate_trunk ${name}_$index $part $node [expr {$depth - 1}]]
        }
    }
    return $ends
}

# Two parts of items, split at the middle of their box along its longer
# side: halved at the median instead, an end of the CORDIC's trunk took
# registers strewn over the west half and drove 0.8 pF (run cts-t3p)
proc halve_box {items} {
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width == 0 && $height == 0} {
        set half [expr {[llength $items] / 2}]
        return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set values [expr {$axis == 1 ? $xs : $ys}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    set low {}
    set high {}
    foreach item $items {
        if {[lindex $item $axis] <= $middle} {
            lappend low $item
        } else {
            lappend high $item
        }
    }
    return [list $low $high]
}

set gate_ends {}
set gate_end_map {}
foreach gate $whole_gates {
    set net [[$gate findITerm GCLK] getNet]
    set loads [net_loads $net]
    set xs [lsort -integer [lmap item $loads { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $loads { lindex $item 2 }]]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$spread > $clock_gate_trunk_spread} {
        foreach end [gate_trunk [$gate getName]_trunk $loads $net $clock_gate_trunk_depth] {
            lassign $end end_net items
            lappend gate_ends $end_net
            dict lappend gate_end_map [$gate getName] $end_net
            set leaves [tree_level $end_net $items $clock_leaf_sinks $clock_leaf_cell [$end_net getName]_leaf $clock_leaf_span]
            set fanout $clock_mid_fanout
            set span $clock_mid_span
            while {[llength [bisect $leaves $fanout $span]] > $clock_tap_fanout} {
                if {$span > 0} {
                    set span 0
                } else {
                    incr fanout
                }
            }
            tree_level $end_net $leaves $fanout $clock_mid_cell [$end_net getName]_mid $span
        }
        continue
    }
    # A gate's latch drives its tree through a clkbuf_16 beside it, since
    # the gate itself, the weakest cell of the tree, left 0.65 to 0.8 ns of
    # slew on its middle buffers at the slow corner
    set gate_net $net
    lassign [$gate getLocation] gx gy
    set net [odb::dbNet_create $block [$gate getName]_drive_net]
    $net setSigType CLOCK
    foreach item $loads {
        set load [lindex $item 0]
        $load disconnect
        $load connect $net
    }
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [$gate getName]_drive]
    [$drive findITerm A] connect $gate_net
    [$drive findITerm X] connect $net
    lassign [free_point $gx $gy] gx gy
    $drive setLocation $gx $gy
    $drive setPlacementStatus PLACED
    lappend trunk_cells $drive
    set items [tree_level $net $loads $clock_leaf_sinks $clock_leaf_cell [$gate getName]_tree_leaf $clock_leaf_span]
    set level 0
    # The span limit holds at the first middle level alone, so that
    # each level at least quarters the count
    while {[llength $items] > $clock_gate_fanout} {
        set span [expr {$level == 0 ? $clock_mid_span : 0}]
        if {[llength [bisect $items $clock_mid_fanout $span]] >= [llength $items]} {
            set span 0
        }
        set items [tree_level $net $items $clock_mid_fanout $clock_mid_cell [$gate getName]_tree_mid$level $span]
        incr level
    }
}
global_connect
detailed_placement
puts "local trees: [llength $local_cells] buffers below [llength $clock_taps] taps and [llength $whole_gates] whole gates"

# The tree builder grows the trees of the other clocks
set tree_nets {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if {$source ne $clock_port} {
        lappend tree_nets [[[$block findBTerm $source] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster {*}$tree_options

set sram_report [lmap iterm $sram_clock_pins {
    format "%-60s %-5s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
}]

# ----------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------
# Port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again.
set clock_tree_built 1
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]

# ----------------------------------------------------------------------
# Global routes of the tree
# ----------------------------------------------------------------------
# The tree is balanced on global routes, not on placement estimates: a
# clock wire that the router leads round a macro column or a crowded
# channel can be three times as long as its estimate. Each balance step
# ends the incremental route of the cells that it added, and reads the
# parasitics of the routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
}
bound_clock_routes
global_route -allow_congestion
set tree_incremental 0
set tree_open 1

proc tree_parasitics {} {
    bound_clock_routes
    if {$::tree_incremental} {
        global_route -end_incremental
        set ::tree_incremental 0
    }
    estimate_parasitics -global_routing
    if {$::tree_open} {
        global_route -start_incremental
        set ::tree_incremental 1
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A trunk inverter whose routed wire to a far node leaves more than
# clock_tree_slew_limit at some load gives each node farther than
# clock_split_reach its own copy of the inverter, beside it on the same
# input. The stage count and polarity stay, and the long wire has a
# driver of its own.
proc split_trunk_nodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set trunk_master [[ord::get_db] findMaster $::clock_trunk_cell]
    set copies 0
    foreach cell $::trunk_cells {
        if {[$cell getMaster] ne $trunk_master} {
            continue
        }
        set net [[output_iterm $cell] getNet]
        set worst 0.0
        set far {}
        lassign [$cell getLocation] cx cy
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$iterm getInst] getLocation] lx ly
            set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
            if {[[$iterm getInst] getMaster] eq $trunk_master && $distance > $::clock_split_reach * $dbu} {
                lappend far [list $iterm $distance]
            }
        }
        # the nearest node stays on the inverter where no load is near
        set far [lmap entry [lsort -integer -index 1 $far] { lindex $entry 0 }]
        if {[llength $far] == $loads} {
            set far [lrange $far 1 end]
        }
        if {$worst <= $::clock_tree_slew_limit || ![llength $far]} {
            continue
        }
        set input_net [[$cell findITerm A] getNet]
        foreach iterm $far {
            set load [$iterm getInst]
            set copy_net [trunk_cell [$cell getName]_split_[incr copies] $::clock_trunk_cell $cx $cy $input_net]
            $iterm disconnect
            $iterm connect $copy_net
            if {[dict exists $::trunk_parents [$net getName]]} {
                dict set ::trunk_parents [$copy_net getName] [dict get $::trunk_parents [$net getName]]
            }
            set load_net [[output_iterm $load] getNet]
            if {[dict exists $::trunk_parents [$load_net getName]]} {
                dict set ::trunk_parents [$load_net getName] [$copy_net getName]
            }
            puts [format "trunk: %s drives %s alone, slew %.3f ns before" \
                      [[net_driver $copy_net] getName] [$load getName] $worst]
        }
    }
    return $copies
}

# A tap whose wire to its middle buffers leaves more than
# clock_tree_slew_limit at one of them is halved like a part of the
# trunk: a copy of the tap inverter beside it drives the half of the
# middle buffers farther from it.
proc split_taps {} {
    set copies 0
    foreach entry $::clock_taps {
        set net [lindex $entry 0]
        set cell [net_driver $net]
        set worst 0.0
        set items {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list $iterm $x $y]
        }
        if {$worst <= $::clock_tree_slew_limit || [llength $items] < 2} {
            continue
        }
        lassign [$cell getLocation] cx cy
        set halves [bisect $items [expr {([llength $items] + 1) / 2}]]
        set spans [lmap half $halves {
            lassign [centre $half] x y
            expr {abs($x - $cx) + abs($y - $cy)}
        }]
        set far [lindex $halves [expr {[lindex $spans 1] > [lindex $spans 0] ? 1 : 0}]]
        set copy_net [trunk_cell [$cell getName]_split_[incr copies] [[$cell getMaster] getName] $cx $cy \
                          [[$cell findITerm A] getNet]]
        foreach item $far {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $copy_net
        }
        dict set ::trunk_parents [$copy_net getName] [dict get $::trunk_parents [$net getName]]
        puts [format "trunk: tap %s gives %d of its %d loads to a copy, slew %.3f ns before" \
                  [$cell getName] [llength $far] [llength $items] $worst]
    }
    return $copies
}

tree_parasitics
set copies [split_trunk_nodes]
puts "trunk: $copies inverters copied for their far nodes"
tree_parasitics
set copies [split_taps]
puts "trunk: $copies taps halved for their far middle buffers"

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Register and SRAM clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set next ""
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                    set next [$other getNet]
                }
            }
            if {$next ne ""} {
                lappend stack $next
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# The latest tap's median, but at most clock_aim_reach after the median
# of all taps, so that one tap on a long wire does not set every other
proc balance_aim {latencies} {
    set values [dict values $latencies]
    set latest [tcl::mathfunc::max {*}$values]
    # the reach is set by the taps before any pad, since pads raise the median
    if {![info exists ::balance_reach]} {
        set ::balance_reach [expr {[median $values] + $::clock_aim_reach}]
    }
    set reach $::balance_reach
    if {$latest > $reach} {
        dict for {name latency} $latencies {
            if {$latency > $reach} {
                puts [format "clock balance: tap %s at %.3f ns, past the aim of %.3f ns" $name $latency $reach]
            }
        }
    }
    return [expr {min($latest, $reach)}]
}

proc tap_latencies {} {
    tree_parasitics
    set latencies {}
    foreach entry $::clock_taps {
        set net [lindex $entry 0]
        dict set latencies [$net getName] [median [lmap iterm [sinks_below $net] { pin_arrival $iterm }]]
    }
    return $latencies
}

# The taps' regions differ in spread and load, so their medians differ.
# Each tap whose median lies a pad or more before the latest gains a pad
# buffer ahead of its inverter, one a round. A pad is only added where the
# shortfall is at least a whole pad, since a pad added for half a pad put
# its tap past the latest, which then rose round by round (run cts-t3,
# probes on the placement of route-n1).
set pads 0
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set latencies [tap_latencies]
    set aim [balance_aim $latencies]
    set added 0
    dict for {name latency} $latencies {
        if {$aim - $latency < $clock_pad_step} {
            continue
        }
        incr pads
        incr added
        set driver [net_driver [$block findNet $name]]
        set input [$driver findITerm A]
        lassign [$driver getLocation] x y
        set pad_net [trunk_cell clk_pad_$pads $clock_pad_buffer $x $y [$input getNet]]
        $input disconnect
        $input connect $pad_net
    }
    puts "clock balance round $round: aim [format %.3f $aim] ns, $added pad buffers"
    if {$added == 0} {
        break
    }
}
# Each gate kept whole hangs on a feed buffer beside the driver of a
# trunk net of the clock's polarity above its tap: the one that brings
# its branch's median nearest the latest tap without passing it. Early
# gates then gain pads ahead of them like the taps.
proc polar_nets {tap} {
    set nets [list $tap]
    set net $tap
    while {[dict exists $::trunk_parents $net]} {
        set net [dict get $::trunk_parents $net]
        lappend nets $net
    }
    set polar [lmap net $nets index [lsearch -all $nets *] { if {$index % 2 == 0} { set net } else { continue } }]
    # the nets of the root's repeaters share the polarity of the root's input
    if {[lindex $polar end] eq [[lindex $::root_chain end] getName]} {
        foreach chain_net [lreverse [lrange $::root_chain 0 end-1]] {
            lappend polar [$chain_net getName]
        }
    }
    return $polar
}

# A gate with a trunk of its own is judged by its latest end, since its
# early ends gain pads of their own
proc gate_median {gate} {
    if {[dict exists $::gate_end_map [$gate getName]]} {
        return [tcl::mathfunc::max {*}[lmap net [dict get $::gate_end_map [$gate getName]] {
            median [lmap iterm [sinks_below $net] { pin_arrival $iterm }]
        }]]
    }
    return [median [lmap iterm [sinks_below [[$gate findITerm GCLK] getNet]] { pin_arrival $iterm }]]
}

if {[llength $whole_gates]} {
    set feeds {}
    foreach gate $whole_gates {
        lassign [$gate getLocation] x y
        # the tap's own net is left to the tap's median
        set nets [lrange [polar_nets [[tap_of $x $y] getName]] 1 end]
        set net [$block findNet [lindex $nets 0]]
        lassign [[net_driver $net] getLocation] dx dy
        set feed_net [trunk_cell clk_feed_[dict size $feeds] $clock_root_buffer $dx $dy $net]
        [$gate findITerm CLK] connect $feed_net
        dict set feeds [$gate getName] [list [net_driver $feed_net] $nets]
    }
    tree_parasitics
    set aim [balance_aim [tap_latencies]]
    set moved 0
    dict for {name entry} $feeds {
        lassign $entry feed nets
        set gate [$block findInst $name]
        set input [$feed findITerm A]
        set branch [expr {[gate_median $gate] - [pin_arrival $input]}]
        set best ""
        set best_end 0
        foreach net_name $nets {
            set driver [net_driver [$block findNet $net_name]]
            set output [lindex [lmap iterm [$driver getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
            set end [expr {[pin_arrival $output] + $branch}]
            if {$best eq "" || ($end <= $aim && ($best_end > $aim || $end > $best_end))
                    || ($end > $aim && $best_end > $aim && $end < $best_end)} {
                set best $net_name
                set best_end $end
            }
        }
        if {$best ne [[$input getNet] getName]} {
            set net [$block findNet $best]
            lassign [[net_driver $net] getLocation] dx dy
            $input disconnect
            $input connect $net
            lassign [free_point $dx $dy] dx dy
            $feed setLocation $dx $dy
            incr moved
        }
    }
    puts "clock gates: aim [format %.3f $aim] ns, $moved of [dict size $feeds] feeds moved up the trunk"
    for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
        tree_parasitics
        set added 0
        foreach gate $whole_gates {
            if {$aim - [gate_median $gate] < $clock_pad_step} {
                continue
            }
            incr pads
            incr added
            set input [$gate findITerm CLK]
            lassign [$gate getLocation] x y
            set pad_net [trunk_cell clk_pad_$pads $clock_pad_buffer $x $y [$input getNet]]
            $input disconnect
            $input connect $pad_net
        }
        puts "clock gate balance round $round: $added pad buffers"
        if {$added == 0} {
            break
        }
    }

    # The ends of a gate's own trunk are padded like taps
    for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
        tree_parasitics
        set added 0
        foreach end_net $gate_ends {
            if {$aim - [median [lmap iterm [sinks_below $end_net] { pin_arrival $iterm }]] < $clock_pad_step} {
                continue
            }
            incr pads
            incr added
            set driver [net_driver $end_net]
            set input [$driver findITerm A]
            lassign [$driver getLocation] x y
            set pad_net [trunk_cell clk_pad_$pads $clock_pad_buffer $x $y [$input getNet]]
            $input disconnect
            $input connect $pad_net
        }
        puts "clock gate trunk balance round $round: $added pad buffers"
        if {$added == 0} {
            break
        }
    }
}

# Worst slew at a net's loads against its limit: clock_sink_slew_limit
# where every load is a register or SRAM clock pin, clock_tree_slew_limit
# where the loads are tree cells. Weaker leaf cells, chosen by latency
# alone, put 138 clock pins over the sign-off limit of 150 ps at
# tt_025C_1v80 on estimates (run route-t3p).
proc slew_ok {net} {
    set worst 0.0
    set sinks 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set sinks 0
            }
        }
    }
    return [expr {$worst <= ($sinks ? $::clock_sink_slew_limit : $::clock_tree_slew_limit)}]
}

# A pad is a step of about a quarter of a nanosecond, so the taps' medians
# still spread over a step. A tap that lies clock_trim or more before the
# latest takes the weaker tap cell, and goes back where that puts it more
# than half a trim past the latest.
set latencies [tap_latencies]
set aim [balance_aim $latencies]
set strong [[ord::get_db] findMaster $clock_trunk_cell]
set weak   [[ord::get_db] findMaster $clock_tap_trim_cell]
set trimmed {}
dict for {name latency} $latencies {
    if {$aim - $latency >= $clock_trim} {
        set cell [net_driver [$block findNet $name]]
        $cell swapMaster $weak
        lappend trimmed $name
    }
}
set latencies [tap_latencies]
set kept 0
foreach name $trimmed {
    if {[dict get $latencies $name] > $aim + $clock_trim / 2 || ![slew_ok [$block findNet $name]]} {
        [net_driver [$block findNet $name]] swapMaster $strong
    } else {
        incr kept
    }
}
puts "clock tap trim: aim [format %.3f $aim] ns, $kept of [llength $trimmed] taps on the weaker cell"

# Within a tap a leaf or middle buffer with a light load comes early: a
# buffer whose sinks' median lies more than clock_trim before the median
# of all sinks takes the next weaker cell, clkbuf_8 and then clkbuf_4
# (run cts-t3, probes on the placement of route-n1: four registers of
# one leaf set the earliest sink, 0.38 ns before the median).
proc driver_median {cell} {
    return [median [lmap iterm [sinks_below [[$cell findITerm X] getNet]] { pin_arrival $iterm }]]
}
set trims 0
set refused 0
foreach weaker $clock_trim_cells {
    tree_parasitics
    set all [median [concat {*}[lmap entry $clock_taps {
        lmap iterm [sinks_below [lindex $entry 0]] { pin_arrival $iterm }
    }]]]
    set master [[ord::get_db] findMaster $weaker]
    set early {}
    foreach cell $local_cells {
        if {[[$cell getMaster] getName] ne $weaker && [driver_median $cell] < $all - $clock_trim} {
            lappend early $cell
        }
    }
    foreach cell $early {
        set before [$cell getMaster]
        $cell swapMaster $master
        if {[slew_ok [[$cell findITerm X] getNet]]} {
            incr trims
        } else {
            $cell swapMaster $before
            incr refused
        }
    }
    puts "clock trim: median [format %.3f $all] ns, $trims buffers weaker, $refused kept for slew"
}
global_connect
detailed_placement
foreach cell $trunk_cells {
    set_dont_touch [get_cells [$cell getName]]
}
set gate_report {}

# ----------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------
# Repair runs on placement estimates, because the global routes read
# slower than they route: repaired on them, the logic of the east bank
# rows grew by 5,400 um2 of larger cells and 2,600 um2 of buffers, past
# the rows' density limit.
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set tree_open 0
tree_parasitics
check_placement

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------
set reports [file join [stage_dir cts] reports]
file mkdir $reports
write_text [file join $reports sram_clocks.rpt] [join $sram_report "\n"]
set trunk_report $gate_report
dict for {key latency} [tap_latencies] {
    lappend trunk_report [format "%-70s %6.3f ns" $key $latency]
}
write_text [file join $reports trunk.rpt] [join $trunk_report "\n"]
with_output_to_variable clocks {
    foreach corner [dict keys $corner_libs] {
        set scene [lindex $flow_modes 0]_$corner
        puts "clock latency and skew, $scene"
        report_clock_latency -scenes $scene -digits 3
        report_clock_skew -scenes $scene -digits 3
        report_clock_skew -hold -scenes $scene -digits 3
    }
}
write_text [file join $reports clocks.rpt] $clocks
report_cts -out_file [file join $reports cts.rpt]
puts $clocks

save_stage cts
