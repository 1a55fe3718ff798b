diff -ruN -x .patched -x __pycache__ -x eco base/doc/specification.rst edit/doc/specification.rst
--- base/doc/specification.rst
+++ edit/doc/specification.rst
@@ -196,10 +196,20 @@
     S = sum over the five c of term(PHt(c), h_c, u_c) + R_E x 2^8
 
 S is a 48-bit value. If S <= 0 the update is skipped and ``BAD_S`` is
-incremented. Otherwise z is the number of leading zeros of S as a 48-bit
-word (1 <= z <= 47), and s = floor(S x 2^(z-1) / 2^23), so that
+incremented. If 0 < S < 2^19, S is replaced by the variance floor 2^19.
+Then z is the number of leading zeros of S as a 48-bit word
+(1 <= z <= 28), and s = floor(S x 2^(z-1) / 2^23), so that
 2^23 <= s < 2^24.
 
+S carries the 8 guard bits of the covariance words, so the floor is 2^-20
+of a word's full scale (2^31 x 2^8). A floored S gives z = 28, s = 2^23
+and x = 2^23, which bounds the gain exponent of 4.6 at 20, where a tiny S
+would otherwise give a gain of up to 2^39. S <= 0 is not floored. It can
+only come from a negative R or a covariance that has lost its positive
+definiteness, and a gain formed from the floor would then hide a fault
+that ``BAD_S`` reports, so the update is skipped as before. An S of
+exactly 2^19 is not replaced and gives the floor's own result.
+
 The reciprocal x of s (Q2.22, 1/s in units where s is read as a fraction
 of 2^24) is formed from a table and two Newton steps::
 
@@ -221,7 +231,7 @@
 
     k(i) = sat24(rnd(PHt(i) x x, n))     for i in 0 to 74
     g    = n + z - 39
-    sh   = 23 - g                        (-16 <= sh <= 61)
+    sh   = 23 - g                        (3 <= sh <= 61)
 
 The gain is K(i) = k(i) x 2^(g-23). If n = 0 every k(i) is 0.
 
@@ -596,8 +606,8 @@
 s_value         in   48    S (4.5)
 done            out  1     pulse, at most 20 cycles after start
 bad             out  1     with done: S <= 0
-recip_x         out  24    with done: x
-recip_z         out  6     with done: z
+recip_x         out  24    with done: x, after the floor
+recip_z         out  6     with done: z, after the floor
 ==============  ===  ====  ==================================================
 
 11.5 costas_disc
@@ -1097,12 +1107,14 @@
 14.4 Provision for the Late Changes
 -----------------------------------
 
-The innovation-variance floor compares S with 2^-20 of full scale and
-selects the floor. The paths into and out of the first stage of ``recip``
-keep at least 3 ns of setup slack at the slow corner, so that a compare
-taken from the leading-zero count and a clamp on the output of ``recip`` fit
-without new stages. The placement density around ``recip`` stays below
-55%.
+The innovation-variance floor (4.5) compares the leading-zero count of S
+with 28 and, above it, replaces the outputs of ``recip`` by z = 28 and
+x = 2^23. The compare and the select lie between the zero-count and result
+registers of ``recip`` and the sequencer's copies of x and z, so the
+update takes no new stage and no extra cycle. The paths into and out of
+the first stage of ``recip`` keep at least 3 ns of setup slack at the slow
+corner, and so do the paths out of its result and zero-count registers.
+The placement density around ``recip`` stays below 55%.
 
 The sticky full-scale flag takes the OR of the lanes' clamp indications,
 which the sequencer already receives, into one flop that the ring reads and
diff -ruN -x .patched -x __pycache__ -x eco base/model/gen_cases.py edit/model/gen_cases.py
--- base/model/gen_cases.py
+++ edit/model/gen_cases.py
@@ -387,7 +387,7 @@
     return case
 
 
