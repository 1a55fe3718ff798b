.. ======================================================================
.. gatesim_resets.rst  Gate-level resets run after the shift fix
.. ======================================================================

=====================
Gate-Level Resets Run
=====================

1. Cause
========

The sign-off gate-level simulation failed the resets run on the final
netlist since run signoff-full2. The bench raised ``scan_en`` and
``test_mode``, applied a minimum main reset, and lowered both four
``ring_clk`` cycles after the release. Interface specification section 5.1
gives the reset state only if ``scan_en`` is low before the release, so
the stimulus was outside the specification. The RTL has no scan chains
and passed, but in the netlist every register shifted along its chain
after the release, and scan data reached the link outputs while
``CTRL.RUN`` was still clear.

Run gatesim-before repeated the resets run on the final netlist with the
bench of commit 856b3a4, from the first random start, using the
simulation binary that the sign-off command had built (``--only gatesim``,
stopped once both netlists were built). Its errors fall at the same times
as in run signoff-centre:

.. code-block:: text

   ERROR 960918 ns [faults] link active in reset or before CTRL.RUN: dump_ready 0 cmd_valid 0 ins_ready 1 state_valid 0
   ERROR 960928 ns [faults] link active in reset or before CTRL.RUN: dump_ready 0 cmd_valid 1 ins_ready 1 state_valid 0
   ...
   ERROR 960995 ns [faults] link active in reset or before CTRL.RUN: dump_ready 0 cmd_valid 1 ins_ready 1 state_valid 0
   BENCH FAIL 9 errors in test resets

2. Fix
======

The reset is still asserted in shift. ``scan_en`` and ``test_mode`` rise
0.41 of a ``clk`` cycle before ``rst_n`` falls, and ``scan_en`` falls two
``clk`` cycles into the reset. The window starts just after a ``ring_clk``
edge and ends before the next, because the ring node is not in reset and
would shift too. ``test_mode`` stays high over the release and falls four
``ring_clk`` cycles later, so the synchronizer bypass is still exercised.
The checks after the reset are unchanged.

3. Result
=========

Run gatesim-resets, ``signoff run signoff/kilsyth_vpll.toml -j 2 --only
gatesim`` at commit 06bc280, took 4,555 s on the same synthesized and
final netlists. Every run passed on both netlists from the three random
starts and from all ones:

.. code-block:: text

   pass final/test=resets passes from seed1, seed2, seed3, ones
   FAIL  gatesim      24 of 25 items passed, 4555 s
           fail pending/*: nothing fails under the pending row kilsyth_vpll:gatesim: remove the row

The one failing item is the pending row itself, which is removed with
this record. The bench commit also carries the first-edge and ring reset
order checks (Kilsyth-VPLL Top Testbench, section 4), which passed in
the same run.

The table below compares the two runs.

=============================  ==============  ===============
Figure                         gatesim-before  gatesim-resets
=============================  ==============  ===============
Resets run, final netlist      9 errors        pass
Gate-level items passing       --              24 of 24
Starts per run and netlist     1               4
=============================  ==============  ===============

Run gatesim-before covered one start of one run. The other gate-level
runs were not repeated with the old bench. The release through the
bypass with ``test_mode`` high is checked in a zero-delay simulation
only, where it falls 0.61 of a cycle after a ``clk`` edge.
