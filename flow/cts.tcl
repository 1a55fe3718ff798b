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
# Trees
# ----------------------------------------------------------------------
# clk enters on the south edge and is carried to a root buffer in the
# middle of the die, from which its tree spreads. ring_clk has a tree of
# its own from its pin.
set die [$block getDieArea]
set centre [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yCenter] / double($dbu)}]]
set clock_root [insert_buffer -buffer_cell $clock_root_buffer -net clk -location $centre \
    -buffer_name clk_root -net_name clk_root]
set_dont_touch $clock_root
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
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
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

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
    lappend branch_report [format "%-64s %6.0f um from %s, branch from %s" \
        [$buffer getName] $reach [$parent getName] [$source getName]]
}
global_connect
detailed_placement
foreach line $branch_report {
    puts "sram clock branch: $line"
}

# ----------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------
# Port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again.
set clock_tree_built 1
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]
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
