.. ======================================================================
.. clock_tree.rst  Trunk for clk and its branch balance
.. ======================================================================

====================================
Clock Tree: Trunk and Branch Balance
====================================

1. The Tree of Run route-centre
===============================

The tree builder gave ``clk`` 1,228 buffers (1,004 clkbuf_16, 210
clkbuf_8, 34 clkbuf_4) and 342,200 um of wire, with paths 14 to 19
stages deep and a latency of 5.75 to 7.08 ns at the slow corner. Its tree
was walked level by level in the clock tree database of route-centre, and
the clock paths of the latest and earliest sinks were read.

Three causes were found.

- The port was joined to the root at the die centre by a tree of its own,
  the port's buffer and one repeater, and the root's output came 1.60 ns
  after the pin.
  From the root, two more stages of fanout 1 and 2 led away before the
  tree split.
- The upper tree was almost binary, with fanout 1 or 2 at every level down
  to level 13, and it wandered. The clock of ``u_state.rd_data[24]``, whose
  leaf stands at (893, 1637) um, went from the root at (1484, 1121) to
  (1093, 98), (755, 1564), (498, 2184) and (774, 2225) before it came back
  to the leaf.
- Every branch was padded to the widest gated branch. The CORDIC's gate
  ``u_costas.u_pipe_gate`` drives 2,014 registers spread over 1,850 x
  880 um, was reached at 4.52 ns and added 2.2 ns behind it (CTS-0927,
  "clk reaches a clock gate or divider 2177.9 ps before its last
  register"). 76 buffers drove a single load less than 60 um away, and
  the path of ``u_sequencer.disc_valid`` held six of them in a row, 1.3 ns
  of padding.

The stages themselves were sound: 0.40 to 0.59 ns for a clkbuf_16 at the
slow corner, 500 to 900 um of wire a net in the upper tree and slews of
at most 0.57 ns inside the tree and 0.19 ns at the registers. In the
estimates, which take met3 for clock wires (0.157 ohm/um), wire delay was
small against the cells. The latency was the count of stages, and the
count came from the shape.

The path of ``u_state.rd_data[24]`` (clock tree database of route-centre,
slow corner, placement estimates) shows the first stages:

.. code-block:: text

   clkbuf_0_clk                 clkbuf_16  at   886,   11 out  0.544 fanout 1
   clkbuf_leaf_0_clk            clkbuf_16  at   886,  827 out  1.101 fanout 1
   clk_root44954                clkbuf_16  at  1484, 1121 out  1.596 fanout 1
   clkbuf_0_clk_root42556       clkbuf_16  at  1598,  664 out  2.040 fanout 1
   clkbuf_2_0_0_clk_root42556   clkbuf_16  at  1139,  558 out  2.561 fanout 2
   clkbuf_3_0_0_clk_root42556   clkbuf_16  at  1093,   98 out  3.134 fanout 2
   ...
   clkbuf_leaf_55_clk_root42556 clkbuf_16  at   893, 1637 out  7.081 fanout 23

2. Trials on the Placed Design
==============================

Each idea below was tried once on the placed database of route-centre in
one router session, and taken back after it was timed with placement
estimates (slow corner, ``func``).

====================================  ===========================  ============================
Trial                                 Result                       Reading
====================================  ===========================  ============================
Tree limits raised                    no change                    the builder's per-net
(``configure_cts_characterization``                                limits did not set the
``-max_slew 0.5 -max_cap 0.6``)                                    fanout
Gates copied by the builder           24 copies, still 15 to 22    the gates are not the only
                                      stages, 6.9 to 7.0 ns        cause
Own trunk of clkbuf_16, 16 taps by    taps at 3.8 to 4.0 ns,       gated branches not balanced
area, gates left in the local trees   registers 4.8 to 8.0 ns,
                                      the gated ones last
The same trunk of clkinv_16           taps at 2.7 to 3.0 ns        an inverter stage costs
                                                                   about 0.35 ns, a buffer 0.55
Gates hung on the trunk               3.7 to 5.4 ns                taps differ by their local
                                                                   trees
Taps of equal register count,         tap medians 4.5 to 5.6 ns;   the local trees still differ;
the router's repair_clock_tree        the repair changed nothing   pads are needed
====================================  ===========================  ============================

3. The Trunk (runs route-trunk, cts-feed, route-feed)
=====================================================

The branch's ``flow/cts.tcl`` (commit 519977c) builds the top of the
``clk`` tree itself. The flow of the 5.99 mm2 die keeps the tree
builder's tree (section 7). An inverter at the pin drives a trunk of
clkinv_16 inverters that halves the registers at their median until each
part holds about 600, 16 taps behind four halvings. The tree builder grows
only the local trees below the taps, behind the clock gates and on
``ring_clk`` (``-clk_nets``), and is kept from holding one tree back
behind another for hold (``-no_tree_balance``, CTS-0957 had delayed a
tap's tree by 585 ps). Each clock gate hangs on the trunk net whose
arrival brings its branch nearest the latest tap, and every branch that
still ends early gains clkbuf_8 pads, one a round, until it lies within
0.125 ns of that tap.

The whole flow from the cts stage was run at commit 601582b (run
route-trunk). Its tree stage met setup by +0.284 ns, and its routed layout
by +0.287 ns, but it left six pins over the 0.75 ns slew limit, all on the
root's net:

.. code-block:: text

   Pin                                     Limit     Slew    Slack
   clk_pad_10/A                            0.750    0.942   -0.192 (VIOLATED)
   clk_trunk_0/A                           0.750    0.928   -0.178 (VIOLATED)
   u_costas.u_pipe_gate.u_cell/CLK         0.750    0.919   -0.169 (VIOLATED)
   clk_trunk/Y                             0.750    0.887   -0.137 (VIOLATED)

The root drove its two halves and, straight across the die, the gates of
the CORDIC and the NCO command unit that had been hung on it: 0.833 pF,
and 0.80 ns in the root and 0.89 ns in the next stage. The routed skew
was 0.96 ns, because the gates' wires had loaded the western half of the
trunk more than the estimates had shown (tap outputs at 2.95 to 3.59 ns).
Each gate now hangs on a clkbuf_16 feed buffer beside the driver of its
trunk net, and only the feed buffer moves when the gate changes net.

The tree stage with the feed buffers (run cts-feed, working tree after
601582b) showed one more cause of skew. The registers of one tap reached
5.70 ns where the tap's median was 5.05 ns:

.. code-block:: text

   2    0.072    0.207    0.384   13.174 ^ clkbuf_1_0_0_clk_trunk_1_0_0_0_net/X (sky130_fd_sc_hd__clkbuf_8)
   2    0.129    0.598    0.662   13.835 ^ clkbuf_2_0_0_clk_trunk_1_0_0_0_net/X (sky130_fd_sc_hd__clkbuf_4)
   9    0.159    0.263    0.576   14.412 ^ clkbuf_3_0__f_clk_trunk_1_0_0_0_net/X (sky130_fd_sc_hd__clkbuf_16)

The clkbuf_4 drove the copy that carries ``u_gain``'s read clock across
its macro, 702 um away, on top of the load that the tree builder had
sized it for. A buffer that drives such a copy now becomes a clkbuf_16.
The flow was then run again from the cts stage at commit 519977c (run
route-feed).

4. Before and After
===================

The table gives the clock check (``make clock-check``) on the final layouts,
with the extraction of each route stage, and the flow's own figures. Latency
is the late arrival at register and SRAM clock pins with the 5% derate,
the same in ``func`` and ``shift``. The figures rest on the SRAMs'
typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route-centre
     - route-trunk
     - route-feed
   * - ``clk`` at ss_100C_1v60, ns
     - 5.969 to 6.857
     - 4.548 to 5.512
     - 4.693 to 5.299
   * - Median and skew, ns
     - 6.388, 0.888
     - 4.913, 0.964
     - 4.952, 0.606
   * - ``clk`` at ff_n40C_1v95, ns
     - 2.248 to 2.589
     - 1.673 to 2.085
     - 1.782 to 2.030
   * - Median and skew, ns
     - 2.419, 0.340
     - 1.870, 0.412
     - 1.887, 0.248
   * - ``ring_clk``, slow and fast, ns
     - 1.677 to 1.769, 0.635 to 0.660
     - 2.329 to 2.392, 0.865 to 0.878
     - 2.303 to 2.396, 0.860 to 0.879
   * - Clock check
     - fails latency and skew at both corners
     - fails skew at both corners, slow latency by 12 ps
     - fails slow skew by 6 ps, passes the rest
   * - Setup at the tree stage, ns
     - +0.108
     - +0.284
     - +0.303
   * - Hold buffers at the tree stage
     - 560
     - 750
     - 1,303
   * - Setup at global route, ns
     - -0.353
     - -0.084
     - +0.152
   * - Setup and hold, routed, ns
     - +0.140, +0.133
     - +0.287, +0.113
     - +0.034, +0.120
   * - Pins over a limit, router violations
     - 0, 0
     - 6, 0
     - 0, 0

At the tree stage of route-feed, on placement estimates, ``clk`` spanned
4.828 to 5.343 ns at the slow corner (skew 0.516 ns) and 1.972 to 2.225
ns at the fast one (0.253 ns), with the SRAM clock pins of ``u_dump`` and
``u_chan_a`` earliest and bank 2's write registers latest. The 32 trunk
inverters, 21 feed buffers and 92 pads add 145 cells to the 1,382 of the
local trees. Hold repair at the tree stage added 1,303 buffers against
560 before, which was not looked into.

5. The Check
============

``make clock-check`` fails when any clock misses its latency or skew
target at either corner, and when a clock, a sink's arrival or the
parasitics are missing. Given a tighter skew target on the tree stage of
route-feed (``make clock-check CLOCK_CHECK_STAGE=cts CLOCK_SKEW_MAX=0.4``),
it failed at the slow corner and passed at the fast one:

.. code-block:: text

   clock     mode    sinks      min   median      max     skew  max aim skew aim  result
   clk       func    15804    4.828    5.060    5.343    0.516    5.500    0.400  FAIL
   ring_clk  func       93    2.460    2.468    2.471    0.012    3.000    0.400  PASS
   clock-check: failed at slow
   make: *** [flow/flow.mk:155: clock-check] Error 1

The layout of route-centre was checked with the same script from a copy of
its final database and extraction, because the make target rebuilds the
layout it names.

The routed layout of route-feed misses the skew of ``clk`` at the slow
corner by 6 ps. Its five earliest sinks are SRAM clock pins, those of
``u_dump`` and ``u_chan_a`` first (4.693 and 4.746 ns), each on a sibling
buffer that drives only the pin and so arrives before the registers of
its leaf. The miss is listed in ``signoff/pending``. Its latest sink is
bank 2's read clock pin at 5.299 ns, 1.56 ns earlier than the latest of
route-centre. Setup on the routed wires (+0.034 ns) is set by the port
path from ``nav_state_ready``, which carries the port buffer and two hold
cells (``routing.rst``, section 4). Global route left 1,488 horizontal
and 2,347 vertical gcells over capacity, against 1,374 and 2,146 in
route-centre. The stages took 135 s (tree), 194 s (global route) and
1,165 s (route) on four threads.

The routed clock wire was measured by layer from the final DEFs. More than
half of it lies on met1 and met2, whose resistance is 5.7 times that of
met3 and met4, although the global router is given met3 and met4 for
clock nets.

========  ==============  ==============
Layer     route-centre    route-feed
========  ==============  ==============
met1      93,103 um       91,820 um
met2      110,474 um      110,887 um
met3      87,491 um       105,812 um
met4      72,497 um       81,617 um
Total     363,564 um      390,136 um
========  ==============  ==============

6. Not Checked
==============

A sign-off run of ``--only clocks,electrical,slack`` on route-feed (run
signoff-feed, 17 minutes on four threads) passed clocks (16 of 16 items,
among them clock-pin slew and port skew), electrical (19 of 19) and slack
(48 of 48, estimates on the SRAM paths), with setup +0.034 ns and hold
+0.121 ns. On route-feed ``make route-check``
passes, and ``make eco-margin`` gives
5.167, 4.623 and 5.287 ns (at least 3 ns) with 206 of 206 sequencer leaves
ungated. ``make scan-shift``, ``make equiv-final`` and the GDS were not
run on route-trunk or route-feed. The extra hold buffers at
the tree stage and the share of clock wire on met1 and met2 were not
looked into. The common latency of about 1.5 ns in the derivation of the
targets (specification, section 14.1) is the root's output on the clock
path of ``u_sequencer.disc_valid`` in route-trunk (1.431 ns).

7. The 5.99 mm2 Die (runs route-m1 and cts-m2)
==============================================

On the die of run route-m1 the flow's own tree gave ``clk`` 7.016 to
8.007 ns at ss_100C_1v60 (skew 0.991 ns) and up to 2.974 ns at
ff_n40C_1v95 (skew 0.400 ns), so ``make clock-check`` fails and is listed
open. ``ring_clk`` passes at both corners.

The trunk was tried on the same placed design (run cts-m2, commit 533e696
on the same netlist and floorplan). After the tree stage the timer
reported ``clk`` from 4.946 to 8.705 ns at the slow corner, against 6.584
to 8.199 ns for route-m1's tree, with setup +0.004 ns against +0.153 ns.
The latest sinks are the CORDIC pipeline's, whose 2,015 registers the
placer spread over most of the die on this floorplan, so their gated
branch ends far behind every tap. The run was stopped at global routing,
and the trunk stays out of the flow until the CORDIC pipeline is held
together or its gate is split.

8. Gate Copies under the Trunk (runs cts-n2a and cts-n2b)
=========================================================

Branch ``trunk2`` (commit 4995472) takes the trunk of commit 519977c onto
the placed design of run route-n1 and copies every clock gate whose
registers lie under more than one tap: each copy takes the gate's enable
and test enable, and the registers under one tap, and stands at their
centre. Only the tree stage was run, from route-n1's placement, on four
threads; the figures are the stage's own report at ss_100C_1v60 with
placement parasitics, and are estimates.

==========================  ==========  ============  ============
Figure                      route-n1    cts-n2a       cts-n2b
==========================  ==========  ============  ============
Registers a tap             --          600           300
Taps, gate copies           --          16, 29        32, 46
Earliest ``clk`` sink, ns   7.078       4.727         4.911
Latest ``clk`` sink, ns     8.577       6.301         6.490
Skew, ns                    1.499       1.574         1.579
==========================  ==========  ============  ============

The copies end the CORDIC branch's lag: the latest sink is now a bank
register (cts-n2a) or a sequencer register (cts-n2b), and the gated
registers arrive 5.5 to 5.6 ns. The bulk of the plain registers arrive
6.0 to 6.3 ns, because the tree builder still puts five to seven
buffers below each tap, after 3.2 ns of trunk. Halving the registers a
tap adds an inverter pair to the trunk and took nothing off the local
trees. Neither variant meets 5.5 ns or 0.6 ns, so neither was routed,
and the flow keeps its own tree. Setup, hold, slew and the clock check
were not run on these trees.

9. Own Local Trees and Gates as Leaf Drivers (branch ``tree3``)
================================================================

Branch ``tree3`` builds the whole ``clk`` tree in ``flow/cts.tcl``
(commit ffd0269) and stands the west bank rows and ``u_state`` 60 um or
more apart, each top edge rounded up to the SRAM grid (commit c0c51a1):
rounded to the nearest step, the middle channels of layout N are 52.7,
45.8 and 52.7 um, which the floorplan check's spacing fails. The tree
builder keeps ``ring_clk`` alone.

Probes on the placement of route-n1
-----------------------------------

Each idea was timed in one router session on route-n1's placed database,
with the tree stage's own script and its repairs left out (placement
estimates, ss_100C_1v60, ``func``). The figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Tree
     - Registers, ns
     - Reading
   * - trunk of 519977c, two-level own local trees (24 sinks a leaf,
       6 leaves a middle buffer), gate copies for each tap, hung on the
       trunk
     - 4.36 to 8.53
     - the CORDIC's gate kept 1,600 registers across 900 um and drove 16
       middle buffers (branch 5.7 ns); pads for half a step put taps
       past the latest, which rose round by round
   * - gate copies as leaf drivers (24 registers a copy), SRAM clock pins
       as sinks, pads only for a whole step
     - 4.24 to 6.24
     - tap medians 4.69 to 4.92 ns; copies whose registers lay far apart
       drove 0.34 pF with a slew of 1.5 ns
   * - parts within 200 um (width plus height), 16 registers a copy
     - 4.585 to 5.328
     - skew 0.743 ns
   * - 12 registers a copy, early leaves on weaker cells
     - 4.493 to 5.183
     - skew 0.690 ns
   * - middle buffers weaker too, four loads a middle buffer within 300 um
     - 4.754 to 5.352
     - skew 0.598 ns
   * - early taps on a clkinv_8
     - 4.823 to 5.352
     - skew 0.529 ns
   * - at most 12 middle buffers a tap (flow of runs route-t3b on)
     - 4.596 to 5.083
     - skew 0.487 ns; 1% to 99% of the registers within 4.692 to 5.024
   * - each gate whole with a tree of its own, hung on the trunk (no
       copies)
     - 4.721 to 6.309
     - every gate but the CORDIC's within 4.88 to 4.94 ns at its median;
       the CORDIC's 2,014 registers, five levels below its gate, reach
       5.45 ns at their median even from the highest trunk net

Routed runs on the floorplan with 60 um channels
------------------------------------------------

The flow ran from the floorplan on four threads. Clock figures are
``make clock-check`` on each stage's extraction (its close stage reading
the close stage's parasitics, ``flow/clock_check.tcl`` of the branch).

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 19 19

   * - Figure
     - route-n1 (main)
     - route-t3a
     - route-t3b
     - close-t3e
   * - ``clk`` at ss_100C_1v60, ns
     - 7.521 to 8.313
     - 4.555 to 5.439
     - 4.317 to 5.035
     - 4.487 to 5.036
   * - skew at ss, ns (aim 0.6)
     - 0.793
     - 0.883
     - 0.719
     - 0.549
   * - ``clk`` at ff_n40C_1v95, ns
     - 2.802 to 3.077
     - 1.760 to 2.015
     - 1.677 to 1.941
     - 1.704 to 1.910
   * - setup, hold at the stage, ns
     - -0.236, +0.120
     - +0.133, +0.125
     - +0.128, +0.092
     - +0.147, +0.091
   * - pins over a limit, router violations
     - 1, 0
     - 28, 0
     - 0, 0
     - 0, 0

Run route-t3a drove 27 middle buffers from the tap of the CORDIC's gate
copies, 0.82 ns of slew at them against the 0.75 ns limit, which the
close stage could not buffer; the tap now drives at most 12, and a
crowded tap's middle buffers take more loads each (route-t3b). Routed,
the spread of ``clk`` at the slow corner grew from 0.49 ns on the
estimates to 0.72 ns. Its ends were a leaf of two registers
(``u_corr_if.dump_pin_valid`` and ``dump_pin_ready``, 4.317 ns) and the
gate copies of column store group 0 (5.035 ns).

The close stage therefore trims the tree on its routed wires: in turn
the taps, the middle buffers and the leaf buffers whose sinks' median
lies 0.15 ns or more off the median of all sinks take the next stronger
or weaker cell, and a leaf or gate copy still a pad's delay early gains a
pad ahead of it; each round is legalized, routed and extracted again.
Comparing each driver with its parent's median instead moved 3 cells and
left the spread as it was (close-t3b); against the median of all sinks,
the rounds moved 78 cells and still left both ends (close-t3c, 0.721 ns),
because the early leaf was on the cell above the weakest and the padding
round (close-t3d, 35 pads) took only gate copies and leaves on the weakest
cell. With every leaf and gate copy open to a pad (close-t3e, 47 pads)
the spread came to 0.549 ns at the slow corner and 0.206 ns at the fast
one, and ``make clock-check`` passes at both corners. On close-t3e
``make floorplan-check`` fails on the starting utilization alone (the
spacing now passes), and ``make route-check``, ``make scan-shift`` and
``make eco-margin`` (5.072 ns least, 227 of 227 sequencer leaves
ungated) pass.

Equivalence
-----------

eqcheck, with the job of ``make equiv-final``, did not decide the netlists
with gate copies. On the tree stage's netlist of route-t3a it stopped at
its 1,500 s budget on two threads with 1,250 registers without a partner,
the gate copies among them. With ``clock_gates: as_enables`` it stopped at
1,500 s on four threads with 10 compare points of ``u_nco_cmd.partial[3]``
open. The tree stage's netlist of route-n1, with the tree builder's tree,
was proved equal in under a minute with the same job. On the routed
netlist of route-t3b, with a budget of 3,600 s on four threads:
INCONCLUSIVE at 3,600 s, on the same 10 points of ``u_nco_cmd.partial[3]``. No gate copy may enter the flow until its final netlist is
proved equal to the RTL.

Open
----

A sign-off run of ``--only`` the layout and timing checks on close-t3e's
final layout (run signoff-t3e, commit ffd0269 of the branch) passed
design, grid, placement, macros, antenna, electrical, slack (setup and
hold, estimates on the SRAM paths), corners, exceptions, constrained, SDC
and routing, and found three faults of the branch:

- structure, equiv and crossings could not read the final netlist: the
  close stage's pads and their nets share a name (``clk_close_pad_1``),
  which Verilog does not allow;
- parasitics misses one net, ``clk_close_pad_35``, likely by the same
  clash;
- clocks fails the clock pin slew at tt_025C_1v80: 2,005 of 15,894 clock
  pins over 150 ps, the worst 269 ps at a gate copy of column store group
  7. The gate copies and the buffers that the trims made weaker drive
  slews that the slow-corner aim of 0.24 ns did not hold.

A mix was timed on route-n1's placement: the CORDIC's gate alone, whose
registers spread over 2,730 um (width plus height), copied as leaf
drivers, and the other 20 gates whole, each with a tree of its own hung
on the trunk. Its registers spanned 4.700 to 5.092 ns at the slow corner
(skew 0.39 ns, estimates; run cts-t3h). eqcheck did not decide that
netlist either: at 1,500 s on four threads it had found no relation
between the registers, with the 278 gate copies among 798 registers
without a partner. Gate copies thus stand in the way of the proof
however few gates are copied. The CORDIC's lag needs another cure: its
gate split in the RTL, with a reason from this record, or a tree below
the whole gate as fast as the trunk (inverter halvings).

The second cure was timed on the same placement (commit 82688ee of the
branch): no gate is copied, and the CORDIC's gate, whose registers spread
wider than 1,500 um, drives an inverter trunk of its own with the local
trees of a tap below each end. Each end gains pads like a tap, and the
gate is hung on the main trunk by its latest end.

==========================  ==================  ==================
Figure (estimates, ss)      one halving         three halvings
==========================  ==================  ==================
Registers, ns               4.392 to 5.346      4.633 to 5.822
1% to 99% of them, ns       4.509 to 5.088      4.768 to 5.188
eqcheck, job of             EQUIVALENT          EQUIVALENT
``make equiv-final``        (under 2 minutes)   (under 2 minutes)
==========================  ==================  ==================

Without copies the proof is found as quickly as for the tree builder's
tree. The last 0.1% of the registers (about 16) lie under one end of the
CORDIC's trunk whose middle buffers drive leaves far apart (0.42 pF from
a clkbuf_16), because the CORDIC's registers are strewn over the west half
of the die. That variant was run through the flow from the floorplan on the 60 um
floorplan (runs route-t3k and close-t3k, commits 82688ee and bc5a2a0 of
the branch). Its tree stage gave ``clk`` 4.177 to 5.938 ns at ss by the
stage's own report, with setup +0.529 ns; global route -0.073 ns. The
route stage first stopped when its sizing of drivers over a limit met a
dont_touch tap (ODB-0368, now lifted for that sizing); rerun, it left 0
router violations, setup at -0.158 ns and 21 pins over a limit. The
close stage's clock trim then made 379 cells stronger or weaker and added
135 pads, which raised the median of all sinks from 5.149 to 5.217 ns
and left 47 pins over a limit and setup at -0.238 ns, and the close stage
stopped when its buffer round met the dont_touch middle buffers of a
tap's net (RSZ-3006). The run did not converge and was not taken
further: the trim acts on every driver 0.15 ns off without regard to
slew or to the setup it costs, which the copy variant, with fewer
drivers off, had not shown.

