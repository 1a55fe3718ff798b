.. ======================================================================
.. close.rst  Buffers for the last slew misses after routing
.. ======================================================================

==================================
Close Stage: Last Slew Misses
==================================

1. Cause
========

The routed layout M, the base of this run, had no router violation and no
antenna pin, but 19 pins over the 0.75 ns slew limit with ``scan_en`` and
``test_mode`` free, as sign-off judges them. The pins lay on six nets with
long wires. The route stage's last step only resizes drivers, which did
not bring these nets under the limit.

The nets are listed below as the route stage left them.

===============================  ========================  =====  ========
Net                              Driver                    Loads  Wire, um
===============================  ========================  =====  ========
net49886                         clkbuf_16                 1      1,954
net31900                         clkbuf_1                  1      292
net10312                         inv_16                    3      1,977
net33192                         inv_16                    2      1,628
clknet_leaf_19__000834_          clkbuf_16 (gated leaf)    20     2,124
clknet_18_16__f_clk_root39442    clkbuf_16                 6      2,285
===============================  ========================  =====  ========

2. Fix
======

A new stage ``close`` (``flow/close.tcl``) runs between route and final on
the routed database. It reads both corners' SPEF and lists the pins over a
slew or load limit with the test pins free. A data net gets a ``buf_8``
halfway between its driver and the centroid of its loads. A clock net gets
a ``clkbuf_16`` for the loads farther from the driver than the mean, placed
at their centroid, or halfway to a single load. Only the new cells are
legalized, the other cells being locked for that step. The changed nets
lose their wires and are routed again between incremental global routes.
OpenROAD's antenna check and the extraction of both corners then run as in
the route stage, and the stage writes ``close/reports/checks.rpt`` with the
route stage's figures. A layout with no pin over a limit is copied through
with the route stage's SPEF.

The final stage, ``make route-check``, ``make eco-margin``, the hand-off
views and their make target now read the close stage and its SPEF.

3. Result (run close-m1)
========================

Run close-m1 ran ``make close`` at commit 1fc307d on a copy of layout M,
then ``make final`` at commit fd1bd57. The close stage took 420 s on four
threads (its detailed route of the changed nets 4 s, the antenna check and
the two extractions most of the rest), and the final stage 39 s. The close
stage printed:

