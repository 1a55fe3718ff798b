# ======================================================================
# clock_check.tcl  Clock latency and skew against their targets
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as sign-off times it
set stage  [setting CLOCK_CHECK_STAGE final]
set corner [setting CLOCK_CHECK_CORNER slow]
if {![dict exists $corner_libs $corner]} {
    error "clock-check: no corner $corner"
}
set_thread_count $threads

# ----------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------
set clock_tree_built 1
read_db [file join $layout_dir $stage $stage.odb]
read_liberty [dict get $corner_libs $corner]
set macro_libs [lsort [glob -directory $sram_views *.lib]]
foreach lib $macro_libs {
    read_liberty $lib
}
foreach {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
}
foreach {mode sdc} $flow_modes {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs]
}
source $wire_rc_file

# The final layout is the close stage's with fill, so it takes the close
# stage's extraction; the route stage its own
if {$stage in {route close final}} {
    set spef [file join $layout_dir [expr {$stage eq "route" ? "route" : "close"}] $corner.spef]
    if {![file exists $spef]} {
        error "clock-check: no parasitics in $spef"
    }
    foreach {mode sdc} $flow_modes {
        read_spef -corner ${mode}_$corner $spef
    }
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# Latest sink and skew in ns, from the specification (section 14.1).
# CLOCK_LATENCY_MAX and CLOCK_SKEW_MAX replace them for every clock at
# the corner checked.
set clock_targets [dict create \
    clk      {slow {5.5 0.6} fast {2.5 0.3}} \
    ring_clk {slow {3.0 0.3} fast {1.4 0.15}}]
set targets {}
dict for {clock by_corner} $clock_targets {
    lassign [dict get $by_corner $corner] latency skew
    dict set targets $clock [list [setting CLOCK_LATENCY_MAX $latency] [setting CLOCK_SKEW_MAX $skew]]
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# Register and SRAM clock pins; the latches of the clock gates are
# points of the tree, not sinks.
set block [ord::get_db_block]
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        lappend sinks $name
    }
    return $sinks
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
set failed {}
set lines [list [format "clock check, stage %s, corner %s (late arrival, derates included)" $stage $corner] ""]
lappend lines [format "%-9s %-6s %6s %8s %8s %8s %8s %8s %8s  %s" \
    clock mode sinks min median max skew "max aim" "skew aim" result]
set worst_lines {}
foreach {mode sdc} $flow_modes {
    set_mode $mode
    dict for {clock target} $targets {
        lassign $target latency_aim skew_aim
        if {![llength [get_clocks -quiet $clock]]} {
            lappend failed "$clock/$mode: no such clock"
            continue
        }
        set sinks [clock_sinks $clock]
        if {![llength $sinks]} {
            lappend failed "$clock/$mode: no sinks"
            continue
        }
        set latencies {}
        foreach name $sinks {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                lappend failed "$clock/$mode: no arrival at $name"
                continue
            }
            lappend latencies [list $name $arrival]
        }
        if {![llength $latencies]} {
            continue
        }
        set latencies [lsort -real -index 1 $latencies]
        set values [lmap entry $latencies { lindex $entry 1 }]
        set least [lindex $values 0]
        set most [lindex $values end]
        set skew [expr {$most - $least}]
        set result PASS
        if {$most > $latency_aim} {
            set result FAIL
            lappend failed [format "%s/%s: latency %.3f ns over %.3f" $clock $mode $most $latency_aim]
        }
        if {$skew > $skew_aim} {
            set result FAIL
            lappend failed [format "%s/%s: skew %.3f ns over %.3f" $clock $mode $skew $skew_aim]
        }
        lappend lines [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock $mode \
            [llength $values] $least [median $values] $most $skew $latency_aim $skew_aim $result]

        lappend worst_lines "" "$clock, $mode: latest sinks"
        foreach entry [lrange [lreverse $latencies] 0 4] {
            lappend worst_lines [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
        lappend worst_lines "$clock, $mode: earliest sinks"
        foreach entry [lrange $latencies 0 4] {
            lappend worst_lines [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
}

set text [join [concat $lines $worst_lines] "\n"]
set reports [file join $layout_dir $stage reports]
file mkdir $reports
set out [open [file join $reports clock_check_$corner.rpt] w]
puts $out $text
puts $out ""
puts $out [expr {[llength $failed] ? "FAIL\n[join $failed \n]" : "PASS"}]
close $out
puts $text
if {[llength $failed]} {
    puts "clock-check: FAIL"
    foreach line $failed {
        puts "  $line"
    }
    error "clock-check: [llength $failed] target(s) missed at the $corner corner"
}
puts "clock-check: PASS at the $corner corner"
