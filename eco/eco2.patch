diff -ruN -x .patched -x __pycache__ -x eco base/design.json edit/design.json
--- base/design.json
+++ edit/design.json
@@ -56,6 +56,7 @@
       "+test=reset_write",
       "+test=first_access",
       "+test=state_stall",
+      "+test=clamp_sticky",
       "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
     ]
   },
diff -ruN -x .patched -x __pycache__ -x eco base/doc/interface.rst edit/doc/interface.rst
--- base/doc/interface.rst
+++ edit/doc/interface.rst
@@ -273,7 +273,10 @@
 0x000C      STALE_INS         R      16-bit counter, saturating
 0x000D      SKIPPED           R      16-bit counter, saturating
 0x000E      BAD_S             R      16-bit counter, saturating
-0x000F      CLAMP_STICKY      R      reserved, reads 0
+0x000F      CLAMP_STICKY      R/W1C  bit 0 CLAMP: a covariance word, PHt
+                                     value or propagation term saturated
+                                     since last cleared (block
+                                     specification, section 4.3)
 0x0010      P0_POS            R/W    initial variance, states 0 to 2
 0x0011      P0_VEL            R/W    states 3 to 5
 0x0012      P0_ATT            R/W    states 6 to 8
@@ -297,7 +300,8 @@
 register or address is an ERR_ADDR, and so is any access to an address
 that the tables do not list. The counters are cleared only by the main
 reset. Writing one to a W1C bit clears it, but an event in
-the same cycle leaves it set. SKIPPED counts every channel number that gets
+the same cycle leaves it set. ``CLAMP_STICKY`` lies in the main domain,
+so a ring reset keeps it. SKIPPED counts every channel number that gets
 no update in an epoch, disabled channels included, so an epoch adds 64
 less the number of enabled channels whose dump arrived.
 
@@ -404,8 +408,8 @@
      - The value before or after the update is returned. The order is
        free.
    * - C3
-     - A ring write of one to a STATUS bit in the cycle in which its event
-       occurs.
+     - A ring write of one to a STATUS bit or to ``CLAMP_STICKY`` in the
+       cycle in which its event occurs.
      - The bit stays set.
    * - C4
      - A ring write to channel geometry, R or Doppler aid (CHAN_B words 0
diff -ruN -x .patched -x __pycache__ -x eco base/doc/specification.rst edit/doc/specification.rst
--- base/doc/specification.rst
+++ edit/doc/specification.rst
@@ -134,6 +134,18 @@
   saturates (clamp), or when a PHt value saturates.
 - NOTLOW is set when bits 31 to 28 of a written word are not all equal.
 
+A clamp is any of the saturations below. Each sets the sticky flag
+``CLAMP_STICKY`` (Kilsyth-VPLL Interface Specification, section 4.2),
+which the ring and the main reset alone clear:
+
+- a covariance word of a sweep (4.7), a propagation operation or the Q
+  addition (4.9) that saturates when it is written;
+- a PHt value that saturates (4.4);
+- a diagonal term v of a propagation operation that saturates (4.9).
+
+A word whose bits 31 and 30 differ without a saturation sets FULL but not
+``CLAMP_STICKY``. Initialization writes cannot saturate.
+
 At the start of each update sweep the sequencer takes the flags left by
 all writes since the previous sweep started (the previous sweep,
 propagation, Q and initialization writes) and chooses the sweep's scale
@@ -525,6 +537,7 @@
 write_full      out  1     pulse: a written word is at full scale, or a
                            clamp or PHt saturation occurred
 write_notlow    out  1     pulse: a written word is not at low scale
+write_clamp     out  1     a clamp (4.3) in this cycle, not registered
 ==============  ===  ====  ==================================================
 
 INIT_ROW writes row i (4.10). GATHER computes PHt (4.4) into the column
@@ -654,7 +667,9 @@
 ==============  ======================  ====  ==================================
 
 reg_block holds the registers of Kilsyth-VPLL Interface Specification,
-section 4.2, and reaches the channel memories
+section 4.2, except the flag of ``CLAMP_STICKY``, which the sequencer
+holds. reg_block reads it as ``st_clamp_sticky`` and clears it with the
+pulse ``clamp_clear``. It reaches the channel memories
 through the sequencer by ``mem_req``, ``mem_write``, ``mem_sel`` (0 chan_a,
 1 chan_b), ``mem_addr`` (8), ``mem_wdata`` (32), ``mem_mask`` (4) and the
 sequencer's ``mem_ack`` pulse with ``mem_rdata`` (32).
@@ -955,11 +970,16 @@
 corner, and so do the paths out of its result and zero-count registers.
 The placement density around ``recip`` stays below 55%.
 
-The sticky full-scale flag takes the OR of the lanes' clamp indications,
-which the sequencer already receives, into one flop that the ring reads and
-clears by writing one (``CLAMP_STICKY``, which reads 0 in the base
-revision). Its flops join an ungated clock leaf of the sequencer, so a
-saturation in any cycle is captured.
+The sticky full-scale flag takes the clamp indication of 4.3 from
+``cov_array`` as a net of its own, ``write_clamp``, formed beside
+``write_full`` from the lanes' clamp outputs and the PHt and vertex
+saturations. ``write_full`` cannot serve, because it also pulses for an
+unclamped word at full scale. Two flops of the sequencer hold the flag:
+``clamp_pulse`` registers the indication and ``clamp_sticky`` is set by it
+and cleared by ``clamp_clear``. A clamp that reaches ``clamp_sticky`` in
+the cycle of a clear leaves it set. Both flops are loaded in every cycle on
+an ungated clock leaf of the sequencer, so a saturation in any cycle is
+captured, and they are cleared by the main reset alone.
 
 15. Timing Budget
 =================
diff -ruN -x .patched -x __pycache__ -x eco base/model/gen_cases.py edit/model/gen_cases.py
--- base/model/gen_cases.py
+++ edit/model/gen_cases.py
@@ -836,6 +836,8 @@
                       % (first["exponent"], first["pht"][9] / full))
     lefts = [index for index, step in enumerate(steps) if step == "left"]
     case.notes.append("left steps at updates %s" % lefts)
