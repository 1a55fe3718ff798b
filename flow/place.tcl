# ======================================================================
# place.tcl  Scan swap, placement, scan stitch and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage pdn
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------
set swapped [swap_scan_flops scan_en]
global_connect
puts "scan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------
# Registers on SRAM pins
# ----------------------------------------------------------------------
# Every register wired straight to an SRAM pin (read capture, read and
# write address, write data and enables) is put beside its pin, just
# outside the halo, once the rest is placed. Each memory's interface then
# stays in its own channel. Read data arrives after the clock's falling
# edge, so the read data nets are kept from repair.
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

set pin_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set register ""
        if {[$iterm isOutputSignal]} {
            if {[llength $others] == 1 && [[[lindex $others 0] getMTerm] getName] eq "D"} {
                set register [[lindex $others 0] getInst]
            }
        } else {
            foreach other $others {
                if {[[$other getMTerm] getName] eq "Q" && [is_register [$other getInst]]} {
                    set register [$other getInst]
                }
            }
        }
        if {$register eq "" || [dict exists $pin_registers [$register getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $net setDoNotTouch 1
        }
        dict set pin_registers [$register getName] [list $inst $iterm $register]
    }
}

# ----------------------------------------------------------------------
# Density limits
# ----------------------------------------------------------------------
# The channels and gaps between macros keep the memory pins and their
# registers, which are put there after global placement. Logic placed in
# them at the density of the die overfilled their tracks at global route
# (run place-a1), so they are held to a low density. Every region that
# holds no such box is held under its limit less the room that repair and
# the clock tree take later. The limits steer global placement alone: the
# legalizer takes a blockage for a wall, taps included.
proc boxes_overlap {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                  && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

set limits {}
foreach box $reserved {
    lappend limits [create_blockage -region $box -max_density $channel_density]
}
foreach {name box limit} $regions {
    set kept 0
    foreach reserved_box $reserved {
        if {[boxes_overlap $box $reserved_box]} {
            set kept 1
        }
    }
    if {!$kept} {
        lappend limits [create_blockage -region $box -max_density [expr {$limit - $repair_room}]]
    }
}
puts "place: [llength $reserved] channels and gaps held to $channel_density%"

# ----------------------------------------------------------------------
# Reset synchronizer in the middle of the die
# ----------------------------------------------------------------------
# Placed freely, the main reset's synchronizer sat beside the rst_n pin,
# and its tree took 8.6 ns to the far banks (run route-branch). It is held
# at the die centre through global placement and legalized after it.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set centred {}
foreach pattern $centred_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend centred $inst
        }
    }
}
if {[llength $centred] != [llength $centred_registers]} {
    error "place: [llength $centred] registers match the [llength $centred_registers] centred patterns"
}
set gate [lindex $centred end]
set wide_net ""
for {set depth 0} {$depth < 4} {incr depth} {
    set net [output_net $gate]
    if {$net eq ""} {
        break
    }
    if {[llength [$net getITerms]] > 3} {
        set wide_net $net
        break
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        break
    }
    lappend centred $gate
}
if {$wide_net eq ""} {
    error "place: no net of more than two loads within four gates of $centred_registers"
}
set die [$block getDieArea]
set x [$die xCenter]
set y [$die yCenter]
set dbu [$block getDbUnitsPerMicron]
foreach inst $centred {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "centred: %s held at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x [[$inst getMaster] getWidth]
}
puts "centred: [llength $centred] cells ahead of [$wide_net getName], [llength [$wide_net getITerms]] pins"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_max_density $place_density_most -random_seed $place_seed
foreach blockage $limits {
    odb::dbBlockage_destroy $blockage
}
foreach inst $centred {
    $inst setPlacementStatus PLACED
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu   [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
dict for {name entry} $pin_registers {
    lassign $entry inst iterm register
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $halo_dbu - [[$register getMaster] getWidth]}] }
        1 { set x [expr {[$box xMax] + $halo_dbu}] }
        2 { set y [expr {[$box yMin] - $halo_dbu - 2 * $row_height}] }
        3 { set y [expr {[$box yMax] + $halo_dbu + $row_height}] }
    }
    $register setLocation $x $y
}
puts "placed [dict size $pin_registers] registers beside their SRAM pins"

# ----------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------
# Chains by location on each clock, numbered in this order
set clock_chains [list clk $scan_chains_clk ring_clk $scan_chains_ring]
set reports [file join [stage_dir place] reports]
file mkdir $reports
set stitched [stitch_scan_chains $clock_chains scan_in scan_out [file join $reports scan_chains.rpt]]
puts "scan: $stitched flops stitched into [expr {$scan_chains_clk + $scan_chains_ring}] chains"

# ----------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------
# The swap replaced every register, and with it the exceptions that name
# register pins, so the constraints are read again.
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $flow_modes 0]

# Every input port meets a buffer before any logic, as the port budgets
# assume. Synthesis leaves a port that drives logic directly, and repair
# would take a buffer out again that it finds no use for.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]]]
        set_dont_touch $buffer
        puts "port buffer on [$bterm getName]"
    }
}

# scan_en reaches every scan flop, so repair builds its buffer tree here.
estimate_parasitics -placement
repair_design_all_nets
insert_tiecells $tie_cell/LO
insert_tiecells $tie_cell/HI
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan: scan_en port drives [llength [$scan_enable getITerms]] pins"

save_stage place
