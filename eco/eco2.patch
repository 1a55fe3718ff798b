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
@@ -955,11 +970,18 @@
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
+captured, and they are cleared by the main reset alone. The sequencer
+asserts that a clamp always sets the flag and that a clear without a clamp
+clears it.
 
 15. Timing Budget
 =================
diff -ruN -x .patched -x __pycache__ -x eco base/model/gen_cases.py edit/model/gen_cases.py
--- base/model/gen_cases.py
+++ edit/model/gen_cases.py
@@ -564,6 +564,56 @@
     return floor_case(variances)
 
 
+def sticky_case(name, summary, epochs, last_variance=None, clear_at=None):
+    """Channels 62 and 63 with a zero line of sight. Without last_variance
+    the position variance clamps in the first propagation operations, and
+    with it channel 63's R leaves S far below the variance floor, so that
+    its sweep clamps P(74, 74), the last word written in the epoch."""
+    rng = random.Random(1313)
+    case = Case(name, summary, epochs)
+    full = 1 << 31
+    channels = [62, 63]
+    if last_variance is None:
+        p0 = [round(0.45 * full), round(0.6 * full), 0, 0, 0, round(0.1 * full)]
+        variances = {62: round(0.05 * full), 63: round(0.05 * full)}
+    else:
+        p0 = [0x0010_0000, 0x0010_0000, 0, 0, 0, 1 << 30]
+        variances = {62: (1 << 30) - 1, 63: last_variance}
+    configure(case, sum(1 << channel for channel in channels), 1500, 1000, 20000, 0, p0=p0, q=[0] * 6)
+    for channel in channels:
+        configure_channel(case, channel, [0, 0, 0], variances[channel], round(rng.uniform(-2.0, 2.0) * (1 << 24)))
+    start(case)
+    if clear_at is not None:
+        case.write_at(clear_at, km.REG_CLAMP_STICKY, 1)
+    for epoch in range(epochs):
+        first = 1000 + 12000 * epoch
+        case.increment(first - 500, random_increment(rng, 300, 40), epoch % 2)
+        phases = {channel: rng.uniform(0.02, 0.05) for channel in channels}
+        spread_dumps(case, rng, first, channels, epoch % 2, phases)
+    standard_reads(case, channels)
+    return case
+
+
+def last_clamp_variance(name, summary, epochs, clear_at=None):
+    """R of channel 63 that leaves S at 2^8 in epoch 0, from a run with R = 0."""
+    probe = sticky_case(name, summary, epochs, 0, clear_at)
+    variance, exponent = innovation_variance(probe, 0, 63)
+    return sticky_case(name, summary, epochs, (1 - (variance >> 8)) << exponent, clear_at)
+
+
+def case_sticky_first():
+    return sticky_case("sticky_first", "a clamp in the first propagation operations of the epoch alone", 1)
+
+
+def case_sticky_last():
+    return last_clamp_variance("sticky_last", "a clamp in the last covariance word of the epoch alone", 1)
+
+
+def case_sticky_clear():
+    return last_clamp_variance("sticky_clear", "a clamp in the last word of epoch 0, a ring clear of "
+                                               "CLAMP_STICKY and an epoch without a clamp", 2, clear_at=9000)
+
+
 class SeedTargetModel(km.KilsythModel):
     """Chooses each update's R so that S uses one of the given entries of
     the reciprocal seed table, the one that needs the smallest R, and
@@ -677,7 +727,7 @@
 
 
 CASES = [case_workload, case_scale, case_gain, case_prop, case_faults, case_innovation, case_limits, case_long,
-         case_faint, case_seeds, case_floor]
+         case_faint, case_seeds, case_floor, case_sticky_first, case_sticky_last, case_sticky_clear]
 
 
 # ======================================================================
@@ -836,6 +886,8 @@
                       % (first["exponent"], first["pht"][9] / full))
     lefts = [index for index, step in enumerate(steps) if step == "left"]
     case.notes.append("left steps at updates %s" % lefts)
+    if not case.model.full_seen or case.model.clamp_sticky or case.model.clamps:
+        raise AssertionError("scale case: full-scale words must set FULL_SEEN without a clamp")
 
 
 def claim_gain(case):
@@ -909,6 +961,7 @@
         (clamped, "a sweep that clamps"),
         (saturated, "a gather that saturates"),
         (model.full_seen, "STATUS.FULL_SEEN"),
+        (model.clamp_sticky, "CLAMP_STICKY"),
         (model.line_of_sight(20) == [q23(-0.6), q23(0.3), q23(0.74)], "the new line of sight of channel 20"),
         (model.vertex_clamp_signs == {1, -1}, "propagation diagonal terms saturated at both ends"),
     ]
@@ -980,7 +1033,25 @@
                              update["gain_exponent"]))
 
 
+def claim_sticky(case):
+    model = case.model
+    events = model.clamp_events
+    if case.name == "sticky_first":
+        wanted = {("propagation", 0, row, row) for row in range(3)}
+        ok = set(events) == wanted and model.clamp_sticky
+    elif case.name == "sticky_last":
+        ok = events == [("update", 0, 74, 74)] and model.clamp_sticky
+    else:
+        ok = events == [("update", 0, 74, 74)] and not model.clamp_sticky and model.full_seen
+    if not ok:
+        raise AssertionError("%s case: clamps %s, CLAMP_STICKY %d" % (case.name, events, model.clamp_sticky))
+    case.notes.append("clamps %s" % events)
+
+
 CLAIMS = {
+    "sticky_first": claim_sticky,
+    "sticky_last":  claim_sticky,
+    "sticky_clear": claim_sticky,
     "floor":  claim_floor,
     "long":   claim_long,
     "faint":  claim_faint,
diff -ruN -x .patched -x __pycache__ -x eco base/model/kilsyth_model.py edit/model/kilsyth_model.py
--- base/model/kilsyth_model.py
+++ edit/model/kilsyth_model.py
@@ -480,6 +480,8 @@
         self.ins_missed = False
         self.msg_skipped = False
         self.full_seen = False
+        self.clamp_sticky = False
+        self.clamp_events = []
         self.counters = {
             REG_STALE_DUMPS: 0,
             REG_STALE_INS:   0,
@@ -522,6 +524,9 @@
                 self.msg_skipped = False
             if data & 8:
                 self.full_seen = False
+        elif address == REG_CLAMP_STICKY:
+            if data & 1:
+                self.clamp_sticky = False
         elif address in CONFIG_REGISTERS:
             width, _ = CONFIG_REGISTERS[address]
             self.config[address] = unsigned(data, width)
@@ -554,7 +559,7 @@
         if address in self.counters:
             return self.counters[address]
         if address == REG_CLAMP_STICKY:
-            return 0
+            return int(self.clamp_sticky)
         if CHAN_B_BASE <= address < CHAN_B_BASE + 256:
             offset = address - CHAN_B_BASE
             if offset % 4 == 0:
@@ -596,6 +601,8 @@
             clamp = True
         if clamp:
             self.clamps += 1
+            self.clamp_sticky = True
+            self.clamp_events.append((self.phase, self.epoch, i, j))
         if clamp or full_scale(word):
             self.raise_full()
         if not_low_scale(word):
@@ -633,6 +640,8 @@
         vertex = sat32(vertex_raw)
         if vertex != vertex_raw:
             self.vertex_clamps += 1
+            self.clamp_sticky = True
+            self.clamp_events.append(("vertex", self.epoch, a, a))
             self.vertex_clamp_signs.add(1 if vertex_raw > 0 else -1)
             if not full_scale(sat32(self.cov.read(a, a) + scaled(vertex))):
                 self.vertex_clamps_alone += 1
@@ -676,6 +685,8 @@
             saturated |= pht[-1] != value
         if saturated:
             self.raise_full()
+            self.clamp_sticky = True
+            self.clamp_events.append(("gather", self.epoch, None, None))
         largest = max(p if p >= 0 else -p - 1 for p in pht)
         return pht, bitlen(largest), saturated
 
@@ -846,9 +857,10 @@
         if not self.running:
             raise ValueError("CTRL.RUN was not written")
 
-        # Configuration registers are read ahead, so only channel words may change
+        # Configuration registers are read ahead, so only channel words and
+        # the clamp flag may change
         for cycle, address, _ in writes:
-            if not CHAN_B_BASE <= address < CHAN_A_BASE + 256:
+            if not (CHAN_B_BASE <= address < CHAN_A_BASE + 256 or address == REG_CLAMP_STICKY):
                 raise ValueError("ring write to 0x%04X at cycle %d is not a channel word" % (address, cycle))
 
         enabled = self.enabled_channels()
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
@@ -978,6 +983,30 @@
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
+    assert property (@(posedge clk) disable iff (!rst) !$past(clamp_pulse) || clamp_sticky)
+        else $error("clamp_sticky: a clamp was lost");
+
+    assert property (@(posedge clk) disable iff (!rst) !$past(clamp_clear && !clamp_pulse) || !clamp_sticky)
+        else $error("clamp_sticky: a clear was lost");
+
+    // ==================================================================
     // Shared multiplier, 33 x 24, two stages
     // ==================================================================
 
diff -ruN -x .patched -x __pycache__ -x eco base/tb/README.rst edit/tb/README.rst
--- base/tb/README.rst
+++ edit/tb/README.rst
@@ -53,8 +53,9 @@
                                                                   largest count of cycles from the acceptance of an
                                                                   epoch's last dump to that of its last command.
 ``+test=cases``                                                   scale, gain, prop, faults, innovation, limits, long,
-                                                                  faint, seeds and floor, with a minimum main reset
-                                                                  between cases
+                                                                  faint, seeds, floor, sticky_first, sticky_last and
+                                                                  sticky_clear, with a minimum main reset between
+                                                                  cases
                                                                   (``+cases=`` takes another comma-separated list).
 ``+test=ready_toggle``                                            The workload with both output readies toggling every
                                                                   cycle, so that exactly one transfer per command and
@@ -78,8 +79,10 @@
                                                                   alone while dumps arrive, a long main reset with
                                                                   refused accesses, a main reset in shift mode, both
                                                                   resets together, accesses during initialization,
-                                                                  and the faults case run to its end after the
-                                                                  resets.
+                                                                  the faults case run to its end after the resets,
+                                                                  and ``CLAMP_STICKY``, set by the sticky_last case,
+                                                                  kept by a minimum ring reset alone and cleared by
+                                                                  a minimum main reset alone.
 ``+test=reset_write``                                             A minimum main reset in each ``clk`` cycle of a
                                                                   channel memory write (see below).
 ``+test=first_access``                                            The ring node's input stage: forwarding in exactly
@@ -161,7 +164,12 @@
 ====================================  ===============================================
 
 The read-modify-write timing of the covariance banks is asserted inside
-``cov_array``. A run stops after 40 errors. Its last line is ``BENCH PASS``,
+``cov_array``. The sequencer asserts that a clamp that reaches
+``CLAMP_STICKY`` always sets it, even in the cycle of a clear, and that a
+clear without a clamp clears it. The bench cannot reach inside the design
+to make a clamp meet a clear in one cycle, so a proof of both assertions
+on the sequencer (``tests/formal/clamp_sticky.sby``, run by ``make
+eco2-bench``) covers that case. The proof fails when a clear is made to win. A run stops after 40 errors. Its last line is ``BENCH PASS``,
 or ``BENCH FAIL`` followed by an error, so that a four-state simulator also
 exits with a failure.
 
diff -ruN -x .patched -x __pycache__ -x eco base/tb/kilsyth_vpll_tb.sv edit/tb/kilsyth_vpll_tb.sv
--- base/tb/kilsyth_vpll_tb.sv
+++ edit/tb/kilsyth_vpll_tb.sv
@@ -1141,9 +1141,9 @@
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
@@ -1161,17 +1161,17 @@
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
@@ -1180,10 +1180,13 @@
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
@@ -1446,7 +1449,7 @@
     wait (selected == TEST_RESETS);
     if (!$value$plusargs("case=%s", reset_case)) reset_case = default_cases;
     reset_step = 1;
-    wait (reset_step == 6);
+    wait (reset_step == 7);
     test_done = 1'b1;
   end
 
@@ -1572,6 +1575,21 @@
     reset_step = 6;
   end
 
+  // CLAMP_STICKY set by a case, kept by a ring reset and cleared by a main
+  // reset, each alone
+  initial begin
+    wait (reset_step == 6);
+    reset_between_cases();
+    run_case("sticky_last");
+    reg_check(REG_CLAMP_STICKY, 32'd1);
+    ring_reset(RING_RESET_CYCLES, 0.41 * RING_PERIOD);
+    reg_check(REG_CLAMP_STICKY, 32'd1);
+    main_reset(MAIN_RESET_CYCLES, clk_period * 0.37);
+    wait_main_ready();
+    reg_check(REG_CLAMP_STICKY, 32'd0);
+    reset_step = 7;
+  end
+
   // --------------------------------------------------------------------
   // Main reset in each clk cycle of a channel memory write
   // --------------------------------------------------------------------
@@ -1861,7 +1879,7 @@
     case (test_name)
       "workload": selected = TEST_WORKLOAD;
       "cases": begin
-        default_cases = "scale,gain,prop,faults,innovation,limits,long,faint,seeds,floor";
+        default_cases = "scale,gain,prop,faults,innovation,limits,long,faint,seeds,floor,sticky_first,sticky_last,sticky_clear";
         selected      = TEST_CASES;
       end
       "ready_toggle": begin
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/README.rst edit/tests/cases/README.rst
--- base/tests/cases/README.rst
+++ edit/tests/cases/README.rst
@@ -81,6 +81,18 @@
                                          is met just below, at and just above,
                                          and far below it. S = 0 is skipped
                                          and counted in ``BAD_S``.
+sticky_first  1       2         5,000    The position variance clamps in the
+                                         first three propagation operations
+                                         and nowhere else, so
+                                         ``CLAMP_STICKY`` reads 1.
+sticky_last   1       2         5,000    Channel 63 has S far below the
+                                         floor, so its sweep clamps P(74, 74),
+                                         the last covariance word written in
+                                         the epoch, and nothing else clamps.
+sticky_clear  2       2         17,000   As sticky_last, then a ring write of
+                                         one clears ``CLAMP_STICKY`` between
+                                         the epochs, and epoch 1 has no
+                                         clamp, so the flag reads 0.
 ============  ======  ========  =======  ========================================
 
 The faults case contains the events below, in this order:
@@ -112,7 +124,7 @@
   and channel 45 takes the right step. Channels 58 and 61 then gather
   saturated PHt values with S < 0, although another ring write gives
   channel 61 a positive R. The message of epoch 3 carries FULL, and
-  ``STATUS.FULL_SEEN`` is set;
+  ``STATUS.FULL_SEEN`` and ``CLAMP_STICKY`` are set;
 - epoch 4 propagates the clamped words, so diagonal terms of propagation
   saturate at both ends, and further gathers saturate.
 
@@ -137,8 +149,9 @@
                       to read through the ring at the end, with the value
                       expected.
 ``writes.hex``  80    {cycle[31:0], address[15:0], data[31:0]}: ring writes to
-                      channel words made from that cycle on, in file order,
-                      while the case runs. Most cases have none.
+                      channel words or ``CLAMP_STICKY`` made from that cycle
+                      on, in file order, while the case runs. Most cases have
+                      none.
 ==============  ====  ==========================================================
 
 Cycle 0 is the ``clk`` cycle in which ``corr_dump_ready`` first rises after
@@ -197,6 +210,12 @@
   rest on the initialization alone.
 - INSZ marks a missing increment. No case sends an increment whose fields
   are all zero.
+- ``CLAMP_STICKY`` is set by every clamp of specification 4.3, in
+  propagation, Q addition, gather and sweep alike, and ``CTRL.RUN`` does
+  not clear it. Scale, prop and long set ``STATUS.FULL_SEEN`` with
+  full-scale words and no clamp, so the flag reads 0 there, and the
+  generator checks this for the scale case. The generator also checks
+  that the sticky cases clamp only where the table above says.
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
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/cmds.hex edit/tests/cases/sticky_clear/cmds.hex
--- base/tests/cases/sticky_clear/cmds.hex
+++ edit/tests/cases/sticky_clear/cmds.hex
@@ -0,0 +1,5 @@
+000000000000000004
+3e0182e4f7052b7e00
+3f0186a30dffffff00
+7e0182e4f789151000
+7f0186a30d86a30c00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/config.hex edit/tests/cases/sticky_clear/config.hex
--- base/tests/cases/sticky_clear/config.hex
+++ edit/tests/cases/sticky_clear/config.hex
@@ -0,0 +1,30 @@
+00000000001d
+000400000000
+0005c0000000
+0006000005dc
+0007000003e8
+000800004e20
+000a00000000
+001000100000
+001100100000
+001200000000
+001300000000
+001400000000
+001540000000
+001800000000
+001900000000
+001a00000000
+001b00000000
+001c00000000
+001d00000000
+10f800000000
+10f900000000
+10fa00000000
+10fb3fffffff
+20fb0182e4f7
+10fc00000000
+10fd00000000
+10fe00000000
+10ffc0000002
+20ff0186a30d
+000000000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/dumps.hex edit/tests/cases/sticky_clear/dumps.hex
--- base/tests/cases/sticky_clear/dumps.hex
+++ edit/tests/cases/sticky_clear/dumps.hex
@@ -0,0 +1,5 @@
+000000000000000000000004
+000003e8003ffa2a4decdac1
+000003ee003e0331cd0c5118
+000032c8007efe337bf5adcf
+000032ce007ffce1c2ee95b5
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/ins.hex edit/tests/cases/sticky_clear/ins.hex
--- base/tests/cases/sticky_clear/ins.hex
+++ edit/tests/cases/sticky_clear/ins.hex
@@ -0,0 +1,3 @@
+00000000000000000000000000000002
+000001f4000dfffdfff9004cffaa0084
+000030d4ffed0018ffe700ddff7300da
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/regs.hex edit/tests/cases/sticky_clear/regs.hex
--- base/tests/cases/sticky_clear/regs.hex
+++ edit/tests/cases/sticky_clear/regs.hex
@@ -0,0 +1,24 @@
+000000000017
+000000000001
+000100000009
+000200000002
+000300000002
+000400000000
+0005c0000000
+00090000c4ec
+000b00000000
+000c00000000
+000d0000007c
+000e00000001
+000f00000000
+20f889151000
+20f90182e4f7
+20fa0001049b
+20fb0182e4f7
+20fc86a30c00
+20fd0186a30d
+20fe00000000
+20ff0186a30d
+10f900000000
+10fa00000000
+10fb3fffffff
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/states.hex edit/tests/cases/sticky_clear/states.hex
--- base/tests/cases/sticky_clear/states.hex
+++ edit/tests/cases/sticky_clear/states.hex
@@ -0,0 +1,77 @@
+000000000000004c
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+00052b7e00000000
+020100007fffffff
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0001049b00000000
+0202000100000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_clear/writes.hex edit/tests/cases/sticky_clear/writes.hex
--- base/tests/cases/sticky_clear/writes.hex
+++ edit/tests/cases/sticky_clear/writes.hex
@@ -0,0 +1,2 @@
+00000000000000000001
+00002328000f00000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/cmds.hex edit/tests/cases/sticky_first/cmds.hex
--- base/tests/cases/sticky_first/cmds.hex
+++ edit/tests/cases/sticky_first/cmds.hex
@@ -0,0 +1,3 @@
+000000000000000002
+3e0182e4f706e4a700
+3f0186a30d0808fe00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/config.hex edit/tests/cases/sticky_first/config.hex
--- base/tests/cases/sticky_first/config.hex
+++ edit/tests/cases/sticky_first/config.hex
@@ -0,0 +1,30 @@
+00000000001d
+000400000000
+0005c0000000
+0006000005dc
+0007000003e8
+000800004e20
+000a00000000
+00103999999a
+00114ccccccd
+001200000000
+001300000000
+001400000000
+00150ccccccd
+001800000000
+001900000000
+001a00000000
+001b00000000
+001c00000000
+001d00000000
+10f800000000
+10f900000000
+10fa00000000
+10fb06666666
+20fb0182e4f7
+10fc00000000
+10fd00000000
+10fe00000000
+10ff06666666
+20ff0186a30d
+000000000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/dumps.hex edit/tests/cases/sticky_first/dumps.hex
--- base/tests/cases/sticky_first/dumps.hex
+++ edit/tests/cases/sticky_first/dumps.hex
@@ -0,0 +1,3 @@
+000000000000000000000002
+000003e8003ffa2a4decdac1
+000003ee003e0331cd0c5118
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/ins.hex edit/tests/cases/sticky_first/ins.hex
--- base/tests/cases/sticky_first/ins.hex
+++ edit/tests/cases/sticky_first/ins.hex
@@ -0,0 +1,2 @@
+00000000000000000000000000000001
+000001f4000dfffdfff9004cffaa0084
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/regs.hex edit/tests/cases/sticky_first/regs.hex
--- base/tests/cases/sticky_first/regs.hex
+++ edit/tests/cases/sticky_first/regs.hex
@@ -0,0 +1,24 @@
+000000000017
+000000000001
+000100000009
+000200000001
+000300000002
+000400000000
+0005c0000000
+00090000c4ec
+000b00000000
+000c00000000
+000d0000003e
+000e00000000
+000f00000001
+20f806e4a700
+20f90182e4f7
+20fa0006e4a7
+20fb0182e4f7
+20fc0808fe00
+20fd0186a30d
+20fe000808fe
+20ff0186a30d
+10f900000000
+10fa00000000
+10fb06666666
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/states.hex edit/tests/cases/sticky_first/states.hex
--- base/tests/cases/sticky_first/states.hex
+++ edit/tests/cases/sticky_first/states.hex
@@ -0,0 +1,39 @@
+0000000000000026
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0006e4a700000000
+02020000000808fe
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_first/writes.hex edit/tests/cases/sticky_first/writes.hex
--- base/tests/cases/sticky_first/writes.hex
+++ edit/tests/cases/sticky_first/writes.hex
@@ -0,0 +1 @@
+00000000000000000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/cmds.hex edit/tests/cases/sticky_last/cmds.hex
--- base/tests/cases/sticky_last/cmds.hex
+++ edit/tests/cases/sticky_last/cmds.hex
@@ -0,0 +1,3 @@
+000000000000000002
+3e0182e4f7052b7e00
+3f0186a30dffffff00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/config.hex edit/tests/cases/sticky_last/config.hex
--- base/tests/cases/sticky_last/config.hex
+++ edit/tests/cases/sticky_last/config.hex
@@ -0,0 +1,30 @@
+00000000001d
+000400000000
+0005c0000000
+0006000005dc
+0007000003e8
+000800004e20
+000a00000000
+001000100000
+001100100000
+001200000000
+001300000000
+001400000000
+001540000000
+001800000000
+001900000000
+001a00000000
+001b00000000
+001c00000000
+001d00000000
+10f800000000
+10f900000000
+10fa00000000
+10fb3fffffff
+20fb0182e4f7
+10fc00000000
+10fd00000000
+10fe00000000
+10ffc0000002
+20ff0186a30d
+000000000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/dumps.hex edit/tests/cases/sticky_last/dumps.hex
--- base/tests/cases/sticky_last/dumps.hex
+++ edit/tests/cases/sticky_last/dumps.hex
@@ -0,0 +1,3 @@
+000000000000000000000002
+000003e8003ffa2a4decdac1
+000003ee003e0331cd0c5118
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/ins.hex edit/tests/cases/sticky_last/ins.hex
--- base/tests/cases/sticky_last/ins.hex
+++ edit/tests/cases/sticky_last/ins.hex
@@ -0,0 +1,2 @@
+00000000000000000000000000000001
+000001f4000dfffdfff9004cffaa0084
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/regs.hex edit/tests/cases/sticky_last/regs.hex
--- base/tests/cases/sticky_last/regs.hex
+++ edit/tests/cases/sticky_last/regs.hex
@@ -0,0 +1,24 @@
+000000000017
+000000000001
+000100000009
+000200000001
+000300000001
+000400000000
+0005c0000000
+00090000c4ec
+000b00000000
+000c00000000
+000d0000003e
+000e00000000
+000f00000001
+20f8052b7e00
+20f90182e4f7
+20fa00052b7e
+20fb0182e4f7
+20fcffffff00
+20fd0186a30d
+20fe7fffffff
+20ff0186a30d
+10f900000000
+10fa00000000
+10fb3fffffff
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/states.hex edit/tests/cases/sticky_last/states.hex
--- base/tests/cases/sticky_last/states.hex
+++ edit/tests/cases/sticky_last/states.hex
@@ -0,0 +1,39 @@
+0000000000000026
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+00052b7e00000000
+020100007fffffff
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/sticky_last/writes.hex edit/tests/cases/sticky_last/writes.hex
--- base/tests/cases/sticky_last/writes.hex
+++ edit/tests/cases/sticky_last/writes.hex
@@ -0,0 +1 @@
+00000000000000000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/formal/clamp_sticky.sby edit/tests/formal/clamp_sticky.sby
--- base/tests/formal/clamp_sticky.sby
+++ edit/tests/formal/clamp_sticky.sby
@@ -0,0 +1,22 @@
+# ======================================================================
+# clamp_sticky.sby  Proof of the sticky clamp flag's set and clear rules
+# ======================================================================
+
+# The sequencer's own assertions are proved from an all-zero start with
+# the reset free, because the bench cannot make a clamp meet a clear.
+
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang sequencer.sv --top sequencer
+prep -top sequencer
+async2sync
+dffunmap
+setundef -undriven -init -zero
+
+[files]
+../../rtl/sequencer.sv