-def limits_case(zero_variance, small_variance):
+def limits_case(zero_variance, small_variance, floored_variance=None):
     rng = random.Random(7007)
     case = Case("limits", "an innovation variance of zero and below zero, a sweep that clamps, a gather "
                           "that saturates, propagation of the clamped words, and ring writes to channel "
@@ -423,6 +423,11 @@
     case.write_at(33500, km.CHAN_B_BASE + 4 * 45 + 3, small_variance)
     case.write_at(34000, km.CHAN_B_BASE + 4 * 61 + 3, round(0.05 * full))
 
+    # At the variance floor the sweep of channel 45 alone no longer
+    # saturates propagation at both ends, so channel 20 clamps too
+    if floored_variance is not None:
+        case.write_at(34500, km.CHAN_B_BASE + 4 * 20 + 3, floored_variance)
+
     for epoch in range(5):
         first = 1000 + 12000 * epoch
         case.increment(first - 500, random_increment(rng, 300, 40), epoch % 2)
@@ -430,7 +435,7 @@
         spread_dumps(case, rng, first, channels, epoch % 2, phases)
     standard_reads(case, channels)
     case.reads += [km.CHAN_B_BASE + 4 * 20 + word for word in (1, 2)]
-    case.reads += [km.CHAN_B_BASE + 4 * channel + 3 for channel in (45, 61)]
+    case.reads += [km.CHAN_B_BASE + 4 * channel + 3 for channel in (20, 45, 61)]
     return case
 
 
@@ -445,17 +450,21 @@
 
 def case_limits():
     """R of channel 3 is set so that its first S is exactly zero, and the
-    written R of channel 45 leaves S at a few hundred LSB in epoch 3. Both
-    are found from runs with R = 0, which gives S without the R term."""
+    written R of channels 20 and 45 leaves S at a few hundred LSB in epoch
+    3. Each is found from a run with R = 0, which gives S without the R
+    term."""
     probe = limits_case(0, 0)
     variance, exponent = innovation_variance(probe, 0, 3)
     if exponent != 0 or variance % 256:
         raise AssertionError("limits case: S of channel 3 cannot be cancelled by R")
     zero_variance = -(variance >> 8)
-    probe = limits_case(zero_variance, 0)
+    probe = limits_case(zero_variance, 0, 0)
+    variance, exponent = innovation_variance(probe, 3, 20)
+    floored_variance = (1 - (variance >> 8)) << exponent
+    probe = limits_case(zero_variance, 0, floored_variance)
     variance, exponent = innovation_variance(probe, 3, 45)
     small_variance = (1 - (variance >> 8)) << exponent
-    return limits_case(zero_variance, small_variance)
+    return limits_case(zero_variance, small_variance, floored_variance)
 
 
 def case_long():
@@ -556,6 +565,47 @@
     return case
 
 
+# Innovation variance of each channel of the floor case, in the units of S
+FLOOR_TARGETS = {
+    0: km.VARIANCE_FLOOR - (1 << 8),
+    1: km.VARIANCE_FLOOR,
+    2: km.VARIANCE_FLOOR + (1 << 8),
+    3: 0,
+    4: 1 << 8,
+}
+
+
+def floor_case(variances):
+    rng = random.Random(1111)
+    case = Case("floor", "innovation variances just below, at and just above the floor, at zero and "
+                         "far below it", 1)
+    channels = sorted(FLOOR_TARGETS)
+    configure(case, sum(1 << channel for channel in channels), 1500, 1000, 20000, 0,
+              p0=[0x1200_0000, 0, 0, 0, 0, 0x400], q=[0, 0, 0, 0, 0, 0])
+    for channel in channels:
+        configure_channel(case, channel, [0, 0, 0], variances[channel], round(rng.uniform(-2.0, 2.0) * (1 << 24)))
+    start(case)
+    case.increment(500, random_increment(rng, 300, 40), 0)
+    phases = {channel: rng.uniform(0.02, 0.05) for channel in channels}
+    spread_dumps(case, rng, 1000, channels, 0, phases)
+    standard_reads(case, channels)
+    return case
+
+
+def case_floor():
+    """With the line of sight at zero and no clock variance, S of channel m
+    is (P(11 + m, 11 + m) + R) x 2^8 at E = 0, which a run with R = 0
+    gives."""
+    probe = floor_case({channel: 0 for channel in FLOOR_TARGETS})
+    run_case(probe)
+    variances = {}
+    for update in probe.model.epochs[0].updates:
+        if update["exponent"] != 0 or update["variance"] % 256:
+            raise AssertionError("floor case: S of channel %d cannot be set by R" % update["channel"])
+        variances[update["channel"]] = (FLOOR_TARGETS[update["channel"]] - update["variance"]) >> 8
+    return floor_case(variances)
+
+
 class SeedTargetModel(km.KilsythModel):
     """Chooses each update's R so that S uses one of the given entries of
     the reciprocal seed table, the one that needs the smallest R, and
@@ -794,7 +844,7 @@
 
 CASES = [case_workload, case_scale, case_gain, case_prop, case_faults, case_innovation, case_limits, case_long,
          case_faint, case_seeds, case_overlap, case_noise, case_exp_low, case_exp_high,
-         case_weak]
+         case_weak, case_floor]
 
 
 # ======================================================================
@@ -1162,7 +1212,24 @@
     case.notes.append("seed entries steered: %d" % len(case.targets))
 
 
+def claim_floor(case):
+    updates = {update["channel"]: update for update in case.model.epochs[0].updates}
+    for channel, target in FLOOR_TARGETS.items():
+        if updates[channel]["variance"] != target:
+            raise AssertionError("floor case: S of channel %d is %d, not %d"
+                                 % (channel, updates[channel]["variance"], target))
+    floored = sorted(channel for channel, update in updates.items() if update["floored"])
+    if floored != [0, 4] or not updates[3]["bad"] or case.model.counters[km.REG_BAD_S] != 1:
+        raise AssertionError("floor case: floored %s, BAD_S %d" % (floored, case.model.counters[km.REG_BAD_S]))
+    for channel in (0, 1, 2, 4):
+        update = updates[channel]
+        case.notes.append("channel %d: S %d, z %d, x 0x%06X, gain exponent %d"
+                          % (channel, update["variance"], update["leading"], update["reciprocal"],
+                             update["gain_exponent"]))
+
+
 CLAIMS = {
+    "floor":  claim_floor,
     "long":   claim_long,
     "faint":  claim_faint,
     "seeds":  claim_seeds,
diff -ruN -x .patched -x __pycache__ -x eco base/model/kilsyth_model.py edit/model/kilsyth_model.py
--- base/model/kilsyth_model.py
+++ edit/model/kilsyth_model.py
@@ -227,6 +227,11 @@
 RECIP_SEED = [seed_value(index) for index in range(SEED_ENTRIES)]
 
 
+# Smallest S the reciprocal takes: 2^-20 of a covariance word's full scale
+# (2^31) at the 8 guard bits of S
+VARIANCE_FLOOR = 1 << 19
+
+
 def normalize(variance):
     leading = 48 - variance.bit_length()
     mantissa = (variance << (leading - 1)) >> 23
@@ -773,12 +778,13 @@
             "variance":  variance,
             "exponent":  self.exponent,
             "bad":       variance <= 0,
+            "floored":   0 < variance < VARIANCE_FLOOR,
         }
         if variance <= 0:
             self.count(REG_BAD_S)
             return record
 
-        leading, mantissa = normalize(variance)
+        leading, mantissa = normalize(max(variance, VARIANCE_FLOOR))
         inverse = reciprocal(mantissa)
         if nbits == 0:
             gains = [0] * STATES
@@ -786,7 +792,7 @@
             gains = [sat24(rnd(p * inverse, nbits)) for p in pht]
         gain_exponent = nbits + leading - 39
         shift = 23 - gain_exponent
