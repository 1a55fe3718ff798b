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

# ----------------------------------------------------------------------
# Router violations of the route stage
# ----------------------------------------------------------------------
# The stage folder keeps an earlier run's reports, so the ones that CI
# reads are removed first. The route stage's count is carried into this
# stage's checks.rpt, since a net that no round here routes again keeps
# the route stage's wires; an unreadable count stays out of it.
file delete [file join $reports checks.rpt] [file join $reports drc.rpt]
set route_violations ""
set route_checks [file join [stage_dir route] reports checks.rpt]
if {[file exists $route_checks]} {
    set file [open $route_checks]
    regexp -line {^router_violations\s+(\d+)\s*$} [read $file] -> route_violations
    close $file
}
if {$route_violations eq ""} {
    puts "close: no router violation count in $route_checks"
}

set data_buffer   sky130_fd_sc_hd__buf_8
set clock_buffer  $clock_root_buffer
set close_rounds  3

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
# Free spot near an aim
# ----------------------------------------------------------------------
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The legal site nearest to x y (dbu) where a master of the given width
# fits between the placed cells, macros and hard blockages within reach,
# or "" when the rows there are full. A site is kept free on each side.
# The cell named by skip, which is to stand there itself, takes no room.
proc free_spot {x y width reach {skip ""}} {
    set block [ord::get_db_block]
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || $inst eq $skip} {
            continue
        }
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] isBlock] ? int($::macro_halo * $::dbu) : 0}]
        lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $window wx0 wy0 wx1 wy1
    set near {}
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
            lappend near $box
        }
    }

    set best ""
    set best_distance [expr {2 * $reach + 1}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set ry0 [$rbox yMin]
        set ry1 [$rbox yMax]
        if {$ry1 <= $wy0 || $ry0 >= $wy1 || abs($ry0 - $y) >= $best_distance} {
            continue
        }
        set step [$row getSpacing]
        set origin [$rbox xMin]
        set spans {}
        foreach box $near {
            lassign $box x0 y0 x1 y1
            if {$y1 > $ry0 && $y0 < $ry1} {
                lappend spans [list [expr {$x0 - $step}] [expr {$x1 + $step}]]
            }
        }
        set end [expr {int(min($wx1, [$rbox xMax]))}]
        lappend spans [list [expr {$origin - $width}] $origin] [list $end [expr {$end + $width}]]
        set spans [lsort -integer -index 0 $spans]
        # Gaps between the merged spans that hold the master
        set edge [expr {max($wx0, $origin)}]
        set gaps {}
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $edge} {
                lappend gaps [list $edge $s0]
            }
            set edge [expr {max($edge, $s1)}]
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            set g0 [expr {$origin + int(ceil(($g0 - $origin) / double($step))) * $step}]
            set g1 [expr {$g1 - $width}]
            if {$g1 < $g0} {
                continue
            }
            set sx [expr {$origin + int(round(($x - $width / 2 - $origin) / double($step))) * $step}]
            set sx [expr {min(max($sx, $g0), $origin + int(floor(($g1 - $origin) / double($step))) * $step)}]
            if {$sx < $g0} {
                continue
            }
            set distance [expr {abs($sx + $width / 2 - $x) + abs($ry0 - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $sx $ry0 [$row getOrient]]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Buffer round
# ----------------------------------------------------------------------
# Each net with a pin over a limit gets one buffer. A clock net's far
# loads get a clock buffer at their centroid; a data net gets a buffer
# halfway between its driver and its loads' centroid. The buffer goes to
# the nearest free site within 20 um of its aim, or failing that of an aim
# moved a quarter, a half or three quarters of the way to the driver.
# Returns the new cells.
proc buffer_round {round pins} {
    set block [ord::get_db_block]
    set dbu $::dbu
    set nets {}
    foreach name $pins {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }

    set added {}
    set changed {}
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
        # A buffer on a net of the clock tree would put its loads a stage
        # later than the rest: a buffer on the root's net put half the
        # tree 0.4 ns late (run close-t3p). The tree's driver takes the
        # next stronger cell of its kind instead, where there is one.
        set driver_inst [$driver getInst]
        if {[$net getSigType] eq "CLOCK"} {
            set master_name [[$driver_inst getMaster] getName]
            set stronger ""
            foreach ladder $::clock_ladders {
                set index [lsearch -exact $ladder $master_name]
                if {$index >= 0 && $index + 1 < [llength $ladder]} {
                    set stronger [lindex $ladder [expr {$index + 1}]]
                }
            }
            if {$stronger eq ""} {
                puts "close: $name skipped, a clock tree net whose driver $master_name is the strongest of its kind"
                continue
            }
            swap_kept $driver_inst $stronger
            lappend added $driver_inst
            lappend changed $net [[$driver_inst findITerm A] getNet]
            puts "close: round $round, $name: its clock tree driver takes $stronger"
            continue
        }
        lassign [pin_xy $driver] dx dy

        set distances {}
        foreach iterm $loads {
            lassign [pin_xy $iterm] x y
            lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
        }
        set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {$clock} {
            set master $::clock_buffer
            set group {}
            foreach iterm $loads distance $distances {
                if {[llength $loads] == 1 || $distance >= $mean} {
                    lappend group $iterm
                }
            }
        } else {
            set master $::data_buffer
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
        if {!$clock || [llength $group] == 1} {
            set cx [expr {($cx + $dx) / 2.0}]
            set cy [expr {($cy + $dy) / 2.0}]
        }

        set width [[[ord::get_db] findMaster $master] getWidth]
        set spot ""
        foreach share {0.0 0.25 0.5 0.75} {
            set ax [expr {$cx + $share * ($dx - $cx)}]
            set ay [expr {$cy + $share * ($dy - $cy)}]
            set spot [free_spot $ax $ay $width [expr {20 * $dbu}]]
            if {$spot ne ""} {
                break
            }
        }
        set parts {}
        if {$spot ne ""} {
            lappend parts [list $group $spot $cx $cy]
        } elseif {!$clock} {
            # The straight line to the loads can cross a macro, whose rows
            # hold no buffer: a data net of the CORDIC ran from below bank
            # 0 to loads on both sides of it (run close-w1). The loads on
            # each side of the driver then get a buffer of their own, on
            # one of the two right-angled paths to them.
            set sides {}
            foreach iterm $group {
                lassign [pin_xy $iterm] x y
                dict lappend sides [expr {$x < $dx}] $iterm
            }
            dict for {side part} $sides {
                set px 0.0
                set py 0.0
                foreach iterm $part {
                    lassign [pin_xy $iterm] x y
                    set px [expr {$px + $x}]
                    set py [expr {$py + $y}]
                }
                set px [expr {$px / [llength $part]}]
                set py [expr {$py / [llength $part]}]
                set run [expr {abs($px - $dx) + abs($py - $dy)}]
                set part_spot ""
                foreach share {0.5 0.25 0.75} {
                    set along [expr {$share * $run}]
                    set first_x [expr {abs($px - $dx)}]
                    set first_y [expr {abs($py - $dy)}]
                    set sx [expr {$px > $dx ? 1 : -1}]
                    set sy [expr {$py > $dy ? 1 : -1}]
                    # horizontal leg first, then vertical leg first
                    set aims [list \
                        [expr {$along <= $first_x ? $dx + $sx * $along : $px}] \
                        [expr {$along <= $first_x ? $dy : $dy + $sy * ($along - $first_x)}] \
                        [expr {$along <= $first_y ? $dx : $dx + $sx * ($along - $first_y)}] \
                        [expr {$along <= $first_y ? $dy + $sy * $along : $py}]]
                    foreach {ax ay} $aims {
                        set part_spot [free_spot $ax $ay $width [expr {20 * $dbu}]]
                        if {$part_spot ne ""} {
                            break
                        }
                    }
                    if {$part_spot ne ""} {
                        break
                    }
                }
                if {$part_spot ne ""} {
                    lappend parts [list $part $part_spot $px $py]
                }
            }
        }
        if {![llength $parts]} {
            puts "close: $name skipped, no free site near its aim or on the way to its driver"
            continue
        }

        foreach part $parts {
            lassign $part part_loads part_spot aim_x aim_y
            lassign $part_spot px py orient
            set load_pins [lmap iterm $part_loads { get_pins [$iterm getName] }]
            incr ::buffer_count
            insert_buffer -buffer_cell $master -load_pins $load_pins \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                -buffer_name close_buffer_$::buffer_count -net_name close_net_$::buffer_count
            set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
            foreach iterm [$new_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                    $inst setOrient $orient
                    $inst setLocation $px $py
                    lappend added $inst
                }
            }
            lappend changed $net $new_net
            puts [format "close: round %d, %s (%d of %d loads) gets %s at %.1f %.1f um, %.1f um from its aim" \
                $round $name [llength $part_loads] [llength $loads] $master [expr {$px / double($dbu)}] \
                [expr {$py / double($dbu)}] [expr {(abs($px + $width / 2 - $aim_x) + abs($py - $aim_y)) / $dbu}]]
        }
    }
    legalize_and_route $added $changed
    return $added
}

# ----------------------------------------------------------------------
# Legalize and route a change
# ----------------------------------------------------------------------
# Only the given cells move; every other cell is locked for the step. The
# changed nets lose their wires and are routed again. The router's count
# after the latest reroute goes to checks.rpt, where it agrees with the
# router's report, and stays out of it otherwise.
set reroutes 0
set reroute_violations 0
proc legalize_and_route {movable nets} {
    set block [ord::get_db_block]
    if {[llength $movable]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        foreach inst $movable {
            $inst setPlacementStatus PLACED
        }
        global_connect
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    if {[llength $movable]} {
        file delete [file join $::reports drc.rpt]
        detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
            -output_drc [file join $::reports drc.rpt] -verbose 1 -droute_time_limit $::route_time_limit
        incr ::reroutes
        set ::reroute_violations ""
        set report [file join $::reports drc.rpt]
        if {[catch {detailed_route_num_drvs} count]} {
            puts "close: reroute $::reroutes, no router violation count: $count"
        } elseif {![file exists $report]} {
            puts "close: reroute $::reroutes wrote no $report"
        } else {
            set file [open $report]
            set listed [regexp -all {violation type:} [read $file]]
            close $file
            if {$listed != $count} {
                puts "close: reroute $::reroutes, the router counts $count violations, $report lists $listed"
            } else {
                set ::reroute_violations $count
            }
        }
    }
}

# ----------------------------------------------------------------------
# Extraction and antenna check
# ----------------------------------------------------------------------
# Both corners are extracted by OpenROAD from one DEF, each in a process
# of its own, with the antenna check beside them when asked.
proc extract_corners {with_antennas} {
    set def [file join $::reports extract.def]
    write_def $def
    set runs {}
    foreach corner {slow fast} {
        set spef [file join [stage_dir close] $corner.spef]
        file delete $spef
        set command [list env EXTRACT_DEF=$def EXTRACT_RULES=[dict get $::corner_rules $corner] \
            EXTRACT_SPEF=$spef {*}$::extractor [file join $::flow_dir extract.tcl] \
            >& [file join $::reports extract_$corner.log]]
        lappend runs "extraction $corner" $spef [open |$command w]
    }
    if {$with_antennas} {
        set report [file join $::reports antenna.rpt]
        file delete $report
        set command [list env ANTENNA_DEF=$def ANTENNA_REPORT=$report {*}$::antenna_checker \
            [file join $::flow_dir antenna_check.tcl] >& [file join $::reports antenna.log]]
        lappend runs "antenna check" $report [open |$command w]
    }
    set failed {}
    foreach {name output run} $runs {
        if {[catch {close $run} message] || ![file exists $output]} {
            lappend failed "$name: $message"
        }
    }
    file delete $def
    if {[llength $failed]} {
        error "close: [join $failed {; }]"
    }
    read_corner_parasitics close
}

proc antenna_pins {} {
    set file [open [file join $::reports antenna.rpt]]
    set failing [regexp -all {VIOLATED} [read $file]]
    close $file
    return $failing
}

# Worst slack of a pin over a limit (ns or pF), 0 with none over
proc worst_pin_slack {} {
    with_test_pins_free {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    set worst 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\S+\s+\S+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------
# Setup by sizing, pin swaps and buffers, hold by delay cells, to the
# route stage's margins. No cell moves in the repair, and only new and
# changed cells are legalized. Without -hold_missed_only the repair also
# pads ends that meet the margin: 1,171 delay cells for 3 ends in run
# close-m2.

# A cell's master, place and the nets on its pins, so that a pin swap
# counts as a change like a new size
proc cell_signature {inst} {
    set signature [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend signature [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $signature
}

# The placement's slew repair strings buffers along a net in the order it
# met the loads, and later moves can leave such a chain crossing the lane
# band several times (2.1 mm of wire to loads 540 um away in run route-n1).
# The plain buffers on failing paths are taken out, and their nets
# buffered again from where the loads now stand.
proc late_path_buffers {} {
    set block [ord::get_db_block]
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                set inst [$block findInst [get_full_name $cell]]
            }
            if {$inst eq "NULL"} {
                error "close: no database cell for [get_full_name $cell]"
            }
            if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            lappend names [get_full_name $cell]
        }
    }
    return [lsort -unique $names]
}

# Repairs setup and hold, legalizes and routes what changed, and returns
# the new and the changed cells
proc repair_routed {rebuffer} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_signature $inst]
    }
    unset_dont_use $::hold_cells
    global_route -start_incremental
    if {$rebuffer} {
        set chain [late_path_buffers]
        if {[llength $chain]} {
            puts "close: [llength $chain] buffers on failing paths taken out"
            remove_buffers {*}$chain
            estimate_parasitics -placement
            repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
            # the latest extraction: the clock trim's, where it changed cells
            read_corner_parasitics [expr {[llength $::clock_trimmed] ? "close" : "route"}]
        }
    }
    repair_timing -setup -setup_margin $::setup_margin -sequence {size swap buffer}
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
    set new {}
    set changed {}
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend new $inst
        } elseif {[dict get $before $name] ne [cell_signature $inst]} {
            lappend changed $inst
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$iterm getNet]
            }
        }
    }
    legalize_and_route [concat $new $changed] $nets
    puts [format "close: %d cells added, %d resized or swapped" [llength $new] [llength $changed]]
    return [list $new $changed]
}