.. code-block:: text

   close: net49886 (SIGNAL, 1 of 1 loads) gets sky130_fd_sc_hd__buf_8 at 197.4 326.5 um
   close: clknet_leaf_19__000834_ (CLOCK, 11 of 20 loads) gets sky130_fd_sc_hd__clkbuf_16 at 235.0 303.8 um
   [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, close_buffer_385300 by 147.5 um
   close: 0 antenna violations by OpenROAD's check
   close: 6 buffers, electrical pins 19 to 2, setup -0.031 to 0.105 ns, hold 0.118 to 0.066 ns

The figures of the two stages' ``checks.rpt`` are compared below.

=========================  ==========  ==========
Figure                     route       close
=========================  ==========  ==========
Router violations          0           0
Antenna pins, OpenROAD     0           0
Pins over a limit          19          2
Unrouted nets              0           0
Unconstrained endpoints    0           0
Worst setup, ns            +0.144      +0.105
Worst hold, ns             +0.118      +0.066
Cells added                --          6
=========================  ==========  ==========

The two pins still over the limit are listed below.

==========================  =====  =====
Pin                         Limit  Slew
==========================  =====  =====
close_buffer_185298/A       0.75   1.09
load_slew56627/A            0.75   0.96
==========================  =====  =====

The buffer on net49886 was placed about 140 um from its aim, because the
legalizer found no free site nearer, so its input wire is still too long.
Hold fell by 52 ps, on a path in ``u_cov_array`` lane 3 at ff_n40C_1v95,
and setup by 39 ps. The final stage's report reads the same +0.105 ns and
+0.066 ns. Both stay positive, but the stage does not yet repair
a loss of slack by sizing.

The setup figure that the stage printed first (-0.031 ns) was read with
the constraints loaded before the SPEF, so that the port budgets did not
take their reference from the extracted tree. The final stage of layout M
read the same -0.031 ns for that reason. Commits fd1bd57 and c893b67 read
the constraints again after the SPEF in both stages. The close stage was
not run again after c893b67.

4. Not Checked
==============

The route-check script (``flow/check_route.py``) on the close stage's
``checks.rpt`` fails on the two remaining pins and passes every other
figure. The sign-off electrical check was not run on this layout, and
neither were ``make eco-margin``, the GDS, the hand-off views or the
equivalence check of the final netlist. The slack figures rest on the SRAMs' typical-only timing
views, derated by the SDC, and are estimates.

5. Rounds and Slack Repair (runs close-m2 and close-m3)
=======================================================

Commit eb77b3a turned the stage into rounds. Up to three rounds buffer
the nets with a pin over a limit, each followed by the incremental route
and the extraction of both corners, and a round is judged by the worst pin
after it: the rounds stop when no pin is over a limit or the worst pin got
no better. Each new buffer goes to the nearest free site within 20 um of
its aim, or of an aim moved a quarter, a half or three quarters of the way
to the driver. Setup and hold are then repaired to the route stage's
margins (0.05 and 0.10 ns) by sizing, pin swaps and delay cells, with
every other cell locked, and the antenna check runs beside the last
extraction.

Run close-m2 ran ``make close final`` at eb77b3a on the copy of layout M
(``make -o`` on ``route/route.odb``), 11 min of wall time in all, the close
stage 624 s. It failed. The site search let a gap run past its search
window to the row's end, so the spots it gave overlapped placed cells, and
the legalizer still moved ``close_buffer_185298`` 183 um. net33192 found
no spot and got no buffer. Round 1 left 8 pins over a limit, worst slack
-0.540 ns, and the rounds stopped there. Hold repair then found 3 ends
under the margin but added 1,171 delay cells and resized 175 cells,
because without ``-hold_missed_only`` it also pads ends that meet the
margin. Two antenna pins failed OpenROAD's check after the reroute of 832
nets.

=========================  ==========  ==========  ==========
Figure                     route       close-m1    close-m2
=========================  ==========  ==========  ==========
Router violations          0           0           0
Antenna pins, OpenROAD     0           0           2
Pins over a limit          19          2           2
Worst setup, ns            +0.144      +0.105      +0.100
Worst hold, ns             +0.118      +0.066      +0.135
Cells added                --          6           1,176
Cells resized or swapped   --          0           938
Rounds                     --          1           1
=========================  ==========  ==========  ==========

The 938 cells counted as resized or swapped include the loads of the new
delay cells, whose input net changed; these were movable in the
legalization too. The two pins left over a limit in close-m2 were not
recorded.

Run close-m3 clips the search at its window (and rounds the row end to
whole units) and adds ``-hold_missed_only``.

Run close-m3 ran ``make close final`` at e9545ed in the same way; a first
start stopped on a Tcl error (a row end in microns in an integer sort)
before any change. The search no longer finds a free site within 20 um of
any of its four aims for net49886, clknet_leaf_19__000834_ and net33192,
all near (200, 330) um, so those three got no buffer, and the other three
nets one each. Round 1 left 7 pins over a limit (worst slack -0.320 ns):
rebuffer20076/A, load_slew56627/A and five CLK pins of u_costas's
x_pipe and y_pipe registers on the clock net that got no buffer. The
worst pin did not improve on the figure before the round, so no second
round ran; a second would have skipped the same three nets. Hold repair
found 1 end under the margin and added 1 delay cell, setup repair
changed 1 cell, with setup at +0.107 ns and hold +0.067 ns before it.

The last extraction, the antenna check, ``checks.rpt`` and the final stage
of close-m3 had not ended when this record was written, so its final pin
count, slack, router and antenna figures, and run time are not given here.

The stage still misses its aim of no pin over a limit. The next step is
a wider search, or buffers nearer the driver, for the nets whose aim lies
in the full rows near (200, 330) um. The route-check script, the
sign-off electrical check, ``make eco-margin``, the GDS and the
equivalence check were not run on either layout. Slack rests on the SRAMs'
typical-only views and is an estimate.

6. Layout N: Setup on the Routed Wires (runs close-n1 to close-n1f)
===================================================================

Layout N (run route-n1) is the base with the west memory stack raised
above the keep-out's halo. It routed with no router violation, one pin
over a limit and no antenna pin, but with setup at -0.236 ns (TNS
-3.092 ns, 26 endpoints) where layout M had +0.144 ns. The worst paths
all start at one coefficient flop of lane 3 and end in its partial
product registers. The report reads as follows.

.. code-block:: text

   coef_q[7]$_DFF_P_/CLK (sdfxtp_4)                   7.886
   _114915_/X (or2_4)            fanout 10           9.839
   load_slew71484/X (buf_16)     0.163 pF            10.326
   load_slew71485/X (buf_12)                         10.673
   load_slew71465/X (buf_16)                         10.938
   load_slew71538/X (buf_16)                         11.268
   load_slew71519/X (buf_16)     0.248 pF            11.637
   load_slew71466/X (buf_16)                         12.162
   partial0_q[36]$_DFF_P_/D      arrival             16.355
   required (capture clock at 7.043 ns)              16.119   slack -0.236

The six buffers of the placement's slew repair stand at (2070, 2026),
(2298, 1621), (2350, 1618), (2065, 1621), (2076, 2073) and
(2798, 2005) um, so the chain crosses the lane band four times, about
2.1 mm of wire, to reach loads about 540 um from the select gate. The
chain was built in the order in which the repair met the loads, and the
later placement steps moved the loads. The capture clock is also 0.84 ns
earlier than the launch clock on these paths, within the 0.793 ns of skew
that ``make clock-check`` reads at the slow corner plus the derate.

The runs below tried to recover the slack. Each ran the close stage, or
the global route stage for groute-n1a and groute-n1b, on a copy of
layout N at commit 9473719 with the changes named.

===========  ==============================================  ========  =====  =======
Run          Change                                          Setup     Pins   Antenna
===========  ==============================================  ========  =====  =======
close-n1     the close stage as committed (one buffer)       -0.236    0      0
close-n1a    setup repair may also add and remove buffers    -0.236    --     --
close-n1b    and ``-area_per_period 20`` in the repair       -0.236    --     --
groute-n1a   ``-area_per_period 20`` at global route         -1.287    --     --
groute-n1b   default repair, then ``-few_cells`` at 20       -0.461    --     --
close-n1c    buffers on failing paths removed, nets          +0.026    5      --
             buffered again, setup repair
close-n1d    the same ahead of the buffer rounds             +0.059    4      --
close-n1e    and the new buffering on placement estimates    +0.061    0      1
             with the flow's 20% slew and load margins
close-n1f    and diodes for the pins failing OpenROAD's      +0.061    0      0
             antenna check after the reroute
===========  ==============================================  ========  =====  =======

In close-n1, close-n1a and close-n1b the setup repair on the routed
wires tried sizing, pin swaps and buffers and took every move back,
because none gained on these paths. A variant of close-n1b that allowed
cell moves took the detailed wires off 2,139 nets and was stopped. At
global route, a higher price for period made the repair size 23,654
cells and raised the east bank column's density from 58.8% to 63.4%. Its
own figure was +0.009 ns, but after legalization and the incremental
route the stage read -1.287 ns on nets that detoured around a new hot
spot of 149% near (2415, 2070) um (groute-n1a). A second pass limited to
the failing paths read -0.461 ns (groute-n1b). Neither change was kept.

The kept fix (close-n1c to close-n1f) takes the plain buffers on the
failing paths out (11 in layout N), buffers their nets again from where
the loads stand, and repairs setup, before the rounds that buffer the pins
over a limit. The new buffering first read the routed SPEF, which has no
wire for a net that a removed buffer joined, and left two long nets
unbuffered (close-n1c and close-n1d). It now runs on placement estimates
with the slew and load margins of the other stages, and the route stage's
SPEF is read again for the setup repair (close-n1e: 18 buffers in 16
nets, 53 cells resized or swapped). One net then failed OpenROAD's
antenna check after its reroute, so the stage now gives such pins diodes
as the route stage does.

Run close-n1f gave the figures below, with hold unchanged at +0.120 ns
and no router violation. Four diodes on one net passed OpenROAD's check
in the first round. The stage took about 14 minutes on four threads.

.. code-block:: text

   close: 11 buffers on failing paths taken out
   close: 18 cells added, 53 resized or swapped
   close: round 1, 1 buffers, 0 pins over a limit, worst pin slack 0.000
   close: antenna round 1, 4 diodes, 0 pins failing
   close: 1 rounds, 23 cells added, 54 resized, electrical pins 1 to 0,
          worst pin slack 0.000, setup -0.236 to 0.061 ns, hold 0.120 to 0.120 ns

The slack figures rest on the SRAMs' typical-only views and are
estimates. The base's sign-off on this stage is recorded in
``signoff.rst``.