-        if not -16 <= shift <= 61:
+        if not 3 <= shift <= 61:
             raise ArithmeticError("gain shift %d out of range" % shift)
 
         nu = self.innovation(channel, phase, row)
diff -ruN -x .patched -x __pycache__ -x eco base/model/test_model.py edit/model/test_model.py
--- base/model/test_model.py
+++ edit/model/test_model.py
@@ -9,6 +9,7 @@
 import sys
 import unittest
 from fractions import Fraction
+from unittest import mock
 
 import numpy as np
 
@@ -615,6 +616,36 @@
         self.assertEqual(model.ring_read(km.REG_BAD_S), 1)
         self.assertEqual(model.x, [0] * km.STATES)
 
+    def floor_update(self, variance, diagonal=0x400):
+        """One update of channel 0 with S = variance and P(11, 11) = diagonal."""
+        model = self.channel_model([0, 0, 0], km.unsigned((variance >> 8) - diagonal, 32))
+        matrix = [[0] * km.STATES for _ in range(km.STATES)]
+        matrix[11][11] = diagonal
+        load_matrix(model, matrix)
+        record = model.update(0, 100)
+        self.assertEqual(record["variance"], variance)
+        return record
+
+    def test_variance_floor(self):
+        at_floor = self.floor_update(km.VARIANCE_FLOOR)
+        self.assertFalse(at_floor["floored"])
+        self.assertEqual((at_floor["leading"], at_floor["reciprocal"]), (28, 1 << 23))
+        for variance in (1 << 8, km.VARIANCE_FLOOR - (1 << 8)):
+            record = self.floor_update(variance)
+            self.assertTrue(record["floored"])
+            self.assertEqual(record["gains"], at_floor["gains"])
+            self.assertEqual(record["gain_exponent"], at_floor["gain_exponent"])
+        above = self.floor_update(km.VARIANCE_FLOOR + (1 << 8))
+        self.assertFalse(above["floored"])
+        self.assertLess(above["reciprocal"], 1 << 23)
+        self.assertTrue(self.floor_update(0)["bad"])
+        self.assertEqual(self.floor_update(1 << 8, 1 << 30)["gain_exponent"], 20)
+
+    def test_floor_bound_rejects_no_floor(self):
+        with mock.patch.object(km, "VARIANCE_FLOOR", 1):
+            with self.assertRaisesRegex(ArithmeticError, "gain shift -8"):
+                self.floor_update(1 << 8, 1 << 30)
+
 
 # ======================================================================
 # Innovation with a common clock error
@@ -857,7 +888,7 @@
         case = gen_cases.case_limits()
         model = gen_cases.run_case(case)
         clamped = [update for update in model.epochs[3].updates if not update["bad"] and update["clamps"]]
-        self.assertEqual([update["channel"] for update in clamped], [45])
+        self.assertEqual([update["channel"] for update in clamped], [20, 45])
         self.assertTrue(model.epochs[3].message_full)
 
 
diff -ruN -x .patched -x __pycache__ -x eco base/rtl/recip.sv edit/rtl/recip.sv
--- base/rtl/recip.sv
+++ edit/rtl/recip.sv
@@ -204,8 +204,17 @@
     // Outputs
     // ==================================================================
 
+    // S below 2^19, 29 leading zeros or more, is taken as 2^19, which
+    // normalizes to s = 2^23 with the reciprocal 2^23. S <= 0 stays bad.
+    localparam logic [5:0]  FLOOR_ZEROS = 6'd28;
+    localparam logic [23:0] FLOOR_X     = 24'h80_0000;
+
+    logic below_floor;
+
+    assign below_floor = (zeros > FLOOR_ZEROS);
+
     assign bad     = not_positive;
-    assign recip_x = estimate;
-    assign recip_z = zeros;
+    assign recip_x = below_floor ? FLOOR_X : estimate;
+    assign recip_z = below_floor ? FLOOR_ZEROS : zeros;
 
 endmodule
diff -ruN -x .patched -x __pycache__ -x eco base/tb/README.rst edit/tb/README.rst
--- base/tb/README.rst
+++ edit/tb/README.rst
@@ -53,8 +53,9 @@
                                                                   largest count of cycles from the acceptance of an
                                                                   epoch's last dump to that of its last command.
 ``+test=cases``                                                   scale, gain, prop, faults, innovation, limits, long,
-                                                                  faint, seeds, overlap, noise, exp_low, exp_high and
-                                                                  weak, with a minimum main reset between cases
+                                                                  faint, seeds, overlap, noise, exp_low, exp_high,
+                                                                  weak and floor, with a minimum main reset between
+                                                                  cases
                                                                   (``+cases=`` takes another comma-separated list).
 ``+test=ready_toggle``                                            The workload with both output readies toggling every
                                                                   cycle, so that exactly one transfer per command and
@@ -103,7 +104,7 @@
 
 The resets and first_access runs use the faults case, and
 ``+case=`` names another. The runs take about 34 s together in Verilator at
-``LANES`` = 6, 9.5 s of it in the cases run, which ends at 7.5 ms of
+``LANES`` = 6, 9.5 s of it in the cases run, which ends at 7.6 ms of
 simulated time, close to the 8 ms watchdog, and about 12 s in the
 closed_loop and handover run, which ends at about 11 ms and has a
 watchdog of 16 ms. ``+test=`` takes a comma-separated list of tests,
diff -ruN -x .patched -x __pycache__ -x eco base/tb/kilsyth_vpll_tb.sv edit/tb/kilsyth_vpll_tb.sv
--- base/tb/kilsyth_vpll_tb.sv
+++ edit/tb/kilsyth_vpll_tb.sv
@@ -2739,7 +2739,7 @@
     case (name)
       "workload": selected = TEST_WORKLOAD;
       "cases": begin
