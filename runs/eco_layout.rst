.. ======================================================================
.. eco_layout.rst  Layout runs of the two late changes
.. ======================================================================

=======================
Late-Change Layout Runs
=======================

1. Method
=========

Each revision is laid out on its predecessor's routed database, eco1
(innovation-variance floor) on the base and eco2 (sticky full-scale flag)
on eco1. The patched RTL is synthesized with the same script, built like
the predecessor's netlist (its ``choices.txt``). Random logic is still
mapped anew, so ``flow/eco_patch.py`` compares the two netlists by
function: every net is simulated over 6,144 random patterns of the
register outputs, ports and macro outputs, at densities of ones from
1/64 to 63/64. A register, macro or output port whose input function
changed is rewired to a copy of its new cone. Each gate of the cone that
already has a net of the same function in the routed database is taken
from it, at the buffer of that net's tree that lies nearest. The final
proof, not the patterns, decides equality.

``flow/eco.tcl`` then adds the cells, sweeps the gates left without a
load, joins each new flop to the clock leaf of the nearest flop with the
same clock in the synthesized netlist and inserts it into the nearest of
the shortest chains of its clock. Only new cells are legalized, with
every other cell locked. The changed nets lose their wires and are
routed again by an incremental global route and a detailed route.

2. Development Runs on the First Routed Base
============================================

These runs were made on the first routed base (the layout of run
route-centre), which a new die will replace. They used the patches of
``eco/eco1.patch`` and ``eco/eco2.patch`` as merged at commit 81eebae,
at two router threads. Run eco1-dev used the layout step of commit
4f935ad and the patch script of commit f3a9dee. Run eco2-dev used the
patch script of commit 5318417, which draws buses as a whole, on the
eco1-dev layout, which was not made again with it. Slack is at
ss_100C_1v60 over both modes on OpenROAD's extraction, hold at
ff_n40C_1v95, and rests on the SRAMs' typical views, so both are
estimates. The table compares the base with runs eco1-dev and eco2-dev.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base (route-centre)
     - eco1-dev
     - eco2-dev
   * - Changed register inputs
     - --
     - 30 (``u_sequencer.reciprocal``, ``reciprocal_zeros``)
     - 2 (``u_reg_block.ack_rdata[0]``, ``ack_status[1]``)
   * - Patched gates, new flops
     - --
     - 38, 0
     - 67, 2 (``u_sequencer.clamp_pulse``, ``clamp_sticky``)
   * - Cells added by the routed repair
     - --
     - 211 (202 hold buffers)
     - 106
   * - Swept cells
     - --
     - 30
     - 38
   * - Existing cells moved
     - --
     - 0
     - 1 (section 4)
   * - Nets routed again before repair
     - --
     - 114
     - 204
   * - First detailed route
     - 1,157 s (whole route stage)
     - 8 s
     - 10 s
   * - Whole ECO layout step
     - --
     - 747 s
     - 651 s
   * - Router violations, antenna pins
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup WNS, TNS
     - +0.140 ns, 0
     - +0.139 ns, 0
     - +0.139 ns, 0
   * - Hold WNS
     - +0.133 ns
     - +0.151 ns
     - +0.149 ns

