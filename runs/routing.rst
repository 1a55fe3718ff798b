.. ======================================================================
.. routing.rst  Die for the channels, and repair on routed wires
.. ======================================================================

=======================================
Routing: Die Size and Routed Repair
=======================================

1. Die for the Channels (run route-wide)
========================================

The routes of the 5.46 mm2 die (runs route-trial and groute-leaf in
``clock_and_route.rst``) left most of their violations in the 68 um access
strip and in the bank channels at the mouths of the lane band. The macros
block met1 to met4, so every memory pin and all traffic between the west
strip, the sequencer and the lane band pass through these gaps. The
floorplan now sizes the access strip at 200 um and the bank channels at
110 um, which sets the die at 2,982 x 2,240 um (6.68 mm2). Placement
density fell to 0.50 and the global router holds back 0.45, 0.35, 0.10
and 0.10 of met1 to met4.

Global routing of the same netlist no longer reported a die over capacity
(before: 23% of the die over 100%, 70,141 tracks over 115%). The
remaining overflow lay in the middle bank channel and at the lane band's
mouths. The detailed route then closed in nine iterations and about five
minutes:

.. code-block:: text

   violations by iteration: 13842 5279 3830 2208 1728 415 7 2 0
   router_violations       0
   setup_wns_ns            -0.858   (func_slow, u_sequencer.operand_a[20])

The failing paths ran through nets that the incremental route after
global-route repair had led round the macros, such as a 0.525 pF net
driven by a buf_6 with a slew of 1.6 ns. 171 pins broke a slew or load
limit.

2. Two Ideas Dropped
====================

Both were judged at placement or global route on the same netlist.

================================  ==================  ================  =============
Run                               Change              Worst setup, ns   TNS, ns
================================  ==================  ================  =============
route-wide (global route)         none                -1.931            -6.5
place-channels (placement)        channels held at    -4.876            -4,825
                                  25% density
groute-repair2 (global route)     second slew repair  -2.077            -30.0
                                  after the route
================================  ==================  ================  =============

Thin channels drew the crossbar logic away from the registers that are
placed beside the memory pins. A second slew repair after the
incremental route buffered nets that the next route led round again.

3. Repair on Routed Wires (run route-main)
==========================================

The route stage now repairs on extracted wires after the detailed route,
by the router's own repair (see ``tools/README.rst``). Each round
extracts, repairs setup, hold, slew and load, routes the changes again
and is taken back if it made anything worse. On route-main the rounds
went as follows:

