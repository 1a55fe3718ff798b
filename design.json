{
  "top": "kilsyth_vpll",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/ring_node.sv",
    "rtl/reg_block.sv",
    "rtl/corr_if.sv",
    "rtl/nav_if.sv",
    "rtl/dump_buffer.sv",
    "rtl/costas_disc.sv",
    "rtl/recip_seed.sv",
    "rtl/recip.sv",
    "rtl/cov_addr.sv",
    "rtl/cov_bank.sv",
    "rtl/cov_xbar.sv",
    "rtl/cov_colstore.sv",
    "rtl/cov_gain.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_array.sv",
    "rtl/nco_cmd.sv",
    "rtl/sequencer.sv",
    "rtl/kilsyth_vpll.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kilsyth_vpll_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/ring_master.sv",
      "tb/kilsyth_vpll_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=ready_toggle",
      "+test=ready_random +seeds=1,2",
      "+test=registers",
      "+test=ring_reset",
      "+test=resets",
      "+test=reset_write",
      "+test=first_access",
      "+test=state_stall",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=closed_loop,handover +watchdog_us=16000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kilsyth_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