set flow_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# Clock skew on the routed wires
# ----------------------------------------------------------------------
# The tree stage balances clk on placement estimates. Routed, the spread
# of its sinks at the slow corner grew from 0.53 to 0.88 ns (run
# route-t3a), set by a few taps and leaves whose wires came out longer or
# shorter than estimated. Only the drivers whose sinks reach outside a
# window of clock_window either side of the median of all sinks are
# changed: in turn the taps, the middle buffers and the leaf drivers take
# the next stronger cell of their kind where their latest sink is late,
# or the next weaker where their earliest is early. A change stands only
# where it brings that end in, keeps the other end within the window and
# keeps the slew on the driver's net within its limit; a last round pads
# the leaves and gates still early. Trimmed against a bound of 0.15 ns on
# every driver's median, with no regard to slew, the rounds changed 379
# cells and added 135 pads, and left 47 pins over a limit (run close-t3k).
set clock_ladders [list \
    [list sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16] \
    [list sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16] \
    [list sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]]
# Half the skew aim of the specification (section 14.1), less a margin
set clock_window     0.27
# A stronger cell stands only where the rows hold it within
# clock_trim_reach of its old site: on a routed layout the legalizer puts
# a cell that does not fit wherever the rows have room, 264 um away on
# the south edge (run close-x1), and its branch then comes later.
set clock_trim_reach 15.0
# The slew on a trimmed driver's net stays within clock_sink_slew_limit
# or clock_tree_slew_limit (settings)

