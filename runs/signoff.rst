.. ======================================================================
.. signoff.rst  Sign-off runs of the routed design
.. ======================================================================

=============
Sign-off Runs
=============

1. First Whole Run (run signoff-full1)
======================================

The first whole run of the sign-off command, in both modes, was made on
the layout of run route-main. Setup and hold passed at every corner, as
did the crossings, placement, macros, grid, routing, power, coverage and
mutants. Static IR drop with the feed points at the met5 strap ends was
1.32% on ``vccd1`` and 1.33% on ``vssd1`` (23.8 and 24.0 mV), an estimate
with 6 mW in each SRAM. The misses and their causes follow.

.. code-block:: text

   OPEN  electrical  fail slew/func/ss_100C_1v60: 474 pins over; worst rebuffer23367/A 4.991 ns
   OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: nav_state_ready
   OPEN  antenna     fail nets: 12 nets break an antenna rule: ring_in_data[3] on met4 at rebuffer4/A
                     (ratio 2835.47, at most 2773.88)
   OPEN  clocks      fail slew/func/tt_025C_1v80: 405.21 ps (at most 150); 582 of 15871 pins over
   OPEN  exceptions  fail reasons: set_max_delay at flow/constraints/common.sdc:101
   OPEN  lvs         fail opens: vccd1 is in 923 pieces, the smallest with FILLER_112_4843/VPB
   OPEN  rtl         fail registers: 260 of 16014 registers' next states differ from the RTL
   OPEN  gatesim     fail final/test=resets: link active in reset or before CTRL.RUN

The causes and fixes are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Cause
     - Fix
   * - electrical
     - Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the flow's timer carried no slew on their nets and the scan enable tree was never buffered. One input port drove logic directly.
     - Slew and load repair runs with the test pins free at placement and global route, and each input port that drives logic gets a buffer that repair keeps.
   * - antenna
     - The kit's cell LEF, which the flow reads, gives the diode a gate area, which lowers every ratio. The flow platform's LEF that sign-off reads does not.
     - After the routed repair, the routed DEF is checked by OpenROAD on the platform's views, and each failing pin gets two diodes, for up to three rounds.
   * - clocks
     - Each SRAM clock pin was joined to a register leaf whose net then reached across the macro.
     - Each SRAM clock pin gets a copy of the leaf's buffer beside it, and the leaves aim at 0.24 ns at the slow corner.
   * - exceptions
     - Two reset exceptions had lost their reason when they moved into the func branch.
     - A reason beside each.
   * - lvs
     - The 12-site decap of the ef library is a black box to the extraction, so it cut the rows' n-well.
     - The fill uses the fd library's decaps only.
   * - rtl
     - Synthesis names three bits of each lane's unpacked partial sums by element and bit, and the check paired them with no RTL register.
     - Listing the bits under ``[[retimed]]`` was tried in run signoff-full2, where the random cycles never reached the lanes and the check ended in an error. The entry was taken out and the miss is listed. The final netlist is proved equal to the RTL by ``make equiv-final``.
   * - gatesim
     - The bench releases ``rst_n`` in shift with ``scan_en`` high, so the netlist shifts its chains for four ``ring_clk`` cycles and the links carry scan data.
     - The interface specification now states that a reset must be released with ``scan_en`` low. The bench is unchanged, and the miss is listed.

The design rule check of this run was still running after two hours when
the run was stopped for the next layout, so it gave no result.

2. Run on the Final Layout (run signoff-full2)
==============================================

The second whole run, with ``--record``, was made on the layout of run
route-final. Every check of the first run's table passes now except
those below. Clock-pin slew, LVS, the exceptions and the port buffers
pass. Static IR drop is 1.32% and 1.33% again.

.. code-block:: text

   OPEN  antenna     fail nets: 1 nets break an antenna rule: _011642_ on met4 at
                     u_cov_array.g_bank[5].u_cov_bank.u_sram.u_macro/csb0 (ratio 5547.20, at most 4247.24)
   OPEN  electrical  fail slew/func/ss_100C_1v60: 135 pins over; worst antbuf63365/A 3.121 ns
   OPEN  slack       fail setup/func/ss_100C_1v60: -0.21409 ns, u_cov_array.read_clear_q$_DFF_P_/Q to
                     u_cov_array.u_cov_colstore.lane_words[111]$_DFF_P_/D; 9 of 32240 endpoints miss
   OPEN  gatesim     fail final/test=resets: link active in reset or before CTRL.RUN
   OPEN  rtl         error run: nothing behind [[retimed]] changed in the random cycles

The first run's figures are compared with the second's below.

