# ======================================================================
# synth.tcl  Synthesis of kilsyth_vpll for gatesyn
# ======================================================================

# ======================================================================
# Settings
# ======================================================================
# Words of the command line: name=value settings, then the RTL files
array set setting {
    out      build/kilsyth_vpll/synth
    lanes    8
    threads  2
    views    build/kilsyth_vpll/sram
    sdc      flow/constraints/func.sdc
    like     {}
}
set sources {}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value]} {
        lappend sources $word
    } elseif {[info exists setting($name)]} {
        set setting($name) $value
    } else {
        error "synth.tcl: unknown setting $name"
    }
}
if {![llength $sources]} {
    error "synth.tcl: no RTL files given"
}
set out   $setting(out)
set views $setting(views)
file mkdir $out

# ======================================================================
# Libraries
# ======================================================================
set_thread_count $setting(threads)

set kit     $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros  {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The slow corner comes first, because the first library sets the units
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $views/${macro}_TT_1p8V_25C.lib
}

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $kit/lef/sky130_ef_sc_hd.lef
foreach macro $macros {
    read_lef $views/$macro.lef
}

# Scan flops and their enable-flop twins are left to the scan swap after
# the floorplan. Probe and low-power cells are not for this block.
set_dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ======================================================================
# Design
# ======================================================================
read_rtl -top kilsyth_vpll -parameter LANES=$setting(lanes) -ignore_assertions {*}$sources
set_reset_inputs {rst_n ring_rst_n}

# Registers keep their names and polarity, so that the sign-off checks pair
# them with the RTL one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $setting(sdc)

# An always-enabled clock gate would otherwise be swept
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ======================================================================
# Build
# ======================================================================
# A revision of a laid-out design is built like its predecessor, so that
# unchanged logic keeps the cells that the layout already holds
if {$setting(like) ne ""} {
    synthesize -stages $out/stages -like $setting(like)
} else {
    synthesize -stages $out/stages
}

report_results              > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_estimate             > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_choices              > $out/choices.txt
write_netlist $out/synth.v