+    if not case.model.full_seen or case.model.clamp_sticky or case.model.clamps:
+        raise AssertionError("scale case: full-scale words must set FULL_SEEN without a clamp")
 
 
 def claim_gain(case):
@@ -909,6 +911,7 @@
         (clamped, "a sweep that clamps"),
         (saturated, "a gather that saturates"),
         (model.full_seen, "STATUS.FULL_SEEN"),
+        (model.clamp_sticky, "CLAMP_STICKY"),
         (model.line_of_sight(20) == [q23(-0.6), q23(0.3), q23(0.74)], "the new line of sight of channel 20"),
         (model.vertex_clamp_signs == {1, -1}, "propagation diagonal terms saturated at both ends"),
     ]
diff -ruN -x .patched -x __pycache__ -x eco base/model/kilsyth_model.py edit/model/kilsyth_model.py
--- base/model/kilsyth_model.py
+++ edit/model/kilsyth_model.py
@@ -480,6 +480,7 @@
         self.ins_missed = False
         self.msg_skipped = False
         self.full_seen = False
+        self.clamp_sticky = False
         self.counters = {
             REG_STALE_DUMPS: 0,
             REG_STALE_INS:   0,
@@ -522,6 +523,9 @@
                 self.msg_skipped = False
             if data & 8:
                 self.full_seen = False
+        elif address == REG_CLAMP_STICKY:
+            if data & 1:
+                self.clamp_sticky = False
         elif address in CONFIG_REGISTERS:
             width, _ = CONFIG_REGISTERS[address]
             self.config[address] = unsigned(data, width)
@@ -554,7 +558,7 @@
         if address in self.counters:
             return self.counters[address]
         if address == REG_CLAMP_STICKY:
-            return 0
+            return int(self.clamp_sticky)
         if CHAN_B_BASE <= address < CHAN_B_BASE + 256:
             offset = address - CHAN_B_BASE
             if offset % 4 == 0:
@@ -596,6 +600,7 @@
             clamp = True
         if clamp:
             self.clamps += 1
+            self.clamp_sticky = True
         if clamp or full_scale(word):
             self.raise_full()
         if not_low_scale(word):
@@ -633,6 +638,7 @@
         vertex = sat32(vertex_raw)
         if vertex != vertex_raw:
             self.vertex_clamps += 1
+            self.clamp_sticky = True
             self.vertex_clamp_signs.add(1 if vertex_raw > 0 else -1)
             if not full_scale(sat32(self.cov.read(a, a) + scaled(vertex))):
                 self.vertex_clamps_alone += 1
@@ -676,6 +682,7 @@
             saturated |= pht[-1] != value
         if saturated:
             self.raise_full()
+            self.clamp_sticky = True
         largest = max(p if p >= 0 else -p - 1 for p in pht)
         return pht, bitlen(largest), saturated
 
diff -ruN -x .patched -x __pycache__ -x eco base/model/test_model.py edit/model/test_model.py
--- base/model/test_model.py
+++ edit/model/test_model.py
@@ -792,6 +792,33 @@
         hit = [gen_cases.seed_index(update) for record in case.model.epochs for update in record.updates]
         self.assertEqual(sorted(hit), [7, 200])
 
+    def test_sticky_flag_takes_clamps_alone(self):
+        model = started_model()
+        model.store(0, 0, 1 << 30)
+        self.assertTrue(model.full_seen)
+        self.assertEqual(model.ring_read(km.REG_CLAMP_STICKY), 0)
+        model.store(0, 1, 1 << 31)
+        self.assertEqual(model.cov.read(0, 1), (1 << 31) - 1)
+        self.assertEqual(model.ring_read(km.REG_CLAMP_STICKY), 1)
+        model.ring_write(km.REG_CLAMP_STICKY, 0xFFFFFFFE)
+        self.assertEqual(model.ring_read(km.REG_CLAMP_STICKY), 1)
+        model.ring_write(km.REG_CLAMP_STICKY, 1)
+        self.assertEqual(model.ring_read(km.REG_CLAMP_STICKY), 0)
+
+    def test_sticky_rule_rejects_full_flag(self):
+        class FullFlagModel(km.KilsythModel):
+            def raise_full(self):
+                super().raise_full()
+                self.clamp_sticky = True
+
+        case = gen_cases.case_scale()
+        model = FullFlagModel()
+        for address, data in case.writes:
+            model.ring_write(address, data)
+        model.run(case.dumps, case.increments, case.epochs, case.timed_writes)
+        self.assertEqual(model.clamps, 0)
+        self.assertEqual(model.ring_read(km.REG_CLAMP_STICKY), 1)
+
     def test_clamp_counted_in_sweep(self):
         case = gen_cases.case_limits()
         model = gen_cases.run_case(case)
diff -ruN -x .patched -x __pycache__ -x eco base/rtl/cov_array.sv edit/rtl/cov_array.sv
--- base/rtl/cov_array.sv
+++ edit/rtl/cov_array.sv
@@ -37,7 +37,8 @@
   output logic [6:0]  gain_index,
   output logic [23:0] gain_value,
   output logic        write_full,
-  output logic        write_notlow
+  output logic        write_notlow,
+  output logic        write_clamp
 );
 
   localparam int STATES = 75;