-        default_cases = "scale,gain,prop,faults,innovation,limits,long,faint,seeds,overlap,noise,exp_low,exp_high,weak";
+        default_cases = "scale,gain,prop,faults,innovation,limits,long,faint,seeds,overlap,noise,exp_low,exp_high,weak,floor";
         selected      = TEST_CASES;
       end
       "ready_toggle": begin
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/README.rst edit/tests/cases/README.rst
--- base/tests/cases/README.rst
+++ edit/tests/cases/README.rst
@@ -72,7 +72,7 @@
 seeds         3       35        71,000   The R of each update is chosen (and
                                          written again for epoch 2) so that S
                                          uses a reciprocal seed entry that no
-                                         other case uses, 69 in all. Epoch 1
+                                         other case uses, 70 in all. Epoch 1
                                          has no dumps and is started by the
                                          period timer with tag 1.
 overlap       4       20        64,000   Epochs 1 to 3 close while the previous
@@ -95,10 +95,18 @@
                                          scale reach full scale in propagation,
                                          so the first sweep steps E from 126 to
                                          127 and the sweeps of epoch 1 are held.
+                                         S of channel 40 in epoch 1 (17,772) is
+                                         below the variance floor.
 weak          1       8         11,000   Dumps of magnitude 2^12, the weakest
                                          specified input, at the inputs of that
                                          ring with the largest discriminator
                                          error (2,399 LSB at (2,901, 2,892)).
+floor         1       5         6,000    Channels with a zero line of sight and
+                                         S of 2^19 - 2^8, 2^19 and 2^19 + 2^8,
+                                         0 and 2^8, so that the variance floor
+                                         is met just below, at and just above,
+                                         and far below it. S = 0 is skipped
+                                         and counted in ``BAD_S``.
 ============  ======  ========  =======  ========================================
 
 The faults case contains the events below, in this order:
@@ -125,10 +133,11 @@
   of these updates, and the sweep and state update are skipped);
 - channel 20's line of sight is rewritten through the ring between the end
   of epoch 0 and the start of epoch 1, so epoch 1 uses the new geometry;
-- in epoch 3, a ring write leaves channel 45 with S of a few hundred LSB,
-  so its sweep clamps 120 words. Channel 58 then gathers saturated PHt
-  values with S < 0, and channel 61, given a positive R by another ring
-  write, takes the right step. The message of epoch 3 carries FULL, and
+- in epoch 3, ring writes leave channels 20 and 45 with S of a few hundred
+  LSB, below the variance floor, so their sweeps clamp 99 and 120 words,
+  and channel 45 takes the right step. Channels 58 and 61 then gather
+  saturated PHt values with S < 0, although another ring write gives
+  channel 61 a positive R. The message of epoch 3 carries FULL, and
   ``STATUS.FULL_SEEN`` is set;
 - epoch 4 propagates the clamped words, so diagonal terms of propagation
   saturate at both ends, and further gathers saturate.
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/exp_high/cmds.hex edit/tests/cases/exp_high/cmds.hex
--- base/tests/cases/exp_high/cmds.hex
+++ edit/tests/cases/exp_high/cmds.hex
@@ -1,5 +1,5 @@
 000000000000000004
 090182c26efcd2b800
 28018680840273b800
-49018265bf845e4900
-68018623d5891d7000
+49018804c184d2d700
+68018bc2d78e09cc00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/exp_high/regs.hex edit/tests/cases/exp_high/regs.hex
--- base/tests/cases/exp_high/regs.hex
+++ edit/tests/cases/exp_high/regs.hex
@@ -11,13 +11,13 @@
 000d0000007c
 000e00000000
 000f00000000
-2024845e4900
-2025018265bf
-20260004c923
+202484d2d700
+2025018804c1
+202600053db1
 20270182e4f7
-20a0891d7000
-20a1018623d5
-20a200002934
+20a08e09cc00
+20a1018bc2d7
+20a200051590
 20a30186a30d
 102500d9999a
 1026005eb852
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/exp_high/states.hex edit/tests/cases/exp_high/states.hex
--- base/tests/cases/exp_high/states.hex
+++ edit/tests/cases/exp_high/states.hex
@@ -37,17 +37,17 @@
 0000000000000000
 0000000000000000
 027f000000000000
-fffe1ccd0005e959
-ffffc1050000363b
-0000ff950001cfb9
-000083a8000012cb
-fffe6a970000a92d
-00000000ffff748e
+fffe656d00049064
+0003042d00056396
+0003c3a6fffe8c91
+00000492000000a3
+fffe21f7000005c7
+00000000000017f4
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
-0000000000021973
+00000000ffffe6a0
 0000000000000000
 0000000000000000
 0000000000000000
@@ -62,7 +62,7 @@
 0000000000000000
 0000000000000000
 0000000000000000
-fffd798400000000
+ffffbe7f00000000
 0000000000000000
 0000000000000000
 0000000000000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/cmds.hex edit/tests/cases/floor/cmds.hex