=========================  ==============  ==============
Figure                     signoff-full1   signoff-full2
=========================  ==============  ==============
Worst setup, ns            >= 0            -0.214
Hold                       passes          passes
Slew, pins over at ss      474             135
Clock pins over 150 ps     582             0
Antenna nets               12              1
LVS                        923 pieces      passes
IR drop, vccd1             1.32%           1.32%
=========================  ==============  ==============

The setup miss lies on paths that the flow's extraction reads about
0.2 ns faster than sign-off's, behind the antenna buffers that the routed
repair added. The remaining slew misses are nets that the global router
led round the macros, which the routed repair could not buffer without
losing more timing than it gained.

The design rule check of this run found 7 npc.2 markers (minimum npc
spacing, 0.27 um), the first at (131.64, 512.98) um, where tie cells abut
other cells. The die-area and aspect goals pass, and the run wrote the
record file ``runs/signoff.csv``.

3. Run on the Extracted Layout (run signoff-rcx)
================================================

The third whole run was made on the layout of run route-rcx (commit
34ecd3c), without ``--record``. It took 77 minutes on eight threads.
Setup now passes at every corner in both modes (+0.042 ns at
ss_100C_1v60), as does the antenna check: the flow's timing on OpenROAD's
extraction and the diodes sized to each pin's excess closed the two items
of signoff-full2. The record check failed only because the recorded
setup figure was still signoff-full2's. The misses that remain:

.. code-block:: text

   OPEN  electrical  fail slew/func/ss_100C_1v60: 125 pins over; worst antbuf63365/A 3.121 ns (at most 0.75)
   OPEN  electrical  fail capacitance/func/ss_100C_1v60: 17 pins over; worst rebuffer28183/Y 557.9 fF
                     (at most 360.7)
   OPEN  drc         fail rule/npc.2: 7 of 'npc.2 : min. npc spacing ... 0.27um' at (131.64, 512.98) ...
   OPEN  rtl         fail registers: 260 of 16014 registers' next states differ from the RTL
   OPEN  gatesim     fail final/test=resets: link active in reset or before CTRL.RUN

The seven npc.2 markers stand where they stood in signoff-full2, and the
layout there shows no tie cell: each marker lies at the left edge of an
``and2_0``, beside an ``o21ai_0`` (five markers) or a
``clkbuf_1``. ``and2_0`` now keeps a free site on each side in every
legalization, as tie cells do. The rtl check named the registers that it
could not pair: ``partial_q[124]`` to ``[126]`` of each lane in the RTL
and ``partial_q[0][12]`` to ``[14]`` in the netlist, three bits of the
lane multiplier's unpacked partial-sum array. The array is now three
named registers (``partial0_q`` to ``partial2_q`` in ``rtl/cov_lane.sv``),
whose names read the same in both. The slew and load misses are the
detoured nets of section 6 of ``routing.rst``.

4. Run on the Channel Layout (run signoff-chan90)
=================================================

The fourth whole run, with ``--record``, was made on the layout of run
route-chan90 (commit 426dde5) and took 86 minutes on eight threads. 26
checks pass. Setup passes at every corner in both modes (+0.014 ns at
ss_100C_1v60) and hold with +0.109 ns. The rtl check now pairs every
register, and passes; 404 of its 48,496 compare points, in the NCO command
unit's partial products, rest on 20,000 random cycles rather than on a
proof. The design rule check passes: the seven npc.2 markers are gone
with the ``and2_0`` padding. Antennas, IR drop (1.28% on ``vccd1``,
1.27% on ``vssd1``), LVS and the record pass. The misses:

.. code-block:: text

   OPEN  electrical  fail slew/func/ss_100C_1v60: 15 pins over; worst
                     u_cov_array.g_bank[1].u_cov_bank.u_sram.u_macro_clk1_buffer/A 0.9249 ns (at most 0.75)
   FAIL  clocks      fail port_skew/func/ss_100C_1v60/clk: 0.77735 ns (at most 0.5),
                     u_cov_array.g_bank[1].u_cov_bank.write_data_q[27]$_DFF_P_/CLK at 7.326, mean 6.549;
                     2 of 329 port registers over
   OPEN  gatesim     fail final/test=resets: BENCH FAIL 17 errors in test resets

