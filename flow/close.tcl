# ======================================================================
# close.tcl  Buffers for the last slew and load misses
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage route
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set reports  [file join [stage_dir close] reports]
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

set data_buffer   sky130_fd_sc_hd__buf_8
set clock_buffer  $clock_root_buffer

# ----------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------
# The constraints are read again once the parasitics stand, so that the
# port budgets take their reference from the extracted tree. Read before,
# they left an input port path 0.17 ns short.
proc read_corner_parasitics {stage} {
    foreach corner {slow fast} {
        foreach {mode sdc} $::flow_modes {
            read_spef -corner ${mode}_$corner [file join [stage_dir $stage] $corner.spef]
        }
    }
    foreach {mode sdc} $::flow_modes {
        read_sdc -mode $mode $sdc
    }
    set_mode [lindex $::flow_modes 0]
}

proc worst_slacks {} {
    with_output_to_variable text {
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
    }
    return [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
}

# Pins over a slew or load limit in any scene, with the test pins free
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
    if {[dict size $pins] == 0 && [regexp {VIOLATED} $text]} {
        error "close: no pin read from the slew and load report"
    }
    return [dict keys $pins]
}

read_corner_parasitics route
lassign [worst_slacks] setup_before hold_before
set pins_before [electrical_pins]
puts "close: [llength $pins_before] pins over a limit, setup $setup_before ns, hold $hold_before ns"

# ----------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set nets {}
foreach name $pins_before {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net ne "NULL"} {
        dict set nets [$net getName] $net
    }
}

set added {}
set changed {}
set count 0
global_route -start_incremental
dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
        puts "close: $name skipped, it has no cell driver or no cell load"
        continue
    }
    lassign [pin_xy $driver] dx dy

    # A clock net's far loads get a clock buffer at their centroid. A data
    # net gets a buffer halfway between its driver and its loads' centroid.
    set distances {}
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
    if {[$net getSigType] eq "CLOCK"} {
        set master $clock_buffer
        set group {}
        foreach iterm $loads distance $distances {
            if {[llength $loads] == 1 || $distance >= $mean} {
                lappend group $iterm
            }
        }
    } else {
        set master $data_buffer
        set group $loads
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $group {
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {[$net getSigType] ne "CLOCK" || [llength $group] == 1} {
        set cx [expr {($cx + $dx) / 2.0}]
        set cy [expr {($cy + $dy) / 2.0}]
    }

    set load_pins [lmap iterm $group { get_pins [$iterm getName] }]
    incr count
    insert_buffer -buffer_cell $master -load_pins $load_pins \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
        -buffer_name close_buffer_$count -net_name close_net_$count
    set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend added [$iterm getInst]
        }
    }
    lappend changed $net $new_net
    puts [format "close: %s (%s, %d of %d loads) gets %s at %.1f %.1f um" $name [$net getSigType] \
        [llength $group] [llength $loads] $master [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}

# ----------------------------------------------------------------------
# Legalize the new cells alone
# ----------------------------------------------------------------------
set locked {}
if {[llength $added]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $added {
        $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------
if {[llength $added]} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc [file join $reports drc.rpt] -verbose 1 -droute_time_limit $route_time_limit
}
write_stage close

# ----------------------------------------------------------------------
# Antennas by OpenROAD's check
# ----------------------------------------------------------------------
proc antenna_pins {} {
    set def    [file join $::reports antenna_check.def]
    set report [file join $::reports antenna.rpt]
    write_def $def
    exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report {*}$::antenna_checker \
        [file join [file dirname [info script]] antenna_check.tcl] \
        > [file join $::reports antenna.log] 2>@1
    file delete $def
    set file [open $report]
    set failing [regexp -all {VIOLATED} [read $file]]
    close $file
    return $failing
}
set antenna_failing [antenna_pins]
puts "close: $antenna_failing antenna violations by OpenROAD's check"

# ----------------------------------------------------------------------
# Extraction of both corners
# ----------------------------------------------------------------------
if {[llength $added]} {
    set def [file join $reports extract.def]
    write_def $def
    set runs {}
    foreach corner {slow fast} {
        set spef [file join [stage_dir close] $corner.spef]
        set command [list env EXTRACT_DEF=$def EXTRACT_RULES=[dict get $corner_rules $corner] \
            EXTRACT_SPEF=$spef {*}$extractor [file join [file dirname [info script]] extract.tcl] \
            >& [file join $reports extract_$corner.log]]
        lappend runs $corner [open |$command w]
    }
    foreach {corner run} $runs {
        close $run
    }
    file delete $def
} else {
    foreach corner {slow fast} {
        file copy -force [file join [stage_dir route] $corner.spef] [file join [stage_dir close] $corner.spef]
    }
}
read_corner_parasitics close

lassign [worst_slacks] setup_after hold_after
set pins_after [electrical_pins]
puts [format "close: %d buffers, electrical pins %d to %d, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    [llength $added] [llength $pins_before] [llength $pins_after] $setup_before $setup_after \
    $hold_before $hold_after]
report_stage close

# ----------------------------------------------------------------------
# Checks for CI
# ----------------------------------------------------------------------
proc report_value {command} {
    with_output_to_variable text {
        {*}$command -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "close: no figure in the output of $command: $text"
    }
    return $value
}

set violations 0
if {[file exists [file join $reports drc.rpt]]} {
    set drc [open [file join $reports drc.rpt]]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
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
        incr unconstrained
    }
}
set_mode [lindex $flow_modes 0]

set checks [join [list \
    "router_violations       $violations" \
    "antenna_pins            $antenna_failing" \
    "electrical_pins         [llength $pins_after]" \
    "unrouted_nets           $unrouted" \
    "unconstrained_endpoints $unconstrained" \
    "setup_wns_ns            [report_value {report_worst_slack -max}]" \
    "setup_tns_ns            [report_value {report_tns -max}]" \
    "hold_wns_ns             [report_value {report_worst_slack -min}]" \
    "hold_tns_ns             [report_value {report_tns -min}]"] "\n"]
write_text [file join $reports checks.rpt] $checks
puts $checks
