# ======================================================================
# views.tcl  Hand-off views of the final layout
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir        $::env(VIEWS_DIR)
set view_corner      [setting VIEW_CORNER ""]
set clock_tree_built 1
set_thread_count [setting VIEW_THREADS $threads]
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
    # port drivers, because the model counts the driver of the clock port
    # into every arc.
    set model_sdc_dir [file join $views_dir run $view_corner]
    file delete -force $model_sdc_dir
    file mkdir $model_sdc_dir
    set sdc_files {}
    foreach dir [lsort -unique [lmap {mode sdc} $flow_modes { file dirname $sdc }]] {
        lappend sdc_files {*}[lsort [glob -directory $dir *.sdc]]
    }
    set dropped 0
    foreach sdc $sdc_files {
        set in [open $sdc]
        set lines [split [read $in] "\n"]
        close $in
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        set out [open [file join $model_sdc_dir [file tail $sdc]] w]
        puts -nonewline $out [join $kept "\n"]
        close $out
        incr dropped [expr {[llength $lines] - [llength $kept]}]
    }
    if {$dropped == 0} {
        error "views: no set_driving_cell line found in [join $sdc_files {, }]"
    }
    puts "views: $dropped driver lines left out of the model constraints"
    set modes [concat {*}[lmap {mode sdc} $flow_modes { list $mode [file join $model_sdc_dir [file tail $sdc]] }]]
}

# ----------------------------------------------------------------------
# Design, parasitics and scenes
# ----------------------------------------------------------------------
# The scenes and their parasitics stand before the constraints are read,
# so that the port budgets take their reference from the extracted tree.
read_db [file join [stage_dir final] final.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_libs [lsort [glob -directory $sram_views *.lib]]
foreach corner $corners {
    read_liberty [dict get $corner_libs $corner]
}
foreach lib $macro_libs {
    read_liberty $lib
}
source $wire_rc_file

foreach corner $corners {
    read_spef -name $corner [file join [stage_dir [setting VIEW_PARASITICS close]] $corner.spef]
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
    exit
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
# The floorplan marks the monitor square with an obstruction on every
# metal layer and the square with its halo with a placement blockage.
# Both go into a view of their own, in the block's coordinates.
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_microns {box} {
    return [lmap value [box_list $box] { microns $value }]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set keepout_layers {met1 met2 met3 met4 met5}
set keepout_metal  {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout_metal [[$box getTechLayer] getName] [box_list $box]
}
set keepout_placement {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend keepout_placement [box_list [$blockage getBBox]]
    }
}
foreach layer $keepout_layers {
    if {![dict exists $keepout_metal $layer]} {
        error "views: the layout has no $layer obstruction for the keep-out"
    }
}
if {[llength $keepout_placement] == 0} {
    error "views: the layout has no placement blockage for the keep-out halo"
}

# Nothing of the block may lie in the square
set squares [lsort -unique [concat {*}[dict values $keepout_metal]]]
set found {}
foreach inst [$block getInsts] {
    foreach square $squares {
        if {[overlaps $square [box_list [$inst getBBox]]]} {
            lappend found "cell [$inst getName]"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach square $squares {
                if {[overlaps $square [box_list $box]]} {
                    lappend found "supply [$net getName]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            foreach square $squares {
                if {[overlaps $square [box_list $box]]} {
                    lappend found "pin [$bterm getName]"
                }
            }
        }
    }
}
if {[llength $found]} {
    error "views: [llength $found] shapes in the keep-out, first [lindex $found 0]"
}

set die [$block getDieArea]
set keepout_view [file join $views_dir ${design}_keepout.def]
set out [open $keepout_view w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN $design ;"
puts $out "UNITS DISTANCE MICRONS $dbu ;"
puts $out "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
set count [expr {[llength [concat {*}[dict values $keepout_metal]]] + [llength $keepout_placement]}]
puts $out "BLOCKAGES $count ;"
dict for {layer boxes} $keepout_metal {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        puts $out "  - LAYER $layer RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
    }
}
foreach box $keepout_placement {
    lassign $box x0 y0 x1 y1
    puts $out "  - PLACEMENT RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
}
puts $out "END BLOCKAGES"
puts $out "END DESIGN"
close $out
puts "views: $keepout_view, $count blockages"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every metal layer in use is closed over the whole die, so the abstract
# obstructs the keep-out square on met1 to met5 as well.
set abstract [file join $views_dir $design.lef]
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: $abstract"

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
# One row for each pin shape on each edge that it reaches, in order along
# the edge: west and east from the south, north and south from the west.
# Supply straps that run across the die are listed on both edges, and a
# shape that reaches no edge is listed as inside.
set rows {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {![llength $edges]} {
                set edges inside
            }
            foreach edge $edges {
                if {$edge in {west east inside}} {
                    set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
                } else {
                    set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
                }
                lappend rows [list [lsearch {west north east south inside} $edge] $edge $along \
                    [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
                    [[$box getTechLayer] getName] {*}[box_microns $box]]
            }
        }
    }
}
set rows [lsort -index 3 $rows]
set rows [lsort -real -index 2 $rows]
set rows [lsort -integer -index 0 $rows]

set pin_order [file join $views_dir ${design}_pins.csv]
set out [open $pin_order w]
puts $out "edge,order,pin,direction,use,layer,position_um,x_min_um,y_min_um,x_max_um,y_max_um"
set previous ""
set order    0
foreach row $rows {
    lassign $row rank edge along name direction use layer x0 y0 x1 y1
    set order [expr {$edge eq $previous ? $order + 1 : 1}]
    set previous $edge
    puts $out [join [list $edge $order $name $direction $use $layer [microns $along] $x0 $y0 $x1 $y1] ,]
}
close $out
puts "views: $pin_order, [llength $rows] rows"

# ----------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------
write_verilog [file join $views_dir $design.v]
write_verilog -include_pwr_gnd [file join $views_dir ${design}_pg.v]

# The port drivers are written with the library of the first corner read.
# That name is taken out, so that each corner's reader takes its own cell.
foreach {mode sdc} $modes {
    set path [file join $views_dir ${design}_$mode.sdc]
    write_sdc -mode $mode $path
    set in [open $path]
    set text [read $in]
    close $in
    set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    if {$drivers == 0} {
        error "views: $path has no set_driving_cell line with a library"
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}
puts "views: netlists and constraints of [dict keys $modes]"