@@ -741,6 +742,9 @@
   assign pht_saturated    = stored && |(lane_clamps & pipe[STAGE_STORE].lanes);
   assign vertex_saturated = pipe_valid[STAGE_VERTEX] && pipe[STAGE_VERTEX].vertex && vertex_clamp;
 
+  // The clamp alone, without the full-scale words, for the sticky flag
+  assign write_clamp = (written && |(lane_clamps & pipe[STAGE_RESULT].lanes)) || pht_saturated || vertex_saturated;
+
   always_ff @(posedge clk or negedge rst) begin
     if (!rst) begin
       write_full   <= 1'b0;
diff -ruN -x .patched -x __pycache__ -x eco base/rtl/kilsyth_vpll.sv edit/rtl/kilsyth_vpll.sv
--- base/rtl/kilsyth_vpll.sv
+++ edit/rtl/kilsyth_vpll.sv
@@ -135,6 +135,8 @@
   logic        ev_skipped;
   logic        ev_bad_s;
   logic        ev_stale_dump;
+  logic        st_clamp_sticky;
+  logic        clamp_clear;
 
   logic        mem_req;
   logic        mem_write;
@@ -184,6 +186,8 @@
     .ev_skipped         (ev_skipped),
     .ev_bad_s           (ev_bad_s),
     .ev_stale_dump      (ev_stale_dump),
+    .st_clamp_sticky    (st_clamp_sticky),
+    .clamp_clear        (clamp_clear),
     .mem_req            (mem_req),
     .mem_write          (mem_write),
     .mem_sel            (mem_sel),
