# ======================================================================
# common.sdc  Constraints shared by the func and shift modes
# ======================================================================
# The mode file sets the periods, the port budgets and the test pin value

source /opt/signoff/sdc.tcl

set crossing_bound 9.6

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ======================================================================
# Test pins
# ======================================================================
# scan_en and test_mode select the mode, and each mode holds both
set_case_analysis $test_pin_value [get_ports scan_en]
set_case_analysis $test_pin_value [get_ports test_mode]

# ======================================================================
# Drivers, loads and derates
# ======================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays take twice the derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The layout flow reads a copy of the SRAM views without their 0.04 ns
# limit on address and mask pins, which no cell meets. This limit holds
# those pins and every other net instead.
set_max_transition 0.75 [current_design]

# ======================================================================
# Port budgets
# ======================================================================
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

proc set_port_budget {outside budget pattern args} {
    set inputs  [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $budget {*}$args $inputs
        set_input_delay  {*}$outside -min 0.0     {*}$args $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget {*}$args $outputs
        set_output_delay {*}$outside -min 0.0     {*}$args $outputs
    }
}

# Correlator links
set_port_budget $clk_outside  $corr_budget corr_*

# Navigation links
set_port_budget $clk_outside  $nav_budget  nav_*

# Register ring
set_port_budget $ring_outside $ring_budget ring_in_*
set_port_budget $ring_outside $ring_budget ring_out_*

# Test ports: chains 0 to 15 run on clk, chain 16 on ring_clk
set clk_scan_ports {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $clk_outside  $scan_budget $clk_scan_ports
set_port_budget $ring_outside $scan_budget {scan_in[16] scan_out[16]}

# ======================================================================
# Resets
# ======================================================================
# Both resets assert asynchronously. In func their release is retimed by
# the reset synchronizers, so the pins are bounded instead of timed and
# carry no hold check. In shift the synchronizers are bypassed and the
# pins reach the flops' resets directly, so they take the tester's port
# budget like any other pin.
set reset_ports [get_ports {rst_n ring_rst_n}]
if {$test_pin_value} {
    set_port_budget $clk_outside  $scan_budget rst_n
    set_port_budget $ring_outside $scan_budget ring_rst_n
} else {
    # Reset release is retimed by the synchronizers, so only a bound
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
    # The asynchronous release has no hold check at the pins
    set_false_path -hold -from $reset_ports
}

# ======================================================================
# Ring crossing
# ======================================================================
# Only the register handshake crosses between clk and ring_clk: req with
# its held fields one way, ack with its reply and main_in_reset the other.
# The crossing endpoints are found from the synchronizer instances: each
# synchronizer's first stage, and the registers that its output enables.
proc synchronized_endpoints {from_clock to_clock} {
    set launch [dict create]
    foreach cell [all_registers -clock $from_clock -cells] {
        dict set launch [get_full_name $cell] 1
    }
    set outputs [all_registers -clock $to_clock -output_pins]
    set found {}
    foreach pin [all_registers -clock $to_clock -data_pins] {
        set name [get_full_name $pin]
        if {![regexp {^(.*_sync)\.stage1[^/]*/} $name -> synchronizer]} {
            continue
        }
        set sources [lmap cell [get_fanin -to $pin -flat -startpoints_only -only_cells] { get_full_name $cell }]
        if {![llength [lmap source $sources { if {[dict exists $launch $source]} { set source } else { continue } }]]} {
            continue
        }
        lappend found $pin
        foreach output $outputs {
            if {[string match "$synchronizer.*" [get_full_name $output]]} {
                lappend found {*}[get_fanout -from $output -flat -endpoints_only]
            }
        }
    }
    return $found
}

set main_endpoints [synchronized_endpoints ring_clk clk]
set ring_endpoints [synchronized_endpoints clk ring_clk]

# The handshake holds every field until the synchronized level is seen, so
# a path needs only to settle within one clk period, and has no hold check.
# The bound starts at the registers, so that in shift the reset pins keep
# their port budget on the way into the ring node's reset synchronizer.
set ring_registers [all_registers -clock ring_clk]
set main_registers [all_registers -clock clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_registers -to $main_endpoints
set_false_path -hold -from $ring_registers -to $main_endpoints
set_max_delay $crossing_bound -ignore_clock_latency -from $main_registers -to $ring_endpoints
set_false_path -hold -from $main_registers -to $ring_endpoints