# A clock gate's output net keeps the netlist's SIGNAL type, so a gate
# counts as a point of the tree by its GCLK pin: read as a sink, it hid
# its registers from the trims (run close-t3s)
proc tree_output {inst} {
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"
                && ([[$other getNet] getSigType] eq "CLOCK" || [[$other getMTerm] getName] eq "GCLK")} {
            return [$other getNet]
        }
    }
    return ""
}

# Antenna diodes on a clock net are no sinks: read as sinks, they put a
# branch's earliest arrival near its driver and kept late branches from
# every trim
proc clock_sinks_below {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set next [tree_output [$iterm getInst]]
            if {$next ne ""} {
                lappend stack $next
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_arrivals {net} {
    return [lsort -real [lmap iterm [clock_sinks_below $net] {
        get_property [sta_pin $iterm] arrival_max_rise
    }]]
}

proc clock_median {net} {
    set values [clock_arrivals $net]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Worst slew at the loads of a net, and whether every load is a sink
proc net_slew {net} {
    set worst 0.0
    set sinks 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        if {[tree_output [$iterm getInst]] ne ""} {
            set sinks 0
        }
    }
    return [list $worst $sinks]
}

proc slew_ok {net} {
    lassign [net_slew $net] slew sinks
    return [expr {$slew <= ($sinks ? $::clock_sink_slew_limit : $::clock_tree_slew_limit)}]
}

# A driver's input net already over its limit may stay so, as long as
# the change does not raise its slew: a gate's output over 0.45 ns had
# kept its late middle buffers on their weak cells.
proc slew_kept {net before} {
    lassign [net_slew $net] slew sinks
    set limit [expr {$sinks ? $::clock_sink_slew_limit : $::clock_tree_slew_limit}]
    return [expr {$slew <= max($limit, $before + 0.005)}]
}

# Taps, middle and leaf drivers of clk: a tap is a trunk inverter whose
# loads are middle buffers (the main trunk's and a gate trunk's ends); a
# gate kept whole counts as a leaf driver
proc clock_levels {} {
    set block [ord::get_db_block]
    set levels {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {_(?:net|tree)_(mid|leaf)[0-9]*_[0-9]+$} $name -> kind]} {
            dict set levels $name [list $kind $inst]
        } elseif {[regexp {_trunk(_[01])*$} $name]} {
            set net [output_net $inst]
            if {$net eq "NULL"} {
                continue
            }
            set mids [lmap iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match *_net_mid_* [[$iterm getInst] getName]]} { set iterm } else { continue }
            }]
            if {[llength $mids]} {
                dict set levels $name [list tap $inst]
            }
        }
    }
    return $levels
}