The branch stays out of the flow. It closes the latency at both corners
and the skew on the routed wires, and the macro spacing, but its netlist
with gate copies is not proved equal to the RTL, its pads break the
netlist's names, and its clock pin slews break the sign-off limit. No
whole sign-off run, gate-level simulation or ECO was made on it.

10. Gates Whole, Trimmed on the Routed Wires (branch ``tree3``)
================================================================

No gate is copied (section 9). The branch's flow, as of run close-t3v,
is the project's flow from the merge that follows these records. Each
idea below was timed first at the
tree stage on the placement of the 60 um floorplan (estimates), then run
through the flow on four threads. Clock figures are ``flow/clock_check.tcl``
on each stage's extraction, late arrival with the derates.

The CORDIC's own trunk
----------------------

Halved by count at the median, an end of the CORDIC's trunk took
registers strewn over the west half and drove 0.8 pF, and its latest
register came at 5.94 ns (three halvings; five halvings, 5.65 ns, add two
inverter stages). Halved at the middle of each part's box, every end
covers a compact region and the balance pads the light ones (commit
92ddc79, run cts-t3p):

==========================  ==================  ==================
Figure (estimates, ss)      halved at median    halved at middle
==========================  ==================  ==================
Registers, ns               4.620 to 5.942      4.620 to 5.159
1% to 99% of them, ns       4.755 to 5.129      4.755 to 5.122
==========================  ==================  ==================