The slack kept around the reciprocal (``flow/eco_margin.tcl`` on each
revision's routed database) holds. The paths out of the result and zero
count registers, which now pass the floor's clamp, keep 4.446 ns in
eco1-dev and 4.443 ns in eco2-dev, against 4.65 ns least in the base.
All 166 sequencer leaves of eco1-dev and 167 of eco2-dev are ungated.

About half of each ECO layout step is OpenROAD's antenna check on the
platform's views and the two extractions, which ran on a shared machine.
The count of new instances in ``make ecoN-check`` can exceed the patched
gates by the load gates that the router's own antenna repair adds during
the detailed route.

Three trials failed before these runs, and each led to a change of the
flow:

- The first eco1 trial took each reused net at the root of its buffer
  tree. Twenty-five new gates then hung on the output of one ``nand3_1``
  whose loads the base had buffered, and setup fell to -5.334 ns (TNS
  -135.2 ns) on that net's 7.3 ns slew. Taking the nearest buffer of the
  tree restored +0.140 ns.

  .. code-block:: text

     26    0.316    7.269    5.497   14.016 v _097818_/Y (sky130_fd_sc_hd__nand3_1)
                                      -5.334   slack (VIOLATED)

- The second eco1 trial compared functions over 6,144 patterns. The load
  enable of ``u_sequencer.reciprocal`` passed the change in one or two
  patterns a bit, and five of the 30 bits (``reciprocal[5]``,
  ``reciprocal[23]`` and ``reciprocal_zeros[2:4]``) showed no difference
  and were not rewired. The proof of that netlist stayed open on six
  points after 600 s and was stopped. With 49,152 patterns all 30 bits
  differ.
- The first eco2 trial, on the second eco1 trial, met hold but missed
  setup by 6.226 ns (TNS -9.369 ns) into ``u_sequencer.clamp_pulse``,
  whose new cone gathers the lanes' clamp flags from across the die
  through small gates. The ECO step now runs the route stage's repair on
  the extracted wires with every old cell locked.
- The second eco2 trial rewired only ``u_reg_block.ack_rdata[0]``. Its
  proof stayed open on ``u_reg_block.ack_status``, ``ack_rdata`` and
  ``u_sequencer.clamp_sticky``, because a write to ``CLAMP_STICKY`` needs
  the 16-bit register address to equal 0x000F, which no density reached.
  Two more pattern sets now draw each bus as a whole with only its six
  low bits random, and ``ack_status[1]`` is rewired as well.

  .. code-block:: text

     1    0.158    5.561    5.120   18.227 ^ eco2__094763_/Y (sky130_fd_sc_hd__a31oi_1)
                                     -6.226   slack (VIOLATED)

3. Checks
=========

The checks of each revision are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - eco1-dev
     - eco2-dev
   * - ``make ecoN-check``
     - pass: 0 moved, 0 resized, 30 removed, 249 new gates, macros and
       1,308 clock nets unchanged
     - FAIL: 1 moved, 37 removed, 163 new gates, 2 new flops, macros
       unchanged, but ``clknet_leaf_164_clk_root42556`` gained the old
       diode ``ANTENNA_875``
   * - ``make ecoN-equiv``
     - EQUIVALENT (exit 0) in 90 s at one thread
     - EQUIVALENT (exit 0) in 63 s at two threads
   * - ``make ecoN-scan-shift``
     - CHECK PASS in 16 s: 14 chains of 986 flops, 2 of 987, 1 of 93
     - CHECK PASS in 17 s: 12 chains of 986 flops, 4 of 987, 1 of 93
   * - sign-off ``--only lock,design,frozen``
     - frozen passes 5 of 5 items in 292 s (cells added 249, removed 32,
       moved 0, nets rerouted 703), design passes, lock not applicable
     - frozen passes 5 of 5 items in 272 s, so it does not count the
       diode on the clock leaf. Design fails on the patched bench: 13
       runs (at most 12), and 14 places where it reaches inside the
       design, such as ``tb/kilsyth_vpll_tb.sv:1858 dut.u_sequencer``

``flow/check_eco.py`` was seen to fail on three copies of the base's
routed DEF, compared with the base: one with 401 standard cells moved by
one site, one with an SRAM moved by 4.6 um and one with a clock leaf
buffer moved by one site. Each exited 1:

.. code-block:: text

   moved            401 (at most 400)
   FAIL 401 existing instances moved, more than 400
   FAIL macro u_chan_a.u_macro moved or changed: ('FIXED', 232760, 845300, 'N') to ('FIXED', 237360, 845300, 'N')
   FAIL clock tree cell clkbuf_leaf_0__000833_ moved or changed

4. Runs on the 5.99 mm2 Base (runs eco1-m1, eco2-m1)
====================================================

Both revisions were laid out again on the final layout of run route-m1,
with the patches as rebased at commit 51486bc and the router at two
threads (``make eco1 eco2``, 26 minutes for both with their checks, on a
machine busy with other runs). The figures of each revision's route stage
are given below. The setup figure of the stage reads the constraints
before the parasitics and reports a port path at -0.032 ns, which the
base's own final report shows too (-0.031 ns). The sign-off slack check
of eco1, which reads them in order, passes (section 5).

==========================  ============  ============
Figure                      eco1-m1       eco2-m1
==========================  ============  ============
New gates, new flops        39, 0         93, 2
Swept cells                 31            35
Old cells moved             0             0
Nets routed again           112           174
Cells added by repair       159           41
Router violations           0             0
Antenna pins (OpenROAD)     0             0
Hold, ns (estimate)         +0.118        +0.117
Layout step                 690 s         552 s
``make ecoN-check``         pass          pass
``make ecoN-scan-shift``    pass          pass
``make ecoN-equiv``         equivalent    equivalent
==========================  ============  ============

A second make, started while the first still ran, found the eco2 source
tree missing when it read the Makefile and ran eco2's synthesis with no
RTL, which deleted the synthesis folder after the layout was made. The
synthesis was made again alone for the proof (82,581 cells), the layout
was kept with ``make -o``, and the proof found the final netlist equal to
the patched RTL. The revision's RTL list is read when
make starts, so a make that starts before the patched trees exist can
leave it empty. This was seen once and is open.

5. Sign-off of eco1 (run signoff-eco1-m1)
=========================================

The whole sign-off of eco1-m1 was run in its patched tree at commit
c94dd83, at six threads, and took 68 minutes. It passed 26 checks, among
them frozen (no existing cell moved, macros and clock tree kept), slack
(+0.137 ns setup, +0.117 ns hold, estimates), gatesim on all 24 items,
mutants, the RTL proof, antenna, DRC and LVS. It failed the base's slew
misses (17 pins in electrical, the CORDIC leaf in clocks), and record,
because it was not run with ``--record`` and ``runs/signoff.csv`` holds no
row for the revision. The die area goal is open as for the base.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   FAIL  electrical   17 of 19 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for kilsyth_vpll_eco1: run once with --record, and commit it
   SIGNOFF FAIL kilsyth_vpll_eco1 (not signed off): 26 passed; failed: clocks, electrical, record; open: goals

6. Runs on Layout N (runs eco1-n1, eco2-n1)
============================================

Both revisions were laid out again at commit ef7fcf3 on layout N, eco1
from the base's close stage (run close-n1f) and eco2 from eco1's route
stage, at four threads (``make eco1``, then ``make eco2``). The route
stage figures of each are given below. The stage's own setup figure
comes from the router's extraction, which reads one input port path
(``nav_state_ready`` to ``u_nav_if.state_count[0]``) 13 to 14 ps short.
The sign-off slack check, on its own extraction, passes both revisions
(runs eco1-record-n1 and eco2-record-n1).

==========================  ============  ============
Figure                      eco1-n1       eco2-n1
==========================  ============  ============
New gates, new flops        39, 0         57, 2
Swept cells                 32            36
Old cells moved             0             0
Nets routed again           111           175
Cells added by repair       156           114
Router violations           0             0
Antenna pins (OpenROAD)     0             0
Setup, ns, router's view    -0.013        -0.014
Hold, ns (estimate)         +0.120        +0.120
Layout step                 390 s         360 s
``make ecoN-check``         pass          pass
``make ecoN-scan-shift``    pass          pass
``make ecoN-equiv``         equivalent    equivalent
==========================  ============  ============

``make ecoN-check`` counts the repair cells among the new gates (193 in
eco1, 168 in eco2) and finds no old cell moved or resized, 32 and 36
cells removed, and in eco2 the two new flops ``u_sequencer.clamp_pulse``
and ``u_sequencer.clamp_sticky``. The frozen lists of both sign-off
configurations were written again from these layouts.

7. Open Items
=============

- In eco2-dev the router's repair joined the old antenna diode
  ``ANTENNA_875`` to the clock leaf ``clknet_leaf_164_clk_root42556`` and
  moved it, although every old cell was locked, so ``make eco2-check``
  fails (``gained 1 and lost 0 old loads, such as ANTENNA_875/DIODE``).
  Run eco1-dev shows no such change.
- ``cov_write_clamp`` reaches ``u_sequencer.clamp_pulse`` through logic
  from the lane registers in the same cycle, where ``cov_write_full`` is
  registered in ``cov_array``. It missed setup by 6.226 ns before the
  repair. A register in ``cov_array`` would leave the crossing of the die
  a flop-to-flop wire.
- The routed repair also adds hold buffers on old paths (202 in eco1-dev), because it judges hold on its own extraction with the
  flow's 0.10 ns margin. They are new cells, so nothing moved.
- A new flop takes the clock leaf of the nearest flop that shares its
  clock in the synthesized netlist, which need not be a flop of its own
  unit. ``u_sequencer.clamp_pulse`` took ``clknet_leaf_139``, beside bank
  2 of ``cov_array``. The leaf is ungated, as section 14.4 of the
  specification requires, but it is not a sequencer leaf.
- Functions are compared over random patterns, so a change that only a
  rarer condition than one in several thousand patterns shows can be
  missed. The proof of each final netlist against its RTL catches it.
- Lock is not applicable when a revision's configuration runs in its
  patched tree, because the locked limits are looked up beside the
  checkout. The revisions' whole sign-off runs on layout N are recorded in
  ``signoff.rst`` (section 9).
