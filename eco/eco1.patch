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
 
@@ -588,8 +598,8 @@
 s_value         in   48    S (4.5)
 done            out  1     pulse, at most 20 cycles after start
 bad             out  1     with done: S <= 0
-recip_x         out  24    with done: x
-recip_z         out  6     with done: z
+recip_x         out  24    with done: x, after the floor
+recip_z         out  6     with done: z, after the floor
 ==============  ===  ====  ==================================================
 
 11.5 costas_disc
@@ -1041,12 +1051,14 @@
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
@@ -771,12 +776,13 @@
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
@@ -784,7 +790,7 @@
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
 
@@ -608,6 +609,36 @@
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
@@ -850,7 +881,7 @@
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
@@ -92,7 +93,7 @@
 
 The resets and first_access runs use the faults case, and
 ``+case=`` names another. The runs take about 27 s together in Verilator at
-``LANES`` = 6, 11 s of it in the cases run, which ends at 7.5 ms of
+``LANES`` = 6, 11 s of it in the cases run, which ends at 7.6 ms of
 simulated time, close to the 8 ms watchdog.
 
 In the ring_reset run each write is read back after the reset, and the
diff -ruN -x .patched -x __pycache__ -x eco base/tb/kilsyth_vpll_tb.sv edit/tb/kilsyth_vpll_tb.sv
--- base/tb/kilsyth_vpll_tb.sv
+++ edit/tb/kilsyth_vpll_tb.sv
@@ -1950,7 +1950,7 @@
     case (test_name)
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
-49018265bf843bc000
-68018623d588fae700
+49018804c184b04d00
+68018bc2d78de74200
diff -ruN -x .patched -x __pycache__ -x eco base/tests/cases/exp_high/regs.hex edit/tests/cases/exp_high/regs.hex
--- base/tests/cases/exp_high/regs.hex
+++ edit/tests/cases/exp_high/regs.hex
@@ -11,13 +11,13 @@
 000d0000007c
 000e00000000
 000f00000000
-2024843bc000
-2025018265bf
-20260004a69a
+202484b04d00
+2025018804c1
+202600051b27
 20270182e4f7
-20a088fae700
-20a1018623d5
-20a2000006ab
+20a08de74200
+20a1018bc2d7
+20a20004f306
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
-fffe26f60005d507
-ffffc10500001d2b
-0000ff950001cfb9
-000083a8000012cb
-fffe69d70000a92d
-00000000ffff748e
+fffe6f9600047c12
+0003042d00054a86
+0003c3a6fffe8c91
+00000492000000a3
+fffe2137000005c7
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
@@ -22,15 +22,15 @@
 3d023ca464785b9a00
 4380000000fd63de00
 4c8000000098761900
-54962598a17a89d000
-6180000000a91bdf00
-6d80000000a4be9800
-7a800000007ede3400
-7d023d02f8b54b0600
-03802a34fffd724400
+5480000000ffa8d100
+6180000000401fdf00
+6d80000000839a9700
+7ab4081af97ede3400
+7d80000000b4fffe00
+0380e4d56eda8ceb00
 0c8000000098761900
-1495e1b156f02c5300
-2180000000a91bdf00
-2d80000000a4be9800
-3a800000007ede3400
-3d01903cc8f33c3a00
+1480000000ffa8d100
+2180000000401fdf00
+2d80000000839a9700
+3ab4bcd035204f1300
+3d80000000b4fffe00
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
-200cfd724400
-200d802a34ff
-200e80000e66
+200cda8ceb00
+200d80e4d56e
+200e80dd290d
 200fffff6fae
-20f4f33c3a00
-20f501903cc8
-20f60000ee3c
+20f4b4fffe00
+20f580000000
+20f680000000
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
@@ -113,11 +113,11 @@
 0000000000000000
 0000000000000000
 0000000200000000
-7fffffff80000000
-8000000080000000
 800000007fffffff
 7fffffff80000000
-800000007fffffff
+8000000080000000
+8000000080000000
+8000000080000000
 0000000080000000
 0000000000000000
 0000000000000000
@@ -128,7 +128,7 @@
 0000000000000000
 0000000000000000
 0000000000000000
