.. ======================================================================
.. clock_and_route.rst  Clock tree latency and the failed route
.. ======================================================================

===============================
Clock Tree and Routing Attempts
===============================

1. Detailed Route (run route-trial)
===================================

The first route of the full design was started on the placed design
with its clock tree. Global routing ended with congestion. The router
reported 19% of the die over what detailed routing can fill,
up to 232% near (1614.6, 1545.6) um, and an overflow of 16,079 after the
incremental route.

The congestion lies in the lane band and in the west bank column's
channel beside it (x 1,366 to 1,421 um, y 1,455 to 1,530 um), where the
sequencer's multiplier and the clock nets crowd the horizontal tracks.
Setup repair at global route started from -7.9 ns on ``u_state``'s read
address and ended at -6.09 ns, and hold stayed at -5.47 ns on
``u_state.rd_data``. Detailed routing then ran for 39 minutes and left
10,182 violations after six rounds, and extraction then
refused the layout for its 2,544 faults, so no parasitics were kept.

The run was a mistake of order: detailed routing should not have started
with an overflow. Routing was then judged at global route first (run
groute-leaf below) and closed on a larger die (``routing.rst``).

2. Clock Tree (run cts-l6)
==========================

After the tree, the slow-corner latency of ``clk`` runs from 10.8 ns (the
SRAM clock pins) to 22.5 ns (their read capture registers):

.. code-block:: text

   10.758         network latency u_cov_array.g_bank[0].u_cov_bank.u_sram.u_macro/clk0
          22.530 network latency u_cov_array.g_bank[0].u_cov_bank.u_sram.rd_data[13]$_DFFE_PP_/CLK
   worst slack max -4.493   (u_sequencer.nco_active to u_chan_a.u_macro)
   tns max -2325.749
   worst slack min 0.010

The tree builder itself reported a balanced tree of 6.4 to 6.5 ns with
134 ps of skew, so the spread came from what the script did after it. The
expanded clock path of one capture register showed the cause:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
       27    2.233    9.329    6.241   11.048 v clk (in)
                     12.623    0.964   12.012 v u_cov_array.g_bank[0]...u_macro/clk1

Every SRAM clock pin had been put back on the clock port's own net, 2.2 pF
driven by the port's buf_2. The script joins each SRAM clock pin to the
leaf of the registers on its read data pins, but it looked only at loads
wired straight to those pins. Repair buffers and the capture register's
load enable lie between them, so no leaf was found and the pin fell back
to its original net. The search now passes through up to three cells,
and the stage stops if a macro still has no capture leaf. Run cts-leaf
has the fix:

.. code-block:: text

   6.813         network latency u_sequencer.disc_chan[5]$_DFFE_PP_/CLK
          8.168 network latency u_cov_array.g_bank[7].u_cov_bank.u_sram.u_macro/clk0
   worst slack max 0.076
   worst slack min 0.100

The latency of 6.8 to 8.2 ns is still long for a tree of 15,778 sinks,
and the skew of 1.35 ns includes the SRAM clock pins. Both remain to be
reduced before routing.

3. Global Route after the Fix (run groute-leaf)
===============================================

A global route alone, without repair, was run on the cts-leaf database to
judge the congestion before any further detailed route:

The router reported 22% of the die over what detailed routing can fill,
up to 449% near (745.2, 1531.8) um, with 68,658 tracks over 115% and
32,763 gcell edges short of free tracks. Timing on the global routes was
-1.955 ns setup (TNS -364.4 ns) and -0.141 ns hold.

The worst spot has moved to the access strip at the west bank column's
west face (x 745 um), where the three west memories, the correlator and
command logic of the west strip and the west banks' port 0 pins all meet.
Detailed routing was not started. The next floorplan must widen the
access strip and the channels at the lane band's edges, which the 7 mm2
outline allows (the die is 5.46 mm2), and must keep the repair buffers out
of them.

4. Before and After
===================

=====================  ==========  ==========  ==========
Figure                 place-l6    cts-l6      cts-leaf
=====================  ==========  ==========  ==========
Worst setup, ns        +0.633      -4.493      +0.076
Setup TNS, ns          0           -2,326      0
Worst hold, ns         +0.003      +0.010      +0.100
Cell area with macros  4.30 mm2    4.37 mm2    4.34 mm2
=====================  ==========  ==========  ==========

Not checked: routed timing, IR drop, DRC and LVS, which need a routed
layout.