Slews and the root
------------------

The tree stage's trims, chosen by latency alone, put 138 clock pins over
150 ps at tt_025C_1v80 on estimates (the slew at tt is about two thirds of
that at ss: 0.259 against 0.391 ns at the worst pin). A weaker cell now
stands only where the slew at its loads stays within 0.20 ns at ss
(sinks) or 0.45 ns (tree cells): no pin over 150 ps at tt, the worst
140 ps, and clk 4.613 to 5.126 ns at ss (commit 993b041, run cts-t3s).

Routed (run route-t3p), the pin on the south edge drove the 2 mm wire to
the trunk's root alone, with 0.79 ns of slew at the root against the
0.75 ns limit; the close stage's buffer round then put a buffer on that
net for the far load, half the tree a stage late (run close-t3p, not
taken further). A repeater now carries the wire (slew at the root 0.44
ns, about 0.17 ns more latency on estimates, run cts-t3r), and the close
stage puts no buffer on any net of the tree: a tree net over a limit
takes a stronger driver, or stays listed (commit 1e7fd10).

The close stage's trim
----------------------

The trim of run close-t3k acted on every driver 0.15 ns off the median
and did not converge. It now changes only the drivers whose sinks reach
outside a window of 0.27 ns either side of the median of all sinks, step
by step along the cell ladder while each step brings that end in, holds
the other end in the window and keeps the slews within the limits above;
pads follow for leaves and gates still early (commits 993b041, a3310fd).
A clock gate's output net keeps the netlist's SIGNAL type, so the first
trims counted the gates as sinks and never saw their registers
(commit 07fba0d). The whole gates' branches came out late on the routed
wires: the 13 column store gates, hung on the same tap's net, lay 0.15
to 0.45 ns past the window, every cell below them the strongest of its
kind. A gate past the window now moves up the trunk: a pad ahead of it
is taken out, or its feed buffer becomes a clkinv_4 on the input of the
trunk inverter above, with the count of pads that centres its span on
the median (commit ae5070f). Giving the gates' output nets the CLOCK
type at the tree stage (commit 472d7c9) did not shorten that lag: the
column store group 6 came 0.50 ns past the median routed, against 0.53
ns before; the lag is spread over the gate's five stages below its tap
net, each with 20 to 30% more load routed than estimated.