-7fffffff00000000
+8000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
@@ -141,22 +141,23 @@
 0000000000000000
 0000000000000000
 0000000000000000
-0000000080000000
+000000007fffffff
+0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+8000000000000000
 0000000000000000
-7fffffff00000000
 0000000000000000
-0000000000004b08
 0201000300000000
-7fffffff80000000
-80d78b8180000000
-802a2a877fd62a7b
-7fd558a9802ac0e4
-80000e667f8f5215
-00000000802ac551
+80e5cc5e7f1a659c
+7e5911dc80e4bbcc
+820ef7d780e565c0
+80e565c0811106b9
+80dd290d810813a2
+0000000080e565c0
+0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
@@ -165,27 +166,26 @@
 0000000000000000
 0000000000000000
 0000000000000000
+00e565c000000000
 0000000000000000
-ffd51a7c00000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+00000000ff1a9a40
 0000000000000000
-00000000ffd53aaf
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+00000000ff167bea
 0000000000000000
-00000000002ac551
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+00e565c000000000
 0000000000000000
-ffd53aaf00000000
 0000000000000000
-000000000000dfd6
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
-40034f536f5260c700
-42ff4e80014ea3eb00
-44fe933cc194e47400
-460084db3986cd4f00
-470356297252c11200
-49034825ed49d44800
-4bfecc7764c7466c00
-4d00b1a37bb2244900
-4f033e716442195300
-5100b2ddc9b0405e00
-5300f53ef7f6e47300
-5403feb1ed0014dc00
-5603541d3056952800
-580186ac2e87a82500
-5a002c0a942bd39800
-5cfdac24ffad013000
-5efce555a7e9565200
-60fc756bba7121cc00
-610080d29a7fa77500
-63fd0b31fd095dae00
-65ffefa6d6ef2ec000
-6701d47a6ed6b95100
-69ffd44c2fd3ff0800
-6b01cac070cc8a4800
-6c02d7bf7dd3f63700
-6efc5846135abaa200
-70fca5e3f9a7c51000
-72025a42a16045c700
-7400bc9936bb98a200
-760377a29f79cd4a00
-7802f48f2ffa28c400
-79018d0478904aaa00
-7b003f0b4740b1cc00
-7d026b51ac70f01b00
-7f00d3b8a4d6ed6000
-00034fbef49cf5d300
-02ff4e41bd9d0f0100
-04fe93105f27e71100
-060084d0620ba4eb00
-0703562b85a92d3800
-090347786f90242f00
-0bfecd341695275000
-0d00b14590627de400
-0f033dc1f9806eba00
-1100b2557e6326e600
-1300f50b30e8b8c000
-1403ffc21801e30400
-160353bc33a94eea00
-180188163411f9a900
-1a002c8afe560bd300
-1cfdab740f5ae11c00
-1efce5cd0ecf04af00
-20fc75e33be7435800
-21008090e0feaae800
-23fd0ace8a132b4400
-25ffef77d7e0c98200
-2701d49fc4aada7300
-29ffd3e8b8a6b03d00
-2b01cb77329833e900
-2c02d792caacbad900
-2efc5832cdb4ca3600
-30fca5c0d94cf74900
-32025ad000bbd0e700
-3400bd910377e42c00
-3603777ac4f30e5300
-3802f5cd01ef063800
-39018d36831fed4300
-3b003f1f4582169700
-3d026b2a0cdb338b00
-3f00d4eac3ab312b00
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
+40034f532c52605300
+42ff4e7f784ea2b800
+44fe933c3f94e36b00
+460084db1d86cd1600
+470356294f52c0d000
+490348255f49d32800
+4bfecc778bc746bf00
+4d00b1a2f0b2232e00
+4f033e70d942183900
+5100b2dd63b03f9100
+5300f53e78f6e36b00
+5403feb1ee0014e100
+5603541ca95693ef00
+580186ac8f87a8eb00
+5a002c0a842bd3b600
+5cfdac247ead000500
+5efce55599e9569a00
+60fc756b8d7121ac00
+610080d24a7fa6e100
+63fd0b319e095ced00
+65ffefa696ef2e3200
+6701d47a5ad6b92900
+69ffd44bc8d3fe3800
+6b01cac095cc8a9300
+6c02d7bf56d3f5f200
+6efc5845ce5abbdf00
+70fca5e396a7c44800
+72025a42986045b300
+7400bc993ebb8eca00
+760377a23c79cc8200
+7802f48f82fa594700
+79018d042c904a0600
+7b003f0aeb40b11500
+7d026b514270ef3d00
+7f00d3b8d6d6f23600
+00034fa8cc9bde7300
+02ff4de0119d0bb000
+04fe92cbe527ad6f00
+060084d9850bb9ec00
+07035623a8a927ea00
+09034742fa9021d800
+0bfecd4ebb95066000
+0d00b10659623d9a00
+0f033d8d8980433400
+1100b23235630c5c00
+1300f4d398e8954f00
+1403ffbec701a77e00
+1603536192a9405d00
+180188532d132a6000
+1a002c711b56097d00
+1cfdab50bc5ade9d00
+1efce5b891cef78c00
+20fc75e123e7419200
+2100809b02feaed300
+23fd0ab7e012774300
+25ffef94dbe0c2b800
+2701d4a8d0aa09ca00
+29ffd3ce3ca5b0e100
+2b01cb9b20987c4000
+2c02d7ac52aeadf100
+2efc58437cb4ebc700
+30fca587624cb9e300
+32025ac6f9bbc8a000
+3400bd9d9977ef2400
+3603774351f2ea4800
+3802f60bafef9cdc00
+39018d1ef91fe92000
+3b003ef25882150c00
+3d026aee9edaf79900
+3f00d50c39aa438800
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
-20009cf5d300
-2001034fbef4
-2002fffb419d
+20009bde7300
+2001034fa8cc
+2002fffa2af4
 2003034f27d2