proc swap_kept {inst master} {
    # The tree's cells are kept from the repairs by dont_touch, which a
    # change of master lifts for its moment
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

proc clock_trim_round {round level} {
    set all [clock_median [[[ord::get_db_block] findBTerm clk] getNet]]
    set low  [expr {$all - $::clock_window}]
    set high [expr {$all + $::clock_window}]
    set changed {}
    set nets {}
    set counts {stronger 0 weaker 0 refused 0}
    dict for {name entry} [clock_levels] {
        lassign $entry kind inst
        if {$kind ne $level} {
            continue
        }
        set net [output_net $inst]
        set values [clock_arrivals $net]
        if {![llength $values]} {
            continue
        }
        set first [lindex $values 0]
        set last  [lindex $values end]
        if {$last > $high && $first >= $low} {
            set step 1
        } elseif {$first < $low && $last <= $high} {
            set step -1
        } else {
            continue
        }
        # Step along the ladder while the end still lies outside and each
        # step brings it in: a leaf of one register, one step weaker and
        # padded once, still came 0.08 ns before the window (run close-t3s)
        set ladder ""
        foreach candidate $::clock_ladders {
            if {[lsearch -exact $candidate [[$inst getMaster] getName]] >= 0} {
                set ladder $candidate
            }
        }
        if {$ladder eq ""} {
            continue
        }
        set parent [[$inst findITerm A] getNet]
        set parent_slew [lindex [net_slew $parent] 0]
        set moved 0
        while 1 {
            set master [[$inst getMaster] getName]
            set index [expr {[lsearch -exact $ladder $master] + $step}]
            if {$index < 0 || $index >= [llength $ladder]} {
                break
            }
            set site [$inst getLocation]
            set orient [$inst getOrient]
            set old_width [[$inst getMaster] getWidth]
            swap_kept $inst [lindex $ladder $index]
            set width [[$inst getMaster] getWidth]
            set room 1
            if {$width > $old_width} {
                lassign $site sx sy
                set spot [free_spot [expr {$sx + $old_width / 2}] $sy $width \
                    [expr {int($::clock_trim_reach * $::dbu)}] $inst]
                if {$spot eq ""} {
                    set room 0
                } else {
                    lassign $spot px py porient
                    $inst setOrient $porient
                    $inst setLocation $px $py
                }
            }
            set after [clock_arrivals $net]
            set new_first [lindex $after 0]
            set new_last  [lindex $after end]
            set better [expr {$step > 0 ? $new_last < $last && $new_first >= min($low, $first)
                                        : $new_first > $first && $new_last <= max($high, $last)}]
            if {!$room || !$better || ![slew_ok $net] || ![slew_kept $parent $parent_slew]} {
                swap_kept $inst $master
                $inst setOrient $orient
                $inst setLocation {*}$site
                if {!$room} {
                    puts [format "close: %s stays %s, no room for %s within %.0f um" \
                        $name $master [lindex $ladder $index] $::clock_trim_reach]
                }
                if {!$moved} {
                    dict incr counts refused
                }
                break
            }
            set moved 1
            set first $new_first
            set last  $new_last
            if {($step > 0 && $last <= $high) || ($step < 0 && $first >= $low)} {
                break
            }
        }
        if {$moved} {
            lappend changed $inst
            dict incr counts [expr {$step > 0 ? "stronger" : "weaker"}]
            lappend nets $net $parent
        }
    }
    puts [format "close: clock trim round %d (%s), median %.3f ns, window %.3f to %.3f ns, %d stronger, %d weaker, %d refused" \
        $round $level $all $low $high [dict get $counts stronger] [dict get $counts weaker] [dict get $counts refused]]
    return [list $changed $nets]
}

# A leaf driver or a gate whose earliest sink still lies before the
# window, and whose latest stays within it a pad's delay later, gains a
# pad buffer ahead of it: a leaf of two registers one cell weaker, and
# gates that drive one or two registers, set the earliest sinks (runs
# close-t3c and close-t3d).
proc clock_pad_round {round} {
    set block [ord::get_db_block]
    set all [clock_median [[$block findBTerm clk] getNet]]
    set low  [expr {$all - $::clock_window}]
    set high [expr {$all + $::clock_window}]
    set changed {}
    set nets {}
    set pads 0
    foreach inst [$block getInsts] {
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {!$gate && ![regexp {_(?:net|tree)_leaf_[0-9]+$} [$inst getName]]} {
            continue
        }
        set output [output_net $inst]
        if {$output eq "NULL" || [tree_output $inst] eq ""} {
            continue
        }
        set values [clock_arrivals $output]
        if {![llength $values] || [lindex $values 0] >= $low || [lindex $values end] + $::clock_pad_step > $high} {
            continue
        }
        # as many pads as the shortfall asks, while the latest stays inside
        set first [lindex $values 0]
        set last  [lindex $values end]
        set count 1
        while {$first + $count * $::clock_pad_step < $low && $last + ($count + 1) * $::clock_pad_step <= $high && $count < 3} {
            incr count
        }
        # the pads stand on free sites near the cell; without room it
        # stays as it is
        lassign [$inst getLocation] x y
        set width [[[ord::get_db] findMaster $::clock_pad_buffer] getWidth]
        set spots {}
        for {set index 0} {$index < $count} {incr index} {
            set spot [free_spot $x $y $width [expr {int($::clock_trim_reach * $::dbu)}]]
            if {$spot eq ""} {
                break
            }
            lappend spots $spot
            # held while the next spot is sought
            set hold [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] "clk_close_hold_$index"]
            $hold setOrient [lindex $spot 2]
            $hold setLocation [lindex $spot 0] [lindex $spot 1]
            $hold setPlacementStatus PLACED
        }
        for {set index 0} {$index < $count} {incr index} {
            set hold [$block findInst "clk_close_hold_$index"]
            if {$hold ne "NULL"} {
                odb::dbInst_destroy $hold
            }
        }
        if {[llength $spots] < $count} {
            puts "close: [$inst getName] gets no pad, no room within $::clock_trim_reach um"
            continue
        }
        set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
        set feed [$input getNet]
        lappend nets $feed
        for {set index 0} {$index < $count} {incr index} {
            incr ::clock_close_pads
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] "clk_close_pad_$::clock_close_pads"]
            [$pad findITerm A] connect $feed
            set pad_net [odb::dbNet_create $block "clk_close_pad_net_$::clock_close_pads"]
            $pad_net setSigType CLOCK
            [$pad findITerm X] connect $pad_net
            lassign [lindex $spots $index] px py porient
            $pad setOrient $porient
            $pad setLocation $px $py
            $pad setPlacementStatus PLACED
            $pad setDoNotTouch 1
            lappend changed $pad
            lappend nets $pad_net
            set feed $pad_net
            incr pads
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $input disconnect
        $input connect $feed
        $inst setDoNotTouch $kept
    }
    puts [format "close: clock trim round %d (pads), median %.3f ns, %d pads" $round $all $pads]
    return [list $changed $nets]
}

