.. ======================================================================
.. views.rst  Hand-off views of the final layout
.. ======================================================================

======================
Hand-off Views Written
======================

1. Read-back Added (run views-centre)
=====================================

Run views-centre wrote the hand-off views of the base revision from the
final layout of run route-centre and read each one back. The earlier
target only checked that 15 files existed and were not empty. It also cut
the keep-out square out of the abstract's obstructions, wrote no pin order
or keep-out view, and took one layout folder only.

The target now takes a revision (``REVISION=eco1``, or ``make
views-eco1``), writes the pin order from the database and the keep-out as a
DEF of blockages, and leaves the abstract's obstructions whole over the
keep-out. The written SDC named the slow library in every
``set_driving_cell`` line, so a reader at the fast corner would have
driven the ports with the slow cell, and that name is now removed. Every view is then read back:

.. code-block:: text

   check_views: abstract kilsyth_vpll 2982.4 x 2239.52 um, 364 pins, 530 pin shapes, keep-out on met1 met2 met3 met4 met5
   check_views: kilsyth_vpll_pg.v linked, 410455 instances, 364 ports
   check_views: kilsyth_vpll_slow.spef read, 740 drivers without parasitics, none of them loaded
   check_views: kilsyth_vpll_func.sdc at slow, worst slack max 0.14 ns, min 0.474 ns
   check_views: kilsyth_vpll_func.sdc at fast, worst slack max 2.804 ns, min 0.133 ns
   check_views: kilsyth_vpll_func_ff_n40C_1v95.lib read, library kilsyth_vpll_func_ff_n40C_1v95, 362 pins
   check_gds: build/kilsyth_vpll/views/kilsyth_vpll.gds, top kilsyth_vpll, 2982.400 x 2239.520 um, 569 cells, keep-out free of met1 to met5

The 740 drivers without parasitics drive no load (the nine reserved dump
bits and unused adder outputs), so the check fails only on a loaded one.
The slacks read back on the written netlist, SPEF and SDC equal those of
run route-centre. The table compares the two targets.

============================  ======================  =======================
Item                          Before                  views-centre
============================  ======================  =======================
Files                         15                      17, with the pin order
                                                      and keep-out
Keep-out in the abstract      open                    obstructed, met1 to
                                                      met5
Read back                     none                    every file but the
                                                      copied ``constraints/``
Revisions                     base                    base, eco1, eco2
Wall time, 2 threads          --                      3 min 23 s
============================  ======================  =======================

The sessions took 46 s for the abstract, netlists, pin order and SDC, 51 s
and 62 s for the models at the slow and fast corners and 42 s for the
read-back, on a machine shared with other runs.

The check was shown to fail. A copy of the views with the func model at
ff_n40C_1v95 cut to 300,000 bytes stopped at the timer:

.. code-block:: text

   Error: 1866 build/scratch/bad-views/kilsyth_vpll_func_ff_n40C_1v95.lib line 8572, unterminated string constant
   views: check-func_ff_n40C_1v95 failed, log in build/scratch/bad-views/run/check-func_ff_n40C_1v95.log

A pin order without one north pin failed three checks, a keep-out view
with its met2 square moved over routed metal failed the GDS check, and
``make views-eco1`` without an eco1 layout stopped with ``views: revision
eco1 has no build/kilsyth_vpll_eco1/final/final.odb``.

Not run or not checked:

- The eco1 and eco2 layouts do not exist yet, so their views were not
  built. The revision handling was run once on a stand-in eco1 folder that
  linked the base layout's files, and passed.
- The models' arcs were not compared with flat timing of the netlist at
  the top, and whether the model writer folds the block's derates into
  the arcs was not checked.
- The GDS was checked for its top cell, outline and empty keep-out, not
  against the DEF shape by shape. DRC and LVS of the same layout pass in
  run signoff-centre.

2. Layout N (runs views-n1, views-eco1-n1 and views-eco2-n1)
============================================================

Runs views-n1, views-eco1-n1 and views-eco2-n1 built the hand-off views of
the base, eco1 and eco2 on layout N by ``make views REVISION=base``,
``eco1`` and ``eco2`` at commit bc0ff11, and read each view back. Layout N
is run route-n1 with the close stage of run close-n1f (commit ef7fcf3). The
base's SPEF is now taken from the close stage, while eco1 and eco2 read
their own route's SPEF. Each revision wrote 17 views and passed every
check. Lines from the base's read-back:

