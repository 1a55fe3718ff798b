# ======================================================================
# setup.tcl  Libraries, scenes and stage hand-over
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_start [clock milliseconds]
set clock_tree_built 0
set_thread_count $threads

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef [lsort [glob -directory $::sram_views *.lef]] {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------
# Timing views, modes and scenes
# ----------------------------------------------------------------------
# Every mode is timed at both corners, so shift paths get hold repair too.
# The SRAMs have a typical view only. It serves both corners, and the SDC
# derates it.
proc read_timing_views {} {
    set macro_libs [lsort [glob -directory $::sram_views *.lib]]
    dict for {corner lib} $::corner_libs {
        read_liberty $lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }

    foreach {mode sdc} $::flow_modes {
        read_sdc -mode $mode $sdc
    }
    foreach {mode sdc} $::flow_modes {
        dict for {corner lib} $::corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $macro_libs]
        }
    }
    set_mode [lindex $::flow_modes 0]

    # Wire estimates take per-layer values fitted to extraction, whose
    # capacitance is about 1.7 times the LEF's own.
    source $::wire_rc_file
    set_dont_use $::dont_use
}

# ----------------------------------------------------------------------
# Slew and load repair
# ----------------------------------------------------------------------
# Both modes hold scan_en and test_mode by case analysis, so the timer
# sees no slew on their trees, which sign-off still judges. Repair and the
# electrical checks run with them free.
proc with_test_pins_free {script} {
    foreach {mode sdc} $::flow_modes {
        set_mode $mode
        unset_case_analysis [get_ports $::test_pins]
    }
    catch {uplevel 1 $script} result options
    foreach {mode sdc} $::flow_modes {
        read_sdc -mode $mode $sdc
    }
    set_mode [lindex $::flow_modes 0]
    return -options $options $result
}

proc repair_design_all_nets {} {
    with_test_pins_free {
        repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    }
}

# ----------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------
proc stage_dir {stage} {
    return [file join $::layout_dir $stage]
}

# The floorplan's region table also gives later stages the macro halo.
# Tie cells and and2_0 keep a site free on each side in every
# legalization: abutting some cells, their npc layers break the kit's
# npc.2 spacing (tie cells in run signoff-full2, and2_0 beside o21ai_0 and
# clkbuf_1 at the seven markers of run signoff-rcx).
proc load_stage {stage} {
    read_db [file join [stage_dir $stage] $stage.odb]
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    read_timing_views
    uplevel #0 [list source [file join [stage_dir floorplan] regions.tcl]]
    if {$stage in {cts groute route}} {
        bound_clock_routes
    }
}

# ----------------------------------------------------------------------
# Clock route bounds
# ----------------------------------------------------------------------
# Each net of the clock tree above the leaves is bounded in length, to
# clock_length_share of the star from its driver to its loads plus
# clock_length_allowance, so that the routers take it first and give way
# last. Left to congestion, the global router led a trunk net round a
# macro column at three times its estimated length.
proc bound_clock_routes {} {
    if {![llength [info commands bound_net_length]]} {
        puts "clock routes: the layout tool sets no length bounds"
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bounded 0
    set unnamed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set onward 0
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                    set onward 1
                }
            }
            if {!$onward} {
                incr sinks
            }
            lappend loads [$iterm getInst]
        }
        if {$driver eq "" || $sinks || ![llength $loads]} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set star 0
        foreach inst $loads {
            lassign [$inst getLocation] x y
            set star [expr {$star + abs($x - $dx) + abs($y - $dy)}]
        }
        set found [get_nets -quiet [$net getName]]
        if {![llength $found]} {
            incr unnamed
            continue
        }
        set bound [expr {$::clock_length_share * $star / double($dbu) + $::clock_length_allowance}]
        bound_net_length $found [format %.1f $bound]
        incr bounded
    }
    puts "clock routes: $bounded nets of the tree above the leaves bounded in length, $unnamed not found by name"
}

proc write_stage {stage} {
    set dir [stage_dir $stage]
    file mkdir $dir
    write_db [file join $dir $stage.odb]
    write_def [file join $dir $stage.def]
}

