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

2. Outline and Pins
===================

2.1 Outline and Keep-out
------------------------

The outline is a 2,982.40 x 2,239.52 um rectangle (6.68 mm2), 4:3 on the
block's site and row grids and within the 7 mm2 allowed. It was set after
the first synthesis (block specification, section 12.1), and the LEF view
gives it. The block uses met1 to met4 for its signals and met5 for its
supply straps.

The south-west corner of the outline holds the chip's process and
temperature monitor in a 300 x 300 um keep-out, which the chip places and
routes. Inside the block no cell lies within the 20 um halo around it, no
block metal from met1 to met5 crosses the 300 x 300 um square and no pin
lies along its edges. The LEF view must show that square free of
obstructions, and the GDS holds nothing in it.

2.2 Pin Sides and Order
-----------------------

The pins lie on the sides planned in the block specification, section
12.4. The table below gives, for the die above, where each group is placed
and on which layer. Every bus is kept together as one group, in index
order, and the pin placer chooses the place of each group within its range.
The LEF view gives the final positions.

=====================  =====  ==============================  =====
Ports                  Edge   Range                           Layer
=====================  =====  ==============================  =====
``corr_dump_*``        west   y = 340 um to the middle of     met3
                              the west pin range
                              (1,284.8 um)
``corr_cmd_*``         west   the middle of the west pin      met3
                              range to 10 um below the north
                              edge
``nav_*``              north  x = 10 um to the west bank      met2
                              column (905.4 um)
``clk``, ``rst_n``,    south  x = 320 um (keep-out halo) to   met2
``ring_clk``,                 905.4 um (west bank column)
``ring_rst_n``,
``ring_*``,
``scan_*``,
``test_mode``
none                   east
=====================  =====  ==============================  =====

The correlator pins face the correlator bank, and the navigation pins sit
beside the sequencer, which is why the correlator is planned west of the
block and the navigation processor to its north.

3. Clocks and Resets
====================

The block has two clocks, listed below with their modes.

=============  ==============  ==============  =====================================
Clock          ``func``        ``shift``       Notes
=============  ==============  ==============  =====================================
``clk``        9.615 ns        40 ns           root buffer at the die centre, pin on
                                               the south edge
``ring_clk``   50 ns           40 ns           asynchronous to ``clk``, own tree
=============  ==============  ==============  =====================================

The mode is set by ``scan_en`` and ``test_mode``, both 0 in ``func`` and
both 1 in ``shift``. The Liberty view gives each clock's insertion delay.
Scan chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``.

Both resets are active low, asserted asynchronously and released inside
the block through a synchronizer on their own clock. In ``shift`` the
synchronizers are bypassed, so the chip's test control drives the resets
directly. The minimum length of each reset is given in the Kilsyth-VPLL Interface
Specification, section 5.1. The reset pins are bounded by a maximum delay
of 9.6 ns from the pin, with no hold check, so the chip may route them as
ordinary asynchronous nets.

4. Port Timing Budgets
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

The correlator bank is planned adjacent to the west edge and the navigation
processor across the die, hence their different budgets. The part left
inside the block is derived in the block specification, section 15.2.

5. Power Grid Contract
======================

The block's supply pins are its met5 straps, which run east to west across
the whole die and end on the west and east edges. The chip's grid connects
to them there and must match them. The contract is given below, with y
measured from the south edge of the outline.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Nets                        ``vccd1`` and ``vssd1``, 1.8 V nominal
Strap layer and direction   met5, horizontal, full die width (2,982.40 um)
Strap width                 1.6 um
Pair                        one ``vccd1`` strap south of one ``vssd1`` strap,
                            5.0 um apart edge to edge (6.6 um centre to
                            centre)
Straps per net              29
met5 pitch (pair to pair)   75.24 um
met5 offset                 ``vccd1`` strap centres at y = 62.57 + k x
                            75.24 um for k = 0 to 28, up to 2,169.29 um, so
                            the lowest pair is centred in the lowest bank
                            channel
Lowest full-width pair      ``vccd1`` strap centre at y = 363.53 um (k = 4)
Straps within 300 um of     the four lowest pairs (k = 0 to 3), which start
the south edge              at x = 301.6 um, east of the keep-out, and end on
                            the east edge only
Estimated current           139 mA per rail (250 mW, of which 78 mW in the
                            SRAMs), an estimate
Block IR budget             3% of the supply (54 mV) inside the block,
                            counted from the strap ends on the die edge
Block IR estimate           31.8 mV along met5 and 31.84 mV at the worst
                            point, a planning estimate on the power above
==========================  ==================================================

The drop in the chip's grid up to the strap ends adds to the block's own,
so the chip's budget for the path to the block must leave room for the
block's 3%. No chip met5 may cross the block except in line with its
straps, and none may cross the keep-out from the block's side.

6. Hand-off Views
=================

``make views`` builds the views below into ``build/kilsyth_vpll/views/``.
Each Liberty model is written in a session with only its corner loaded,
from constraints without the driving cells, so that the fast model does
not take the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - View
     - Files
     - Note
   * - GDS
     - ``kilsyth_vpll.gds``
     - cells and SRAMs from their own layouts, pin metal drawn on the
       drawing datatype
   * - LEF
     - ``kilsyth_vpll.lef``
     - abstract, met5 supply pins, keep-out left open
   * - Liberty
     - ``kilsyth_vpll_<mode>_ss_100C_1v60.lib``,
       ``kilsyth_vpll_<mode>_ff_n40C_1v95.lib``
     - both modes at the slow and fast corners
   * - Netlist
     - ``kilsyth_vpll.v``, ``kilsyth_vpll_pg.v``
     - the second with supplies
   * - SPEF
     - ``kilsyth_vpll_slow.spef``, ``kilsyth_vpll_fast.spef``
     - max and min extraction
   * - SDC
     - ``kilsyth_vpll_func.sdc``, ``kilsyth_vpll_shift.sdc``,
       ``constraints/``
     - the first two as written by the router with their references
       resolved, the folder as kept in the repository

The SDC files in ``constraints/`` source the sign-off command's
clock-arrival procedures for the port reference, so only the written
files stand alone outside this repository. ``make views`` builds all 15
files from the final layout in about two minutes.

7. Estimates
============

The SRAMs have a typical Liberty view only, which serves both corners with
a 10% derate. The figures below rest on that view, or on planning values,
and are estimates until they are measured on the final layout.

==================================  ==========================================
Figure                              Basis
==================================  ==========================================
SRAM read data at about 5.4 ns      typical clock-to-data time, derated
Setup and hold at every SRAM pin    typical view at the ss and ff corners
SRAM pin slews up to 0.75 ns        the view's 0.04 ns limit on address and
                                    mask pins is replaced by the block limit,
                                    so the SRAM delays there are extrapolated
6 mW per SRAM                       planning value, not read from the view
Block power of 250 mW               planning value for the grid
IR drop figures of the grid         the two planning values above
Die size and ``LANES``              set after the first synthesis
==================================  ==========================================
