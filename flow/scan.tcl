# ======================================================================
# scan.tcl  Scan flop swap and chain stitching
# ======================================================================

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------
# The mux-D twin of a kit flop: dfrtp_2 becomes sdfrtp_2, edfxtp_1 becomes
# sedfxtp_1. Where the kit lacks that drive strength the smallest twin
# serves, and repair sizes it later.
proc scan_twin {master_name} {
    if {![regexp {^(.*__)(e?)(df[a-z]+)_([0-9]+)$} $master_name -> prefix enable base drive]} {
        return ""
    }
    set db [ord::get_db]
    foreach candidate [list ${prefix}s${enable}${base}_$drive ${prefix}s${enable}${base}_1] {
        if {[$db findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

# Swaps every kit flop for its scan twin in place: same name, place and
# nets, scan enable on scan_en, scan data left open for the stitch.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation $x $y
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------
# Clock domains and synchronizers
# ----------------------------------------------------------------------
proc output_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    return {}
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [output_driver $net]
        if {$driver eq ""} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $object
        }
        set inst [$object getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Clocks of the flops in the logic cone before a net, a few gates deep.
# A tie cell counts as the clock "tie", and ports and macros add nothing.
proc cone_clocks {net domains} {
    set found {}
    set todo [list $net]
    set seen {}
    for {set steps 0} {[llength $todo] > 0 && $steps < 200} {incr steps} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [output_driver $net]
        if {[lindex $driver 0] ne "inst"} {
            continue
        }
        set inst [[lindex $driver 1] getInst]
        set name [$inst getName]
        if {[dict exists $domains $name]} {
            dict set found [dict get $domains $name] 1
        } elseif {[string match *conb* [[$inst getMaster] getName]]} {
            dict set found tie 1
        } elseif {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend todo [$iterm getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# A synchronizer's first stage takes its data from flops of another clock
# alone, or from a tie cell (reset synchronizers), and feeds one flop of
# its own clock.
proc is_sync_first_stage {inst domains} {
    set clock [dict get $domains [$inst getName]]
    set d_net [[$inst findITerm D] getNet]
    set q_term [$inst findITerm Q]
    if {$d_net eq "NULL" || $q_term eq "NULL" || [$q_term getNet] eq "NULL"} {
        return 0
    }
    set sources [cone_clocks $d_net $domains]
    if {[llength $sources] == 0 || $clock in $sources} {
        return 0
    }
    set loads {}
    foreach load [[$q_term getNet] getITerms] {
        if {$load eq $q_term || [[$load getMTerm] getName] eq "SCD"} {
            continue
        }
        lappend loads $load
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    set next [[$load getInst] getName]
    return [expr {[[$load getMTerm] getName] eq "D" && [dict exists $domains $next]
                  && [dict get $domains $next] eq $clock}]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------
# Index of a point along a Hilbert curve over a 2^order square, so that
# flops close on the curve are close on the die.
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Moves a synchronizer's first stage away from a chain's two ends.
proc clear_chain_ends {chain sync_stages} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {[lsearch -exact $sync_stages [lindex $chain $end]] < 0} {
            continue
        }
        for {set i [expr {$end + $step}]} {$i >= 0 && $i <= $last} {incr i $step} {
            if {[lsearch -exact $sync_stages [lindex $chain $i]] < 0} {
                set other [lindex $chain $i]
                lset chain $i [lindex $chain $end]
                lset chain $end $other
                break
            }
        }
    }
    return $chain
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
# Orders each clock's scan flops along the curve, cuts the order into
# equal chains and wires scan_in, Q to SCD, and scan_out. The ports take
# chain numbers in the order of the clock table.
proc stitch_scan_chains {clock_chains scan_in scan_out report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set order 10
    set cell [expr {double($span) / (1 << $order)}]

    set domains {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        dict set domains [$inst getName] $source
        dict lappend flops $source $inst
    }
    set sync_stages {}
    dict for {name clock} $domains {
        set inst [$block findInst $name]
        if {[is_sync_first_stage $inst $domains]} {
            lappend sync_stages $name
        }
    }

    set out [open $report w]
    puts $out [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
    set chain_index 0
    set stitched 0
    foreach {clock count} $clock_chains {
        if {![dict exists $flops $clock]} {
            error "scan: no scan flops on clock $clock"
        }
        set ranked {}
        foreach inst [dict get $flops $clock] {
            set bbox [$inst getBBox]
            set x [expr {int(([$bbox xCenter] - [$die xMin]) / $cell)}]
            set y [expr {int(([$bbox yCenter] - [$die yMin]) / $cell)}]
            lappend ranked [list [hilbert_index $x $y $order] [$inst getName]]
        }
        set names [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
        set total [llength $names]
        for {set k 0} {$k < $count} {incr k} {
            set first [expr {($total * $k) / $count}]
            set last [expr {($total * ($k + 1)) / $count - 1}]
            set chain [clear_chain_ends [lrange $names $first $last] $sync_stages]
            set in_port [format "%s\[%d\]" $scan_in $chain_index]
            set out_port [format "%s\[%d\]" $scan_out $chain_index]
            connect_chain $block $chain $in_port $out_port
            puts $out [format "%-6d %-10s %6d  %-40s %s" $chain_index $clock [llength $chain] \
                [lindex $chain 0] [lindex $chain end]]
            foreach name $chain {
                puts $out "    $name"
            }
            incr chain_index
            incr stitched [llength $chain]
        }
    }
    close $out
    return $stitched
}

proc connect_chain {block chain in_port out_port} {
    set previous [port_net $block $in_port]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set q_term [$inst findITerm Q]
        set previous [$q_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_q"]
            $q_term connect $previous
        }
    }

    # The port was tied low in the netlist; its old driver goes with it.
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
        set input [$driver getFirstInput]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}
