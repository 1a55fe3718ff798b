# ======================================================================
# views.tcl  Hand-off views of the final layout
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir        $::env(VIEWS_DIR)
set view_corner      [setting VIEW_CORNER ""]
set clock_tree_built 1
file mkdir $views_dir

# ----------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------
# A timing model is written in a session of its own corner, because with
# several corners loaded the fast model can take the slow clock-to-output,
# which hides hold misses at the top.
if {$view_corner eq ""} {
    set corners [dict keys $corner_libs]
    set modes   $flow_modes
} else {
    if {![dict exists $corner_libs $view_corner]} {
        error "views: VIEW_CORNER $view_corner is none of [dict keys $corner_libs]"
    }
    set corners [list $view_corner]

    # The models are written from a copy of the constraints without the
    # port drivers, because the model can count the clock port's driver
    # into every arc.
    set model_sdc_dir [file join $views_dir run $view_corner]
    file delete -force $model_sdc_dir
    file mkdir $model_sdc_dir
    set sdc_files {}
    foreach dir [lsort -unique [lmap {mode sdc} $flow_modes { file dirname $sdc }]] {
        lappend sdc_files {*}[lsort [glob -directory $dir *.sdc]]
    }
    foreach sdc $sdc_files {
        set in [open $sdc]
        set lines [split [read $in] "\n"]
        close $in
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        set out [open [file join $model_sdc_dir [file tail $sdc]] w]
        puts -nonewline $out [join $kept "\n"]
        close $out
        puts "views: [file tail $sdc] without [expr {[llength $lines] - [llength $kept]}] driver lines"
    }
    set modes [concat {*}[lmap {mode sdc} $flow_modes { list $mode [file join $model_sdc_dir [file tail $sdc]] }]]
}

# ----------------------------------------------------------------------
# Design, parasitics and scenes
# ----------------------------------------------------------------------
# The scenes and their parasitics stand before the constraints are read,
# so that the port budgets take their reference from the extracted tree.
read_db [file join [stage_dir final] final.odb]
set block [ord::get_db_block]

set macro_libs [lsort [glob -directory $sram_views *.lib]]
foreach corner $corners {
    read_liberty [dict get $corner_libs $corner]
}
foreach lib $macro_libs {
    read_liberty $lib
}
source $wire_rc_file

foreach corner $corners {
    read_spef -name $corner [file join [stage_dir route] $corner.spef]
}
foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs] \
            -spef $corner
    }
    read_sdc -mode $mode $sdc
}
report_parasitic_annotation

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------
# The model's header is set to the corner's operating point, which the
# writer leaves at its nominal 25 C and 1.8 V.
proc corner_conditions {lib} {
    set in [open $lib]
    set head [read $in 20000]
    close $in
    if {![regexp {operating_conditions\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^\}]*)\}} $head -> name body]} {
        error "views: no operating conditions in $lib"
    }
    set conditions [dict create name $name]
    foreach key {process temperature voltage} {
        if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $body -> value]} {
            error "views: no $key in the operating conditions of $lib"
        }
        dict set conditions $key $value
    }
    return $conditions
}

proc set_model_conditions {path conditions supplies} {
    set in [open $path]
    set text [read $in]
    close $in
    set count 0
    foreach key {process temperature voltage} {
        incr count [regsub "(\\n\\s*nom_$key\\s*:\\s*)\[^;\]+;" $text "\\1[dict get $conditions $key];" text]
    }
    foreach {supply value} $supplies {
        incr count [regsub "(voltage_map\\(\"$supply\",\\s*)\[^)\]+\\)" $text "\\1$value)" text]
    }
    if {$count != 3 + [llength $supplies] / 2} {
        error "views: $path has $count of the expected header entries"
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer in use is closed over the die, but for the areas that the
# floorplan holds free of metal for the chip (the monitor keep-out), which
# the abstract must show open. The layout is first checked to hold no
# cell, supply metal or pin there.
proc reserved_areas {block} {
    set areas {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$area ni $areas} {
            lappend areas $area
        }
    }
    return $areas
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check_reserved_area {block area} {
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[overlaps $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            lappend found "cell [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    lappend found "supply [$net getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlaps $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    lappend found "pin [$bterm getName]"
                }
            }
        }
    }
    if {[llength $found]} {
        error "views: [llength $found] shapes in the reserved area $area, first [lindex $found 0]"
    }
}