==============================  ===========  ===========  ===========  ===========
Figure                          route-t3s    close-t3s    close-t3g    close-t3u
==============================  ===========  ===========  ===========  ===========
``clk`` at ss, ns               4.523-5.558  4.701-5.558  4.799-5.609  4.848-5.493
skew at ss, ns (aim 0.6)        1.036        0.857        0.810        0.645
``clk`` at ff, ns               --           1.710-2.038  1.775-2.068  1.818-2.080
skew at ff, ns (aim 0.3)        --           0.328        0.293        0.262
setup, hold at the stage, ns    +0.149,      +0.144,      +0.065,      +0.106,
                                +0.104       +0.059       -0.109       +0.101
pins over a limit               3            3            3            5
==============================  ===========  ===========  ===========  ===========

Runs route-t3s, close-t3s and close-t3g share route-t3s's layout
(commit 993b041, no repeater), close-t3s with the window trim and
close-t3g with the first gate moves; close-t3g's trims left hold at
-0.109 ns unrepaired, since the repair after the trim ran only for setup
(now for both, commit eca0bbe). Run route-t3u (commits 472d7c9 and on,
with the repeater) routed with +0.132 ns of setup, +0.105 ns of hold and
5 pins over a limit, ``clk`` at 4.579 to 5.609 ns at ss (skew 1.030) and
1.722 to 2.053 ns at ff (skew 0.331). Its close stage (run close-t3u,
commit 4fe4d1f) moved 14 gates, changed 72 drivers and added 2 pads,
and repaired hold from -0.012 to +0.101 ns. The latest sinks it left lie
under taps on the strongest cells (``u_cov_gain``, lane 4, 5.493 ns),
and the NCO command unit's gate, the strongest of its kind, drives its
four middle buffers with 0.77 ns of slew against the 0.75 ns limit (the
5 pins over a limit). A run with the repeater before the gate moves
(route-t3r) was stopped after 35 minutes of detailed routing, superseded
by route-t3u.