# A branch cell of any level (a tap or its copy, a middle buffer, a leaf
# driver) whose latest sink lies past the window and which hangs alone on
# a pad loses the pad, as long as its earliest sink stays within the
# window. The global route stage pads branches that its routes read as
# early, and some of them route late (run route-x1). Cells are taken
# from the root down; one below a cell changed in the round waits for the
# next.
proc clock_unpad_round {round} {
    set block [ord::get_db_block]
    set all [clock_median [[$block findBTerm clk] getNet]]
    set low  [expr {$all - $::clock_window}]
    set high [expr {$all + $::clock_window}]
    set changed {}
    set nets {}
    set removed 0
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match clk_*pad_* [$inst getName]] || [tree_output $inst] eq ""} {
            continue
        }
        set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set pad ""
        set loads 0
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match clk_*pad_* [[$iterm getInst] getName]]} {
                    set pad [$iterm getInst]
                }
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$pad eq "" || $loads != 1} {
            continue
        }
        lappend candidates [list [$inst getName] [max_arrival [sta_pin $input]]]
    }
    set below [dict create]
    foreach entry [lsort -real -index 1 $candidates] {
        set name [lindex $entry 0]
        if {[dict exists $below $name]} {
            continue
        }
        set inst [$block findInst $name]
        set output [tree_output $inst]
        set values [clock_arrivals $output]
        if {![llength $values] || [lindex $values end] <= $high} {
            continue
        }
        set first [lindex $values 0]
        set last  [lindex $values end]
        set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
        set pad_net [$input getNet]
        set pad ""
        foreach iterm [$pad_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pad [$iterm getInst]
            }
        }
        set pad_name [$pad getName]
        set feed [[$pad findITerm A] getNet]
        set gain [expr {[max_arrival [get_pins $pad_name/X]] - [max_arrival [get_pins $pad_name/A]]}]
        if {$first - $gain < $low} {
            puts [format "close: %s kept behind %s, %.3f to %.3f ns, without it %.3f ns early" \
                $name $pad_name $first $last [expr {$low - ($first - $gain)}]]
            continue
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $input disconnect
        $input connect $feed
        $inst setDoNotTouch $kept
        $pad setDoNotTouch 0
        foreach iterm [$pad getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        lappend changed $inst
        lappend nets $feed
        incr removed
        puts [format "close: %s, %.3f to %.3f ns, loses pad %s (%.3f ns)" $name $first $last $pad_name $gain]
        set stack [list $output]
        while {[llength $stack]} {
            set stack [lassign $stack net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set next [tree_output [$iterm getInst]]
                if {$next ne ""} {
                    dict set below [[$iterm getInst] getName] 1
                    lappend stack $next
                }
            }
        }
    }
    puts [format "close: clock trim round %d (unpad), median %.3f ns, window %.3f to %.3f ns, %d pads taken out" \
        $round $all $low $high $removed]
    return [list $changed $nets]
}