@@ -358,6 +362,7 @@
   logic [23:0] cov_gain_value;
   logic        cov_write_full;
   logic        cov_write_notlow;
+  logic        cov_write_clamp;
 
   cov_array #(
     .LANES (LANES)
@@ -390,7 +395,8 @@
     .gain_index   (cov_gain_index),
     .gain_value   (cov_gain_value),
     .write_full   (cov_write_full),
-    .write_notlow (cov_write_notlow)
+    .write_notlow (cov_write_notlow),
+    .write_clamp  (cov_write_clamp)
   );
 
   // ====================================================================
@@ -550,6 +556,8 @@
     .ev_stale_ins       (ev_stale_ins),
     .ev_skipped         (ev_skipped),
     .ev_bad_s           (ev_bad_s),
+    .st_clamp_sticky    (st_clamp_sticky),
+    .clamp_clear        (clamp_clear),
 
     // Register access to the channel memories
     .mem_req            (mem_req),
@@ -623,6 +631,7 @@
     .cov_gain_index     (cov_gain_index),
     .cov_gain_value     (cov_gain_value),
     .cov_write_full     (cov_write_full),
+    .cov_write_clamp    (cov_write_clamp),
     .cov_write_notlow   (cov_write_notlow),
 
     // NCO commands
diff -ruN -x .patched -x __pycache__ -x eco base/rtl/reg_block.sv edit/rtl/reg_block.sv
--- base/rtl/reg_block.sv
+++ edit/rtl/reg_block.sv
@@ -47,6 +47,8 @@
   input  logic        ev_skipped,
   input  logic        ev_bad_s,
   input  logic        ev_stale_dump,
+  input  logic        st_clamp_sticky,
+  output logic        clamp_clear,
 
   // Channel memory client
   output logic        mem_req,
@@ -249,7 +251,8 @@
       ADDR_Q_ATT,
       ADDR_Q_CLK,
       ADDR_Q_DRIFT,
-      ADDR_Q_RES: begin
+      ADDR_Q_RES,
+      ADDR_CLAMP_STICKY: begin
         register_mapped   = register_page;
         register_writable = register_page;
       end
@@ -259,8 +262,7 @@
       ADDR_STALE_DUMPS,
       ADDR_STALE_INS,
       ADDR_SKIPPED,
-      ADDR_BAD_S,
-      ADDR_CLAMP_STICKY: begin
+      ADDR_BAD_S: begin
         register_mapped   = register_page;
         register_writable = 1'b0;
       end
@@ -274,6 +276,7 @@
 
   assign write_strobe = (state == DECODE) & access_write & register_writable;
   assign status_write = write_strobe & (register_index == ADDR_STATUS);
+  assign clamp_clear  = write_strobe & (register_index == ADDR_CLAMP_STICKY) & access_wdata[0];
 
   // ====================================================================
   // Reply