The last close stage (run close-t3v, commit d77179a, on route-t3u's
layout) takes two more measures. A tap whose latest sink lies past the
window loses a pad of the tree stage's balance, where its earliest sink
stays inside. A gate whose output net's slew passes 0.65 ns gains a
clkbuf_16 at the centre of its loads, driving them all, before the gate
moves: the NCO command unit's gate got one, and the gate moves then
balanced its branch. The rounds moved 17 gates, changed 85 drivers and
added 2 pads; hold, at -0.012 ns after the trim, was repaired to +0.101
ns, and setup stands at +0.121 ns with no pin over a limit.

=============================  ======================  ======================
Figure (run close-t3v)         ss_100C_1v60            ff_n40C_1v95
=============================  ======================  ======================
``clk`` registers, ns          4.848 to 5.448          1.804 to 2.072
median, ns                     5.119                   1.930
skew, ns (aim)                 0.600 (0.6)             0.268 (0.3)
``ring_clk``, ns               2.705 to 2.779          1.027 to 1.055
``make clock-check``           PASS                    PASS
=============================  ======================  ======================

The skew at the slow corner meets its aim with nothing to spare. The
latest sinks lie under taps of lane 1 on the strongest cells, and the
tap ``clk_trunk_1_0_1_1_1`` spans 0.75 ns within itself (4.700 to 5.448
ns in the stage's own timing): its early leaves stayed on their cells for
the slew limits, and its pad could not go without putting them before
the window. The next gain lies in the tree stage: balancing the leaves
within a tap on their estimated wires, which the close stage can only
mend by steps of a cell or a pad.

11. Cuts at Macros and Balance on Global Routes (runs cts-w5 to close-x1)
=========================================================================

The mended netlist's layout (run close-w2) missed the targets of
specification 14.1 at both corners: ``clk`` at 5.000 to 6.245 ns (skew
1.244 ns) at ss and a skew of 0.582 ns at ff. Its tap
``clk_trunk_0_0_1_0_0`` drove middle buffers on both sides of bank 0
through 2.4 mm of wire, because both median cuts above it fell across the
macro. Run close-w4, the same placement as every run below, showed a
second cause once the trunk was cut at the macros: the trunk net
``clk_trunk_0_net`` ran from the 30 um channel between the west macro
column and the bank column to a node across the bank column. Its
estimate at the tree stage took 0.258 pF of wire, its global route 0.854
pF and its detailed route 0.671 pF, and the node's stage took 1.104 ns
against 0.3 to 0.4 ns for the others. The global router reported the
worst crowding of the die in that channel (134% near (607, 1394) um).
Tap by tap, placement estimates at the tree stage spread 4.66 to 4.91 ns
where the routed medians spread 4.76 to 5.73 ns; the global route stage's
own routes came out 0.2 to 0.4 ns above the routed medians, tap by tap
in the same order.

The tree stage was therefore changed as specification 14.1 now gives it,
one measure a run, all on the placement of the probec fix (the dont-use
list now names ``sky130_fd_sc_hd__probec_*``) at the flow's four threads.
Figures of the tree and global route stages are on global routes,
late arrival at ss with the derates; routed figures are ``make
clock-check`` (``flow/clock_check.tcl``) on each stage's extraction.

========= ============================================  =================================
Run       Change                                        Result
========= ============================================  =================================
cts-w5    cut at a macro where a half centres within    tap medians 5.05 to 5.62 ns; a
          40 um of one; trunk nodes 40 um from the      copy of the CORDIC's first
          macros; balance on global routes;             inverter, placed 40 um clear,
          trunk inverters over 0.45 ns copied           stood 540 um from it and its
                                                        end came at 6.36 ns
cts-w6    macro test at the 10 um halo only, shares     one tap at 7.10 ns: ``clk_trunk_0``
          of at least 40%                               stood in the west strip and its
                                                        copy's wire to a node across both
                                                        macro columns was routed 3,327
                                                        um for a 1,330 um star; stopped
cts-w7    length bounds on the upper tree's nets        eight taps past an aim held 0.4
          (routed first), aim at most 0.4 ns after      ns after the median; stopped
          the taps' median
close-w8  cts-w5's tests with copies beside their       ss 4.617 to 5.677 ns (1.059), ff
          inverter, bounds, aim within 1.0 ns           skew 0.310; 7 pins over a limit
close-w9  a second balance in the global route stage    ss 4.664 to 5.692 ns (1.028), ff
          on its final routes                           skew 0.306; 12 pins over a limit
close-w10 that balance from the root down; close        the route stage left 79 pins over
          stage may keep a driver's input net over      a limit and the close stage 86;
          its limit where a step does not raise it      ss 4.658 to 5.694 ns (1.036), ff
                                                        skew 0.314
close-w11 late branches step to a stronger cell in      ss 4.643 to 5.475 ns (0.832), ff
          the global route stage's balance              skew 0.392; 12 pins over a limit
close-w12 a clkbuf_16 behind every gate kept whole      ss 4.717 to 5.633 ns (0.916), ff
                                                        skew 0.344; 46 pins over a limit,
                                                        setup -0.629 ns after the trim
close-w13 taps over the slew limit halved; antenna      ss 4.372 to 4.895 ns (0.523), ff
          diodes no longer read as sinks                1.660 to 1.868 ns (0.208); no pin
                                                        over a limit, but the east bank
                                                        rows at 65.011% of their area
                                                        against 65%
close-x1  the tree stage's repair on placement          ss 4.361 to 5.425 ns (1.064), ff
          estimates again; decaps beside padded cells   1.649 to 2.087 ns (0.438); no pin
          swapped for plain fill                        over a limit; east bank rows at
                                                        62%
========= ============================================  =================================

Runs close-w8 to close-w12 also showed why the close stage left the
latest sinks where they were. The column store's group 0 came at 5.69
ns behind a clkbuf_4 middle buffer that the tree stage's trim had made
weak on its global routes, and every step of the close stage was
refused: an antenna diode on the branch's net was read as a sink near
the driver, so the branch counted as early as well as late. Taps whose
middle buffers spread over 3 to 5 mm of wire (``clk_trunk_1_0_0_0_0``
along the south edge, ``clk_trunk_1_1_1_1_1`` along the north edge) set
the pins over a limit and the latest sinks at the slow corner, and the
gates' latches drove their trees with 0.65 to 0.8 ns of slew, which
tracked the corners unlike the rest of the tree.

Run close-w13 met both clock targets with no pin over a limit, setup at
+0.067 ns and hold at +0.105 ns, but ``make floorplan-check`` failed on
the east bank rows, filled to 65.011% of their free area against the
limit of 65%. Against close-w4 those rows held 5,400 um2 more of logic
(1,544 more cells, most of them rebuilt or sized up) and 2,600 um2 more
of repair buffers, and the clock tree's own cells there only 300 um2
more: the tree stage had repaired timing on its global routes, which
read slower than they route. Its repair runs on placement estimates
again in run close-x1, while the tree is still balanced on the global
routes.

The sign-off command on close-w13's layout (run signoff-w13, six
threads, not recorded) passed every class up to the IR drop and failed
DRC on npc.2, with 88 markers, each where the fill had put a decap
against a mirrored and2_0::

    FAIL  drc          3 of 4 items passed, 3048 s
          fail rule/npc.2: 88 of 'npc.2 : min. npc spacing, should be
          manually merged if less than : 0.27um' at (600.22, 1736.88) ...

