.. ======================================================================
.. floorplan_54.rst  Arrangements tried at 54% starting utilization
.. ======================================================================

========================================
Arrangements at 54% Starting Utilization
========================================

1. Die and Method
=================

At 54% starting utilization the die is 2,688.0 x 2,013.8 um (5.41 mm2),
and the 13 macros with their halos take 66% of its core. The free area
is 1,724,511 um2, against 906,274 um2 of cells after scan insertion. Each
arrangement below was taken through placement, clock tree synthesis and
global routing at four threads, from the netlist of run synth-l6, and
judged on the global router's congestion report. None reached detailed
routing, because each left overflow. The pictures show the overflowing
global-routing cells: horizontal in magenta, vertical in yellow, both in
red, and cells over a macro in dark red. Macros are grey and the
keep-out is pale yellow.

The table below compares the three runs. Density is cell area over free
area after clock tree synthesis, and overflow is the share of the die
that the global router reported over capacity.

=========  ========  ==============  ==========  ===========  ============  ==========
Run        Commit    Placed cells    Band        Setup after  Overflow      Peak
                     (um2)           density     CTS (ns)     (share)       (usage)
=========  ========  ==============  ==========  ===========  ============  ==========
place-a1   3fdd7fc   1,063,933       64.1%       +0.137       19%           318%
place-a2   15af1a6   1,068,594       81.4%       +0.045       14%           210%
place-a3   6c60397   1,055,836       76.8%       +0.115       19%           371%
=========  ========  ==============  ==========  ===========  ============  ==========

Hold after the clock tree was +0.100 to +0.101 ns in every run. The
figures rest on the SRAMs' typical-only views and are estimates.

2. Arrangement 1: Logic in Every Channel
========================================

The first arrangement kept the plan's order from west to east and gave up
the routing strip: 30 um side gaps, 50 um edge channels and 75.9 um
middle channels, every region placed at a target density of 0.65. The
lane band placed at 62% and routed without overflow. Every channel,
every gap between the west memories and both side gaps overflowed, with
up to 318% usage beside the east column's south-west bank. The channels
are reached only from their ends, because the macros block met1 to met4,
so all wiring of the logic placed in them runs along them. With more
than 10,000 overflowing cells in each direction, the report was cut off.

.. image:: floorplan_a1.png
   :width: 480
   :alt: Global-routing overflow of arrangement 1

3. Arrangement 2: Channels Kept for the Memory Pins
===================================================

The second arrangement held the channels (30 and 40 um), the gaps
between the west memories, the side gaps and the band's gaps beside
``u_gain`` and ``u_state`` to 15% density, for the memory pins and their
registers. The height given up became a 174.5 um north strip over the
west bank column, the band and the east column, and the west memories
alternate R0, MX, R0 so that their faces pair. The west region and the
channels then routed almost clean, but the lane band had to take the
covariance array alone and placed at 81%. It overflowed both ways, as
did the gaps beside ``u_state`` and ``u_gain``, through which the band
reaches the outer bank rows and the north strip, and the north strip over
the west column. The share of the die over capacity fell to 14%
(7,698 horizontal and 7,440 vertical cells).

.. image:: floorplan_a2.png
   :width: 480
   :alt: Global-routing overflow of arrangement 2

4. Arrangement 3: Lanes in the East Column
==========================================

The third arrangement opened the east column's channels (50 and 77 um)
to logic, since that column borders the band alone, and stacked
``u_gain`` and ``u_state`` at the band's south end, so that the band's
logic reached the north strip in one piece. The band still placed at 77%
and the east column at 71%, and both overflowed, with up to 371% usage
beside the east column's lowest bank. The share over capacity rose to
19%.

.. image:: floorplan_a3.png
   :width: 480
   :alt: Global-routing overflow of arrangement 3

5. Cause
========

The three runs placed 1,056,000 to 1,069,000 um2 of cells, 61 to 62% of
the free area. Only contiguous areas routed at that density: the band of
arrangement 1 at 62%. Channels and gaps between macros overflowed
whenever they held logic at the die's density, and when they were kept
free, the contiguous areas had to take 75 to 81%, where they overflowed
too. At 54% there is no free area to spare for the 18% of it that lies
between macros, so the goal cannot be met with these macros on four
routing layers. The covariance array, 54% of the logic, sets the band's
width: its column store and gain broadcast alone share 2,433 nets.

6. The Die Sized by the Band (Run route-s1)
===========================================

Arrangement 3 showed how much band the covariance array needs: 639,000
um2 of it went into the band and the east column, 74% of a 611 um band.
Run route-s1 (commit c8e2eaa) widened the band to 760 um and the west
column's middle channels to 50 um, and let the 4:3 ratio set the height,
which went to the north strip (252.9 um). The die is 2,826.0 x 2,119.8 um
(5.99 mm2, 41.1% starting utilization), against 6.68 mm2 and 32.0% for
the first arrangement (run route-centre).

The band then placed at 51% and the east column at 58%. Global routing
left 7% of the die over capacity (6,469 horizontal and 3,743 vertical
cells, at most 136%), in the west column's channels, the east column's
channels and the band's gaps beside ``u_gain`` and ``u_state``, with no
cell edge short of free tracks. Detailed routing converged to no
violation in its sixth pass, and the whole route stage took 56 minutes on
a shared machine.

==========================  ==============  ==============
Figure                      route-centre    route-s1
==========================  ==============  ==============
Die (mm2)                   6.68            5.99
Starting utilization        32.0%           41.1%
Overflowing cells (H / V)   1,374 / 2,146   6,469 / 3,743
Router violations           0               0
Setup, routed (ns)          +0.140          +0.022
Hold, routed (ns)           +0.133          +0.124
Pins over a limit           0               5
==========================  ==============  ==============

The setup slack after global routing was -2.51 ns, on a path from the NCO
command unit to the read address register at ``u_chan_b``'s pins, whose
net took a detour of about 3 mm around the overflowing cells. The routed
repair brought it back to +0.022 ns. The five pins over a limit are left
to the closing stage of the signed-off run.

.. image:: floorplan_s1.png
   :width: 480
   :alt: Global-routing overflow of run route-s1