-20fcab312b00
-20fd00d4eac3
-20fe00008b27
+20fcaa438800
+20fd00d50c39
+20feffff987c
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
-00001e6a00001907
-0000190700002ef2
-00002ef200001e6a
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
+00001e6400001965
+0000196500002e54
+00002e5400001e64
 0000000000000000
-0000018600000000
-0000000000000186
+000001a500000000
+00000000000001a5
 0000000000000000
 0000000000000000
 0000000000000000
@@ -75,41 +75,41 @@
 0000000000000000
 0000000000000000
 0001000100000000
-00000f2000010a78
-000110ddfffdc0fe
-ffff624a00008b62
-00000069ffffff82
-00015a7bffffff93
-fffb1b5d0000a353
-0000e87f00000000
-000083a100000000
-ffff9cce00000000
-00000000000003f0
-00000000ffff14a3
-0000000000003c4c
-00000000ffff8c8a
-000000000000cb24
-0000000000008e94
-00023209fffd3bd7
-ffff9a2100000000
-0001a5f900000000
-fffdbd1f00000000
-0002781a00000000
-ffffdf7700000000
-00004b8500000000
-00000000fffe30b3
-00000000fffef435
-000000000001b706
-00000000ffff294d
-00000000fffecf61
-0000a8e6ffffb1fe
-00019bda00000000
-ffffca2d00000000
-0000abf200000000
-fffeaf5800000000
-0002177f00000000
-fffe734f00000000
-0000000000029e3e
-000000000002a039
-00000000ffff7ca1
-00010002ffff1362
+ffffc2f200010ce3
+000123bafffc93e0
+fffebd8300007e02
+000000c2ffffff17
+0001e181ffffff83
+fffa493b0000e809
+00018ff200000000
+0000cb2f00000000
+ffff6ba300000000
+00000000ffffdf12
+00000000ffff4bc4
+00000000ffffd772
+00000000ffffb726
+000000000000d4d5
+0000000000007d9c
+00022a26fffd7f35
+000019cd00000000
+000277c300000000
+fffdde8e00000000
+0002869500000000
+ffffe73000000000
+000061a200000000
+00000000fffe05cc
+00000000fffe418b
+0000000000015ec1
+00000000fffe2229
+00000000fffddee5
+00023849ffffa789
+00018e0300000000
+ffffe3d500000000
+0000accb00000000
+fffece9200000000
+0002444500000000
+fffe723c00000000
+000000000002cf36
+000000000002f5b7
+00000000ffff9f53
+00010002fffdff9c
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
