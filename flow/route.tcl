# ======================================================================
# route.tcl  Detailed route and extraction
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage groute
set block [ord::get_db_block]
set reports [file join [stage_dir route] reports]
file mkdir $reports
# The stage folder keeps an earlier run's reports, so the ones that CI and
# the close stage read are removed before anything is routed
file delete [file join $reports checks.rpt] [file join $reports drc.rpt]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
proc route_in_detail {} {
    file delete [file join $::reports drc.rpt]
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc [file join $::reports drc.rpt] \
        -verbose 1 -droute_time_limit $::route_time_limit
}
route_in_detail

# Timing repair on the routed wires, where the tool layer gives a hook
# for it. Hold repair may use the delay cells again.
if {$post_route_hook ne ""} {
    unset_dont_use $hold_cells
    source $post_route_hook
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The router's own check passes long wires into input buffers that the
# sign-off check fails by a few percent, so antennas are repaired once
# more with a margin.
repair_antennas $diode_cell -ratio_margin $antenna_margin {*}$antenna_options
detailed_placement
route_in_detail
check_antennas -report_file [file join $reports antenna.rpt]

# ----------------------------------------------------------------------
# Antennas by OpenROAD's check
# ----------------------------------------------------------------------
# The layout tool's check passes some long met4 wires into small gates
# and SRAM pins that OpenROAD's check fails by a few percent. The routed
# DEF is checked with OpenROAD, and every failing pin gets diodes beside
# it, for up to three rounds.
# Each failing pin with the diodes that it needs: enough for the ratio
# that the kit allows to pass the worst violated ratio by 10%, and never
# fewer than antenna_diodes.
proc failing_antenna_pins {report} {
    set need {}
    set net ""
    set pin ""
    set ratio 0.0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+(Partial|Cumulative)[a-z ]* ratio:\s*([0-9.]+)} $line -> kind value]} {
            set ratio $value
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            if {![regexp {Required ratio:\s*([0-9.]+)} $line -> allowed]} {
                error "route: no required ratio in the antenna report line: $line"
            }
            set count [expr {max($::antenna_diodes,
                int(ceil((1.1 * $ratio - $allowed) / $::antenna_diode_gain)))}]
            set key [list [string map {\\ {}} $net] [string map {\\ {}} $pin]]
            if {![dict exists $need $key] || [dict get $need $key] < $count} {
                dict set need $key $count
            }
        }
    }
    close $file
    return $need
}

proc open_antenna_check {round} {
    set def [file join $::reports antenna_check.def]
    set report [file join $::reports antenna_open_$round.rpt]
    write_def $def
    exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report {*}$::antenna_checker \
        $::antenna_script \
        > [file join $::reports antenna_open_$round.log] 2>@1
    file delete $def
    return [failing_antenna_pins $report]
}

set antenna_script [file join [file dirname [info script]] antenna_check.tcl]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes_added 0
set antenna_round 0
proc antenna_rounds {rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set need [open_antenna_check [incr ::antenna_round]]
        puts "antenna round $::antenna_round: [dict size $need] pins fail OpenROAD's check"
        if {![dict size $need]} {
            break
        }
        dict for {entry count} $need {
            lassign $entry net_name pin_path
            set split [string last / $pin_path]
            set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "route: antenna pin $pin_path on $net_name not found"
            }
            set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            for {set k 0} {$k < $count} {incr k} {
                set diode [odb::dbInst_create $block $::diode_master "antenna_diode_[incr ::diodes_added]"]
                [$diode findITerm DIODE] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
            }
        }
        global_connect
        detailed_placement
        route_in_detail
    }
    # The last round's diodes are judged by a check of their own
    set need [open_antenna_check [incr ::antenna_round]]
    puts "antenna: $::diodes_added diodes added, [dict size $need] pins still failing"
    return [dict size $need]
}
set antenna_failing [antenna_rounds 3]

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
# Both corners are extracted by OpenROAD from the routed DEF (extract.tcl),
# with the kit's cut resistances, and read back for timing. The two
# extractions run at the same time, each in an OpenROAD process of its own.
proc extract_corners {} {
    set def [file join $::reports extract.def]
    write_def $def
    set runs {}
    foreach corner {slow fast} {
        set spef [file join [stage_dir route] $corner.spef]
        set command [list env EXTRACT_DEF=$def EXTRACT_RULES=[dict get $::corner_rules $corner] \
            EXTRACT_SPEF=$spef {*}$::extractor $::extract_script >& [file join $::reports extract_$corner.log]]
        lappend runs $corner $spef [open |$command w]
    }
    set failed {}
    foreach {corner spef run} $runs {
        if {[catch {close $run} message]} {
            lappend failed "$corner: $message"
        }
    }
    if {[llength $failed]} {
        error "route: extraction failed ([join $failed {; }])"
    }
    foreach {corner spef run} $runs {
        if {![file exists $spef]} {
            error "route: extraction wrote no $spef"
        }
        foreach {mode sdc} $::flow_modes {
            read_spef -corner ${mode}_$corner $spef
        }
    }
    file delete $def
}
set extract_script [file join [file dirname [info script]] extract.tcl]