# Rectangle less a hole, as up to four rectangles
proc cut_rect {rect hole} {
    if {![overlaps $rect $hole]} {
        return [list $rect]
    }
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set hx0 [expr {max($hx0, $x0)}]
    set hy0 [expr {max($hy0, $y0)}]
    set hx1 [expr {min($hx1, $x1)}]
    set hy1 [expr {min($hy1, $y1)}]
    set pieces {}
    if {$hy0 > $y0} {
        lappend pieces [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
        lappend pieces [list $x0 $hy1 $x1 $y1]
    }
    if {$hx0 > $x0} {
        lappend pieces [list $x0 $hy0 $hx0 $hy1]
    }
    if {$hx1 < $x1} {
        lappend pieces [list $hx1 $hy0 $x1 $hy1]
    }
    return $pieces
}

# Obstructions of the LEF less the areas, which are in database units
proc open_abstract {path areas dbu} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set text {}
    set in_obs 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rects [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
            foreach area $areas {
                set rects [concat {*}[lmap rect $rects { cut_rect $rect $area }]]
            }
            foreach rect $rects {
                set microns [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]
                lappend text "${indent}RECT  [join $microns { }] ;"
            }
            continue
        } elseif {$in_obs && ![regexp {^\s*LAYER\s} $line] && [string trim $line] ne ""} {
            error "views: $path has an obstruction other than a rectangle: [string trim $line]"
        }
        lappend text $line
    }
    set out [open $path w]
    puts -nonewline $out [join $text "\n"]
    close $out
}

# The written abstract: no obstruction in an area, and both supplies
# with pins on the top metal
proc check_abstract {path areas dbu supplies layer} {
    set in [open $path]
    set text [read $in]
    close $in
    set in_obs 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            foreach area $areas {
                if {[overlaps $rect $area]} {
                    error "views: $path obstructs the reserved area $area: [string trim $line]"
                }
            }
        }
    }
    foreach supply $supplies {
        if {![regexp "\\n\\s*PIN $supply\\s*\\n(.*?)\\n\\s*END $supply\\s*\\n" $text -> pin]
            || ![regexp "LAYER $layer\\s*;\\s*\\n\\s*RECT" $pin]} {
            error "views: $path has no $layer pin of $supply"
        }
    }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
if {$view_corner ne ""} {
    set conditions [corner_conditions [dict get $corner_libs $view_corner]]
    set point      [dict get $conditions name]
    set supplies   [list $power_net [dict get $conditions voltage] $ground_net 0.0]
    foreach {mode sdc} $modes {
        set model [file join $views_dir ${design}_${mode}_$point.lib]
        write_timing_model -scene ${mode}_$view_corner -library_name ${design}_${mode}_$point \
            -cell_name $design $model
        set_model_conditions $model $conditions $supplies
        puts "views: $model"
    }
} else {
    set dbu   [$block getDbUnitsPerMicron]
    set areas [reserved_areas $block]
    foreach area $areas {
        check_reserved_area $block $area
    }
    set abstract [file join $views_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    open_abstract $abstract $areas $dbu
    check_abstract $abstract $areas $dbu [list $power_net $ground_net] met5
    puts "views: $abstract, [llength $areas] areas left open"

    write_verilog [file join $views_dir $design.v]
    write_verilog -include_pwr_gnd [file join $views_dir ${design}_pg.v]
    foreach {mode sdc} $modes {
        write_sdc -mode $mode [file join $views_dir ${design}_$mode.sdc]
    }
    puts "views: netlists and constraints of [dict keys $modes]"
}
