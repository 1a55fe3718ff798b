# ======================================================================
# eco.tcl  Logic change patched into a routed layout
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fill.tcl]

# The router repeats exactly only at a fixed thread count
set_thread_count [setting FLOW_THREADS $threads]

set eco_name     $::env(ECO_NAME)
set eco_from     $::env(ECO_FROM)
set eco_patch    $::env(ECO_PATCH_FILE)
set reports      [file join [stage_dir route] reports]
file mkdir $reports [stage_dir final]
set clock_tree_built 1

# ----------------------------------------------------------------------
# Predecessor
# ----------------------------------------------------------------------
set eco_stage    $::env(ECO_FROM_STAGE)
read_db [file join $eco_from $eco_stage $eco_stage.odb]
set_placement_padding -masters $padded_cells -left 1 -right 1
read_timing_views
source [file join $eco_from floorplan regions.tcl]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
}
lassign [split $signal_layers -] bottom_layer top_layer

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

source $eco_patch
global_route -start_incremental

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc distance_um {ax ay bx by} {
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells named in kept are locked through a legalization and set back to
# PLACED after it, so that only cells added since move
proc legalize_new_cells {kept} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets of the cells added since kept, whose wires are routed again
proc nets_of_new_cells {kept} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $kept [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------
# New nets and gates
# ----------------------------------------------------------------------
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name already exists"
    }
    touch [odb::dbNet_create $block $name]
}

# A pin with one net is joined at once. Where a buffered net offers its
# buffers' outputs too, the pin takes the one whose driver lies nearest,
# once the cell has a place.
set new_cells {}
set choices {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin nets} $pins {
        if {[llength $nets] == 1} {
            [pin_of $inst $pin] connect [find_net [lindex $nets 0]]
        } else {
            lappend choices [list $inst $pin $nets]
        }
    }
    lappend new_cells $inst
}

