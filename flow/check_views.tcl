# ======================================================================
# check_views.tcl  Hand-off views read back by their users
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir  $::env(VIEWS_DIR)
set view_check $::env(VIEW_CHECK)
set failures   0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

proc view {suffix} {
    set path [file join $::views_dir $::design$suffix]
    if {![file isfile $path] || [file size $path] == 0} {
        error "check_views: $path is missing or empty"
    }
    return $path
}

# Rows of the pin order, each as its eleven fields
proc read_pin_order {path} {
    set in [open $path]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    set header "edge,order,pin,direction,use,layer,position_um,x_min_um,y_min_um,x_max_um,y_max_um"
    if {[lindex $lines 0] ne $header} {
        error "check_views: $path does not start with the header $header"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 11} {
            error "check_views: $path has a row that is not 11 fields: $line"
        }
        lappend rows $fields
    }
    return $rows
}

proc shape_key {pin layer box} {
    return [join [list $pin $layer {*}[lmap value $box { format %.3f $value }]] " "]
}

# Rectangle less another, as up to four rectangles
proc cut_rect {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {!($x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1)} {
        return [list $rect]
    }
    set hx0 [expr {max($hx0, $x0)}]
    set hy0 [expr {max($hy0, $y0)}]
    set hx1 [expr {min($hx1, $x1)}]
    set hy1 [expr {min($hy1, $y1)}]
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    if {$hx0 > $x0} { lappend pieces [list $x0 $hy0 $hx0 $hy1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $hy0 $x1 $hy1] }
    return $pieces
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $view_check {

    abstract {
        # --------------------------------------------------------------
        # Libraries and abstract
        # --------------------------------------------------------------
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef [view .lef]
        set db [ord::get_db]
        set master [$db findMaster $design]
        if {$master eq "NULL"} {
            error "check_views: [view .lef] has no macro $design"
        }
        if {![$master isBlock]} {
            fail "$design is not of class BLOCK"
        }
        set dbu [[$db getTech] getDbUnitsPerMicron]

        # --------------------------------------------------------------
        # Keep-out view
        # --------------------------------------------------------------
        read_def [view _keepout.def]
        set block [ord::get_db_block]
        set die   [box_list [$block getDieArea]]
        if {[$master getWidth] != [lindex $die 2] - [lindex $die 0]
            || [$master getHeight] != [lindex $die 3] - [lindex $die 1]} {
            fail "abstract size [$master getWidth] x [$master getHeight] differs from the die $die"
        }
        set squares {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            dict lappend squares [[$box getTechLayer] getName] [box_list $box]
        }
        set halo {}
        foreach blockage [$block getBlockages] {
            lappend halo [box_list [$blockage getBBox]]
        }
        foreach layer {met1 met2 met3 met4 met5} {
            if {![dict exists $squares $layer]} {
                fail "keep-out view has no $layer blockage"
            }
        }
        if {![llength $halo]} {
            fail "keep-out view has no placement blockage"
        }
        foreach {layer boxes} $squares {
            foreach square $boxes {
                set inside 0
                foreach placement $halo {
                    if {[lindex $placement 0] <= [lindex $square 0] && [lindex $placement 1] <= [lindex $square 1]
                        && [lindex $placement 2] >= [lindex $square 2] && [lindex $placement 3] >= [lindex $square 3]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    fail "keep-out square $square on $layer lies outside the placement blockage"
                }
            }
        }

        # --------------------------------------------------------------
        # Abstract obstructions over the keep-out
        # --------------------------------------------------------------
        set obstructions {}
        foreach box [$master getObstructions] {
            dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
        }
        dict for {layer boxes} $squares {
            set open $boxes
            if {[dict exists $obstructions $layer]} {
                foreach obstruction [dict get $obstructions $layer] {
                    set open [concat {*}[lmap piece $open { cut_rect $piece $obstruction }]]
                }
            }
            if {[llength $open]} {
                fail "abstract leaves [llength $open] pieces of the keep-out open on $layer, first [lindex $open 0]"
            }
        }

        # --------------------------------------------------------------
        # Pin order against the abstract
        # --------------------------------------------------------------
        set lef_shapes {}
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            lappend lef_pins [$mterm getName]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set microns [lmap value [box_list $box] { expr {$value / double($dbu)} }]
                    dict set lef_shapes [shape_key [$mterm getName] [[$box getTechLayer] getName] $microns] 1
                }
            }
        }
        set order_shapes {}
        set order_pins {}
        set die_microns [lmap value $die { expr {$value / double($dbu)} }]
        set previous {}
        foreach row [read_pin_order [view _pins.csv]] {
            lassign $row edge order pin direction use layer position x0 y0 x1 y1
            dict set order_shapes [shape_key $pin $layer [list $x0 $y0 $x1 $y1]] 1
            lappend order_pins $pin
            lassign $die_microns dx0 dy0 dx1 dy1
            set reaches [dict create west [expr {$x0 == $dx0}] north [expr {$y1 == $dy1}] \
                east [expr {$x1 == $dx1}] south [expr {$y0 == $dy0}]]
            if {$edge eq "inside"} {
                if {[llength [lsearch -all [dict values $reaches] 1]]} {
                    fail "pin order puts $pin inside, though its shape reaches an edge"
                }
            } elseif {![dict exists $reaches $edge] || ![dict get $reaches $edge]} {
                fail "pin order puts $pin on the $edge edge, which its shape does not reach"
            }
            if {[lindex $previous 0] eq $edge} {
                if {$order != [lindex $previous 1] + 1 || $position < [lindex $previous 2]} {
                    fail "pin order is out of sequence at $edge $order ($pin)"
                }
            } elseif {$order != 1} {
                fail "pin order starts the $edge edge at $order"
            }
            set previous [list $edge $order $position]
        }
        set missing [lmap key [dict keys $lef_shapes] { if {[dict exists $order_shapes $key]} continue; set key }]
        set extra   [lmap key [dict keys $order_shapes] { if {[dict exists $lef_shapes $key]} continue; set key }]
        if {[llength $missing]} {
            fail "[llength $missing] abstract pin shapes are not in the pin order, first [lindex $missing 0]"
        }
        if {[llength $extra]} {
            fail "[llength $extra] pin order rows are not in the abstract, first [lindex $extra 0]"
        }
        set absent [lmap pin $lef_pins { if {$pin in $order_pins} continue; set pin }]
        if {[llength $absent]} {
            fail "[llength $absent] abstract pins are not in the pin order, first [lindex $absent 0]"
        }
        puts "check_views: abstract $design [expr {[$master getWidth] / double($dbu)}] x\
            [expr {[$master getHeight] / double($dbu)}] um, [llength $lef_pins] pins,\
            [dict size $lef_shapes] pin shapes, keep-out on [dict keys $squares]"
    }

    netlist {
        # --------------------------------------------------------------
        # Netlist linked to the cell views
        # --------------------------------------------------------------
        set netlist [view $::env(VIEW_NETLIST)]
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        foreach lef [lsort [glob -directory $sram_views *.lef]] {
            read_lef $lef
        }
        set corner     [setting VIEW_CORNER slow]
        set macro_libs [lsort [glob -directory $sram_views *.lib]]
        read_liberty [dict get $corner_libs $corner]
        foreach lib $macro_libs {
            read_liberty $lib
        }
        read_verilog $netlist
        link_design $design
        set block [ord::get_db_block]
        set ports [lmap bterm [$block getBTerms] { $bterm getName }]
        set signals {}
        set supplies {}
        foreach row [read_pin_order [view _pins.csv]] {
            if {[lindex $row 4] eq "signal"} {
                dict set signals [lindex $row 2] 1
            } else {
                dict set supplies [lindex $row 2] 1
            }
        }
        set needed [dict keys $signals]
        if {[string match *_pg.v $netlist]} {
            lappend needed {*}[dict keys $supplies]
        }
        foreach pin $needed {
            if {$pin ni $ports} {
                fail "[file tail $netlist] has no port $pin"
            }
        }
        foreach port $ports {
            if {![dict exists $signals $port] && ![dict exists $supplies $port]} {
                fail "[file tail $netlist] has a port $port that the pin order lacks"
            }
        }
        puts "check_views: [file tail $netlist] linked, [llength [$block getInsts]] instances,\
            [llength $ports] ports"

        # --------------------------------------------------------------
        # Parasitics and constraints on the linked design
        # --------------------------------------------------------------
        if {[setting VIEW_TIMING 0]} {
            set spef [view _$corner.spef]
            read_spef -name $corner $spef
            foreach {mode sdc} $flow_modes {
                set_mode $mode
                define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs] \
                    -spef $corner
                read_sdc -mode $mode [view _$mode.sdc]
            }

            # A driver without parasitics counts only where its net has a
            # load: unread inputs and unused adder outputs have no wire.
            with_output_to_variable annotation {
                report_parasitic_annotation -report_unannotated
            }
            set lines [split [string trim $annotation] "\n"]
            if {![regexp {^Found\s+(\d+)\s+unannotated drivers} [lindex $lines 0] -> unannotated]} {
                fail "no count of unannotated drivers in the annotation report of [file tail $spef]"
                set unannotated 0
            }
            if {![regexp {\nFound\s+0\s+partially unannotated drivers} $annotation]} {
                fail "[file tail $spef] annotates some drivers only in part, or the report lacks their count"
            }
            set names [lmap line [lrange $lines 1 end] {
                if {[string match Found* $line]} continue
                string trim $line
            }]
            if {[llength $names] != $unannotated} {
                fail "the annotation report of [file tail $spef] counts $unannotated drivers and lists [llength $names]"
            }
            set loaded {}
            foreach name $names {
                if {[string first / $name] >= 0} {
                    set net [get_nets -quiet -of_objects [get_pins $name]]
                } else {
                    set net [get_nets -quiet -of_objects [get_ports $name]]
                }
                if {$net eq "" || $net eq "NULL"} {
                    continue
                }
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
                if {[llength $loads]} {
                    lappend loaded $name
                }
            }
            if {[llength $loaded]} {
                fail "[file tail $spef] leaves [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
            }
            puts "check_views: [file tail $spef] read, $unannotated drivers without parasitics, none of them loaded"

            foreach {mode sdc} $flow_modes {
                set_mode $mode
                set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
                if {$clocks ne {clk ring_clk}} {
                    fail "[file tail [view _$mode.sdc]] defines the clocks {$clocks}"
                }
                set slacks {}
                foreach side {max min} {
                    with_output_to_variable text {
                        report_checks -path_delay $side -scenes ${mode}_$corner -format slack_only -digits 3
                    }
                    set groups {}
                    foreach line [split $text "\n"] {
                        if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
                            lappend groups $slack
                        }
                    }
                    if {![llength $groups]} {
                        fail "no $side slack for ${mode}_$corner in [string trim $text]"
                        continue
                    }
                    lappend slacks "$side [tcl::mathfunc::min {*}$groups] ns"
                }
                puts "check_views: [file tail [view _$mode.sdc]] at $corner, worst slack [join $slacks {, }]"
            }
        }
    }

    liberty {
        # --------------------------------------------------------------
        # Timing model in the timer
        # --------------------------------------------------------------
        set signals {}
        foreach row [read_pin_order [view _pins.csv]] {
            if {[lindex $row 4] eq "signal"} {
                dict set signals [lindex $row 2] 1
            }
        }
        set path    [view $::env(VIEW_LIBERTY)]
        set library [file rootname [file tail $path]]
        read_liberty $path
        set cell [get_lib_cells -quiet $library/$design]
        if {[llength $cell] != 1} {
            error "check_views: [file tail $path] has no cell $design in a library $library"
        }
        set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
        set bits [lmap name $names { if {[lsearch -glob $names "$name\\\[*"] >= 0} continue; set name }]
        set missing [lmap pin [dict keys $signals] { if {$pin in $bits} continue; set pin }]
        set extra [lmap pin $bits { if {[dict exists $signals $pin]} continue; set pin }]
        if {[llength $missing] || [llength $extra]} {
            fail "[file tail $path] lacks [llength $missing] pins (first [lindex $missing 0])\
                and has [llength $extra] others (first [lindex $extra 0])"
        }
        puts "check_views: [file tail $path] read, library $library, [llength $bits] pins"
    }

    default {
        error "check_views: VIEW_CHECK $view_check is none of abstract, netlist, liberty"
    }
}

if {$failures} {
    error "check_views: $view_check views failed $failures checks"
}
puts "check_views: $view_check views pass"