# A gate kept whole hangs on a feed buffer beside the driver of a trunk
# net (tree stage), and its branch came out late on the routed wires: the
# gate of column store group 6 put its registers at 5.558 ns against a
# median of 5.031 (run route-t3s), with every cell below it the
# strongest of its kind. Such a gate, whose latest sink lies past the
# window, moves up the trunk: a pad ahead of it is taken out, or else its
# feed buffer becomes an inverter on the input net of the trunk inverter
# that drives the feed, so that the gate gains that inverter's delay. A
# move stands only where the estimated gain keeps its earliest sink
# within the window.
# The new feed is a small inverter: thirteen column store gates moved onto
# one trunk net as clkinv_16 feeds would load it with 0.57 pF (run
# close-t3s)
set clock_feed_inverter sky130_fd_sc_hd__clkinv_4

proc max_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc clock_feed_round {round} {
    set block [ord::get_db_block]
    set all [clock_median [[$block findBTerm clk] getNet]]
    set low  [expr {$all - $::clock_window}]
    set high [expr {$all + $::clock_window}]
    set changed {}
    set nets {}
    set moves 0
    # the gates and taps are gathered first, since a move destroys cells.
    # A late tap can only lose a pad: the taps of the column store's
    # neighbours came out past the window on the strongest cells, behind
    # pads of the tree stage's balance (run close-t3u)
    set gates [lmap inst [$block getInsts] { if {[$inst findITerm GCLK] ne "NULL"} { $inst getName } else { continue } }]
    set taps {}
    dict for {name entry} [clock_levels] {
        if {[lindex $entry 0] eq "tap"} {
            lappend taps $name
        }
    }
    foreach gate_name [concat $gates $taps] {
        set inst [$block findInst $gate_name]
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        set output [tree_output $inst]
        if {$output eq ""} {
            continue
        }
        set values [clock_arrivals $output]
        if {![llength $values] || [lindex $values end] <= $high} {
            continue
        }
        set first [lindex $values 0]
        set last  [lindex $values end]
        set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
        set feed_net [$input getNet]
        set feed ""
        foreach iterm [$feed_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set feed [$iterm getInst]
            }
        }
        if {$feed eq ""} {
            continue
        }
        set feed_name [$feed getName]
        set feed_in [[$feed findITerm A] getNet]
        if {[string match clk_*pad_* $feed_name] && [llength [$feed_net getITerms]] == 2} {
            # the pad ahead of the gate or tap is taken out
            set gain [expr {[max_arrival [get_pins $feed_name/X]] - [max_arrival [get_pins $feed_name/A]]}]
            if {$first - $gain < $low} {
                puts [format "close: gate %s kept, %.3f to %.3f ns, its pad would put it %.3f ns early" \
                    [$inst getName] $first $last $gain]
                continue
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $input disconnect
            $input connect $feed_in
            $inst setDoNotTouch $kept
            $feed setDoNotTouch 0
            foreach iterm [$feed getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
            lappend changed $inst
            lappend nets $feed_in
            puts [format "close: gate %s, %.3f to %.3f ns, loses pad %s (%.3f ns)" [$inst getName] $first $last $feed_name $gain]
            incr moves
            continue
        }
        if {!$gate || ![string match clk_*feed_* $feed_name]} {
            continue
        }
        # the trunk inverter that drives the feed's net, and its input net
        set trunk ""
        foreach iterm [$feed_in getITerms] {
            if {[$iterm isOutputSignal]} {
                set trunk [$iterm getInst]
            }
        }
        if {$trunk eq "" || ![string match *clkinv* [[$trunk getMaster] getName]]} {
            puts "close: gate [$inst getName] kept, its feed hangs below no trunk inverter"
            continue
        }
        set trunk_in [[$trunk findITerm A] getNet]
        # A stage up gains the trunk inverter's and the feed's delay less
        # the new inverter's; pads after it give some back. Of the counts
        # of pads that keep the earliest sink within the window, the one
        # that centres the gate's span on the median stands.
        set stage [expr {[max_arrival [get_pins $feed_name/X]] - [max_arrival [get_pins [$trunk getName]/A]] - $::clock_pad_step}]
        set best ""
        foreach count {0 1 2} {
            set gain [expr {$stage - $count * $::clock_pad_step}]
            if {$gain <= 0 || $first - $gain < $low} {
                continue
            }
            set off [expr {abs(($first + $last) / 2.0 - $gain - $all)}]
            if {$best eq "" || $off < [lindex $best 1]} {
                set best [list $count $off $gain]
            }
        }
        if {$best eq ""} {
            puts [format "close: gate %s kept, %.3f to %.3f ns, a stage up would gain %.3f ns" \
                [$inst getName] $first $last $stage]
            continue
        }
        lassign $best pad_count off gain
        lassign [$feed getLocation] x y
        set orient [$feed getOrient]
        $feed setDoNotTouch 0
        foreach iterm [$feed getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $feed
        incr ::clock_close_feeds
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_feed_inverter] "clk_close_feed_$::clock_close_feeds"]
        [$inverter findITerm A] connect $trunk_in
        $inverter setOrient $orient
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend changed $inverter
        lappend nets $trunk_in $feed_in $feed_net
        set tail [$inverter findITerm Y]
        for {set index 0} {$index < $pad_count} {incr index} {
            incr ::clock_close_pads
            set pad_net [odb::dbNet_create $block "clk_close_pad_net_$::clock_close_pads"]
            $pad_net setSigType CLOCK
            $tail connect $pad_net
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] "clk_close_pad_$::clock_close_pads"]
            [$pad findITerm A] connect $pad_net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            lappend changed $pad
            lappend nets $pad_net
            set tail [$pad findITerm X]
        }
        $tail connect $feed_net
        foreach cell [lrange $changed end-$pad_count end] {
            $cell setDoNotTouch 1
        }
        puts [format "close: gate %s, %.3f to %.3f ns, feed %s moves a stage up to %s with %d pads (%.3f ns)" \
            [$inst getName] $first $last $feed_name [$trunk_in getName] $pad_count $gain]
        incr moves
    }
    puts [format "close: clock trim round %d (feeds), median %.3f ns, %d gates moved" $round $all $moves]
    return [list $changed $nets]
}