--- base/tests/cases/floor/cmds.hex
+++ edit/tests/cases/floor/cmds.hex
@@ -0,0 +1,6 @@
+000000000000000005
+00feded2bd05320100
+01ff60a55806281200
+020091aaef063ca800
+03ff74df0900000000
+04fe55986603351d00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/config.hex edit/tests/cases/floor/config.hex
--- base/tests/cases/floor/config.hex
+++ edit/tests/cases/floor/config.hex
@@ -0,0 +1,45 @@
+00000000002c
+00040000001f
+000500000000
+0006000005dc
+0007000003e8
+000800004e20
+000a00000000
+001012000000
+001100000000
+001200000000
+001300000000
+001400000000
+001500000400
+001800000000
+001900000000
+001a00000000
+001b00000000
+001c00000000
+001d00000000
+100000000000
+100100000000
+100200000000
+1003000003ff
+2003feded2bd
+100400000000
+100500000000
+100600000000
+100700000400
+2007ff60a558
+100800000000
+100900000000
+100a00000000
+100b00000401
+200b0091aaef
+100c00000000
+100d00000000
+100e00000000
+100ffffffc00
+200fff74df09
+101000000000
+101100000000
+101200000000
+1013fffffc01
+2013fe559866
+000000000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/dumps.hex edit/tests/cases/floor/dumps.hex
--- base/tests/cases/floor/dumps.hex
+++ edit/tests/cases/floor/dumps.hex
@@ -0,0 +1,6 @@
+000000000000000000000005
+000003e80004fded65f2f1d3
+000003ee000303606915d415
+000003f4000102e73a095001
+000003fa000203db800c327c
+000004000000fb8bc9eeea4f
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/ins.hex edit/tests/cases/floor/ins.hex
--- base/tests/cases/floor/ins.hex
+++ edit/tests/cases/floor/ins.hex
@@ -0,0 +1,2 @@
+00000000000000000000000000000001
+000001f47ff200030024ff33ff9300d8
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/regs.hex edit/tests/cases/floor/regs.hex
--- base/tests/cases/floor/regs.hex
+++ edit/tests/cases/floor/regs.hex
@@ -0,0 +1,24 @@
+000000000017
+000000000001
+000100000001
+000200000001
+000300000000
+00040000001f
+000500000000
+00090000c4ec
+000b00000000
+000c00000000
+000d0000003b
+000e00000001
+000f00000000
+200005320100
+2001feded2bd
+200200053201
+2003feded2bd
+201003351d00
+2011fe559866
+20120003351d
+2013fe559866
+100100000000
+100200000000
+1003000003ff
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/states.hex edit/tests/cases/floor/states.hex
--- base/tests/cases/floor/states.hex
+++ edit/tests/cases/floor/states.hex
@@ -0,0 +1,39 @@
+0000000000000026
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0005320100000000
+00063ca800062812
+0003351d00000000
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
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/floor/writes.hex edit/tests/cases/floor/writes.hex
--- base/tests/cases/floor/writes.hex
+++ edit/tests/cases/floor/writes.hex
@@ -0,0 +1 @@
+00000000000000000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/limits/cmds.hex edit/tests/cases/limits/cmds.hex
--- base/tests/cases/limits/cmds.hex
+++ edit/tests/cases/limits/cmds.hex
@@ -20,17 +20,17 @@
 2d018c024b188f5300
 3a00d4ce50a9cfa000
 3d023ca425786a6e00
-4380000000fd490100
-4c8000000098455d00
-54962598a17a85ce00
-6180000000a90c4600
-6d80000000a4919e00
-7a800000007e9df000
-7d023d02f8b5998a00
-03802a35a1e8feeb00
-0c800000007bb43700
-1495e1b1df64205f00
-218000000063882600
-2d80000000a2353200
-3a800000001f57bd00
-3d01903cc9f359b100
+437fff6fadfd490000
+4c7fffffff98455c00
+547fffffffffa4ce00
+617fffffffed004500
+6d7fffffffc5b59d00
+7a4da1b4f97e9def00
+7d7fffffffb50e9200
+037fcaabc4c9d9ce00
+0c7fffffff4f6a2900
+147fffffff4187a200
+217fffffffbb50ca00
+2d7fffffffc5c19900
+3a4d5a7f28cdf24d00
+3d7fffffff4d5fae00
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/limits/regs.hex edit/tests/cases/limits/regs.hex
--- base/tests/cases/limits/regs.hex
+++ edit/tests/cases/limits/regs.hex
@@ -1,28 +1,29 @@
-00000000001b
+00000000001c
 000000000001
 000100000009
 000200000005
-000300000003
+000300000002
 000400101008
 000524002002
 00090000c4ec
 000b00000000
 000c00000000
 000d0000011d
-000e00000011
+000e00000014
 000f00000000
-200ce8feeb00
-200d802a35a1
-200effebb5ea
+200cc9d9ce00
+200d7fcaabc4
+200effcd2121
 200fffff6fae
-20f4f359b100
-20f501903cc9
-20f60000bd2f
+20f44d5fae00
+20f57fffffff
+20f6ff98511d
 20f7023d02f8
 100d00000000
 100e00000000
 100fc51eb852
 105100266666
 1052005eb852
-10b7fd984f22
+1053fcad024f
+10b70065a889
 10f706666666
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/limits/states.hex edit/tests/cases/limits/states.hex
--- base/tests/cases/limits/states.hex
+++ edit/tests/cases/limits/states.hex
@@ -114,11 +114,11 @@
 0000000000000000
 0000000200000000
 7fffffff80000000
-8000000080000000
 800000007fffffff
-7fffffff80000000
-800000007fffffff
-0000000080000000
+7fffffff7fffffff
+7fffffff7fffffff
+7fffffff7fffffff
+000000007fffffff
 0000000000000000
 0000000000000000
 0000000000000000
@@ -135,7 +135,7 @@
 0000000000000000
 0000000000000000
 0000000000000000
-000000007fffffff
+0000000080000000
 0000000000000000
 0000000000000000
 0000000000000000
@@ -149,14 +149,15 @@
 0000000000000000
 7fffffff00000000
 0000000000000000
-0000000000008af7
+0000000000000000
 0201000300000000
-00141e7fffebe103
-80d78c22ffebd921
-802a2b277fd629dd
-7fd55807802ac186
-ffebb5ea7f8f5173
-00000000802ac5f3
+ffcb247d0034d004
+80e67cf7ffcb632f
+7eb9f9127fcb3c16
+7fcb3c167fa32b86
+ffcd21217fab6370
+000000007fcb3c16
+0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
@@ -165,27 +166,26 @@
 0000000000000000
 0000000000000000
 0000000000000000
+ffcb3c1700000000
 0000000000000000
-ffd519d900000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+000000000034c3e9
 0000000000000000
-00000000ffd53a0d
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+000000000035b66c
 0000000000000000
-00000000002ac5f3
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+ffcb3c1700000000
 0000000000000000
