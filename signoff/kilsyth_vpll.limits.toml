# Kilsyth-VPLL, the specification's limits for sign-off

kind = "block"
kit = "sky130hd"

# Twice the planned 82,000 cells, because synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# -------------------------------------------------------------------
# Clocks
# -------------------------------------------------------------------
[timing]
max_delay_ns = 9.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# -------------------------------------------------------------------
# Port budgets
# -------------------------------------------------------------------
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "nav_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# Test ports reach the chip's test multiplexer beside the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Every port during shift, a quarter of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# -------------------------------------------------------------------
# Goals
# -------------------------------------------------------------------
# Correlator bank latches all 64 commands 80,000 cycles after the epoch's last dump
[[goal]]
figure = "bench_epoch_cycles"
max = 80000

# Outline at the specification's 54% starting utilization: 906,274 um2 of
# cells after scan insertion at the first synthesis (82,487 cells), taps
# added, over the core less every macro and the keep-out with their halos,
# gives 2,688 x 2,016 um at 4:3. This lies within the 7 mm2 limit.
[[goal]]
figure = "die_area_um2"
max = 5420000

# Outline is a 4:3 rectangle
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.327
max = 1.340
