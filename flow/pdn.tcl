# ======================================================================
# pdn.tcl  Power grid with met5 block pins and SRAM hook-up
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
set_voltage_domain -name CORE -power $power_net -ground $ground_net
global_connect

# ----------------------------------------------------------------------
# Strap pitch from the IR budget
# ----------------------------------------------------------------------
# Each rail may drop 3% of the supply, counted from feed points at the
# two ends of every met5 strap on the die edge, so the drop along met5
# counts in full. A strap fed at both ends and loaded evenly drops
# I R / 8 at its middle. met5 takes 60% of the budget, and met4, the rails
# and the vias share the rest. The block power is the planning figure of
# 13 SRAMs at 6 mW and the logic at 104 MHz, to be replaced by the
# sign-off power figure.
set strap_width  1.6
set met5_share   0.6
set rail_width   0.48
set rail_pitch   5.44

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_w     [expr {[$die dx] / double($dbu)}]
set core_w    [expr {[$core dx] / double($dbu)}]
set core_h    [expr {[$core dy] / double($dbu)}]
set met5_rho  [[$tech findLayer met5] getResistance]
set met4_rho  [[$tech findLayer met4] getResistance]
set met1_rho  [[$tech findLayer met1] getResistance]
set current   [expr {$block_power / $supply_volts}]
set budget    [expr {$ir_budget * $supply_volts}]
set density   [expr {$current / ($core_w * $core_h)}]

set met5_drop   [expr {$met5_share * $budget}]
set met5_least  [expr {int(ceil($current * $met5_rho * $die_w / (8.0 * $strap_width * $met5_drop)))}]
set met5_most   [expr {$core_h / $met5_least}]

# A pair of straps sits in the middle of the lowest and the highest bank
# channel: the met5 pitch divides the span between them into equal steps.
set bank_rows {}
foreach inst [$block getInsts] {
    if {[string match *32x512* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend bank_rows [list [$box yMin] [$box yMax]]
    }
}
set bank_rows [lsort -unique -integer -index 0 $bank_rows]
set low_channel  [expr {([$core yMin] + [lindex $bank_rows 0 0]) / 2.0 / $dbu}]
set high_channel [expr {([lindex $bank_rows end 1] + [$core yMax]) / 2.0 / $dbu}]
set steps        [expr {[llength $bank_rows]}]
set per_row      [expr {int(ceil(($high_channel - $low_channel) / $steps / $met5_most))}]
set met5_pitch   [expr {round(100.0 * ($high_channel - $low_channel) / ($steps * $per_row)) / 100.0}]
set met5_count   [expr {int(floor($core_h / $met5_pitch))}]
set pair_spacing 5.0
set met5_offset  [expr {round(100.0 * fmod($low_channel - [$core yMin] / double($dbu) - $strap_width
                                             - $pair_spacing / 2.0, $met5_pitch)) / 100.0}]
set met4_pitch   $met5_pitch

set met5_worst [expr {$current / $met5_count * $met5_rho * $die_w / $strap_width / 8.0}]
set met4_worst [expr {$density * $met4_pitch * $met5_pitch * $met4_rho * $met5_pitch / $strap_width / 8.0}]
set rail_worst [expr {$density * $rail_pitch / 2.0 * $met4_pitch * $met1_rho * $met4_pitch / $rail_width / 8.0}]
set total_worst [expr {$met5_worst + $met4_worst + $rail_worst}]

set budget_text [join [list \
    [format "%-28s %10.1f mW" "block power (planning)" [expr {1000 * $block_power}]] \
    [format "%-28s %10.1f mA" "current per rail" [expr {1000 * $current}]] \
    [format "%-28s %10.1f mV" "budget per rail" [expr {1000 * $budget}]] \
    [format "%-28s %10d" "met5 straps per net, least" $met5_least] \
    [format "%-28s %10d" "met5 straps per net" $met5_count] \
    [format "%-28s %10.2f um" "met5 and met4 pitch" $met5_pitch] \
    [format "%-28s %10.2f mV" "met5 drop" [expr {1000 * $met5_worst}]] \
    [format "%-28s %10.2f mV" "met4 drop" [expr {1000 * $met4_worst}]] \
    [format "%-28s %10.2f mV" "met1 rail drop" [expr {1000 * $rail_worst}]] \
    [format "%-28s %10.2f mV" "estimate, worst point" [expr {1000 * $total_worst}]]] "\n"]
puts $budget_text
if {$total_worst > $budget} {
    error "pdn: estimated drop [format %.1f [expr {1000 * $total_worst}]] mV exceeds the budget"
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# met5 straps run across the die, over the SRAMs, out to the die edge,
# and are the block's supply pins. met4 straps stop at the macro halos.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {round(25.0 * $met4_pitch) / 100.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
    -spacing $pair_spacing -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# Via stacks from the met5 straps to each SRAM's met4 supply pins
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------
# Both ends of every met5 strap on the die edge, as sign-off takes them
set feeds {}
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$die xMin]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($dbu) + 0.8}] $y]
            }
            if {[$box xMax] >= [$die xMax]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($dbu) - 0.8}] $y]
            }
        }
    }
    lappend feeds "sources.$net_name = \[[join $points {, }]\]"
}

set reports [file join [stage_dir pdn] reports]
file mkdir $reports
write_text [file join $reports ir_budget.rpt] $budget_text
set rule "# [string repeat = 70]"
set header [list $rule "# kilsyth_vpll.feeds.toml  Supply feed points of the met5 straps" $rule \
    "# Generated by flow/pdn.tcl, copied by make feed-points" "" {[power]}]
write_text [file join $reports feed_points.toml] [join [concat $header $feeds] "\n"]

foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name -floorplanning \
        -error_file [file join $reports $net_name.grid.rpt]
}

save_stage pdn
