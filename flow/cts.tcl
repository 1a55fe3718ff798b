# ======================================================================
# cts.tcl  Clock trees, SRAM clock pins and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off
# here and joined to the leaves of their own port registers once the
# tree stands, so that the read path, which starts after the falling
# edge, sees no skew.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# Left to itself, the tree builder led clk from the die centre back and
# forth across the die in pairs of buffers, 14 to 19 stages deep, and
# padded every branch to match the widest clock gate (run route-centre).
# clk therefore gets a trunk of its own: an inverter at the pin, then a
# tree of inverters that halves the registers at their median, along
# the longer side of their spread, until each part holds about
# clock_tap_sinks of them. Each node sits at the centre of its
# registers, and the last ones are the taps, below which the tree
# builder grows the local trees.
proc macro_boxes {} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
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

# Nearest point to (x, y) outside every macro and its halo
proc free_point {x y} {
    set step [expr {round(5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach box $::trunk_blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set choices [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
                          [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
        set choices [lmap point $choices {
            lassign $point px py
            list $px $py [expr {abs($px - $x) + abs($py - $y)}]
        }]
        lassign [lindex [lsort -real -index 2 $choices] 0] x y
    }
    return [list $x $y]
}

proc trunk_cell {name master x y input_net} {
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
    lassign [free_point $x $y] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::trunk_cells $cell
    return $net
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
    set net [trunk_cell $name $::clock_trunk_cell [expr {round($sx / $n)}] [expr {round($sy / $n)}] $input_net]
    dict set ::trunk_parents [$net getName] [$input_net getName]
    if {$depth == $::trunk_depth} {
        lappend ::clock_taps [list $net $box]
        return
    }

    lassign $box x0 y0 x1 y1
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        set axis 0
        set cut [lindex $xs [expr {$n / 2}]]
        set halves [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
    } else {
        set axis 1
        set cut [lindex $ys [expr {$n / 2}]]
        set halves [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
    }
    set low  [lmap point $points { if {[lindex $point $axis] < $cut} { set point } else { continue } }]
    set high [lmap point $points { if {[lindex $point $axis] >= $cut} { set point } else { continue } }]
    trunk_node ${name}_0 $low  [lindex $halves 0] $net [expr {$depth + 1}]
    trunk_node ${name}_1 $high [lindex $halves 1] $net [expr {$depth + 1}]
}

# Trunk nets above a tap with the clock's own polarity, root first
proc trunk_feeds {tap} {
    set above {}
    set net $tap
    while {[dict exists $::trunk_parents $net]} {
        set net [dict get $::trunk_parents $net]
        lappend above $net
    }
    set feeds {}
    foreach net $above index [lsearch -all $above *] {
        if {$index % 2 == 1 && [dict exists $::trunk_parents $net]} {
            set feeds [linsert $feeds 0 $net]
        }
    }
    return $feeds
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

set clock_port     clk
set trunk_blocked  [macro_boxes]
set trunk_cells    {}
set trunk_parents  {}
set clock_taps     {}
set clock_gates    {}
set port_net [[$block findBTerm $clock_port] getNet]
set sinks    [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
set points   [lmap iterm $sinks {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} { continue }
    lrange [$iterm getAvgXY] 1 2
}]
foreach iterm $sinks {
    $iterm disconnect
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
set die       [$block getDieArea]
trunk_node ${clock_port}_trunk $points [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $pin_net 0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Registers join the tap of their part. A clock gate takes the lowest
# trunk net of the right polarity above its tap, so that its branch is
# not a sink of a local tree, and moves once the branches are timed. It
# hangs on a feed buffer beside that net's driver: wired straight to the
# gates, the root's net carried 0.83 pF and a slew of 0.89 ns after
# routing (run route-trunk).
proc hang_feed {feed feed_net} {
    lassign [[net_driver $feed_net] getLocation] x y
    set input [$feed findITerm A]
    $input disconnect
    $input connect $feed_net
    lassign [free_point $x $y] x y
    $feed setLocation $x $y
}

set feed_cells {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set tap [tap_of $x $y]
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL"} {
        $iterm connect $tap
        continue
    }
    set feed_net [$block findNet [lindex [trunk_feeds [$tap getName]] end]]
    lassign [[net_driver $feed_net] getLocation] x y
    set gate_net [trunk_cell clk_feed_[llength $clock_gates] $clock_root_buffer $x $y $feed_net]
    $iterm connect $gate_net
    dict set feed_cells [$inst getName] [net_driver $gate_net]
    lappend clock_gates $inst
}
global_connect
detailed_placement
puts "trunk: [llength $trunk_cells] cells, [llength $clock_taps] taps of [llength $points] registers,\
    [llength $clock_gates] clock gates"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# A tree on every tap, behind every clock gate and on each other clock
set tree_nets [lmap entry $clock_taps { [lindex $entry 0] getName }]
foreach gate $clock_gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if {$source ne $clock_port} {
        lappend tree_nets [[[$block findBTerm $source] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster {*}$tree_options

# Each SRAM clock pin joins the leaf that clocks most of the registers on
# its own port: clk1 those fed from the read data pins, clk0 those that
# drive the write pins. The two pins lie at opposite corners of
# the macro, far apart for one leaf.
set port_pins [dict create clk1 {dout1*} clk0 {din0* addr0* wmask0* csb0 web0}]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers within a few gates of a pin: forward from an output pin,
# backward to an input pin. Their clock nets are counted.
proc port_leaf {inst patterns} {
    set leaves {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![matches_any [[$iterm getMTerm] getName] $patterns]} {
            continue
        }
        set forward [$iterm isOutputSignal]
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || [$other isOutputSignal] == $forward} {
                        continue
                    }
                    set clock [$cell findITerm CLK]
                    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                        dict incr leaves [[$clock getNet] getName]
                        continue
                    }
                    foreach pin [$cell getITerms] {
                        if {[$pin getNet] ne "NULL" && [$pin isOutputSignal] == $forward
                                && [$pin getSigType] eq "SIGNAL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    set best ""
    set most 0
    dict for {net count} $leaves {
        if {$count > $most} {
            set best $net
            set most $count
        }
    }
    return $best
}

set sram_report {}
set sram_buffers {}
foreach entry $sram_clock_pins {
    lassign $entry inst pin original
    set leaf [port_leaf $inst [dict get $port_pins $pin]]
    if {$leaf eq ""} {
        set leaf [port_leaf $inst [concat {*}[dict values $port_pins]]]
    }
    if {$leaf eq ""} {
        set leaf $original
    }

    # The pin gets a buffer of its own beside it, a sibling of the leaf's
    # buffer on the same input net, so that its latency matches the leaf
    # and the leaf net does not reach across the macro.
    set leaf_net [$block findNet $leaf]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set sram_pin [$inst findITerm $pin]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
        $sram_pin connect $leaf_net
        lappend sram_report [format "%-60s %-5s %s" [$inst getName] $pin $leaf]
        continue
    }
    set name "[$inst getName]_${pin}_buffer"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $pin_net setSigType CLOCK
    [$buffer findITerm X] connect $pin_net
    $sram_pin connect $pin_net
    lassign [$sram_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_report [format "%-60s %-5s %s beside %s" [$inst getName] $pin $leaf [$driver getName]]
    lappend sram_buffers $buffer
}

# A read port's clock pin lies at the far corner of its macro, up to
# 1,150 um from the buffer above its leaf, and two such pins on one net
# broke the slew limit (run signoff-chan90). A pin that far takes its
# clock from a copy of that buffer, halfway from the net's driver.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set branch_report {}
foreach buffer $sram_buffers {
    set parent [net_driver [[$buffer findITerm A] getNet]]
    if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
        continue
    }
    set reach [distance $parent $buffer]
    if {$reach <= $sram_clock_reach} {
        continue
    }
    set parent_net [[$parent findITerm A] getNet]
    set source [net_driver $parent_net]
    if {$source eq ""} {
        continue
    }
    set name "[$buffer getName]_branch"
    set branch [odb::dbInst_create $block [$parent getMaster] $name]
    [$branch findITerm A] connect $parent_net
    set branch_net [odb::dbNet_create $block "${name}_net"]
    $branch_net setSigType CLOCK
    [$branch findITerm X] connect $branch_net
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $branch_net
    lassign [$source getLocation] sx sy
    lassign [$buffer getLocation] bx by
    $branch setLocation [expr {($sx + $bx) / 2}] [expr {($sy + $by) / 2}]
    $branch setPlacementStatus PLACED

    # The branch's wire loads a buffer that the tree builder sized for its
    # own loads: a clkbuf_4 behind u_gain's branch reached 0.6 ns of slew
    # and put its registers 0.7 ns after the rest of the tap (run
    # cts-feed). That buffer takes the root's cell.
    if {[$source findITerm X] ne "NULL" && [[$source getMaster] getName] ne $clock_root_buffer} {
        $source swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    }
    lappend branch_report [format "%-64s %6.0f um from %s, branch from %s" \
        [$buffer getName] $reach [$parent getName] [$source getName]]
}
global_connect
detailed_placement
foreach line $branch_report {
    puts "sram clock branch: $line"
}

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------
# Port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again.
set clock_tree_built 1
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Register clock pins below a net, through buffers and gates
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
            } elseif {![[[$iterm getInst] getMaster] isBlock]} {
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

# Median latency of each tap's registers and each gate's branch
proc branch_latencies {} {
    estimate_parasitics -placement
    set latencies {}
    foreach entry $::clock_taps {
        set net [lindex $entry 0]
        dict set latencies tap:[$net getName] [median [lmap iterm [sinks_below $net] { pin_arrival $iterm }]]
    }
    foreach gate $::clock_gates {
        set net [[$gate findITerm GCLK] getNet]
        dict set latencies gate:[$gate getName] [median [lmap iterm [sinks_below $net] { pin_arrival $iterm }]]
    }
    return $latencies
}

# The local trees differ in depth, so the taps end up apart. Every
# branch is aimed at the latest tap: each gate first takes the trunk net
# that brings its branch nearest to it without passing it, and then
# every early branch gains one pad buffer a round, at the tap's output
# or ahead of the gate, until it lies within half a pad of the aim.
set latencies [branch_latencies]
set aim [tcl::mathfunc::max {*}[lmap key [dict keys $latencies tap:*] { dict get $latencies $key }]]
set gate_report {}
foreach gate $clock_gates {
    set feed [dict get $feed_cells [$gate getName]]
    set feed_input [$feed findITerm A]
    set branch [expr {[dict get $latencies gate:[$gate getName]] - [pin_arrival $feed_input]}]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set best [[$feed_input getNet] getName]
    set best_end [expr {[pin_arrival $feed_input] + $branch}]
    foreach name [trunk_feeds [[tap_of $x $y] getName]] {
        set output [lindex [lmap iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { set iterm } else { continue }
        }] 0]
        set end [expr {[pin_arrival $output] + $branch}]
        if {$end <= $aim + $clock_pad_step / 2 && ($best_end > $aim + $clock_pad_step / 2 || $end > $best_end)} {
            set best $name
            set best_end $end
        }
    }
    if {$best ne [[$feed_input getNet] getName]} {
        hang_feed $feed [$block findNet $best]
    }
    lappend gate_report [format "%-64s branch %6.3f ns, on %s" [$gate getName] $branch $best]
}

set pads 0
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set latencies [branch_latencies]
    set added 0
    dict for {key latency} $latencies {
        if {$aim - $latency < $clock_pad_step / 2} {
            continue
        }
        lassign [split $key :] kind name
        incr pads
        incr added
        if {$kind eq "tap"} {
            set net [$block findNet $name]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
            set driver [[lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getInst]
        } else {
            set driver [$block findInst $name]
            set loads [list [$driver findITerm CLK]]
            set net [[lindex $loads 0] getNet]
        }
        lassign [$driver getLocation] x y
        set pad_net [trunk_cell clk_pad_$pads $clock_pad_buffer $x $y $net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $pad_net
        }
    }
    puts "clock balance round $round: aim [format %.3f $aim] ns, $added pad buffers"
    if {$added == 0} {
        break
    }
}
global_connect
detailed_placement
foreach cell $trunk_cells {
    set_dont_touch [get_cells [$cell getName]]
}

# ----------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------
set reports [file join [stage_dir cts] reports]
file mkdir $reports
write_text [file join $reports sram_clocks.rpt] [join [concat $sram_report $branch_report] "\n"]
set trunk_report $gate_report
dict for {key latency} [branch_latencies] {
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