# A gate whose output net's slew passes clock_gate_slew_limit gets a
# clkbuf_16 at the centre of its loads, driving them all, so that its
# whole branch moves one stage later, which the gate moves below then
# balance: the NCO command unit's gate, the strongest of its kind, drove
# four middle buffers with 0.77 ns of slew against the 0.75 ns limit
# (run close-t3u)
set clock_gate_slew_limit 0.65

proc clock_drive_round {round} {
    set block [ord::get_db_block]
    set changed {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] eq "NULL"} {
            continue
        }
        set net [tree_output $inst]
        if {$net eq ""} {
            continue
        }
        lassign [net_slew $net] slew sinks
        if {$slew <= $::clock_gate_slew_limit} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            lassign [pin_xy $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set width [[[ord::get_db] findMaster $::clock_root_buffer] getWidth]
        set spot [free_spot [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}] $width [expr {50 * $::dbu}]]
        if {$spot eq ""} {
            puts "close: gate [$inst getName] keeps its slew of [format %.3f $slew] ns, no free site near its loads"
            continue
        }
        lassign $spot px py orient
        incr ::clock_close_drives
        set drive_net [odb::dbNet_create $block "clk_close_drive_net_$::clock_close_drives"]
        $drive_net setSigType CLOCK
        foreach iterm $loads {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $drive_net
            $load setDoNotTouch $kept
        }
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] "clk_close_drive_$::clock_close_drives"]
        [$drive findITerm A] connect $net
        [$drive findITerm X] connect $drive_net
        $drive setOrient $orient
        $drive setLocation $px $py
        $drive setPlacementStatus PLACED
        $drive setDoNotTouch 1
        lappend changed $drive
        lappend nets $net $drive_net
        puts [format "close: gate %s, slew %.3f ns at its %d loads, gains a clkbuf_16 ahead of them" [$inst getName] $slew [llength $loads]]
    }
    puts "close: clock trim round $round (drives), [llength $changed] gates"
    return [list $changed $nets]
}

set_mode [lindex $flow_modes 0]
set clock_close_drives 0
set clock_trimmed {}
set clock_close_pads 0
set clock_close_feeds 0
set round 0
# A second round of gate moves follows the trims, which load the trunk:
# after the first moves and trims the NCO command unit's gate came out
# past the window (run close-t3g)
foreach level {drive feed unpad tap mid leaf feed unpad pad} {
    incr round
    global_route -start_incremental
    if {$level eq "pad"} {
        lassign [clock_pad_round $round] changed nets
    } elseif {$level eq "drive"} {
        lassign [clock_drive_round $round] changed nets
    } elseif {$level eq "feed"} {
        lassign [clock_feed_round $round] changed nets
    } elseif {$level eq "unpad"} {
        lassign [clock_unpad_round $round] changed nets
    } else {
        lassign [clock_trim_round $round $level] changed nets
    }
    if {![llength $changed]} {
        global_route -end_incremental
        continue
    }
    lappend clock_trimmed {*}$changed
    legalize_and_route $changed $nets
    extract_corners 0
}
if {[llength $clock_trimmed]} {
    lassign [worst_slacks] setup_before hold_before
    set pins_before [electrical_pins]
    puts "close: after the clock trim [llength $pins_before] pins over a limit, setup $setup_before ns, hold $hold_before ns"
}
set added {}
set sized {}
set pins $pins_before