-ffd53a0d00000000
 0000000000000000
-000000000000e848
-0203000400000000
+0202000400000000
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/limits/writes.hex edit/tests/cases/limits/writes.hex
--- base/tests/cases/limits/writes.hex
+++ edit/tests/cases/limits/writes.hex
@@ -1,6 +1,7 @@
-00000000000000000005
+00000000000000000006
 0000251c105000b33333
 000026ac105100266666
 0000283c1052005eb852
-000082dc10b7fd984f22
+000082dc10b70065a889
 000084d010f706666666
+000086c41053fcad024f
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/seeds/cmds.hex edit/tests/cases/seeds/cmds.hex
--- base/tests/cases/seeds/cmds.hex
+++ edit/tests/cases/seeds/cmds.hex
@@ -1,106 +1,106 @@
 000000000000000069
-00034f536f02e1bb00
-02ff4e8001fff4a400
-04fe933cc1017f1800
-060084db3901f58a00
-0703562972fc90e200
-09034825ed01a4a900
-0bfecc7764fabca500
-0d00b1a37b0062a600
-0f033e7164039f8000
-1100b2ddc9fd60b500
-1300f53ef701839200
-1403feb1ed012a4b00
-1603541d3002534800
-180186ac2e00dc9f00
-1a002c0a94ffa52100
-1cfdac24ff00dc3600
-1efce555a703e13200
-20fc756bbafb93c000
-210080d29afed6f000
-23fd0b31fdfe272c00
-25ffefa6d6ff8fd800
-2701d47a6e02394c00
-29ffd44c2fffaaf500
-2b01cac07001bb2e00
-2c02d7bf7dfc43e700
-2efc58461302711c00
-30fca5e3f901c22e00
-32025a42a105e3b000
-3400bc9936fed2f300
-360377a29f020dbe00
-3802f48f2f0580d300
-39018d04780324d700
-3b003f0b470180e800
-3d026b51ac057e0f00
-3f00d3b8a4030cab00
-40034f536f52352a00
-42ff4e80014e74a500
-44fe933cc194bbd900
-460084db3986d0c300
-470356297252ba5400
-49034825ed49ca9600
-4bfecc7764c7340900
-4d00b1a37bb2062100
-4f033e71644210e400
-5100b2ddc9b03e7e00
-5300f53ef7f6c28900
-5403feb1edffdc3800
-5603541d3056707800
-580186ac2e8788cd00
-5a002c0a942bafb500
-5cfdac24ffad013500
-5efce555a7e936d900
-60fc756bba70ff7a00
-610080d29a7fa98a00
-63fd0b31fd09592900
-65ffefa6d6ef36ae00
-6701d47a6ed6b3ba00
-69ffd44c2fd3f72400
-6b01cac070cc7b9e00
-6c02d7bf7dd4036400
-6efc5846135ab72f00
-70fca5e3f9a7a62700
-72025a42a160265100
-7400bc9936bb6c2900
-760377a29f79b05d00
-7802f48f2ffa100200
-79018d047890294f00
-7b003f0b47408c2f00
-7d026b51ac70cfbb00
-7f00d3b8a4d6c54f00
-00034fcfcf9cc03900
-02ff4e53389cd4ce00
-04fe931fc027b4ff00
-060084cf1a0ba95e00
-0703562df6a924c500
-0903477c2390183f00
-0bfecd3b0d9510a500
-0d00b1510b6258ba00
-0f033dc52f80646100
-1100b2562063249400
-1300f5182ae88f0500
-1403ffd7c4019d5000
-160353c9a9a921b500
-180188225911d34800
-1a002c984b55df9d00
-1cfdab74335ae12100
-1efce5d8b6ceddc900
-20fc75f0a5e7195000
-21008090a2fead9600
-23fd0ad0631325e000
-25ffef7588e0d34600
-2701d4a1f3aad3ae00
-29ffd3ebe2a6a6bb00
-2b01cb7ce79821f400
-2c02d78e21accb9a00
-2efc5834beb4c63200
-30fca5cc5d4cd0eb00
-32025adbd2bba9ef00
-3400bda22d77ada700
-3603778589f2ea8a00
-3802f5d6bfeee7d900
-39018d436a1fc45900
-3b003f2d9581e84300
-3d026b3629db0b7d00
-3f00d4fa3aab001400
+00034f532c02e1cd00
+02ff4e7f78fff48300
+04fe933c3f017f1300
+060084db1d01f58900
+070356294ffc90e600
+090348255f01a4a500
+0bfecc778bfabcaa00
+0d00b1a2f00062a100
+0f033e70d9039f7c00
+1100b2dd63fd60b400
+1300f53e7801838800
+1403feb1ee012a4e00
+1603541ca902531d00
+180186ac8f00dca300
+1a002c0a84ffa55f00
+1cfdac247e00dc0d00
+1efce5559903e19600
+20fc756b8dfb93fa00
+210080d24afed6fc00
+23fd0b319efe272900
+25ffefa696ff8fca00
+2701d47a5a02394c00
+29ffd44bc8ffaaf300
+2b01cac09501bb2f00
+2c02d7bf56fc43f000
+2efc5845ce0272e300
+30fca5e39601c22c00
+32025a429805e3ae00
+3400bc993efec90b00
+360377a23c020dbc00
+3802f48f8205b0b000
+39018d042c0324cb00
+3b003f0aeb0180e900
+3d026b5142057e0500
+3f00d3b8d603111d00
+40034f532c5234f900
+42ff4e7f784e73fb00
+44fe933c3f94bb5200
+460084db1d86d0a600
+470356294f52ba3500
+490348255f49ca0400
+4bfecc778bc7343500
+4d00b1a2f0b2059100
+4f033e70d942105500
+5100b2dd63b03e1700
+5300f53e78f6c20000
+5403feb1eeffdc3c00
+5603541ca9566fc600
+580186ac8f87893200
+5a002c0a842bafe300
+5cfdac247ead008b00
+5efce55599e9372f00
+60fc756b8d70ff8700
+610080d24a7fa94600
+63fd0b319e0958c700
+65ffefa696ef366000
+6701d47a5ad6b3a600
+69ffd44bc8d3f6bb00
+6b01cac095cc7bc400
+6c02d7bf56d4034600
+6efc5845ce5ab8b100
+70fca5e396a7a5c200
+72025a429860264600
+7400bc993ebb624900
+760377a23c79aff800
+7802f48f82fa403200
+79018d042c9028f700
+7b003f0aeb408bd400
+7d026b514270cf4700
+7f00d3b8d6d6c9f300
+00034fb97d9ba92200
+02ff4df1739cd23200
+04fe92db15277bfb00
+060084d8290bbe7400
+070356260ea91fa700
+090347466f9016a500
+0bfecd55c094ef9700
+0d00b1119a62192100
+0f033d908180398300
+1100b232ad630a8b00
+1300f4e059e86c3100
+1403ffd46e0161c200
+1603536eefa913da00
+1801885f6b13035900
+1a002c7e7555dd6400
+1cfdab509d5adf4700
+1efce5c445ced0c200
+20fc75ee64e717b200
+2100809a7dfeb1d500
+23fd0ab98512723000
+25ffef9241e0cccd00
+2701d4aaeeaa030500
+29ffd3d12da5a7af00
+2b01cba0d9986a1800
+2c02d7a77daebe5900
+2efc584526b4e7f700
+30fca592cb4c941000
+32025ad2cfbba1be00
+3400bdaeb877b88900
+3603774dfaf2c6fe00
+3802f61579ef7e0b00
+39018d2bb41fc08700
+3b003f008181e72800
+3d026afa9bdad01900
+3f00d51bb7aa121500
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/seeds/config.hex edit/tests/cases/seeds/config.hex
--- base/tests/cases/seeds/config.hex
+++ edit/tests/cases/seeds/config.hex
@@ -120,76 +120,76 @@
 1094009eb29f
 1095000b4de5
 10960012c716