Thirteen of the fifteen slew pins lie on one clock branch net: the
``clkbuf_16`` ``clkbuf_13_2__f_clk_root42800`` drives eight leaf buffers
and the SRAM clock buffers of both ports of banks 1 and 2, round the two
banks, and its far end reaches 0.925 ns. The other two are the net from
``rebuffer22562`` (an ``inv_2``) to ``rebuffer22556`` (0.818 ns), which
the flow's extraction reads under the limit. The same clock branch takes
the clock late to the first flop of scan chain 3 and the last of chain
2 (bank 1's ``write_data_q[27]`` and ``[25]``), which the scan ports make
port registers: hence the port skew. The clocks item was not listed
when the run was made, so it reads FAIL; it is now listed. A run of
the three checks alone on the same layout with the committed pending list
(``--only clocks,electrical,gatesim``, commit 5fa8343) read all three as
OPEN, with the same figures. Splitting that branch in the clock tree is
the next layout change.

=========================  ==============  ==============  ==============
Figure                     signoff-full2   signoff-rcx     signoff-chan90
=========================  ==============  ==============  ==============
Worst setup, ns            -0.214          +0.042          +0.014
Slew, pins over at ss      135             125             15
Load, pins over at ss      17              17              0
Antenna nets               1               0               0
npc.2 markers              7               7               0
RTL registers unproved     260             260             0
Port skew, ns              passes          passes          0.777
IR drop, vccd1             1.32%           1.32%           1.28%
=========================  ==============  ==============  ==============

5. Run on the Centred Reset Layout (run signoff-centre)
=======================================================

The fifth whole run, with ``--record``, was made on the layout of run
route-centre (commit fa99798, ``routing.rst`` section 7) and took 82
minutes on eight threads. Before it, the same command with ``--only
clocks,electrical,slack`` on the layout of run route-branch (commit
cc6974a, run signoff-branch) had passed electrical and clocks and failed
setup by 0.489 ns on the reset tree alone.

28 checks pass, and the only open item is gatesim, listed in
``signoff/pending``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  gatesim      23 of 24 items passed
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL 9 errors in test resets
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: gatesim

The gatesim errors all fall between 960.9 and 961.0 us of the resets run,
in the four ``ring_clk`` cycles after the main reset in shift mode, where
the bench still holds ``scan_en`` high and the chains shift scan data onto
the link outputs. The cause is the one listed since run signoff-full2.
The rtl check passes with 407 of its 48,496 compare points, all in the
NCO command unit's partial products, resting on 20,000 random cycles.
The mutant check passes (26 of 30 and 19 of 20), with five survivors
listed in the testbench's README.

Timing paths that touch the SRAMs rest on their typical-only views, so
the slack and the SRAMs' share of power and IR drop are estimates.

=========================  ==============  ==============  ==============
Figure                     signoff-chan90  signoff-branch  signoff-centre
=========================  ==============  ==============  ==============
Worst setup, ns            +0.014          -0.489          +0.140
Worst hold, ns             +0.109          +0.106          +0.150
Slew, pins over at ss      15              0               0
Worst slew at ss, ns       0.925           0.640           0.549
Port skew at ss, ns        0.777           0.228           0.151
IR drop, vccd1             1.28%           --              1.33%
IR drop, vssd1             1.27%           --              1.32%
Power at tt, mW            249.5           --              248.3
=========================  ==============  ==============  ==============

6. Bench Checks after the Ring Reset Test (run signoff-bench)
=============================================================

The mutant check of signoff-centre left mutant 22 alive: the ring reset
synchronizer's first stage never reset, so that the ring node leaves a
later ring reset one edge early. The first_access run now sends a header
in the last ``ring_clk`` cycle of a minimum ring reset, for two release
phases, and requires that the packet be dropped. At commit 8dd9748,
``--only bench,coverage,mutants`` passed on eight threads, and mutant 22 was
caught by that run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

A run of ``--only gatesim`` at the same commit (8dd9748) read gatesim as OPEN
with the same 9 errors in the resets run, and the first_access run passed
on the final netlist. The remaining survivors are listed with their
reasons in the testbench's README.

7. Run on the 5.99 mm2 Die (run signoff-m1)
===========================================

Run signoff-m1 is the whole sign-off on the final layout of run
route-m1 (commit 63fe7a5, the RTL with the INS deadline, R and Q
exponent and block exponent changes), with ``--record`` and eight
threads. It took 67 minutes, most of it in DRC.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 669 s
         fail slew/func/ss_100C_1v60: 19 pins over; worst rebuffer20076/A 1.066 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed, 2644 s
         fail slew/func/tt_025C_1v80: 549.29 ps (at most 150), u_costas.y_pipe[10][3]$_DFF_P_/CLK; 20 of 15894 pins over
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL kilsyth_vpll (not signed off): 26 passed; failed: clocks, electrical; open: goals

The 19 slew misses lie on six nets, each with 1.6 to 2.3 mm of wire,
among them two clock nets. One is the leaf below the CORDIC gate that
clocks the 20 registers of pipeline stage 10, which the placer spread up
to 2 mm apart, and that leaf also sets the clock slew miss at the typical
corner. The route stage's last repair resizes drivers only, and these
drivers were already the strongest of their family. Every other check
passed, among them gatesim on all 24 items (the resets run included),
slack, antenna, DRC, LVS, the RTL proof and the IR drop.

=========================  ==============  ==============
Figure                     signoff-centre  signoff-m1
=========================  ==============  ==============
Die, mm2                   6.68            5.99
Worst setup, ns            +0.140          +0.139
Worst hold, ns             +0.150          +0.117
Slew, pins over at ss      0               19
Port skew at ss, ns        0.151           0.480
IR drop, vssd1             1.32%           1.19%
Power at tt, mW            248.3           250.0
Mutants, all and control   90%, 95%        97%, 90%
Coverage, lines, branches  99.7%, 99.3%    99.6%, 99.3%
=========================  ==============  ==============

Timing paths that touch the SRAMs rest on their typical-only views, so
the slack and the SRAMs' share of power and IR drop are estimates.

8. Runs on Layout N (runs record-n1, release-n1)
================================================

Layout N is the base after the close stage of run close-n1f. A first
whole run on its earlier close stage (run signoff-base-n1, commit
9473719, no record) failed slack alone: setup at -0.234 ns on lane 3's
partial product registers, the path that ``close.rst`` (section 6)
describes. It also showed that the electrical and clock classes now pass,
so their pending rows failed and were removed.

Run record-n1 wrote the record with ``--record --only`` on the checks
that give the main figures, at commit db0110c. Run release-n1 then ran
``signoff run --release`` whole at commit 78ca255 with that record (both
committed in 081aec0), on eight threads, in 46 minutes. Its summary reads as follows.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 432 s
   PASS  slack        48 of 48 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  lvs          11 of 11 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2717 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 5.9907e+06 (at most 5.42e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kilsyth_vpll (not signed off): 29 passed; failed: goals

Every class passes but the goals, where the die of 5.99 mm2 misses the
5.42 mm2 of the 54% outline. A release counts an open item as failed, so
the listed die miss gives the verdict.

=========================  ==============  ==============
Figure                     signoff-m1      release-n1
=========================  ==============  ==============
Worst setup, ns            +0.139          +0.062
Worst hold, ns             +0.117          +0.120
Slew, pins over at ss      19              0
Clock slew at tt           549 ps          within 150 ps
IR drop, vccd1, vssd1      1.17%, 1.19%    1.15%, 1.16%
Power at tt, mW            250.0           246.9
Mutants, all and control   97%, 90%        97%, 90%
Wire length, m             7.18            7.00
=========================  ==============  ==============

The RTL proof again rests 397 of its 48,565 compare points, in the NCO
command unit's partial products, on 20,000 random cycles. Mutants 17,
104 and 106 survive the sign-off's own draw. Their proofs stand in
``tb/proofs`` and are listed in ``tb/README.rst``. Timing paths that touch
the SRAMs rest on their typical-only views, so the slack and the SRAMs'
share of power and IR drop are estimates.

9. Release Runs of the Late Revisions (runs eco1-release-n1, eco1-release-n2, eco2-release-n1)
==============================================================================================

Each revision's configuration ran in its patched tree, first with
``--record --only`` on the checks that give the main figures (runs
eco1-record-n1 and eco2-record-n1), then whole with ``--release`` at eight
threads. Run eco1-release-n1 took 47 minutes. Its summary reads as
follows.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 441 s
   PASS  frozen       5 of 5 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2820 s
   FAIL  goals        4 of 5 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL kilsyth_vpll_eco1 (not signed off): 28 passed; failed: goals, record

Goals fail on the base's die, which the revision keeps and the pending
list names. Record failed because the recording run had left out the
goals check, which gives the die's aspect. A run with ``--record --only
placement,goals`` on each revision wrote it (runs eco1-aspect-n1 and
eco2-aspect-n1) before eco2's release run started, so eco1's release run
was not made again with it. Every other check of eco1 passed, frozen
among them (no existing cell moved, macros and clock tree kept).

Run eco2-release-n1 took 53 minutes, with the die aspect recorded. Every
check passed but goals, which fail on the base's die alone, as in the
base's own release run.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 473 s
   PASS  frozen       5 of 5 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 3076 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail die_area_um2: 5.9907e+06 (at most 5.42e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kilsyth_vpll_eco2 (not signed off): 29 passed; failed: goals

With the die aspect in the record, eco1's release run was made again on
the same layout and patched tree (run eco1-release-n2, 47 minutes at
eight threads). Every check passed but goals, which fail on the base's
die alone, as in the base's and eco2's release runs.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 773 s
   PASS  gatesim      24 of 24 items passed, 1962 s
   PASS  lvs          11 of 11 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2835 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail die_area_um2: 5.9907e+06 (at most 5.42e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kilsyth_vpll_eco1 (not signed off): 29 passed; failed: goals

The slack of both revisions rests on the SRAMs' typical-only views and is
an estimate.

10. The Whole Sign-off from a Clean Checkout (runs signoff-whole-n1, views-clean-n1)
=====================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 1d07767 with an
empty build folder, with the layout stages at their fixed four threads
(run signoff-whole-n1, 11,034 s). It synthesized the RTL, laid out the
base to GDS, ran the sign-off command on it, ran every own check, then
built ``eco1`` and ``eco2`` on their predecessors' routed databases and
signed off and checked each. The base's figures came out as in run
release-n1, and each revision's as in its release run.

.. code-block:: text

   SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: goals
   SIGNOFF OPEN kilsyth_vpll_eco1 (not signed off): 29 passed; open: goals
   SIGNOFF OPEN kilsyth_vpll_eco2 (not signed off): 29 passed; open: goals
   signoff: failed:  floorplan-check clock-check
   make signoff rc=2 11034 s

=========================  ===============  ===============  ===============
Figure                     base             eco1             eco2
=========================  ===============  ===============  ===============
Setup, hold (ns)           +0.062, +0.120   +0.072, +0.120   +0.073, +0.120
Power (mW)                 246.94           247              247.05
Moved cells                --               0 (at most 400)  0 (at most 400)
Scan shift                 pass             pass             pass
Final netlist proved       EQUIVALENT       EQUIVALENT       EQUIVALENT
=========================  ===============  ===============  ===============

Every own check of the base passed (xcheck, scan-shift, route-check,
eco-margin, feed-check, equiv-final) but the two listed in
``signoff/pending``: floorplan-check (starting utilization 41.2% and the
macro spacing) and clock-check (latency and skew of ``clk``). The
verdicts are OPEN, not FAIL, because without ``--release`` the listed die
goal counts as open. The lock check was not applicable, since the clone
stands where no lock folder lies beside it.

``make views-base views-eco1 views-eco2 THREADS=8`` then built the
hand-off views of all three revisions in the same clone and read each
back (run views-clean-n1, 162 s): 17 views each. Each corner's timing
models are written in a router session with that corner alone loaded;
the fast models' clock-to-output was compared with the slow ones' in the
base (``corr_cmd_valid``: 3.29 against 8.99 ns at the smallest load), so
the fast view does not carry the slow delays.

11. The Layout with the Own Clock Tree (runs signoff-t3v, eco1-t3v, eco2-t3v)
=============================================================================

The layout of run close-t3v (commits d77179a to b4efa72 of the flow,
``runs/clock_tree.rst`` section 10) was taken to GDS in a development
build and signed off stage by stage, not by one ``make signoff``: the
sign-off command on the base with ``--record`` on eight threads (run
signoff-t3v, 2,653 s), the own checks, then ``make eco1`` and ``make
eco2`` on it, ``make eco1-frozen`` and ``make eco2-frozen``, whose lists
changed with the base's routed repair and are committed, and the sign-off
command on each revision in its patched tree with ``--record`` on four
threads each (runs signoff-t3v-eco1 and signoff-t3v-eco2), with the
revisions' own checks. The lock check was not applicable in that build,
which stands where no lock folder lies beside it; CI runs it on the
repository.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        48 of 48 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 1334 s
   PASS  lvs          11 of 11 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  gatesim      24 of 24 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 2653 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kilsyth_vpll (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, rebuilt, levels, faults, record

The clock pins' slew at tt_025C_1v80 is at most 131 ps against 150 ps
(``u_sequencer.gain_rd_addr_q[6]``), and the registers on port paths lie
within 0.233 ns of the mean clock arrival at ss against 0.5 ns. The IR
drop is 1.15% on ``vccd1`` and 1.16% on ``vssd1`` (estimates, 6 mW a
SRAM), as before.

Own checks of the base on the final layout: ``make clock-check`` passes
at both corners, ``make equiv-final`` is EQUIVALENT, and route-check,
eco-margin (4.592 ns least, 227 of 227 sequencer leaves ungated),
feed-check, xcheck and scan-shift pass. ``make floorplan-check`` passes
36 of its 37 rules, the macro spacing among them, and fails the listed
starting utilization alone (41.2%).

``make eco1`` and ``make eco2`` patched the revisions into the new base
and its ``eco1`` layout with no existing cell moved (runs eco1-t3v and
eco2-t3v: 39 gates, and 23 cells of the routed repair; 57 gates and 2
flops, and 43 cells), setup +0.181 and +0.183 ns and hold +0.096 ns at
their route stages. ``make eco1-check``, ``eco2-check``, both scan shift
simulations and both proofs of the final netlists (EQUIVALENT) pass. The
frozen lists name cells of the routed repair around the patched logic,
whose names changed with the base, so ``make eco1-frozen`` and ``make
eco2-frozen`` were run again and their lists committed.

=========================  ===============  ===============  ===============
Figure                     base             eco1             eco2
=========================  ===============  ===============  ===============
Setup, hold (ns)           +0.112, +0.101   +0.113, +0.101   +0.115, +0.101
Power (mW)                 256.83           256.83           256.87
Checks passing             27               28               28
Verdict                    OPEN (goals)     OPEN (goals)     OPEN (goals)
=========================  ===============  ===============  ===============

The power is 10 mW above layout N's 246.9 mW, the cost of the own
tree's repeater, feeds, pads and buffers (an estimate: the SRAMs' power
is what their views and the configuration state). The first sign-off
run of ``eco2`` was stopped by the kernel for want of memory, with the
three revisions' runs and a layout at work side by side (13.5 GB in its
own process); it was run again alone on twelve threads.

12. Own Checks on Faulty Inputs (runs checks-f1, ci-f1, reports-f1)
===================================================================

Two own checks could pass without measuring. ``make floorplan-check``
gave one exit status for all its sub-checks, and ``signoff/pending``
listed it for the starting utilization, so CI took any failure of it as
OPEN. The close stage wrote ``router_violations`` from a ``drc.rpt``
that only its own reroutes write, as 0 where it rerouted nothing, and
the route stage's count was read by no target. The starting utilization
is now ``make utilization-check`` with a pending row of its own, and
floorplan-check carries none. The close stage's ``checks.rpt`` holds
``route_violations`` and ``reroute_violations`` (README section 2), and
CI takes a listed check as OPEN only with its ``NAME: MISS`` line.

No layout was run for these checks. Each was run by its make target on
small inputs made in a scratch folder of the build (run checks-f1): a
DEF with the block's die, 13 macros, ports and 17 scan chains of three
flops that passes floorplan-check, three copies of it with one fault
each, ``floorplan.json`` files and close-stage ``checks.rpt`` files. The
layout folder was given as ``LAYOUT_DIR`` and the stage database as old
(``make -o``), so that no stage ran. The deciding line that each run
printed is given below, with runs of spaces shortened and long lines cut.

.. code-block:: text

   make floorplan-check   good DEF          floorplan-check: PASS
                          corr_cmd_3 east   FAIL pins east      1 on the east edge, 0 inside
                          q_5_1 on met5     FAIL signal wires   no signal wire above met4: met5
                          chain 5 short     FAIL chain cover    50 of 51 scan flops on a chain
   make utilization-check 41.2%             utilization-check: MISS, starting utilization 41.2% ...
                          54.1%             utilization-check: PASS, starting utilization 54.1% ...
                          no figure         utilization-check: FAIL, no starting utilization in ...
   make route-check       all zero          route-check: PASS
                          route stage 3     route_violations   3  FAIL
                          reroute 2         reroute_violations 2  FAIL
                          count left out    route_violations   -  FAIL (not in the report, so not measured)
                          old format        router_violations  0.0  FAIL (unknown figure)
                          no report         route-check: FAIL, [Errno 2] No such file or directory

``make ci`` was then run with the flow's steps replaced by stand-ins and
the three checks on the same inputs (run ci-f1), at this commit and at
commit f62a014, before the change. The table below compares the CI
verdicts.

==========================================  =====================  =====================
Input                                       Before (f62a014)       After
==========================================  =====================  =====================
Port on the east edge                       OPEN, CI passes        floorplan-check fails
Signal wire on met5                         OPEN, CI passes        floorplan-check fails
Flop off every chain                        OPEN, CI passes        floorplan-check fails
Route stage left 3, no close reroute        route-check passes     route-check fails
Utilization 41.2%, as listed                OPEN, CI passes        OPEN, CI passes
``floorplan.json`` missing                  OPEN, CI passes        both checks fail
Utilization 54.1%                           --                     fails, row to remove
==========================================  =====================  =====================

The new report lines of ``flow/route.tcl`` and ``flow/close.tcl`` were
run in the router on a small routed design, the gcd example of the open
flow scripts for sky130hd (run reports-f1). A stale ``checks.rpt`` and
``drc.rpt`` were deleted at the stage's start, a route stage count of 3
in ``route/reports/checks.rpt`` came through as ``route_violations 3``,
and a missing, garbled or absent count left the line out. After one
reroute the router's count and its ``drc.rpt`` agreed on 0. A count that
disagrees with ``drc.rpt`` was not produced, since the small design
routed clean. The block's own figures under the new counts stand until
the layout is run again. The stand-in test of ``make ci``
(``tests/ci/check_ci.sh``) passes its 11 cases, where 3 of 8 had failed
since clock-check left the pending list.

13. The Layout of the Mended RTL (runs signoff-w2, eco1-w2, eco2-w2)
====================================================================

The mended RTL (``runs/command_step.rst``) was laid out again from the
floorplan (run close-w2, flow of commit 56601b9) and taken to GDS in a
development build, then signed off stage by stage as in section 11: the
sign-off command on the base with ``--record`` on eight threads (run
signoff-w2, 2,509 s), the own checks, ``make eco1`` and ``make eco2``,
their frozen lists made again, and the sign-off command on each revision
in its patched tree with ``--record`` (runs signoff-w2-eco1 and
signoff-w2-eco2). The lock check passed in the base's run, where the
lock folder was reachable, and was not applicable in the patched trees.
The first run of ``eco1`` was stopped by the kernel for want of memory,
while a stray flow run in a scratch folder took memory beside the two
revisions' runs, and was made again.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 364 s
   PASS  slack        48 of 48 items passed, 369 s
   PASS  clocks       16 of 16 items passed, 699 s
   PASS  lvs          11 of 11 items passed, 1577 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  gatesim      24 of 24 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 2509 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: goals; not
   applicable: frozen, rebuilt, levels, faults, record

The clock pins' slew at tt_025C_1v80 is at most 131 ps, and the IR drop
at most 1.16% (20.95 mV, an estimate with 6 mW a SRAM). The sign-off RTL
proof rests 403 of its 48,562 compare points on 20,000 random cycles, as
in earlier runs.

Own checks of the base on the final layout: route-check, floorplan-check
(36 of 36), eco-margin (3.730 ns least, 237 of 237 sequencer leaves
ungated), feed-check, xcheck, scan-shift and equiv-final (EQUIVALENT)
pass. utilization-check gives its listed miss (41.0%), and clock-check
misses at both corners (5.000 to 6.245 ns, skew 1.244 ns at ss; skew
0.582 ns at ff), as ``runs/command_step.rst`` section 3 explains.

``make eco1`` and ``make eco2`` patched the revisions in with no existing
cell moved (40 gates and 279 cells of the routed repair; 53 gates, 2
flops and 75 cells), with setup +0.028 and +0.031 ns and hold +0.101 ns
at their route stages. The routed repair is larger than on the layout of
section 11 (23 and 43 cells), because the base now closes with +0.057 ns
against +0.121 ns. ``make eco1-check``, ``eco2-check``, both scan shift
simulations and both proofs of the final netlists (EQUIVALENT) pass. The
17 hand-off views of each revision were written and read back (run
views-w2, ``make views-base views-eco1 views-eco2``, 253 s on four
threads).

=========================  ===============  ===============  ===============
Figure                     base             eco1             eco2
=========================  ===============  ===============  ===============
Setup, hold (ns)           +0.058, +0.101   +0.029, +0.101   +0.098, +0.101
Power (mW)                 258.33           258.40           258.45
Checks passing             28               28               28
Verdict                    OPEN (goals)     OPEN (goals)     OPEN (goals)
=========================  ===============  ===============  ===============

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates.

14. The Layout of the Reworked Clock Tree (runs signoff-x1, eco1-x1, eco2-x1)
=============================================================================

The flow of commit 26d6823, with the clock tree of ``runs/clock_tree.rst``
section 11 and the fill of ``flow/fill.tcl``, laid the mended netlist out
again from the floorplan (runs floorplan-x1 to close-x1, four threads) and
took it to GDS in a development build. The sign-off command ran on the
base with ``--record`` on seven threads (run signoff-x1). Its summary
reads as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 600 s
   PASS  slack        48 of 48 items passed, 612 s
   PASS  clocks       16 of 16 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 2111 s
   PASS  lvs          11 of 11 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  gatesim      24 of 24 items passed, 3410 s
   PASS  mutants      2 of 2 items passed, 3526 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Own checks of the base on the final layout: route-check, floorplan-check
(36 of 36, the east bank rows at 62.2%), eco-margin (4.543 ns least, 223
of 223 sequencer leaves ungated), feed-check, xcheck, scan-shift and
equiv-final (no difference found) pass. utilization-check gives its
listed miss (41.0%), and clock-check misses at both corners (skew 1.064
ns at ss, 0.438 ns at ff), as listed in ``signoff/pending``.

``make eco1`` and ``make eco2`` patched the revisions in with no existing
cell moved (40 gates and 211 cells of the routed repair; 53 gates, 2
flops and 46 cells), with setup +0.081 and +0.080 ns and hold +0.090 ns
at their route stages. Their frozen lists were made again, and
``make eco1-check``, ``eco2-check``, both scan shift simulations and both
proofs of the final netlists (EQUIVALENT) pass. The 17 hand-off views of
each revision were written and read back (run views-x1,
``make views-base views-eco1 views-eco2``).

Not run to its end: the sign-off command on the revisions. A run on
``eco1`` (two threads, beside the base's run) had passed 6 classes (design, size, structure, crossings, equiv, frozen)
when the run was stopped, and none was started on ``eco2``. Timing, power
and IR drop rest on the SRAMs' typical-only views and are estimates.


15. The Mended Close Stage (runs signoff-y1, eco1-y1, eco2-y1)
==============================================================

The close stage of commit bce20ca (``runs/clock_tree.rst`` section 12)
ran again on the route stage's database of run route-x1, and the final
stage and GDS followed (run close-y1, four threads). The sign-off command
ran on the base with ``--record`` on seven threads (run signoff-y1), and
then on each revision in its patched tree, one run at a time, on seven
threads (runs signoff-y1-eco1 and signoff-y1-eco2). The base's summary
reads as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  electrical   19 of 19 items passed, 570 s
   PASS  slack        48 of 48 items passed, 576 s
   PASS  clocks       16 of 16 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  lvs          11 of 11 items passed, 2143 s
   PASS  drc          3 of 3 items passed, 2993 s
   PASS  gatesim      24 of 24 items passed, 3099 s
   PASS  mutants      2 of 2 items passed, 3263 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Own checks of the base on the final layout: clock-check (``clk`` 4.382 to
4.862 ns at ss, skew 0.480 ns; 1.649 to 1.866 ns at ff, skew 0.217 ns),
route-check, floorplan-check (36 of 36, the east bank rows at 62.2%),
eco-margin (4.543 ns least, 223 of 223 sequencer leaves ungated),
feed-check, xcheck, scan-shift and equiv-final (no difference found)
pass. utilization-check gives its listed miss (41.0%).

``make eco1`` and ``make eco2`` patched the revisions in with no existing
cell moved (40 gates and 76 cells of the routed repair; 53 gates, 2
flops and 159 cells), with setup +0.087 and +0.076 ns and hold +0.090 ns
at their route stages. Their frozen lists were made again and came out
unchanged, and ``make eco1-check``, ``eco2-check``, both scan shift
simulations and both proofs of the final netlists (EQUIVALENT) pass. The
17 hand-off views of each revision were written and read back (run
views-y1, ``make views-base views-eco1 views-eco2``, 6.5 minutes).

The lock class of a revision's run reads N/A: the run stands in the
patched tree, where the locked limits are not found beside it. Each
revision's run passes its frozen check (5 of 5, 35 listed changes in
eco1) and every other class but the goals, which stay open on the
listed die alone.

Mutants: the base's draw left 17, 26 and 105, each proved equivalent in
``tb/proofs`` (``tb/README.rst`` section 6). eco1's draw left 17, 105
and 107, with one mutant set aside by the command's rule, and eco2's
left 17, 26, 105 and 107. Mutant 107 there is
``disc_q`` loaded in every cycle, the change that ``tb/README.rst``
section 6 numbers 106 and proves with ``disc_q.sby``; the command's own
prover had proved it in the base's draw and not in the revisions'.
``costas_disc``, which the proof compares, is the same in all three
trees, and eco1 leaves ``sequencer.sv`` as it is, but the proofs were not
run again on the revisions' trees.

=========================  ===============  ===============  ===============
Figure                     base             eco1             eco2
=========================  ===============  ===============  ===============
Setup, hold (ns)           +0.055, +0.106   +0.093, +0.106   +0.093, +0.106
Power (mW)                 255.68           255.69           255.75
IR drop                    1.15%            1.15%            1.15%
Checks passing             28               28               28
Verdict                    OPEN (goals)     OPEN (goals)     OPEN (goals)
=========================  ===============  ===============  ===============

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. No release run (``--release``) and no whole ``make signoff``
from a clean checkout were made on this layout.
