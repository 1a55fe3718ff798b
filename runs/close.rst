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
