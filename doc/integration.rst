.. ======================================================================
.. integration.rst  Chip integration notes for Kilsyth-VPLL
.. ======================================================================

==============================
Kilsyth-VPLL Integration Notes
==============================

1. Description
==============

Kilsyth-VPLL is delivered as one flat hard block on sky130
(sky130_fd_sc_hd with thirteen of the kit's OpenRAM SRAMs), placed once on
the chip beside the correlator bank. Its behaviour at the ports is given in
the *Kilsyth-VPLL Interface Specification* and its plan in the block
specification, *Kilsyth-VPLL Vector Phase-Locked Loop Engine*. These notes
give what the chip needs to place, supply, clock and time the block.

One requirement falls on the correlator bank: it must scale the prompt
sums that it writes to ``corr_dump_*`` so that every tracked signal
reaches a magnitude sqrt(I^2 + Q^2) of at least 2^12. The discriminator's
error bound holds from there up to full scale (block specification,
section 6.1); below it the phase error grows as 1/A and is not specified.

Figures below come from the views of run views-n1, which were written
from layout N (run route-n1 with its close stage, run close-n1f), or from
the runs named beside them.

2. Revisions
============

Three revisions are handed off, because both late changes await approval.
The ECO revisions change the frozen base layout with macro placement and
clock trees kept and at most 400 existing instances moved, so the outline,
pins, power grid and clock trees of all three are the same. eco2 holds the
change of eco1 too. The revisions are listed below.

========  ===================================  ==================================
Revision  Change                               Seen at the ports
========  ===================================  ==================================
base      none                                 as the interface specification
                                               gives it, ``CLAMP_STICKY``
                                               (0x000F) reads 0
eco1      innovation-variance floor, so an     state and NCO commands differ only
          S below 2^-20 of full scale takes    for updates whose S was below the
          the floor in the reciprocal          floor, registers as in base
          (block specification, section 14.4)
eco2      eco1, and the sticky full-scale      ``CLAMP_STICKY`` is set when a lane
          flag (block specification, section   saturates in any cycle, and is
          14.4)                                cleared by writing one through the
                                               ring
========  ===================================  ==================================

The views of a revision are built by ``make views REVISION=eco1`` (or
``make views-eco1``) from its own layout folder, with ``base`` as the
default. The views of all three revisions have been built and read back
on layout N (runs views-n1, views-eco1-n1 and views-eco2-n1), and the
three give the same LEF view, pin order and keep-out view. Read back on
their own netlist, SPEF and SDC, eco1 and eco2 give +0.072 and +0.073 ns
of setup in ``func`` at the slow corner and +0.120 ns of hold at the fast
corner (estimates). The figures of eco1 equal those of its sign-off (run
eco1-record-n1). Without a revision's layout, ``make views-eco1`` fails
with a message naming the missing database.

3. Outline, Pins and Keep-out
=============================

3.1 Outline
-----------

The outline is a 2,826.00 x 2,119.84 um rectangle (5.99 mm2, run
views-n1), within the 7 mm2 allowed. The die is set after synthesis
(block specification, section 12.1) and can change with the floorplan, so
the chip must take the size from the LEF view of the revision it places. Signals use met1 to
met4, and met5 carries the supply straps.

3.2 Pin Order
-------------

``kilsyth_vpll_pins.csv`` lists every pin shape of the LEF view, grouped
by edge and numbered in order along it. West and east run from the south,
north and south from the west. A supply strap that spans the die appears
under both the west and the east edge, and a shape that reaches no edge is
listed as ``inside``. Its columns are given below.

================  ===========================================================
Column            Contents
================  ===========================================================
``edge``          ``west``, ``north``, ``east``, ``south`` or ``inside``
``order``         position along the edge, from 1
``pin``           port name
``direction``     ``input``, ``output`` or ``inout``
``use``           ``signal``, ``power`` or ``ground``
``layer``         metal layer of the shape
``position_um``   centre of the shape along the edge
``x_min_um`` to   the shape, in um from the south-west corner of the die
``y_max_um``
================  ===========================================================

The signal pins lie on the sides planned in the block specification,
section 12.4. Their spread in run views-n1 is given below.

=======================  =====  =====  ====  ================================
Ports                    Edge   Layer  Pins  Centres (um)
=======================  =====  =====  ====  ================================
``corr_dump_*``          west   met3   66    y = 526.7 to 676.3
``corr_cmd_*``           west   met3   74    y = 1,278.7 to 1,378.0
``nav_*``                north  met2   164   x = 406.0 to 659.0
clock, reset, ring,      south  met2   58    x = 320.4 to 659.0
scan and test pins
=======================  =====  =====  ====  ================================

The east edge has no signal pins. Every bus is kept together in index
order.

3.3 Keep-out
------------

The south-west corner holds the chip's process and temperature monitor in
a 300 x 300 um square with a 20 um halo (block specification, section
12.3). The block has no cell within the halo, no metal from met1 to met5
over the square and no pin along it. The views give the keep-out to the
chip as a blockage in two forms:

- the LEF view obstructs the square on every layer from met1 to met5, as
  part of obstructions that cover the whole die,
- ``kilsyth_vpll_keepout.def`` holds the die area, a blockage over the
  square on each of met1 to met5 and a placement blockage over the square
  with its halo, in the block's coordinates.

Note that the monitor overlaps the obstructions of the LEF view where it
is placed in the square, so the chip's placement and routing checks must
accept that overlap.

4. Power Grid
=============

The block's supply pins are its met5 straps, which run east to west over
the die in pairs of one ``vccd1`` and one ``vssd1`` strap. The chip's grid
joins them at the strap ends on the west and east edges and must match
them. The grid is derived in the block specification, section 13, and its
contract is given below, with y from the south edge of the outline.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Nets                        ``vccd1`` and ``vssd1``, 1.8 V nominal
Strap width                 1.6 um
Pitch, pair to pair         64.29 um, 33 straps per net
Offset                      ``vccd1`` centres at y = 21.17 + k x 64.29 um for
                            k = 0 to 32, ``vssd1`` centres 6.6 um above
Strap ends                  both edges for k = 5 to 32, the east edge only for
                            k = 0 to 4, which start at x = 301.6 um, east of
                            the keep-out
==========================  ==================================================

The pin order confirms these positions for run views-n1. The feed
points are the 1.6 um end pieces of the straps, 61 for each net, listed in
``signoff/kilsyth_vpll.feeds.toml``.

The pin order also lists six met5 pieces as ``inside``, given below. They
and the met5 pieces of the SRAM hook-ups are part of the block's grid and
are not feed points.

=========  ==========  ==================
Net        y (um)      x (um)
=========  ==========  ==================
``vccd1``  943.5       604.0 to 1,409.2
``vssd1``  950.3       604.0 to 1,409.2
``vccd1``  1,273.3     89.7 to 702.0
``vssd1``  1,280.1     89.7 to 702.0
``vccd1``  1,409.3     604.0 to 1,409.2
``vssd1``  1,416.1     604.0 to 1,409.2
=========  ==========  ==================

The block's share of the static IR budget is 3% of the supply (54 mV) on
each rail, counted from the strap ends. Sign-off measured 20.4 mV on
``vccd1`` and 20.6 mV on ``vssd1`` (1.13% and 1.15%, run signoff-y1),
an estimate that rests on 6 mW in each SRAM. The drop in the chip's grid
up to the strap ends adds to the block's own, so the chip's budget for the
path to the block must leave room for the block's 3%. No chip met5 may
cross the block except in line with its straps.

5. Clocks, Resets and Mode Pins
===============================

The block has two clocks, listed below with their periods in each mode.

=============  ==========  ==========  ======================================
Clock          ``func``    ``shift``   Tree
=============  ==========  ==========  ======================================
``clk``        9.615 ns    40 ns       inverter trunk from the centre of
                                       its sinks, pin on the south edge
``ring_clk``   50 ns       40 ns       own tree from its pin, asynchronous
                                       to ``clk``
=============  ==========  ==========  ======================================

Scan chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``. The
clock latency after the tree, from the clock check of the present layout
(``make clock-check``, run close-y1), is given below in ns. It is the same in
both modes. The Liberty views give each clock's insertion delay at their
corner.

=============  ============  ================  =====
Clock          Corner        Latency           Skew
=============  ============  ================  =====
``clk``        ss_100C_1v60  4.382 to 4.862    0.480
``clk``        ff_n40C_1v95  1.649 to 1.866    0.217
``ring_clk``   ss_100C_1v60  2.598 to 2.657    0.059
``ring_clk``   ff_n40C_1v95  0.988 to 1.013    0.025
=============  ============  ================  =====

The mode pins select the mode as given below.

=============  ========================  ====================================
Mode           Pins                      Use
=============  ========================  ====================================
``func``       ``scan_en`` = 0,          normal operation
               ``test_mode`` = 0
``shift``      ``scan_en`` = 1,          scan shift at 25 MHz on both clocks
               ``test_mode`` = 1
=============  ========================  ====================================

Both resets are active low, asserted asynchronously and released inside
the block through a synchronizer on their own clock. In ``shift`` the
synchronizers are bypassed, so the chip's test control drives the resets
directly. The minimum length of each reset, and the rule that ``scan_en``
and ``test_mode`` must be low before a reset is released, are given in the
Kilsyth-VPLL Interface Specification, section 5.1. In ``func`` the reset
pins are bounded by a maximum delay of 9.6 ns with no hold check, so the
chip may route them as ordinary asynchronous nets.

6. Port Timing Budgets
======================

Each port has one register at the block edge. The budgets below are the
part of the period that the chip may use outside the block, as input and
output delays. They are referenced to the mean arrival of the port's clock
at the block's registers, so the chip must balance its own clock to that
point. Every port is assumed to be driven by a sky130_fd_sc_hd__buf_2 and
to drive 20 fF. The minimum delay is 0 ns at every port.

===================  ============  ===============  ================
Ports                Clock         ``func`` budget  ``shift`` budget
===================  ============  ===============  ================
``corr_*``           ``clk``       4.3 ns           10 ns
``nav_*``            ``clk``       5.2 ns           10 ns
``ring_in_*``        ``ring_clk``  20 ns            10 ns
``ring_out_*``       ``ring_clk``  20 ns            10 ns
``scan_*``           both          4.3 ns           10 ns
===================  ============  ===============  ================

The part left inside the block is derived in the block specification,
section 15.2.

7. Hand-off Views
=================

``make views`` writes the views of a revision into ``views/`` of its
layout folder (``build/kilsyth_vpll/views`` for the base) and reads every
one back with the tool that uses it. The views of run views-n1 are
listed below.

================================  ========  ==================================
File                              Size      Read back by
================================  ========  ==================================
``kilsyth_vpll.gds``              189 MB    KLayout: one top cell
                                            ``kilsyth_vpll``, bounding box
                                            equal to the die, no met1 to met5
                                            in the keep-out square
``kilsyth_vpll.lef``              163 kB    router: macro of class BLOCK, size
                                            equal to the die, keep-out
                                            obstructed on met1 to met5
``kilsyth_vpll_keepout.def``      0.5 kB    router, as a DEF
``kilsyth_vpll_pins.csv``         49 kB     compared shape by shape with the
                                            LEF pins
``kilsyth_vpll.v``                26 MB     router: linked to the cell and
                                            SRAM views
``kilsyth_vpll_pg.v``             46 MB     router: linked, with supply ports
``kilsyth_vpll_slow.spef``,       172 MB,   router: read on the linked
``kilsyth_vpll_fast.spef``        168 MB    netlist, every loaded driver
                                            annotated
``kilsyth_vpll_func.sdc``,        2.5 MB    router: read on the linked
``kilsyth_vpll_shift.sdc``        each      netlist, both clocks defined,
                                            timed at each corner
``kilsyth_vpll_<mode>_<point>``   0.8 to    OpenSTA: library and cell found,
``.lib``, four files              1.0 MB    pins equal to the LEF signal pins
``constraints/``                  8 kB      copied only
================================  ========  ==================================

The netlists, abstract, pin order, keep-out and SDC are written in one
router session, and each corner's Liberty models in a session of their own.
The SPEF files of the base are those of the close stage, and those of eco1
and eco2 come from the revision's own route. The session times of run
views-n1 are given below.

===================================  ==========
Session                              Wall time
===================================  ==========
Abstract, netlists, pin order, SDC   31 s
Liberty models at ss_100C_1v60       25 s
Liberty models at ff_n40C_1v95       29 s
Read-back of every view              22 s
===================================  ==========

The whole target took 1 min 51 s at two threads.

The SDC files in ``constraints/`` source the sign-off command's
clock-arrival procedures for the port reference, so only the written SDC
files stand alone outside this repository. In those, the port budgets take
a register clock pin of the block as their reference, and the driving cell
names no library, so each corner reads its own cell.

8. Use of the Timing Views
==========================

The block is timed at two corners, each with its own files. The Liberty
models serve a top that times the block as one cell. The netlist, SPEF and
SDC serve flat timing of the block or of the chip with the block inside.
The files for each check are listed below.

======  ============  ======================================  ============================
Check   Corner        Liberty model                           Flat timing
======  ============  ======================================  ============================
setup   ss_100C_1v60  ``kilsyth_vpll_<mode>_ss_100C_1v60``    ``kilsyth_vpll.v``,
                                                              ``kilsyth_vpll_slow.spef``,
                                                              ss_100C_1v60 cells
hold    ff_n40C_1v95  ``kilsyth_vpll_<mode>_ff_n40C_1v95``    ``kilsyth_vpll.v``,
                                                              ``kilsyth_vpll_fast.spef``,
                                                              ff_n40C_1v95 cells
======  ============  ======================================  ============================

The ``func`` model must be used with ``scan_en`` and ``test_mode`` at 0,
and the ``shift`` model with both at 1. No typical-corner view is written.

Each model was written with only its own corner loaded, because with both
corners in one session the fast model can take the slow clock-to-output,
which hides hold misses at the top. Each was also written from constraints
without the port driving cells, because the writer counts the clock port's
driver into every arc. The top must therefore apply its own drivers at the
block's inputs.

Read back on the linked netlist with the written SDC, the views give a
worst setup slack of +0.061 ns in ``func`` at the slow corner and a worst
hold slack of +0.120 ns at the fast corner (run views-n1). The close stage
gives the same figures (run close-n1f), and sign-off gives +0.062 ns
(0.061981 ns) and +0.120 ns (run record-n1). These rest on the SRAMs'
typical-only timing views and are estimates.

9. Estimates
============

The SRAMs have a typical Liberty view only, which serves both corners with
a 10% derate. Every figure that rests on that view, or on a planning value,
is an estimate until it is measured with real views. They are listed
below.

==================================  ==========================================
Figure                              Basis
==================================  ==========================================
SRAM read data at about 5.4 ns      typical clock-to-data time, derated
Setup and hold at every SRAM pin    typical view at the ss and ff corners
Slack of the views and of           SRAM read paths and pins in the typical
sign-off                            view
SRAM pin slews up to 0.75 ns        the view's 0.04 ns limit on address and
                                    mask pins is replaced by the block limit,
                                    so the SRAM delays there are extrapolated
6 mW per SRAM                       planning value, not read from the view
IR drop of the grid                 the SRAM power above
==================================  ==========================================