The placement of every run in this section mirrors about half the cells
(45,217 in the placed DEF, against 12 in close-w2's), and the dont-use
list is the only input of the place stage that differs between them. The padding keeps logic a site away from the tie
cells and and2_0, but the fill takes that site. The final stage, and the
revisions' patch stage, now swap every decap that abuts a padded cell for
plain fill of its width (``flow/fill.tcl``): on close-w13's layout 330
decaps, after which no decap abuts and2_0.

The layout of run close-x1 is the flow of the commit that carries these
records. Its tree stage copied three trunk inverters and halved seven
taps, as in close-w13, and its route stage left setup at -0.132 ns, hold
at +0.100 ns and 11 pins over a limit, with ``clk`` at 4.269 to 5.074 ns
(skew 0.805 ns) at ss and a skew of 0.343 ns at ff. The close stage
closed setup at +0.054 ns and hold at +0.106 ns with no pin over a limit
and no router violation, but its clock trims made the skew worse. They
stepped the middle buffer ``clk_trunk_1_0_0_0_0_net_mid_1`` and the leaf
``clk_trunk_1_0_0_0_0_net_leaf_2``, below the tap copy along the south
edge, from clkbuf_8 to clkbuf_16, each step judged on the cells where
they stood. The south strip had no room for the larger cells, and the
legalizer moved them 262 um and 168 um away, so the pad ahead of the
middle buffer drove 0.071 pF instead of 0.005 pF, and the branch's
registers came 0.35 ns later:

.. code-block:: text

   route stage
     1    0.005    0.054    0.442   13.563 ^ clk_gpad_120/X (sky130_fd_sc_hd__clkbuf_8)
     3    0.060    0.180    0.293   13.855 ^ clk_trunk_1_0_0_0_0_net_mid_1/X (sky130_fd_sc_hd__clkbuf_8)
    17    0.060    0.178    0.348   14.203 ^ clk_trunk_1_0_0_0_0_net_leaf_2/X (sky130_fd_sc_hd__clkbuf_8)
   close stage
     1    0.071    0.208    0.565   13.682 ^ clk_gpad_120/X (sky130_fd_sc_hd__clkbuf_8)
     3    0.149    0.248    0.426   14.108 ^ clk_trunk_1_0_0_0_0_net_mid_1/X (sky130_fd_sc_hd__clkbuf_16)
    17    0.101    0.181    0.377   14.485 ^ clk_trunk_1_0_0_0_0_net_leaf_2/X (sky130_fd_sc_hd__clkbuf_16)

=============================  ======================  ======================
Figure (run close-x1)          ss_100C_1v60            ff_n40C_1v95
=============================  ======================  ======================
``clk`` registers, ns          4.361 to 5.425          1.649 to 2.087
median, ns                     4.628                   1.755
skew, ns (aim)                 1.064 (0.6)             0.438 (0.3)
``ring_clk``, ns               2.598 to 2.657          0.988 to 1.013
``make clock-check``           MISS                    MISS
=============================  ======================  ======================

The miss was listed in ``signoff/pending``; section 12 gives the
mended close stage.

Not checked: every run above used the same placement, so no figure says
how the measures fare on another placement, and the balance of the
global route stage had not settled after its third round.


12. Pads out of Late Branches, Cells Stepped Where They Fit (run close-y1)
==========================================================================

The route stage of run close-x1 (run route-x1) left the latest sinks of
``clk`` at 5.074 ns, against a median of 4.628 ns, on the south-edge copy
``clk_trunk_1_0_0_0_0_split_3`` of a tap. The global route stage's balance
had read that branch as early on its routes and put two pads ahead of it,
``clk_gpad_149`` ahead of the copy and ``clk_gpad_120`` ahead of its middle
buffer 1. Routed, the branch came out the latest of all, and the close
stage's trims could only step its cells, on sites where the rows had no
room.

The close stage now does two more things (``flow/close.tcl``,
specification 14.1):

- a branch cell of any level that hangs alone on a pad, and whose latest
  sink lies past the window, loses the pad where its earliest sink stays
  inside the window, from the root down, in a round after each round of
  gate moves;
- a clock cell stepped to a wider master stands on a free site within
  15 um of its old one (the placement search of the close stage's buffer
  rounds, with the cell itself taken out), or keeps its master; the close
  stage's pads stand on such sites too.

A probe on route-x1's database, with that search, found no free site for
a clkbuf_16 within 15 um or 50 um of the three cells that close-x1 had
stepped (``clk_trunk_1_0_0_0_0_net_mid_1`` at (1794.5, 27.2) um and
``_net_leaf_2`` and ``_net_leaf_1``); the nearest lay 88 um from the
middle buffer and over 100 um from each leaf.

Run close-y1 (commit bce20ca, four threads) ran the close and final stages
again on route-x1's database. The new round took ``clk_gpad_149`` out
(the copy's sinks at 4.908 to 5.074 ns, the pad 0.378 ns), and the trims
that followed stepped no cell to a stronger one (two middle buffers
weaker, five refusals, none of them for room, so the room test was not
seen to act in this run), and four pads went ahead of early leaves.
The setup and hold repairs then closed as in close-x1.

=============================  ======================  ======================
Figure (run close-y1)          ss_100C_1v60            ff_n40C_1v95
=============================  ======================  ======================
``clk`` registers, ns          4.382 to 4.862          1.649 to 1.866
median, ns                     4.630                   1.756
skew, ns (aim)                 0.480 (0.6)             0.217 (0.3)
``ring_clk``, ns               2.598 to 2.657          0.988 to 1.013
``make clock-check``           PASS                    PASS
=============================  ======================  ======================

Setup is +0.054 ns and hold +0.106 ns at the close stage, with no pin over
a limit, no router violation after six reroutes and no antenna pin;
floorplan-check passes with the east bank rows at 62.2%, route-check
passes, and the ECO margin is 4.543 ns with 223 of 223 leaves ungated.

Not checked: the new round and the room test ran on this one placement;
the global route stage's balance, which set the two pads, is unchanged
and still had not settled after its third round.