proc save_stage {stage} {
    write_stage $stage
    report_stage $stage
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
proc report_stage {stage} {
    set reports [file join [stage_dir $stage] reports]
    file mkdir $reports

    if {$stage in {place cts}} {
        estimate_parasitics -placement
    }
    if {$stage ni {floorplan pdn}} {
        set scene [lindex $::flow_modes 0]_slow
        with_output_to_variable timing {
            puts "worst setup slack, all scenes"
            report_worst_slack -max -digits 3
            puts "total negative setup slack, all scenes"
            report_tns -max -digits 3
            puts "worst hold slack, all scenes"
            report_worst_slack -min -digits 3
            puts "total negative hold slack, all scenes"
            report_tns -min -digits 3
            puts "\nten worst setup paths, $scene"
            report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack \
                -fields {slew capacitance fanout} -digits 3
        }
        write_text [file join $reports timing.rpt] $timing
        puts [join [lrange [split $timing "\n"] 0 7] "\n"]
    }

    with_output_to_variable area {
        report_design_area
    }
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set summary [format "stage %s\n%s\nrun time %.1f s\n" $stage [string trim $area] $seconds]
    append summary [report_region_density]
    write_text [file join $reports summary.rpt] $summary
    puts $summary
}

proc write_text {path text} {
    set out [open $path w]
    puts $out $text
    close $out
}

# Cell area in each floorplan region over its free area, by the region
# table of the floorplan stage, and the same over the 50 um bins that
# hold registers of the sequencer and the reciprocal.
proc report_region_density {} {
    if {![info exists ::regions]} {
        return ""
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin 50.0
    set used {}
    set bins {}
    set eco_bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        set box [inst_box $inst $dbu]
        foreach {name region limit} $::regions {
            set overlap [box_overlap $region $box]
            if {$overlap > 0} {
                set before [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
                dict set used $name [expr {$before + $overlap}]
            }
        }
        lassign $box x0 y0 x1 y1
        set key [list [expr {int(($x0 + $x1) / 2 / $bin)}] [expr {int(($y0 + $y1) / 2 / $bin)}]]
        set before [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
        dict set bins $key [expr {$before + ($x1 - $x0) * ($y1 - $y0)}]
        if {[string match *u_recip* [$inst getName]] || [string match *u_sequencer* [$inst getName]]} {
            dict set eco_bins $key 1
        }
    }

    set text [format "\n%-16s %10s %10s %8s %6s\n" region "free um2" "cell um2" density limit]
    foreach {name region limit} $::regions {
        set free [region_free_area $block $region $dbu]
        set area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
        set density [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]
        append text [format "%-16s %10.0f %10.0f %7.1f%% %5s%%\n" $name $free $area $density $limit]
    }
    set free 0.0
    set area 0.0
    foreach key [dict keys $eco_bins] {
        lassign $key i j
        set box [list [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
        set free [expr {$free + [region_free_area $block $box $dbu]}]
        set area [expr {$area + [dict get $bins $key]}]
    }
    if {$free > 0} {
        append text [format "%-16s %10.0f %10.0f %7.1f%% %5s%%\n" "recip, sequencer" $free $area \
            [expr {100.0 * $area / $free}] 55]
    }
    return $text
}

proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$w <= 0 || $h <= 0} {
        return 0.0
    }
    return [expr {double($w) * $h}]
}

proc inst_box {inst dbu} {
    set bbox [$inst getBBox]
    return [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
                 [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
}

proc region_free_area {block box dbu} {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set halo_box [inst_box $inst $dbu]
            lassign $halo_box bx0 by0 bx1 by1
            set margin $::macro_halo
            set halo_box [list [expr {$bx0 - $margin}] [expr {$by0 - $margin}] \
                               [expr {$bx1 + $margin}] [expr {$by1 + $margin}]]
            set free [expr {$free - [box_overlap $box $halo_box]}]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set rect [$blockage getBBox]
        set blocked [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        set free [expr {$free - [box_overlap $box $blocked]}]
    }
    return $free
}

proc region_cell_area {block box dbu} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        set used [expr {$used + [box_overlap $box [inst_box $inst $dbu]]}]
    }
    return $used
}
