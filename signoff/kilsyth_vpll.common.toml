# ======================================================================
# kilsyth_vpll.common.toml  Sign-off settings shared by every revision
# ======================================================================
# The including file sets the variable build to the build folder as seen
# from the folder that sign-off runs in.

# ======================================================================
# Macros
# ======================================================================
# The LEFs are run-time copies with antenna gate areas on the input pins
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/kilsyth_vpll/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$build/kilsyth_vpll/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ======================================================================
# Modes
# ======================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ======================================================================
# Crossings
# ======================================================================
# Shift bypasses both reset synchronizers and shifts the chains through the
# scan muxes, so the reset reaches the flops from the pins
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req"]
reason = "the ring request level, synchronized into the register block"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.ack"]
reason = "the acknowledge level, synchronized into the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync.stage2"]
reason = "the main domain reset state (main_in_reset), synchronized into the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.packet_op*", "u_ring_node.packet_addr*", "u_ring_node.packet_data*"]
reason = "request fields held while req is high, taken when the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.ack_status*", "u_reg_block.ack_rdata*"]
reason = "reply fields held while ack is high, taken when the synchronized ack is seen"

# ======================================================================
# Structure
# ======================================================================
[[allow]]
what   = "unread_input"
names  = ["corr_dump_data[55]", "corr_dump_data[56]", "corr_dump_data[57]",
          "corr_dump_data[58]", "corr_dump_data[59]", "corr_dump_data[60]",
          "corr_dump_data[61]", "corr_dump_data[62]", "corr_dump_data[63]"]
reason = "bits 63 to 55 of the dump word are reserved and ignored by the specification"

# ======================================================================
# Scan
# ======================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"

# ======================================================================
# Timing
# ======================================================================
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive"