@@ -295,6 +298,7 @@
       ADDR_STALE_INS:      read_value = {16'd0, stale_ins};
       ADDR_SKIPPED:        read_value = {16'd0, skipped};
       ADDR_BAD_S:          read_value = {16'd0, bad_s};
+      ADDR_CLAMP_STICKY:   read_value = {31'd0, st_clamp_sticky};
       ADDR_P0_POS:         read_value = cfg_p0_pos;
       ADDR_P0_VEL:         read_value = cfg_p0_vel;
       ADDR_P0_ATT:         read_value = cfg_p0_att;
diff -ruN -x .patched -x __pycache__ -x eco base/rtl/sequencer.sv edit/rtl/sequencer.sv
--- base/rtl/sequencer.sv
+++ edit/rtl/sequencer.sv
@@ -48,6 +48,8 @@
     output logic         ev_stale_ins,
     output logic         ev_skipped,
     output logic         ev_bad_s,
+    output logic         st_clamp_sticky,
+    input  logic         clamp_clear,
     output logic         link_enable,
 
     // ------------------------------------------------------------------
@@ -133,6 +135,7 @@
     input  logic [6:0]   cov_gain_index,
     input  logic [23:0]  cov_gain_value,
     input  logic         cov_write_full,
+    input  logic         cov_write_clamp,
     input  logic         cov_write_notlow,
 
     // ------------------------------------------------------------------
@@ -439,6 +442,8 @@
     // Scale flags and exponent
     logic               full_pulse;
     logic               notlow_pulse;
+    logic               clamp_pulse;
+    logic               clamp_sticky;
     logic               full_flag;
     logic               notlow_flag;
     logic               epoch_full;
@@ -978,6 +983,24 @@
     assign st_exponent = exponent;
 
     // ==================================================================
+    // Sticky clamp flag
+    // ==================================================================
+
+    // Loaded every cycle on an ungated leaf, so that a clamp in any cycle
+    // is kept. A clamp that reaches the flag with a clear leaves it set.
+    always_ff @(posedge clk or negedge rst) begin
+        if (!rst) begin
+            clamp_pulse  <= 1'b0;
+            clamp_sticky <= 1'b0;
+        end else begin
+            clamp_pulse  <= cov_write_clamp;
+            clamp_sticky <= clamp_pulse | (clamp_sticky & !clamp_clear);
+        end
+    end
+
+    assign st_clamp_sticky = clamp_sticky;
+
+    // ==================================================================
     // Shared multiplier, 33 x 24, two stages
     // ==================================================================
 
diff -ruN -x .patched -x __pycache__ -x eco base/tb/README.rst edit/tb/README.rst
--- base/tb/README.rst
+++ edit/tb/README.rst
@@ -89,6 +89,10 @@
                                                                   ring reset (see below).
 ``+test=state_stall``                                             A state message stalled across the next epoch (see
                                                                   below), on the scale case.
+``+test=clamp_sticky``                                            ``CLAMP_STICKY`` on the scale case: a clamp in the
+                                                                  first and in the last cycle of an epoch, a clamp
+                                                                  in the cycle of a clear, and each reset alone (see
+                                                                  below).
 ``+test=random_start +verilator+rand+reset+2 +verilator+seed+7``  The innovation case from a random start state.
 ================================================================  ====================================================
 
@@ -133,6 +137,17 @@
 words are read through the ring, and the reads must return the configured
 values.
 
+In the clamp_sticky run the clamp net of ``cov_array`` (``write_clamp``)
+is forced high for single cycles while the scale case runs, whose words
+reach full scale without a clamp. No other logic reads that net, so the
+case must still match the model. The flag must read 0 after the
+configuration, and 1 after a clamp in the first cycle of propagation and
+after one in the last cycle of feedback, each time cleared by writing one.
+A write of zero keeps it. A clear that meets a clamp at the flag must leave
+it set, and the run fails unless they meet in exactly one cycle. After the
+case a clamp is forced between epochs, a minimum ring reset alone must keep
+the flag and a minimum main reset alone must clear it.
+
 3. Checks
 =========
 
diff -ruN -x .patched -x __pycache__ -x eco base/tb/kilsyth_vpll_tb.sv edit/tb/kilsyth_vpll_tb.sv
--- base/tb/kilsyth_vpll_tb.sv
+++ edit/tb/kilsyth_vpll_tb.sv
@@ -1052,6 +1052,7 @@
   localparam int TEST_FIRST_ACCESS = 6;
   localparam int TEST_RESET_WRITE  = 7;
   localparam int TEST_STATE_STALL  = 8;
+  localparam int TEST_CLAMP_STICKY = 9;
 
   int    selected  = 0;
   bit    test_done = 1'b0;
@@ -1141,9 +1142,9 @@
     logic [7:0]  reply [7];
     bit          seen;
     logic [15:0] unmapped [14];
-    logic [15:0] registers [20];
-    logic [31:0] defaults [20];
-    logic [31:0] writable [20];
+    logic [15:0] registers [19];
+    logic [31:0] defaults [19];
+    logic [31:0] writable [19];
 
     wait (selected == TEST_REGISTERS);
     wait_main_ready();
@@ -1161,17 +1162,17 @@
     // Main registers: reset value and the bits that a write keeps
     registers = '{REG_EPOCH, REG_EXPONENT, REG_CH_ENABLE_LO, REG_CH_ENABLE_HI, REG_DUMP_DEADLINE,
                   REG_INS_DEADLINE, REG_EPOCH_PERIOD, REG_LATCH_FRACTION, REG_INIT_EXP, REG_STALE_DUMPS,
-                  REG_STALE_INS, REG_SKIPPED, REG_BAD_S, REG_CLAMP_STICKY, REG_P0_POS, 16'h0015,
+                  REG_STALE_INS, REG_SKIPPED, REG_BAD_S, REG_P0_POS, 16'h0015,
                   REG_Q_POS, 16'h001D, REG_CTRL, REG_STATUS};
     defaults  = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd20000,
                   32'd4000, 32'd104000, 32'd50412, 32'd0, 32'd0,
-                  32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
+                  32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                   32'd0, 32'd0, 32'd0, 32'd0};
     writable  = '{32'd0, 32'd0, '1, '1, 32'h000F_FFFF,
                   32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'd0,
-                  32'd0, 32'd0, 32'd0, 32'd0, '1, '1,
+                  32'd0, 32'd0, 32'd0, '1, '1,
                   '1, '1, 32'd0, 32'd0};
-    for (int k = 0; k < 18; k++) begin
+    for (int k = 0; k < 17; k++) begin
       check_register(registers[k], defaults[k], writable[k]);
     end
     for (int k = 1; k < 5; k++) begin
@@ -1180,10 +1181,13 @@
     end
     reg_check(REG_CTRL, 32'd0);
 
-    // STATUS bits are cleared by writing one, READY is read only
+    // STATUS bits and CLAMP_STICKY are cleared by writing one, READY is read only
     reg_check(REG_STATUS, 32'd0);
     reg_write(REG_STATUS, 32'h0000_000F);
     reg_check(REG_STATUS, 32'd0);
+    reg_check(REG_CLAMP_STICKY, 32'd0);
+    reg_write(REG_CLAMP_STICKY, 32'hFFFF_FFFF);
+    reg_check(REG_CLAMP_STICKY, 32'd0);
 
     // A seven-byte packet cut short by a new frame is no request. The read
     // that cuts it is served, and a foreign packet that cuts it passes.
@@ -1838,6 +1842,116 @@
     test_done = 1'b1;
   end
 
+  // --------------------------------------------------------------------
+  // Sticky clamp flag
+  // --------------------------------------------------------------------
+  // The clamp net of the array is forced high for one chosen cycle, in a
+  // case whose words reach full scale without a clamp. Nothing but the
+  // flag reads that net, so the case's results still hold.
+  localparam int PHASE_INS       = 2;
+  localparam int PHASE_PROPAGATE = 3;
+  localparam int PHASE_FEEDBACK  = 10;
+
+  int clamp_with_clear = 0;
+
+  always @(negedge clk) begin
+    if (dut.u_sequencer.clamp_pulse && dut.u_reg_block.clamp_clear) clamp_with_clear++;
+  end
+
+  // Called within a cycle, which the clamp then covers
+  task automatic force_clamp();
+    force dut.u_cov_array.write_clamp = 1'b1;
+    @(posedge clk);
+    #1 release dut.u_cov_array.write_clamp;
+  endtask
+
+  task automatic check_sticky(input logic expected, input string when);
+    logic [31:0] data;
+    reg_read(REG_CLAMP_STICKY, data);
+    if (data !== {31'd0, expected}) begin
+      fail($sformatf("CLAMP_STICKY reads %h %s, expected %0d", data, when, expected));
+    end
+  endtask
+
+  task automatic clear_sticky(input string when);
+    reg_write(REG_CLAMP_STICKY, 32'd1);
+    check_sticky(1'b0, when);
+  endtask
+
+  // Returns 1 ns into the first cycle of a phase, or into the last cycle of
+  // the feedback before the sequencer waits for the next increment
+  task automatic wait_epoch_edge(input bit last);
+    int previous;
+    int waited;
+    previous = dut.u_sequencer.phase;
+    for (waited = 0; waited < 400000; waited++) begin
+      @(posedge clk);
+      #1;
+      if (!last && dut.u_sequencer.phase == PHASE_PROPAGATE && previous == PHASE_INS) return;
+      if (last && dut.u_sequencer.phase == PHASE_FEEDBACK && dut.u_sequencer.phase_next == PHASE_INS) return;
+      previous = dut.u_sequencer.phase;
+    end
+    fail($sformatf("no %s cycle of an epoch within 400,000 cycles", last ? "last" : "first"));
+  endtask
+
+  initial begin
+    string sticky_case;
+
+    wait (selected == TEST_CLAMP_STICKY);
+    if (!$value$plusargs("case=%s", sticky_case)) sticky_case = default_cases;
+    wait_main_ready();
+    start_case(sticky_case);
+    check_sticky(1'b0, "after the configuration");
+
+    // First cycle of propagation, and last cycle of feedback
+    wait_epoch_edge(1'b0);
+    force_clamp();
+    check_sticky(1'b1, "after a clamp in the first cycle of an epoch");
+    clear_sticky("after the clear that follows the first-cycle clamp");
+    wait_epoch_edge(1'b1);
+    force_clamp();
+    if (dut.u_sequencer.phase != PHASE_INS) begin
+      fail("the forced clamp missed the last cycle of the epoch");
+    end
+    check_sticky(1'b1, "after a clamp in the last cycle of an epoch");
+
+    // A write of zero keeps the flag, and a clamp that reaches it in the
+    // cycle of the clear leaves it set
+    reg_write(REG_CLAMP_STICKY, 32'hFFFF_FFFE);
+    check_sticky(1'b1, "after a write of zero");
+    clear_sticky("after a clear");
+    fork
+      reg_write(REG_CLAMP_STICKY, 32'd1);
+      begin
+        int waited;
+        for (waited = 0; waited < 4000; waited++) begin
+          @(posedge clk);
+          #1;
+          if (dut.u_reg_block.state == 0 && dut.u_reg_block.req_sync
+              && dut.u_reg_block.req_write && dut.u_reg_block.req_addr == REG_CLAMP_STICKY) break;
+        end
+        force_clamp();
+      end
+    join
+    if (clamp_with_clear != 1) begin
+      fail($sformatf("the clamp met the clear in %0d cycles, not in one", clamp_with_clear));
+    end
+    check_sticky(1'b1, "after a clamp in the cycle of the clear");
+    clear_sticky("before the end of the case");
+    case_step(CASE_FINISH);
+
+    // Each reset alone: the flag lies in the main domain
+    repeat (20) @(posedge clk);
+    #1 force_clamp();
+    check_sticky(1'b1, "after a clamp between epochs");
+    ring_reset(RING_RESET_CYCLES, RING_PERIOD * 0.41);
+    check_sticky(1'b1, "after a ring reset alone");
+    main_reset(MAIN_RESET_CYCLES, clk_period * 0.37);
+    wait_main_ready();
+    check_sticky(1'b0, "after a main reset alone");
+    test_done = 1'b1;
+  end
+
   // ====================================================================
   // Watchdog and main sequence
   // ====================================================================
@@ -1886,6 +2000,10 @@
       end
       "reset_write": selected = TEST_RESET_WRITE;
       "state_stall": selected = TEST_STATE_STALL;
+      "clamp_sticky": begin
+        default_cases = "scale";
+        selected      = TEST_CLAMP_STICKY;
+      end
       "first_access": begin
         default_cases = "faults";
         selected      = TEST_FIRST_ACCESS;
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/README.rst edit/tests/cases/README.rst
--- base/tests/cases/README.rst
+++ edit/tests/cases/README.rst
@@ -112,7 +112,7 @@
   and channel 45 takes the right step. Channels 58 and 61 then gather
   saturated PHt values with S < 0, although another ring write gives
   channel 61 a positive R. The message of epoch 3 carries FULL, and
-  ``STATUS.FULL_SEEN`` is set;
+  ``STATUS.FULL_SEEN`` and ``CLAMP_STICKY`` are set;
 - epoch 4 propagates the clamped words, so diagonal terms of propagation
   saturate at both ends, and further gathers saturate.
 
@@ -197,6 +197,11 @@
   rest on the initialization alone.
 - INSZ marks a missing increment. No case sends an increment whose fields
   are all zero.
+- ``CLAMP_STICKY`` is set by every clamp of specification 4.3, in
+  propagation, Q addition, gather and sweep alike, and ``CTRL.RUN`` does
+  not clear it. Of the cases only limits sets it. Scale, prop and long
+  set ``STATUS.FULL_SEEN`` with full-scale words and no clamp, and the
+  generator checks this for the scale case.
 - A saturation of the diagonal term v of a propagation operation counts as
   a clamp. Only the limits case causes some, and the generator checks that
   its results are the same if they do not count.
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/limits/regs.hex edit/tests/cases/limits/regs.hex
--- base/tests/cases/limits/regs.hex
+++ edit/tests/cases/limits/regs.hex
@@ -10,7 +10,7 @@
 000c00000000
 000d0000011d
 000e00000014
-000f00000000
+000f00000001
 200cda8ceb00
 200d80e4d56e
 200e80dd290d
