# ======================================================================
# floorplan.tcl  Die, macros, keep-out, rows and pins
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------
# The die is sized for the target utilization. From west to east it holds
# the west strip, the memory column, a side gap, a bank column, the lane
# band, a bank column and a side gap. From south to north, four bank rows
# stand over an edge channel, with middle channels between them, and the
# rest of the height is a north strip across the west bank column and the
# band. The channels of the west column, the gaps between memories and the
# side gaps are kept for the memory pins and their registers, because
# logic placed in them overflowed at global route, and the north strip
# gives the units that join the west to the band a place of their own.
# The east column spans the die with wider channels, which take lane logic
# since they border the band alone.
set core_margin      10.0
set aspect           0.75
set die_area_limit   7.0e6
set target_util      0.54
set keepout          300.0
set keepout_halo     20.0
set macro_halo       10.0
set stack_gap        60.0
set edge_channel     30.0
set middle_channel   60.0
set north_strip_least 100.0
set east_edge        50.0
set side_gap         30.0
set band_clearance   60.0
# The band holds the covariance array's logic at the region limit. Run
# place-a3 put 639,000 um2 of it into the band and the east column, 74%
# in a band of 611 um.
set band_least_width 760.0
set west_strip_least 140.0
set north_area_least 250.0
set pin_clearance    20.0
set sram_grid        6.9
set sram_offset      0.8
set flush_rows       14.0