-1097082dcc74
+1097080dcc74
 2097ffefaec4
 109c0010e781
 109d00ae76ca
 109e0036e6f5
-109f001ea600
+109f001eb156
 209f01d474d7
 10a400b8b0fb
 10a500eda323
 10a60043468c
-10a7001f7578
+10a7001fa884
 20a7ffd4444b
 10ac00452f77
 10ad00c33a3a
 10ae00265128
-10af0007ac9c
+10af0007af88
 20af01cab1c6
 10b000d7ce6d
 10b100ac032b
 10b20023c22c
-10b30042e926
+10b3004332b6
 20b302d7ccaa
 10b800a81390
 10b900266b3e
 10ba001b3b3d
-10bb0b4e1896
+10bb0b2eafb8
 20bbfc5842a0
 10c000f15b51
 10c100f12c61
 10c2006189ff
-10c3001dafc4
+10c3001db06c
 20c3fca5c510
 10c8003e45e4
 10c900de4faa
 10ca0046405a
-10cb0002826e
+10cb0002881c
 20cb025a232b
 10d0002d071f
 10d1004e3f65
 10d2002a66e3
-10d30b511006
+10d30ab12924
 20d300bc6cbd
 10d800f078b3
 10d900eb6364
 10da00605807
-10db008a2102
+10db008a2636
 20db037785b2
 10e00061fcfc
 10e100f78e46
 10e20010963b
-10e30d0bbca8
+10e30b4d3572
 20e302f4766d
 10e400db01fc
 10e50044f93a
 10e6003dd33a
-10e700f90478
+10e700fa3b06
 20e7018ce31d
 10ec00e330a2
 10ed0032cd41
 10ee0050da7c
-10ef00ac3e7e
+10ef00acbca6
 20ef003ee5aa
 10f400e758c3
 10f50000f77b
 10f60060a3fd
-10f702373d14
+10f7023748de
 20f7026b314c
 10fc0054bf2b
 10fd002848aa
 10fe0021d021
-10ff0e931b68
+10ff0e394b62
 20ff00d39093
 000000000001
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/seeds/regs.hex edit/tests/cases/seeds/regs.hex
--- base/tests/cases/seeds/regs.hex
+++ edit/tests/cases/seeds/regs.hex
@@ -11,14 +11,14 @@
 000d0000007a
 000e00000000
 000f00000000
-20009cc03900
-2001034fcfcf
-2002fffb37a0
+20009ba92200
+2001034fb97d
+2002fffa20fd
 2003034f27d2
-20fcab001400
-20fd00d4fa3a
-20fe00008221
+20fcaa121500
+20fd00d51bb7
+20feffff8f4c
 20ff00d39093
 1001006e541a
 1002003a6309
-100300a6acd4
+10030016bc96
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/seeds/states.hex edit/tests/cases/seeds/states.hex
--- base/tests/cases/seeds/states.hex
+++ edit/tests/cases/seeds/states.hex
@@ -1,48 +1,48 @@
 0000000000000072