# Late paths of the route stage first, so that the buffer rounds below
# see their nets; hold too, since the clock trim moves registers against
# each other (hold at -0.109 ns after the trim of run close-t3g)
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    lassign [repair_routed 1] new changed
    lappend added {*}$new
    lappend sized {*}$changed
    extract_corners 0
    set pins [electrical_pins]
}

# ----------------------------------------------------------------------
# Rounds of buffers
# ----------------------------------------------------------------------
# A round is judged by its worst pin on both corners' extraction. Rounds
# stop once no pin is over a limit, or when a round left the worst pin no
# better.
set buffer_count 0
set rounds 0
set worst [worst_pin_slack]
while {[llength $pins] && $rounds < $close_rounds} {
    incr rounds
    set new [buffer_round $rounds $pins]
    if {![llength $new]} {
        break
    }
    lappend added {*}$new
    extract_corners 0
    set pins [electrical_pins]
    set last_worst $worst
    set worst [worst_pin_slack]
    puts [format "close: round %d, %d buffers, %d pins over a limit, worst pin slack %.3f" \
        $rounds [llength $new] [llength $pins] $worst]
    foreach pin $pins {
        puts "close: round $rounds leaves $pin over a limit"
    }
    if {$worst <= $last_worst} {
        break
    }
}

# Timing lost on the new nets
lassign [worst_slacks] setup_buffered hold_buffered
if {[llength $added] && ($setup_buffered < $setup_margin || $hold_buffered < $hold_margin)} {
    lassign [repair_routed 0] new changed
    lappend added {*}$new
    lappend sized {*}$changed
}
write_stage close

# The last figures rest on both corners' extraction of the written layout
extract_corners 1
set antenna_failing [antenna_pins]

# ----------------------------------------------------------------------
# Antennas of the rerouted nets
# ----------------------------------------------------------------------
# A rerouted net can fail OpenROAD's antenna check again. Each failing pin
# gets diodes beside it, as in the route stage: enough for the kit's ratio
# to pass the worst violated one by 10%, and never fewer than
# antenna_diodes. Only the diodes move, and their nets are routed again.
proc add_antenna_diodes {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_cell]
    set diodes {}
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
                error "close: no required ratio in the antenna report line: $line"
            }
            set count [expr {max($::antenna_diodes,
                int(ceil((1.1 * $ratio - $allowed) / $::antenna_diode_gain)))}]
            set pin_path [string map {\\ {}} $pin]
            set split [string last / $pin_path]
            set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
            set db_net [$block findNet [string map {\\ {}} $net]]
            if {$inst eq "NULL" || $db_net eq "NULL"} {
                error "close: antenna pin $pin_path on $net not found"
            }
            set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            for {set k 0} {$k < $count} {incr k} {
                set diode [odb::dbInst_create $block $master "close_diode_[incr ::close_diodes]"]
                [$diode findITerm DIODE] connect $db_net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                lappend diodes $diode
            }
            set pin ""
        }
    }
    close $file
    if {$::antenna_failing && ![llength $diodes]} {
        error "close: no failing pin read from $report"
    }
    return $diodes
}

set close_diodes 0
set antenna_rounds 0
while {$antenna_failing && $antenna_rounds < 2} {
    incr antenna_rounds
    global_route -start_incremental
    set diodes [add_antenna_diodes [file join $reports antenna.rpt]]
    lappend added {*}$diodes
    global_connect
    legalize_and_route $diodes [lmap diode $diodes {[$diode findITerm DIODE] getNet}]
    write_stage close
    extract_corners 1
    set antenna_failing [antenna_pins]
    puts "close: antenna round $antenna_rounds, $close_diodes diodes, $antenna_failing pins failing"
}
puts "close: $antenna_failing antenna violations by OpenROAD's check"

lassign [worst_slacks] setup_after hold_after
set pins_after [electrical_pins]
puts [format "close: %d rounds, %d cells added, %d resized, electrical pins %d to %d, worst pin slack %.3f, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $rounds [llength $added] [llength $sized] [llength $pins_before] [llength $pins_after] \
    [worst_pin_slack] $setup_before $setup_after $hold_before $hold_after]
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

set lines {}
foreach {name count} [list route_violations $route_violations reroute_violations $reroute_violations] {
    if {$count ne ""} {
        lappend lines [format "%-23s %s" $name $count]
    }
}
puts "close: $reroutes reroutes, route stage violations [expr {$route_violations eq "" ? "unread" : $route_violations}],\
    latest reroute [expr {$reroute_violations eq "" ? "unread" : $reroute_violations}]"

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

lappend lines \
    "antenna_pins            $antenna_failing" \
    "electrical_pins         [llength $pins_after]" \
    "unrouted_nets           $unrouted" \
    "unconstrained_endpoints $unconstrained" \
    "setup_wns_ns            [report_value {report_worst_slack -max}]" \
    "setup_tns_ns            [report_value {report_tns -max}]" \
    "hold_wns_ns             [report_value {report_worst_slack -min}]" \
    "hold_tns_ns             [report_value {report_tns -min}]"
set checks [join $lines "\n"]
write_text [file join $reports checks.rpt] $checks
puts $checks