The routed repair went through the rounds below on route-main (slack in
ns at the slow corner, by the repair's own extraction).

==============  ==========  ==========  ==========  ==================
Round           Setup       TNS         Hold        Pins over a limit
==============  ==========  ==========  ==========  ==================
routed          -0.322      -1.400      +0.038      171
2, kept         +0.112      0           +0.105      147
4, kept         +0.052      0           +0.104      57
6, kept         +0.049      0           +0.104      26
==============  ==========  ==========  ==========  ==================

The stage then extracts both corners with the kit's rules and times both
modes:

=====================  ============  ============
Figure                 routed        after repair
=====================  ============  ============
Router violations      0             0
Worst setup, ns        -0.322        +0.069
Setup TNS, ns          -1.400        0
Worst hold, ns         +0.038        +0.096
Pins over a limit      171           26
=====================  ============  ============

The flow ran from the netlist to the final layout in 22 minutes on four
threads (placement 151 s, tree 141 s, global route 234 s, route and
repair 785 s). The route checks (``make route-check``) pass: no router
violation, no unrouted net and no unconstrained endpoint. ``make
eco-margin`` on the routed parasitics gives 3.91 ns into the reciprocal's
first stage, 4.55 ns out of it and 4.35 ns out of the result and
zero-count registers, and finds all 131 sequencer leaves ungated.

Not checked in this run: the 26 pins over a slew or load limit are left
to sign-off's electrical check, and the extraction used here is the
flow's, not sign-off's.

4. Final Route (run route-final)
================================

The sign-off run on route-main (``signoff.rst``) led to five changes in
the flow: the test pin trees and input ports are buffered, the clock
leaves aim lower and every SRAM clock pin has a buffer of its own, the
fill leaves out the ef library's decap, antennas are checked by OpenROAD
on the platform's views with diodes added where it fails, and a last
step mends setup by sizing and hold by delay cells on the extracted
wires. A slew repair after the routed repair was tried on the way (run
route-testpins) and dropped, because its new buffers were routed round
the macros and lost 2.9 ns.

The routed repair kept one round of five (routed: setup -0.473 ns, TNS
-1.338 ns, hold +0.098 ns, 152 pins over a limit; round 2: setup
-0.027 ns, hold +0.114 ns, 140 pins). The route stage then printed:

.. code-block:: text

   antenna round 1: 14 pins fail OpenROAD's check
   antenna round 2: 3 pins fail OpenROAD's check
   antenna round 3: 1 pins fail OpenROAD's check
   antenna: 36 diodes added, 1 pins still failing
   last violations: setup -0.030 to -0.030 ns, hold 0.107 to 0.107 ns

The route has no violation and no unrouted net. Two misses are left and
listed under ``route-check`` in ``signoff/pending``:

- Setup misses by 0.030 ns on ``nav_state_ready`` into
  ``u_nav_if.state_count``. The path carries the port buffer and two hold
  cells, which the 0 ns minimum input delay calls for at the fast corner,
  and sizing found no gain.
- The chip select of bank 5 (``csb0``) is reached by a long met4 wire,
  whose side-area ratio of 5,547 stays over the 3,899 that its six
  diodes allow.

The figures of the two runs are compared below.

========================  ============  ============
Figure                    route-main    route-final
========================  ============  ============
Worst setup, ns           +0.069        -0.030
Worst hold, ns            +0.096        +0.107
Router violations         0             0
Antenna pins, OpenROAD    not checked   1
Cell area with macros     4.40 mm2      4.41 mm2
Route stage run time      785 s         1,819 s
========================  ============  ============

The route stage now takes 30 minutes on four threads, half of it in the
three antenna checks, each of which reads the routed DEF into OpenROAD.
``make eco-margin`` on route-final gives 3.96 ns into the reciprocal's
first stage, 4.50 ns out of it and 4.36 ns out of the result and
zero-count registers, and all 148 sequencer leaves are ungated. The scan
shift simulation passes on the final DEF, and the final netlist is
proved equal to the RTL.

5. Extraction and Antennas (run route-rcx)
==========================================

Sign-off read -0.214 ns of setup on the layout of route-final where the
flow read -0.030 ns. Three timings of that layout's worst sign-off path
(``read_clear_q`` to ``lane_words[111]``) in the flow's session located
the gap:

=============================================  =========
Parasitics read into the flow's session        Slack, ns
=============================================  =========
Layout tool's extraction (the flow until now)  -0.023
The same with the kit's cut resistances        -0.031
Sign-off's SPEF of run signoff-full2           -0.215
=============================================  =========

The cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38
ohms, from the extraction section of the kit's Magic technology file)
are missing from the technology LEF, but they explain only 8 ps. The rest
is capacitance: the layout tool's extractor gave the path's two long nets
0.426 and 0.501 pF where OpenROAD's gave 0.471 and 0.564 pF. The route
stage now writes the routed DEF and extracts it with OpenROAD
(``flow/extract.tcl``) on the platform's views, with the cut resistances,
and every later step (the last violations, the checks, ``make
eco-margin``, the final reports and the hand-off views) reads that SPEF.

The same run brought two other changes. Each pin that fails OpenROAD's
antenna check now gets as many diodes as its worst ratio needs, with 10%
in hand, at 174 of allowed side-area ratio per ``diode_2`` (from the
kit's limits of 2,609 at 0.0225 um2 and 11,600 at 22.5 um2 of diffusion).
Tie cells keep a free site on each side from the first legalization of
every stage, because the route stage's legalizations, where the diodes
go in, had no padding, and the final GDS of route-final showed seven
npc.2 markers beside tie cells.

A trial of the route stage on the global route of route-final (run
route-rcx-trial) also repaired slew and load on the extracted wires
before the last sizing. It took setup from -0.205 to -2.335 ns and the
pins over a limit from 154 to 296, because the new buffers' wires went
round the macros as in route-testpins, so that step was dropped again.
Its antenna rounds read:

.. code-block:: text

   antenna round 1: 14 pins fail OpenROAD's check
   antenna round 2: 0 pins fail OpenROAD's check
   antenna: 59 diodes added, 0 pins still failing

The whole flow was then run at commit 34ecd3c (run route-rcx). Its
antenna rounds cleared the 14 failing pins in one round (59 diodes), and
the one round after the last sizing found none. The route stage printed:

.. code-block:: text

   last violations: setup -0.205 to 0.025 ns, hold 0.108 to 0.108 ns
   router_violations       0
   antenna_pins            0
   electrical_pins         142
   unrouted_nets           0
   setup_wns_ns            0.025
   hold_wns_ns             0.108

Setup on OpenROAD's extraction now starts where sign-off read the last
layout (-0.205 ns) and the sizing step mends it. The 142 pins over a
slew or load limit are left, listed under ``route-check`` and the
electrical item. The nets lie in the bank channels, whose horizontal
tracks the global router overflowed (9,494 congested cells in run
route-final), so the detailed router led them round: one net of 340 um
between its pins was routed 2.7 mm. The route stage took 2,901 s on four
threads. ``make eco-margin`` on route-rcx gives 3.97, 4.61 and 4.47 ns
(at least 3 ns) and all 148 sequencer leaves ungated, and ``make
feed-check`` passes. The sign-off command, the GDS, the scan shift
simulation and the equivalence proof have not been run on this layout.

6. Channel Density and Band Gaps (runs groute-chan to route-chan90)
===================================================================

The congestion report of route-rcx's global route was read by gcell and
by net. The overflow sat in the channels of the west bank column, the
side gaps beside ``u_state`` and ``u_gain`` and the access strip. The
channels held crossbar and column-store logic along their whole length
(36.6% density at placement), whose inputs came from every lane in the
band, and nets from the west of the die to the band, split by repair into
chains of repeaters, ran through them. The write ports of the north and
south bank rows are reached from the band only through the 54 um between
the band's memories and the bank columns (after the halos), where the
vertical overflow was highest.

Three changes were judged at global route, each a whole run from the
floorplan on the netlist of route-rcx. The counts are gcells over
capacity in the first global route, with the summed excess in brackets;
setup is after the global-route repair.

============================  =================  ================  =========
Run and change                Horizontal         Vertical          Setup (ns)
============================  =================  ================  =========
route-rcx (none)              5,394 (13,534)     4,100 (3,122)     -1.834
groute-chan: bank channels    3,583 (7,328)      3,542 (6,835)     -0.956
held to 15% in placement
groute-gaps: every macro      6,235 (17,713)     4,508 (6,396)     -0.847
gap up to 150 um and 60 um
of each mouth held to 15%
groute-band90: bank channels  1,848 (3,202)      3,437 (6,073)     -1.274
at 15%, band memories 90 um
from the bank columns
============================  =================  ================  =========

Holding every gap and mouth (groute-gaps) pushed the logic that serves
the channels away from them, and the channel between bank rows 1 and 2
overflowed more than before, so that form was dropped. The channel limit
of the bank columns alone (``channel_density`` in ``flow/settings.tcl``,
``bank_channels`` in ``flow/place.tcl``) and the wider side gaps
(``band_clearance`` of 90 um in ``flow/floorplan.tcl``, which takes 7 um
from the access strip and 26 um from the west strip) were kept.

The route stage's last step now also sizes the driver of every net over
a slew or load limit to the strongest cell of its family, since buffers
added on the routed wires went round the macros (route-rcx-trial). On
route-rcx's routed database, that sizing alone took the pins over a
limit from 125 to 91 at the slow corner; the rest were wires of 2.1 to
3.1 mm between pins 300 to 900 um apart, which only less congestion
mends.

Routed with the sizing (commit 5775277), the channel limit alone (run
route-chan) ended with 18 pins over a limit before the last step and 5
after it, setup +0.037 ns and hold +0.102 ns. With the wider side gaps as
well, on the same netlist (run route-band90), the routed repair could not
mend one path: the reset tree from ``u_rst_sync`` to a bank's
``write_pending_q`` ran through a chain of 30 repeaters, and setup ended
at -0.942 ns with 16 pins over a limit. The whole flow was then run at
commit 426dde5, with the renamed multiplier registers and the ``and2_0``
padding (run route-chan90). Its global route left 1,715 horizontal and
4,177 vertical gcells over capacity, the vertical ones mostly in the
access strip, and the route stage (2,276 s on four threads) printed:

.. code-block:: text

   antenna round 1: 10 pins fail OpenROAD's check
   antenna round 2: 0 pins fail OpenROAD's check
   electrical: 2 drivers of nets over a limit, 1 resized
   last violations: setup 0.082 to 0.030 ns, hold 0.112 to 0.112 ns, 1 drivers sized, electrical pins 19 to 13
   router_violations       0
   antenna_pins            0
   electrical_pins         13
   unrouted_nets           0
   unconstrained_endpoints 0
   setup_wns_ns            0.030
   hold_wns_ns             0.112

The 13 pins are one clock branch net (section 4 of ``signoff.rst``).
``make eco-margin`` gives 4.427, 4.637 and 5.099 ns (at least 3 ns) and
154 of 154 sequencer leaves ungated; ``make feed-check``, ``make
scan-shift`` (17 chains, 986 to 987 flops on ``clk`` and 93 on
``ring_clk``) and ``make equiv-final`` pass; ``make floorplan-check``
fails only on the starting utilization (32.0%), and ``make route-check``
only on the 13 pins.

7. SRAM Clock Branches and the Reset Synchronizer (runs route-branch, route-centre)
====================================================================================

The clock branch net of ``clkbuf_13_2__f`` in route-chan90 was read in
its clock-tree database. Its twelve loads were eight leaf buffers and the
SRAM clock buffers of both ports of banks 1 and 2; each SRAM clock pin is
joined to the leaf of its capture registers through a buffer beside the
pin, a sibling of that leaf's buffer. The read ports' pins (``clk1``) lie
at the far corner of their macros, 1,141 and 1,147 um from
``clkbuf_13_2__f``, so the net ran round both banks. Every bank's
``clk1`` buffer stood 754 to 1,153 um from the buffer above its leaf,
those of ``u_gain`` and ``u_state`` 593 and 538 um; the other pins 37 to
482 um.

The sign-off slew pins on the data net from ``rebuffer22562`` were traced
back to the ``scan_en`` port: the net is part of the scan enable tree,
which both modes hold constant by case analysis, so the flow read it at
0 ns while sign-off judged it at 0.818 ns.

Commit cc6974a made two changes. ``flow/cts.tcl`` hangs each SRAM pin
buffer more than 450 um (``sram_clock_reach``) from the buffer above its
leaf on a copy of that buffer, on the same input net and halfway from
that net's driver to the pin: the pin keeps the leaf's number of stages,
and no clock net spans a macro. Eleven pins took such a branch. The
route stage's slew and load checks (``electrical_misses`` and
``electrical_pins`` in ``flow/route.tcl``) now run with ``scan_en`` and
``test_mode`` free, as ``repair_design`` already did
(``with_test_pins_free`` in ``flow/setup.tcl``); on route-chan90's
routed database they then read the same 15 pins as sign-off.

The whole flow at that commit (run route-branch, four threads) ended
with 0 pins over a limit and 0 router violations, and a run of
``--only clocks,electrical,slack`` on its layout (run signoff-branch)
passed electrical (worst 0.640 ns, a macro address pin held to the SDC's
limit) and clocks (port skew 0.228 ns at ss_100C_1v60 against 0.5 ns).
Setup failed by 0.489 ns, in the flow and at sign-off alike, on one
path: ``u_rst_sync.stage2`` to bank 2's ``write_pending_q[4]``, 8.6 ns
through 33 buffers and inverters. The synchronizer stood at (653, 318)
um, beside the ``rst_n`` pin on the south edge, 4.2 mm of wire from the
farthest loads, and the earlier capture clock of the mended branch took
away the 0.4 ns that had hidden the path in route-chan90. Every other
reset path into the banks had 0.04 to 2 ns to spare.

Commit fa99798 holds the two synchronizer stages and the gates up to the
test-mode mux in the middle of the die through global placement
(``centred_registers`` in ``flow/settings.tcl``, section "Reset
synchronizer in the middle of the die" of ``flow/place.tcl``), so that
the reset tree grows from there. Judged at global route and then routed
(run route-centre, four threads):

==========================  ==============  ==============  ==============
Figure                      route-chan90    route-branch    route-centre
==========================  ==============  ==============  ==============
Setup at global route, ns   -0.380          -0.611          -0.353
Gcells over, H and V        1,715 / 4,177   1,812 / 3,657   1,374 / 2,146
Route stage, s              2,276           2,221           1,157
Setup, routed, ns           +0.030          -0.489          +0.140
Hold, routed, ns            +0.112          +0.106          +0.133
Pins over a limit           13              0               0
Router violations           0               0               0
==========================  ==============  ==============  ==============

The gcell counts are from the first global route's congestion report.
In route-centre, 1,206 of the 2,146 vertical gcells over capacity still
lie in the access strip, and 821 of the horizontal ones in the west bank
column. The routed repair kept two rounds (setup +0.058 ns after the
first, 4 then 0 pins over a limit, 24 repeaters added), and the route
stage printed:

.. code-block:: text

   antenna round 1: 8 pins fail OpenROAD's check
   antenna round 2: 0 pins fail OpenROAD's check
   router_violations       0
   antenna_pins            0
   electrical_pins         0
   unrouted_nets           0
   unconstrained_endpoints 0
   setup_wns_ns            0.140
   hold_wns_ns             0.133

On the layout of route-centre, ``make route-check``, ``make eco-margin``
(5.091, 4.648 and 5.124 ns, at least 3 ns; 166 of 166 sequencer leaves
ungated), ``make feed-check``, ``make scan-shift`` (17 chains, 986 to 987
flops on ``clk`` and 93 on ``ring_clk``), ``make xcheck`` and ``make
equiv-final`` pass; ``make floorplan-check`` fails only on the starting
utilization (32.0%). The clock latency after the tree is 5.75 to 7.08 ns
at the slow corner (``cts/reports/clocks.rpt``), an estimate.

CI runs the flow with four threads since this commit, the count of every
recorded run, because the layout repeats exactly only at a fixed count.