-000111b50000e132
-000019070001a6a2
-00002ef200001e6a
-0000000000000000
-0000326200000000
-0001347d00000186
-fffe266200000000
-ffffecdc00000000
-0001efe200000000
-00000000fffc2f72
-000000000001289a
-00000000fff9f277
-00000000ffff2e74
-0000000000032eca
-00000000fffd2b08
-ffff07d900002d94
-0000e44800000000
-ffff9de300000000
-fffe3d6b00000000
-0000b79900000000
-0002a13400000000
-fffa3a2700000000
-00000000fffec4f1
-00000000fffdd9b8
-00000000ffffb27a
-000000000001e23f
-00000000ffff3f2a
-fffc95c200011283
-00022d5900000000
-0000873500000000
-0004a3d300000000
-fffd1e0600000000
-0000e4a500000000
-00047d5600000000
-000000000001d3ea
-000000000000099e
-00000000000435e4
-0001000000017f67
+0001117f0000e489
+000019650001a121
+00002e5400001e64
+0000000000000000
+000036b100000000
+000133ae000001a5
+fffe27cf00000000
+ffffee3200000000
+0001ed9a00000000
+00000000fffc2d71
+0000000000012a57
+00000000fff9edd8
+00000000ffff301b
+0000000000033076
+00000000fffd2b61
+ffff048c00002ec4
+0000e59900000000
+ffff973600000000
+fffe3af600000000
+0000b8c300000000
+00029ecf00000000
+fffa38be00000000
+00000000fffec499
+00000000fffdd9d5
+00000000ffffb17a
+000000000001dfba
+00000000ffff3f92
+fffc93ef00010df3
+00022e5800000000
+0000877100000000
+0004a0da00000000
+fffd109600000000
+0000e4d700000000
+0004a70900000000
+000000000001d34c
+000000000000099f
+0000000000043658
+0001000000017ed9
 0000000000000000
-0000190700000000
-00002ef200001e6a
+0000196500000000
+00002e5400001e64
 0000000000000000
 0000000000000000
-0000000000000186
+00000000000001a5
 0000000000000000
 0000000000000000
 0000000000000000
@@ -75,41 +75,41 @@
 0000000000000000
 0000000000000000
 0001000100000000
-000009e100010650
-00011a21fffdbb40
-ffff72e80000970e
-00000062ffffff8d
-000157d4ffffff92
-fffb1a3f0000a497
-0000e5cd00000000
-000081e200000000
-ffff9e8c00000000
-0000000000000476
-00000000ffff14fc
-0000000000003c90
-00000000ffff8b92
-000000000000cb98
-0000000000008f65
-0002300ffffd3ad3
-ffff981400000000
-0001a62f00000000
-fffdbbae00000000
-0002794700000000
-ffffde3d00000000
-00004b4f00000000
-00000000fffe32d2
-00000000fffef559
-000000000001b9a8
-00000000ffff2a71
-00000000fffed05e
-0000abfcffffb2d4
-00019de100000000
-ffffc8aa00000000
-0000aae200000000
-fffeae8500000000
-0002164300000000
-fffe73ed00000000
-0000000000029dbc
-0000000000029eef
-00000000ffff7b2d
-00010002ffff12ef
+ffffbdc0000108bf
+00012d37fffc8ebf
+fffece32000089aa
+000000baffffff21
+0001de8cffffff81
+fffa481f0000e92b
+00018d1e00000000
+0000c96100000000
+ffff6d6d00000000
+00000000ffffdfa6
+00000000ffff4c34
+00000000ffffd7d5
+00000000ffffb632
+000000000000d550
+0000000000007e7c
+00022825fffd7e33
+000017a500000000
+000277e500000000
+fffddd1100000000
+000287e200000000
+ffffe5f100000000
+0000617500000000
+00000000fffe0814
+00000000fffe42a2
+00000000000161ad
+00000000fffe234c
+00000000fffddfca
+00023b0bffffa874
+0001902500000000
+ffffe25200000000
+0000abc200000000
+fffecdc200000000
+0002430000000000
+fffe72f300000000
+000000000002ceb5
+000000000002f468
+00000000ffff9ddc
+00010002fffdff1d
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/seeds/writes.hex edit/tests/cases/seeds/writes.hex
--- base/tests/cases/seeds/writes.hex
+++ edit/tests/cases/seeds/writes.hex
@@ -1,36 +1,36 @@
 00000000000000000023
-0000a028100300a6acd4
-0000a0f0100b000672fc
-0000a1b810130038d70e
-0000a280101b0290a368
-0000a348101f00fc1b00
-0000a41010270000d7e2
-0000a4d8102f002bc66c
-0000a5a010370042f5b4
-0000a668103f004ab5e6
-0000a73010470006a676
-0000a7f8104f00655baa
-0000a8c010530000bec6
-0000a988105b0044e85c
-0000aa501063005f270a
-0000ab18106b0044db18
-0000abe01073000203a0
-0000aca8107b026cbe5a
-0000ad70108302b46a0a
-0000ae381087010f5678
-0000af00108f00317faa
-0000afc8109700019080
-0000b090109f00365ef4
-0000b15810a700362a40
-0000b22010af000af54a
-0000b2e810b300752972
-0000b3b010bb06af37b4
-0000b47810c30032c77e
-0000b54010cb00191b72
-0000b60810d30715aa2c
-0000b6d010db0055be96
-0000b79810e3066595d0
-0000b86010e700f3b282
-0000b92810ef0040b1be
-0000b9f010f701f73ef8
-0000bab810ff10000000
+0000a02810030016bc96
+0000a0f0100b00058c66
+0000a1b81013005ea548
+0000a280101b02b95776
+0000a348101f00e61fc0
+0000a41010270001d6d6
+0000a4d8102f00015fe6
+0000a5a010370039a632
+0000a668103f004839fa
+0000a730104700086750
+0000a7f8104f0062252e
+0000a8c010530011eec6
+0000a988105b003f4db0
+0000aa50106300000a42
+0000ab18106b0046a0ce
+0000abe010730002b56a
+0000aca8107b0259ba88
+0000ad70108302ac0fe8
+0000ae3810870110896a
+0000af00108f0002d014
+0000afc810970015ed84
+0000b090109f00002d5e
+0000b15810a7000101fc
+0000b22010af0015398e
+0000b2e810b30000284c
+0000b3b010bb06242e5c
+0000b47810c30030b65a
+0000b54010cb001a431a
+0000b60810d307130290
+0000b6d010db00543c48
+0000b79810e30705c8ce
+0000b86010e700e531ac
+0000b92810ef0037d6bc
+0000b9f010f701dbc8d6
+0000bab810ff05fe788c