.. code-block:: text

   check_views: abstract kilsyth_vpll 2826.0 x 2119.84 um, 364 pins, 556 pin shapes, keep-out on met1 met2 met3 met4 met5
   check_views: kilsyth_vpll.v linked, 312650 instances, 362 ports
   check_views: kilsyth_vpll_slow.spef read, 691 drivers without parasitics, none of them loaded
   check_views: kilsyth_vpll_func.sdc at slow, worst slack max 0.061 ns, min 0.498 ns
   check_views: kilsyth_vpll_func.sdc at fast, worst slack max 2.825 ns, min 0.12 ns
   check_gds: build/kilsyth_vpll/views/kilsyth_vpll.gds, top kilsyth_vpll, 2826.000 x 2119.840 um, 583 cells, keep-out free of met1 to met5
   views: 17 views of revision base in build/kilsyth_vpll/views read back

The read-back of the three revisions is given below. Slacks are in ns and
rest on the SRAMs' typical-only timing views, so they are estimates.

==============================  ==========  =============  =============
Item                            views-n1    views-eco1-n1  views-eco2-n1
==============================  ==========  =============  =============
Instances in the netlists       312,650     312,711        312,768
Drivers without parasitics      691         699            708
Setup, ``func``, ss_100C_1v60   +0.061      +0.072         +0.073
Hold, ``func``, ff_n40C_1v95    +0.120      +0.120         +0.120
Setup, ``shift``, ss_100C_1v60  +6.370      +6.370         +6.244
Hold, ``shift``, ff_n40C_1v95   +0.120      +0.120         +0.120
Cells in the GDS                583         583            585
Netlists, abstract, pin order   31 s        23 s           25 s
Liberty models, ss / ff         25 / 29 s   26 / 24 s      25 / 24 s
Read-back of every view         22 s        23 s           25 s
Whole target, 2 threads         1 min 51 s  1 min 38 s     1 min 40 s
==============================  ==========  =============  =============

The abstract is 2,826.0 x 2,119.84 um with 364 pins and 556 pin shapes in
all three, and their LEF view, pin order and keep-out view compared equal
with ``cmp``. No loaded driver lacks parasitics in any revision. The
slacks of eco1 equal those of its sign-off (+0.072 and +0.120 ns, run
eco1-record-n1). The base's setup slack equals that of run close-n1f
(+0.061 ns), while sign-off gives +0.062 ns (0.061981 ns, run record-n1).
Hold is +0.120 ns in the read-back and in sign-off.

The pin counts per edge are unchanged from run views-m1, and the met5
straps, their ends and the 61 feed points of each net match the grid
contract and ``signoff/kilsyth_vpll.feeds.toml``. The figures that differ
from views-m1 on the base are given below.

====================================  ===================  ===================
Figure                                views-m1             views-n1
====================================  ===================  ===================
``corr_dump_*`` centres, y (um)       544.3 to 722.5       526.7 to 676.3
``corr_cmd_*`` centres, y (um)        1,292.3 to 1,391.6   1,278.7 to 1,378.0
``nav_*`` centres, x (um)             472.2 to 659.0       406.0 to 659.0
met5 pieces listed as ``inside``      2, y = 314.5 and     6, y = 943.5 to
                                      321.3 um             1,416.1 um
LEF view                              169 kB               163 kB
SPEF, slow / fast                     176 / 171 MB         172 / 168 MB
Setup, ``func`` (estimate)            +0.144 ns            +0.061 ns
Hold, ``func`` (estimate)             +0.118 ns            +0.120 ns
Whole target                          2 min 37 s           1 min 51 s
====================================  ===================  ===================

Not run or not checked:

- Why the west and north signal pins and the ``inside`` met5 pieces differ
  from run views-m1 was not looked into, and the chip's routing to the new
  pin positions was not checked.
- The 0.001 ns between the base's read-back and run record-n1 was not
  traced.
- The models' arcs were again not compared with flat timing of the
  netlist at the top.
- The GDS was checked for its top cell, outline and empty keep-out only.
  DRC and LVS are not part of these runs.
- The check was not shown to fail again on these views.
- The static IR drop of layout N awaits a sign-off run, so the integration
  notes still give that of run signoff-m1.