proc nearest_net {names x y} {
    set best ""
    set nearest 1e12
    foreach name $names {
        set net [find_net $name]
        set driver [driver_of $net]
        if {$driver eq ""} {
            set reach 1e11
        } else {
            lassign [$driver getLocation] dx dy
            set reach [distance_um $x $y $dx $dy]
        }
        if {$reach < $nearest} {
            set nearest $reach
            set best $net
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Changed register inputs
# ----------------------------------------------------------------------
set orphans {}
foreach entry $eco_rewires {
    lassign $entry name pin nets
    set inst [find_inst $name]
    set iterm [pin_of $inst $pin]
    lappend orphans [[$iterm getNet] getName]
    reconnect $iterm [nearest_net $nets {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# The scan flop or scan_out port that a net reaches through link buffers
# and inverters. A flop's output may feed functional buffers too, so
# every branch is followed, and exactly one scan input must be found.
proc scan_successor {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} \
                        [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] > 1} {
        error "eco: a scan link forks to [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {1} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL"} {
            break
        }
        set flops {}
        set net [$bterm getNet]
        while {1} {
            lassign [scan_successor $net] kind object
            if {$kind ne "flop"} {
                break
            }
            lappend flops $object
            set net [[$object findITerm Q] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

# Centroid of the placed instances on a cell's signal nets
proc connected_centroid {inst} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            lassign [$cell getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# New gates start at the centroid of what they connect to. Gates fed only
# by other new gates take their places from those, so a few rounds settle.
proc seed_locations {cells} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set centre [connected_centroid $inst]
            if {$centre ne ""} {
                $inst setLocation {*}$centre
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {![$inst isPlaced]} {
            $inst setLocation [$die xCenter] [$die yCenter]
            $inst setPlacementStatus PLACED
        }
    }
}
seed_locations $new_cells
foreach choice $choices {
    lassign $choice inst pin nets
    set net [nearest_net $nets {*}[$inst getLocation]]
    [pin_of $inst $pin] connect $net
    touch $net
}
seed_locations $new_cells

# ----------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------
# A new flop takes the scan twin of its cell, the clock leaf of the
# nearest flop that shares its clock in the synthesized netlist, and a
# place in the nearest of the shortest chains of its clock, so that the
# chains stay within one flop of each other.
set chains [trace_chains]
set chain_roots {}
foreach chain $chains {
    lappend chain_roots [clock_source [[lindex $chain 0] findITerm CLK]]
}
set new_flops {}
set flop_report {}
foreach entry $eco_flops {
    lassign $entry name master_name clock_pin pins peers
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        error "eco: no scan twin of $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin nets} $pins {
        if {[llength $nets] == 1} {
            [pin_of $inst $pin] connect [find_net [lindex $nets 0]]
        }
    }
    seed_locations [list $inst]
    foreach {pin nets} $pins {
        if {[llength $nets] > 1} {
            set net [nearest_net $nets {*}[$inst getLocation]]
            [pin_of $inst $pin] connect $net
            touch $net
        }
    }
    lassign [$inst getLocation] x y

    set best ""
    set nearest 1e12
    foreach peer_name $peers {
        set peer [$block findInst $peer_name]
        if {$peer eq "NULL"} {
            continue
        }
        lassign [$peer getLocation] px py
        set reach [distance_um $x $y $px $py]
        if {$reach < $nearest} {
            set nearest $reach
            set best $peer
        }
    }
    if {$best eq ""} {
        error "eco: no placed flop shares the clock of $name"
    }
    set leaf [[$best findITerm $clock_pin] getNet]
    [pin_of $inst $clock_pin] connect $leaf
    touch $leaf
    [pin_of $inst SCE] connect [[$best findITerm SCE] getNet]
    touch [[$best findITerm SCE] getNet]
    set root [clock_source [$inst findITerm $clock_pin]]

    set shortest 1e9
    foreach chain $chains chain_root $chain_roots {
        if {$chain_root eq $root} {
            set shortest [expr {min($shortest, [llength $chain])}]
        }
    }
    set after ""
    set chain_index -1
    set nearest 1e12
    set index -1
    foreach chain $chains chain_root $chain_roots {
        incr index
        if {$chain_root ne $root || [llength $chain] != $shortest} {
            continue
        }
        foreach flop $chain {
            lassign [$flop getLocation] fx fy
            set reach [distance_um $x $y $fx $fy]
            if {$reach < $nearest} {
                set nearest $reach
                set after $flop
                set chain_index $index
            }
        }
    }
    if {$after eq ""} {
        error "eco: no scan chain on $root for $name"
    }

    # The new flop takes the link that led from its predecessor, and
    # drives what that link drove.
    set link [scan_successor [[$after findITerm Q] getNet]]
    lassign $link kind object
    set q_net [[$inst findITerm Q] getNet]
    if {$kind eq "flop"} {
        set scd [$object findITerm SCD]
        [pin_of $inst SCD] connect [$scd getNet]
        touch [$scd getNet]
        reconnect $scd $q_net
    } elseif {$kind eq "port"} {
        set port_net [$object getNet]
        [pin_of $inst SCD] connect $port_net
        touch $port_net
        $object disconnect
        $object connect $q_net
    } else {
        error "eco: the scan link after [$after getName] has no end"
    }
    set chain [lindex $chains $chain_index]
    lset chains $chain_index [linsert $chain [expr {[lsearch -exact $chain $after] + 1}] $inst]
    lappend new_flops $inst
    lappend flop_report [format "%-50s %-28s leaf %-36s chain %2d after %s" $name $twin \
        [$leaf getName] $chain_index [$after getName]]
}

# ----------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------
# A removed flop's scan input is handed to the flop after it
foreach name $eco_removed {
    set inst [find_inst $name]
    set scd_net [[$inst findITerm SCD] getNet]
    set q_net [[$inst findITerm Q] getNet]
    lassign [scan_successor $q_net] kind object
    if {$kind eq "flop"} {
        reconnect [$object findITerm SCD] $scd_net
    } elseif {$kind eq "port"} {
        $object disconnect
        $object connect $scd_net
        touch $scd_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend orphans [[$iterm getNet] getName]
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# Gates, buffers and diodes left without a load go, back through their
# inputs, until a net with a load, a port, a flop or a macro is met.
proc live_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set swept 0
set swept_names {}
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    if {[live_loads $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"
                || [[$driver getMaster] getName] eq $tie_cell} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend orphans [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend swept_names [$driver getName]
        odb::dbInst_destroy $driver
        incr swept
    }
    foreach iterm [$net getITerms] {
        lappend swept_names [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
        incr swept
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach name $eco_removed {
    lappend swept_names $name
}

# Every net with a load still has a driver
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
        continue
    }
    if {[live_loads $net] > 0 && [driver_of $net] eq ""} {
        error "eco: net [$net getName] lost its driver"
    }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
global_connect
legalize_new_cells $before
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
proc route_in_detail {} {
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc [file join $::reports drc.rpt] -verbose 1 -droute_time_limit $::route_time_limit
}

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

set rerouted [destroy_wires [dict keys $touched]]
global_route -end_incremental
set route_start [clock seconds]
route_in_detail
set route_seconds [expr {[clock seconds] - $route_start}]

# ----------------------------------------------------------------------
# Timing repair on the routed wires
# ----------------------------------------------------------------------
# New logic that gathers flags from across the die leaves long wires on
# small gates (run eco2-dev: -6.226 ns into the clamp flag). The route
# stage's repair on extracted wires runs where the tool layer gives one,
# with every old cell locked, so that only new and resized cells move.
set repaired_cells 0
if {$post_route_hook ne ""} {
    set kept [instance_names]
    set masters {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    unset_dont_use $hold_cells
    source $post_route_hook
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $kept $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr repaired_cells
        }
    }
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# New long wires can break the antenna rules again. Diodes are added and
# routed for up to three rounds, with the old cells locked as before.
proc antenna_violations {} {
    with_output_to_variable text {
        check_antennas -report_file [file join $::reports antenna.rpt]
    }
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        error "eco: no count in the antenna check: $text"
    }
    return $count
}

set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set failing [antenna_violations]
    puts "antenna round $round: $failing nets"
    if {$failing == 0} {
        break
    }
    set before_diodes [llength [$block getInsts]]
    set kept [instance_names]
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin $antenna_margin {*}$antenna_options
    legalize_new_cells $kept
    destroy_wires [nets_of_new_cells $kept]
    global_route -end_incremental
    route_in_detail
    incr diodes [expr {[llength [$block getInsts]] - $before_diodes}]
}
set antenna_failing [antenna_violations]

# ----------------------------------------------------------------------
# Antennas by OpenROAD's check
# ----------------------------------------------------------------------
# OpenROAD's check on the flow platform's views fails some long met4 wires
# that the router's own check passes (route stage). Each failing pin gets
# diodes beside it, enough to pass the worst ratio by 10%, for up to three
# rounds.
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
                error "eco: no required ratio in the antenna report line: $line"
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
        [file join $::flow_dir antenna_check.tcl] > [file join $::reports antenna_open_$round.log] 2>@1
    file delete $def
    if {![file exists $report]} {
        error "eco: OpenROAD's antenna check wrote no $report"
    }
    return [failing_antenna_pins $report]
}

set flow_dir [file dirname [info script]]
set diode_master [$db findMaster $diode_cell]
set open_round 0
while {1} {
    set need [open_antenna_check [incr open_round]]
    puts "OpenROAD antenna round $open_round: [dict size $need] pins fail"
    if {![dict size $need] || $open_round > 3} {
        break
    }
    set kept [instance_names]
    global_route -start_incremental
    dict for {entry count} $need {
        lassign $entry net_name pin_path
        set split [string last / $pin_path]
        set inst [find_inst [string range $pin_path 0 [expr {$split - 1}]]]
        set net [find_net $net_name]
        lassign [[pin_of $inst [string range $pin_path [expr {$split + 1}] end]] getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        for {set k 0} {$k < $count} {incr k} {
            set diode [odb::dbInst_create $block $diode_master "${eco_name}_antenna_diode_[incr diodes]"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            touch $net
        }
    }
    global_connect
    legalize_new_cells $kept
    destroy_wires [nets_of_new_cells $kept]
    global_route -end_incremental
    route_in_detail
}
set antenna_open_failing [dict size $need]
set antenna_failing [antenna_violations]

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------
write_stage route
set def [file join $reports extract.def]
write_def $def
foreach corner {slow fast} {
    set spef [file join [stage_dir route] $corner.spef]
    exec env EXTRACT_DEF=$def EXTRACT_RULES=[dict get $corner_rules $corner] EXTRACT_SPEF=$spef \
        {*}$extractor [file join [file dirname [info script]] extract.tcl] \
        > [file join $reports extract_$corner.log] 2>@1
    if {![file exists $spef]} {
        error "eco: extraction wrote no $spef"
    }
    foreach {mode sdc} $flow_modes {
        read_spef -corner ${mode}_$corner $spef
    }
}
file delete $def
report_stage route

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
proc report_value {command} {
    with_output_to_variable text {
        {*}$command -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "eco: no figure in the output of $command: $text"
    }
    return $value
}

set drc [open [file join $reports drc.rpt]]
set violations [regexp -all {violation type:} [read $drc]]
close $drc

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

set lines [list \
    "eco                     $eco_name" \
    "new_gates               [llength $new_cells]" \
    "new_flops               [llength $new_flops]" \
    "rewired_pins            [llength $eco_rewires]" \
    "removed_registers       [llength $eco_removed]" \
    "swept_cells             $swept" \
    "moved_cells             $moved" \
    "rerouted_nets           $rerouted" \
    "detailed_route_s        $route_seconds" \
    "repair_cells            $repaired_cells" \
    "antenna_diodes          $diodes" \
    "router_violations       $violations" \
    "antenna_nets            $antenna_failing" \
    "antenna_pins_openroad   $antenna_open_failing" \
    "unrouted_nets           $unrouted" \
    "setup_wns_ns            [report_value {report_worst_slack -max}]" \
    "setup_tns_ns            [report_value {report_tns -max}]" \
    "hold_wns_ns             [report_value {report_worst_slack -min}]" \
    "hold_tns_ns             [report_value {report_tns -min}]"]
write_text [file join $reports checks.rpt] [join $lines "\n"]
write_text [file join $reports flops.rpt] [join $flop_report "\n"]
write_text [file join $reports swept.rpt] [join $swept_names "\n"]
puts [join $lines "\n"]
puts [join $flop_report "\n"]

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------
fill_rows
global_connect
check_placement
foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name
}
write_stage final
write_verilog [file join [stage_dir final] final.v]
write_verilog -include_pwr_gnd [file join [stage_dir final] final_pg.v]
report_stage final
