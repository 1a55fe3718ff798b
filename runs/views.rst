.. ======================================================================
.. views.rst  Hand-off views of the final layout
.. ======================================================================

======================
Hand-off Views Written
======================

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