# Pins over their slew or load limit in any scene, the test pins' nets
# included
proc electrical_misses {} {
    with_test_pins_free {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    return [regexp -all {VIOLATED} $text]
}

# Pins over a slew or load limit, by name
proc electrical_pins {} {
    with_test_pins_free {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    if {[dict size $pins] == 0 && [electrical_misses] > 0} {
        error "route: no pin read from the slew and load report"
    }
    return [dict keys $pins]
}

# The strongest cell of a master's family (the name less its drive
# suffix) that repair may use, or "" if the master is the strongest
proc strongest_twin {master} {
    if {![regexp {^(.*__[a-z0-9]+_)([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells */${family}*] {
        set name [get_name $cell]
        if {![regexp "^${family}(\[0-9\]+)\$" $name -> twin_drive]} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $twin_drive > $drive} {
            set drive $twin_drive
            set best $name
        }
    }
    return $best
}

# The driver of every net with a pin over its slew or load limit takes the
# strongest cell of its family. Buffers added on the routed wires went
# round the macros (run route-rcx-trial), while a resized driver keeps its
# place and its net's route. Returns the number of drivers resized.
proc size_electrical_drivers {} {
    set drivers {}
    foreach name [electrical_pins] {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set found $pin
        } else {
            set found [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $found {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach inst [dict keys $drivers] {
        set twin [strongest_twin [get_property [get_cells $inst] ref_name]]
        if {$twin ne ""} {
            # The clock tree's own cells are dont_touch against the
            # repairs; a driver over a limit is sized all the same
            set db_inst [[ord::get_db_block] findInst $inst]
            set kept [expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}]
            if {$kept} {
                $db_inst setDoNotTouch 0
            }
            replace_cell $inst $twin
            if {$kept} {
                $db_inst setDoNotTouch 1
            }
            incr sized
        }
    }
    puts "electrical: [dict size $drivers] drivers of nets over a limit, $sized resized"
    return $sized
}

proc worst_slacks {} {
    with_output_to_variable text {
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
    }
    return [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
}

write_stage route
extract_corners

# ----------------------------------------------------------------------
# Last violations
# ----------------------------------------------------------------------
# A few ends that the routed repair leaves short are mended on the
# extracted wires: nets over a slew or load limit by their drivers' size,
# setup by sizing and pin swaps alone, since new buffers' wires can go
# round the macros (run route-testpins lost 2.9 ns so), hold by delay
# cells beside the failing pins. Only the nets that change are routed
# again, and their antennas checked once more.
lassign [worst_slacks] setup_before hold_before
set electrical_before [electrical_misses]
if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0} {
    global_route -start_incremental
    set sized [size_electrical_drivers]
    repair_timing -setup -setup_margin 0.02 -sequence {size swap}
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    route_in_detail
    set antenna_failing [antenna_rounds 1]
    write_stage route
    extract_corners
    lassign [worst_slacks] setup_after hold_after
    puts [format "last violations: setup %.3f to %.3f ns, hold %.3f to %.3f ns, %d drivers sized, electrical pins %d to %d" \
        $setup_before $setup_after $hold_before $hold_after $sized $electrical_before [electrical_misses]]
}
report_stage route

# ----------------------------------------------------------------------
# Checks for CI
# ----------------------------------------------------------------------
proc report_value {command} {
    with_output_to_variable text {
        {*}$command -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "route: no figure in the output of $command: $text"
    }
    return $value
}

# Violations left by the last detailed route, by the router's count and
# by its report. Where either can't be read or the two differ, the line is
# left out of checks.rpt, so that route-check fails.
set lines {}
set drc_report [file join $reports drc.rpt]
if {[catch {detailed_route_num_drvs} violations]} {
    puts "route: no router violation count: $violations"
} elseif {![file exists $drc_report]} {
    puts "route: the last detailed route wrote no $drc_report"
} else {
    set drc [open $drc_report]
    set listed [regexp -all {violation type:} [read $drc]]
    close $drc
    if {$listed != $violations} {
        puts "route: the router counts $violations violations, $drc_report lists $listed"
    } else {
        lappend lines "router_violations       $violations"
    }
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set unconstrained 0
foreach {mode sdc} $flow_modes {
    set_mode $mode
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -verbose
    }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match *unconstrained* $name]} {
            continue
        }
        if {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"} {
            continue
        }
        puts "unconstrained in $mode: $name"
        incr unconstrained
    }
}
set_mode [lindex $flow_modes 0]

lappend lines \
    "antenna_pins            $antenna_failing" \
    "electrical_pins         [electrical_misses]" \
    "unrouted_nets           $unrouted" \
    "unconstrained_endpoints $unconstrained" \
    "setup_wns_ns            [report_value {report_worst_slack -max}]" \
    "setup_tns_ns            [report_value {report_tns -max}]" \
    "hold_wns_ns             [report_value {report_worst_slack -min}]" \
    "hold_tns_ns             [report_value {report_tns -min}]"
set checks [join $lines "\n"]
write_text [file join $reports checks.rpt] $checks
puts $checks