set west_memories    {*u_dump.* *u_chan_a.* *u_chan_b.*}
set north_memory     *u_state.*
set south_memory     *u_gain.*
set stack_orients    {R0 MX R0}
set west_orients     {R0 MX R0 MX}
set east_orients     {MY R180 MY R180}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
read_physical_views
read_verilog $netlist
link_design $design
read_timing_views

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc only_instance {master_name pattern} {
    set found [instances_of $master_name $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# Banks in order of their generate index
set banks {}
foreach inst [instances_of $bank_master] {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend banks [list $index $inst]
}
set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 instances of $bank_master, found [llength $banks]"
}
set stack [lmap pattern $west_memories {only_instance $memory_master $pattern}]
set state_memory [only_instance $memory_master $north_memory]
set gain_memory  [only_instance $memory_master $south_memory]

set bank_w   [um [[$db findMaster $bank_master] getWidth]]
set bank_h   [um [[$db findMaster $bank_master] getHeight]]
set memory_w [um [[$db findMaster $memory_master] getWidth]]
set memory_h [um [[$db findMaster $memory_master] getHeight]]

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------
# Cell area after scan: every flop counted as its scan twin, taps as the
# share of the rows that they take.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $macro_halo)
                                          * ([um [$master getHeight]] + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tap_share [expr {[um [[$db findMaster $tap_cell] getWidth]] / (2.0 * $tap_distance)}]
set keepout_area [expr {pow($keepout + $keepout_halo - $core_margin, 2)}]
set free_needed [expr {$cell_area / ($target_util - $tap_share)}]

# Width at the target utilization: (W - 2m)(aW - 2m) = macros + keep-out + free
set m $core_margin
set fixed [expr {$macro_area + $keepout_area + $free_needed}]
set qa $aspect
set qb [expr {-2.0 * $m * (1.0 + $aspect)}]
set qc [expr {4.0 * $m * $m - $fixed}]
set width_util [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# Least width and height that hold the arrangement
set band_least [expr {max($memory_w + 2 * $band_clearance, $band_least_width)}]
set fixed_width [expr {2 * $m + $memory_w + 2 * $side_gap + 2 * $bank_w}]
set width_least [expr {$fixed_width + $west_strip_least + $band_least}]
set bank_height [expr {2 * $m + 4 * $bank_h + $edge_channel + 3 * $middle_channel + $north_strip_least}]
set stack_height [expr {$keepout + $keepout_halo + 3 * $memory_h + 3 * $stack_gap
                        + $north_area_least + $m}]
set height_least [expr {max($bank_height, $stack_height)}]

if {$width_util >= max($width_least, $height_least / $aspect)} {
    set sizing "target utilization"
    set die_w $width_util
} elseif {$width_least >= $height_least / $aspect} {
    set sizing "arrangement, width"
    set die_w [expr {ceil($width_least)}]
} else {
    set sizing "arrangement, height"
    set die_w [expr {ceil($height_least / $aspect)}]
}
set die_h [expr {$die_w * $aspect}]

foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_w [um [$site_object getWidth]]
set row_h  [um [$site_object getHeight]]
# Core on whole sites and rows, so that no edge is lost to the rows. The
# utilization size is rounded down, so that utilization stays at or above
# its target, and the least size up.
set whole [expr {$sizing eq "target utilization" ? "floor" : "ceil"}]
set die_w  [expr {2 * $m + [tcl::mathfunc::$whole [expr {($die_w - 2 * $m) / $site_w}]] * $site_w}]
set die_h  [expr {2 * $m + [tcl::mathfunc::$whole [expr {($die_h - 2 * $m) / $row_h}]] * $row_h}]
if {$die_w * $die_h > $die_area_limit} {
    error "floorplan: die $die_w x $die_h exceeds [expr {$die_area_limit / 1e6}] mm2"
}

# Spare width goes to the west strip and the lane band alike
set spare    [expr {$die_w - $width_least}]
set strip_w  [expr {$west_strip_least + $spare / 2.0}]
set band_w   [expr {$band_least + $spare / 2.0}]

# ----------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $m $m [expr {$die_w - $m}] [expr {$die_h - $m}]] -site $site

set tracks [open $tracks_file]
while {[gets $tracks line] >= 0} {
    if {[llength $line] == 4} {
        lassign $line layer axis offset pitch
        set axis [string tolower $axis]
        make_tracks $layer -${axis}_offset $offset -${axis}_pitch $pitch
    }
}
close $tracks

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Every SRAM top edge sits 0.8 um above a multiple of 6.9 um, which
# routed clean where other offsets overflowed at the pin rows.
proc sram_bottom {bottom height {direction round}} {
    set top [expr {$bottom + $height}]
    set step [tcl::mathfunc::$direction [expr {($top - $::sram_offset) / $::sram_grid}]]
    return [expr {$step * $::sram_grid + $::sram_offset - $height}]
}

# Macro edges on the site grid of the rows
set row_x0 [um [[$block getCoreArea] xMin]]
proc site_x {x} {
    return [expr {$::row_x0 + round(($x - $::row_x0) / $::site_w) * $::site_w}]
}

# A macro whose halo leaves a row piece under 14 um to the core edge goes
# flush with the edge, since such rows get no tap.
proc flush {x y w h} {
    set core [$::block getCoreArea]
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set limit [expr {$::flush_rows + $::macro_halo}]
    if {$x - $cx0 < $limit} {
        set x $cx0
    }
    if {$cx1 - ($x + $w) < $limit} {
        set x [expr {$cx1 - $w}]
    }
    if {$y - $cy0 < $limit} {
        set y $cy0
    }
    if {$cy1 - ($y + $h) < $limit} {
        set y [expr {$cy1 - $h}]
    }
    return [list $x $y]
}

proc place_sram {inst x y orient w h} {
    lassign [flush [site_x $x] $y $w $h] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    return [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}

set x_memory [expr {$m + $strip_w}]
set x_west   [expr {$x_memory + $memory_w + $side_gap}]
set x_band   [expr {$x_west + $bank_w}]
set x_east   [expr {$x_band + $band_w}]
set middle   $middle_channel

set east_middle [expr {($die_h - 2 * $m - 4 * $bank_h - 2 * $east_edge) / 3.0}]

# Each west row stands a full middle channel above the row below it, its
# top edge rounded up to the SRAM grid: rounded to the nearest step from
# nominal places, the channels came to 52.7, 45.8 and 52.7 um (run
# route-n1), under the 60 um that stacked memories keep.
set placed {}
set y_row [sram_bottom [expr {$m + $edge_channel}] $bank_h]
for {set row 0} {$row < 4} {incr row} {
    dict set placed [lindex $banks $row] [place_sram [lindex $banks $row] $x_west $y_row \
        [lindex $west_orients $row] $bank_w $bank_h]
    set y_row [sram_bottom [expr {$y_row + $bank_h + $middle}] $bank_h ceil]
    set y [sram_bottom [expr {$m + $east_edge + $row * ($bank_h + $east_middle)}] $bank_h]
    dict set placed [lindex $banks [expr {$row + 4}]] [place_sram [lindex $banks [expr {$row + 4}]] \
        $x_east $y [lindex $east_orients $row] $bank_w $bank_h]
}

# u_gain and u_state stand on each other at the south end of the band,
# level with the lowest west bank, so that the band's logic is one piece
# up to the north strip. The read port of u_gain and the write port of
# u_state share the channel between them, and u_state reads out to the
# band.
set x_band_memory [expr {$x_band + ($band_w - $memory_w) / 2.0}]
set low_bank [lindex [dict get $placed [lindex $banks 0]] 1]
set y_gain [sram_bottom $low_bank $memory_h ceil]
dict set placed $gain_memory [place_sram $gain_memory $x_band_memory $y_gain R0 $memory_w $memory_h]
dict set placed $state_memory [place_sram $state_memory $x_band_memory \
    [sram_bottom [expr {$y_gain + $memory_h + $middle}] $memory_h ceil] R0 $memory_w $memory_h]

# The stack stands a full gap above the keep-out's halo. With a third of
# it there, that gap was the only passage from the west strip to the south
# area, global routing overflowed in it, and the router led 2-pin nets of
# 220 um round u_dump for up to 2 mm (run route-m1). The gap is kept like
# the others, from the foot of the west memories' region.
set y [sram_bottom [expr {$keepout + $keepout_halo + $stack_gap}] $memory_h ceil]
foreach inst $stack orient $stack_orients {
    dict set placed $inst [place_sram $inst $x_memory $y $orient $memory_w $memory_h]
    set y [sram_bottom [expr {$y + $memory_h + $stack_gap}] $memory_h ceil]
}
set stack_top [lindex [dict get $placed [lindex $stack end]] 3]
set strip_low [lindex [dict get $placed [lindex $banks 3]] 3]

# Boxes kept for the memory pins: the channels of each column of macros,
# the side gaps of the bank columns and the band's gaps beside u_gain and
# u_state
proc column_gaps {macros x0 x1 y0 y1} {
    set spans [lsort -real -index 1 $macros]
    set gaps {}
    set y $y0
    foreach box $spans {
        if {[lindex $box 1] - $y > 1.0} {
            lappend gaps [list $x0 $y $x1 [lindex $box 1]]
        }
        set y [lindex $box 3]
    }
    return $gaps
}
set west_column [lmap bank [lrange $banks 0 3] {dict get $placed $bank}]
set east_column [lmap bank [lrange $banks 4 7] {dict get $placed $bank}]
set memory_column [lmap inst $stack {dict get $placed $inst}]
set state_box [dict get $placed $state_memory]
set gain_box [dict get $placed $gain_memory]
set reserved [concat \
    [column_gaps $west_column $x_west $x_band $m $strip_low] \
    [column_gaps $memory_column $x_memory [expr {$x_memory + $memory_w}] \
        [expr {$keepout + $keepout_halo + $pin_clearance}] $stack_top] \
    [list [list [expr {$x_memory + $memory_w}] [lindex $memory_column 0 1] $x_west $stack_top] \
          [list [expr {$x_east + $bank_w}] $m [expr {$die_w - $m}] [expr {$die_h - $m}]] \
          [list $x_band [lindex $gain_box 1] [lindex $gain_box 0] [lindex $state_box 3]] \
          [list [lindex $gain_box 2] [lindex $gain_box 1] $x_east [lindex $state_box 3]] \
          [list [lindex $gain_box 0] [lindex $gain_box 3] [lindex $gain_box 2] [lindex $state_box 1]]]]

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
# The chip's process and temperature monitor sits in the south-west
# corner: no rows or cells within its halo, and no metal over it.
set keep_top [expr {$keepout + $keepout_halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $keep_top || [um [$box xMin]] >= $keep_top} {
        continue
    }
    set name     [$row getName]
    set orient   [$row getOrient]
    set row_site [$row getSite]
    set step     [$row_site getWidth]
    set x_row    [$box xMin]
    set y_row    [$box yMin]
    set x_row    [expr {$x_row + int(ceil(($keep_top * $dbu - $x_row) / double($step))) * $step}]
    set count    [expr {([$box xMax] - $x_row) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x_row $y_row $orient HORIZONTAL $count $step
}
create_blockage -region [list 0 0 $keep_top $keep_top]
set keep_dbu [expr {round($keepout * $dbu)}]
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] 0 0 $keep_dbu $keep_dbu
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $flush_rows

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Correlator ports go on the west edge above the keep-out, dumps in the
# lower half beside u_dump and commands in the upper half. Navigation
# ports go on the north edge over the west region, and all others on the
# south edge between the keep-out halo and the west bank column. The east
# edge has none.
proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern $name]} {
            regexp {^([^\[\\]*)(\\?\[([0-9]+)\\?\])?$} $name -> base - index
            lappend found [list $base [expr {$index eq "" ? -1 : $index}] $name]
        }
    }
    return [lmap item [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $item 2}]
}

proc constrain_buses {names region} {
    set_io_pin_constraint -pin_names $names -region $region
    set buses {}
    foreach name $names {
        if {[regexp {^([^\[\\]*)\\?\[} $name -> base]} {
            dict lappend buses $base $name
        }
    }
    dict for {base bits} $buses {
        set_io_pin_constraint -pin_names $bits -group -order
    }
}

set west_low  [expr {$keep_top + $pin_clearance}]
set west_high [expr {$die_h - $m}]
set west_mid  [expr {($west_low + $west_high) / 2.0}]
set corr_dump [ports_matching corr_dump_*]
set corr_cmd  [ports_matching corr_cmd_*]
set nav       [ports_matching nav_*]
set south     {}
foreach name [ports_matching *] {
    if {$name ni $corr_dump && $name ni $corr_cmd && $name ni $nav} {
        lappend south $name
    }
}
constrain_buses $corr_dump [format "left:%.2f-%.2f" $west_low $west_mid]
constrain_buses $corr_cmd  [format "left:%.2f-%.2f" $west_mid $west_high]
constrain_buses $nav       [format "top:%.2f-%.2f" $m $x_west]
constrain_buses $south     [format "bottom:%.2f-%.2f" $keep_top $x_west]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $m \
    -exclude right:* -exclude [format "left:0-%.2f" $west_low] -exclude [format "bottom:0-%.2f" $keep_top]

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------
# Region boxes and density limits for the reports and the floorplan
# check
set x_core1 [expr {$die_w - $m}]
set y_core1 [expr {$die_h - $m}]
set y_north [expr {$stack_top + $stack_gap}]
set regions [list \
    west_strip    [list $m $keep_top $x_memory $y_core1]            65 \
    west_memories [list $x_memory $west_low $x_west $y_north]          65 \
    north_area    [list $x_memory $y_north $x_west $y_core1]        65 \
    south_area    [list $keep_top $m $x_west $west_low]             65 \
    west_banks    [list $x_west $m $x_band $strip_low]              65 \
    lane_band     [list $x_band $m $x_east $strip_low]              65 \
    east_banks    [list $x_east $m $x_core1 $y_core1]               65 \
    north_strip   [list $x_west $strip_low $x_east $y_core1]        65]

set dir [stage_dir floorplan]
file mkdir $dir
set table [open [file join $dir regions.tcl] w]
puts $table "set macro_halo  $macro_halo"
puts $table "set regions {"
foreach {name box limit} $regions {
    puts $table [format "    %-14s {%s} %s" $name [lmap v $box {format %.2f $v}] $limit]
}
puts $table "}"
puts $table "set reserved {"
foreach box $reserved {
    puts $table "    {[lmap v $box {format %.2f $v}]}"
}
puts $table "}"
close $table
source [file join $dir regions.tcl]

set free_area [expr {($die_w - 2 * $m) * ($die_h - 2 * $m) - $macro_area - $keepout_area}]
set starting_util [expr {100.0 * ($cell_area / $free_area + $tap_share)}]
set facts [open [file join $dir floorplan.json] w]
puts $facts "{"
puts $facts [format {  "die_um": [%.2f, %.2f],} $die_w $die_h]
puts $facts [format {  "core_margin_um": %.2f,} $m]
puts $facts [format {  "macro_halo_um": %.2f,} $macro_halo]
puts $facts [format {  "keepout_um": [%.2f, %.2f],} $keepout $keepout_halo]
puts $facts [format {  "cell_area_after_scan_um2": %.0f,} $cell_area]
puts $facts [format {  "starting_util_pct": %.2f,} $starting_util]
puts $facts [format {  "target_util_pct": %.2f,} [expr {100.0 * $target_util}]]
puts $facts [format {  "sizing": "%s",} $sizing]
puts $facts [format {  "strips_um": {"west_strip": %.2f, "side_gap": %.2f, "lane_band": %.2f},} $strip_w $side_gap $band_w]
puts $facts [format {  "channels_um": {"edge": %.2f, "middle": %.2f, "north_strip": %.2f},} $edge_channel $middle [expr {$y_core1 - $strip_low}]]
puts $facts "  \"reserved\": \[[join [lmap box $reserved {format {[%s]} [join [lmap v $box {format %.2f $v}] {, }]}] {, }]\],"
puts $facts "  \"regions\": \{"
set entries {}
foreach {name box limit} $regions {
    lappend entries [format {    "%s": {"box": [%s], "limit_pct": %s}} $name [join [lmap v $box {format %.2f $v}] ", "] $limit]
}
puts $facts [join $entries ",\n"]
puts $facts "  \}"
puts $facts "}"
close $facts

puts [format "die %.0f x %.0f um (%.2f mm2), sized by %s" $die_w $die_h [expr {$die_w * $die_h / 1e6}] $sizing]
puts [format "cell area after scan %.0f um2, starting utilization %.1f%%" $cell_area $starting_util]
puts [format "widths: west strip %.1f, side gaps %.1f, lane band %.1f; channels %.1f and %.1f, north strip %.1f" \
    $strip_w $side_gap $band_w $edge_channel $middle [expr {$y_core1 - $strip_low}]]

save_stage floorplan
