.. ======================================================================
.. README.rst  Layout and sign-off runs of kilsyth_vpll
.. ======================================================================

====
Runs
====

1. Run Table
============

Every run that decided something is listed below, failed ones too. Slack
is at ss_100C_1v60 with 5% OCV and 0.3 ns setup uncertainty, hold at
ff_n40C_1v95, over both modes. Placed figures use ideal clocks and wire
estimates. A dash marks a figure that the run did not give.

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 9 9 9 10 9 23

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - synth-lanes
     - working tree before 1866104 to 4c44575
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 73,466 (4 lanes) to 95,547 (8 lanes)
   * - synth-l6
     - 77e2d20
     - synthesis
     - -2.74 before repair
     - -1,708
     - --
     - --
     - --
     - 82,487 cells, 15,871 registers
   * - bench-l6
     - 77e2d20
     - RTL bench, mutants
     - --
     - --
     - --
     - --
     - --
     - epoch 42,072 cycles
   * - place-sdc
     - 77e2d20
     - placement
     - -3.35
     - --
     - --
     - --
     - --
     - 80% of the core with macros
   * - place-l6
     - 39b2516
     - placement
     - +0.633
     - 0
     - +0.003
     - --
     - --
     - 80% of the core with macros
   * - route-trial
     - working tree before 39b2516
     - detailed routing
     - -7.9 at global route
     - -4,988
     - -5.47
     - 16,079
     - 10,182
     - die 5.46 mm2
   * - cts-l6
     - 39b2516
     - clock tree
     - -4.493
     - -2,326
     - +0.010
     - --
     - --
     - 4.37 mm2 with macros
   * - cts-leaf
     - a2301f3
     - clock tree
     - +0.076
     - 0
     - +0.100
     - --
     - --
     - 4.34 mm2 with macros
   * - groute-leaf
     - a2301f3
     - global route only
     - -1.955
     - -364
     - -0.141
     - 22% of the die over capacity
     - --
     - no repair run

2. Records
==========

The records below give the reports, the cause and the fix of each
deciding run.

- ``synthesis.rst``: the lane count and the planned size.
- ``placement.rst``: the crossing exceptions lost in the scan swap.
- ``clock_and_route.rst``: the clock tree latency, congestion and the
  failed detailed route.

The layout picture ``layout.png`` is the placed design of run place-l6,
drawn by ``flow/picture.tcl`` at 1,600 pixels and reduced to 800 pixels
and 64 colours with ImageMagick (``magick place.png -resize 800x -colors
64 layout.png``), because cells are not drawn at a smaller width.
