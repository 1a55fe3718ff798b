.. ======================================================================
.. eco.rst  Bench and synthesis of the two late changes
.. ======================================================================

============================
Late Changes: Bench and Size
============================

1. Changes
==========

The base ships unchanged. Each late change is a patch applied to a copy of
the tracked files by ``make eco1-source`` and ``make eco2-source``, and the
second patch applies on top of the first.

The innovation-variance floor (first change) replaces a positive S below
2^19 by 2^19, which is 2^-20 of a covariance word's full scale at the 8
guard bits of S. The floor is a compare of the leading-zero count with 28
and a select on the outputs of ``recip``, with no new stage. The
threshold was read against the word's full scale rather than that of the
48-bit S (2^27), because an S of about 2^26.5 occurs in the innovation
case, and a floor there would change a realistic update. S <= 0 is still
skipped and counted in ``BAD_S``.

The sticky clamp flag (second change) is ``CLAMP_STICKY``, bit 0, cleared
by writing one. A new net of ``cov_array``, ``write_clamp``, carries the
written-word clamps, PHt saturation and vertex saturation without the
full-scale words, and two sequencer flops hold the flag.

2. Bench
========

Run eco-bench is ``make eco2-bench`` at commit 6760c9a and ``make
eco1-bench`` at 4db328a, which has the same eco1 tree. Each runs the
model's self-checks and the sign-off design and bench checks inside its
patched tree, and eco2 adds a proof of the flag's set and clear rules. Coverage was run on each tree with ``--only coverage``. The results
are listed below.

=======  ======  =======  ========  ==================  =====================
Tree     Model   Design   Bench     Coverage (lines,    New checks
                                    branches)
=======  ======  =======  ========  ==================  =====================
eco1     53 OK   14 of    16 of 16  99.69%, 99.35%      floor case
                 14
eco2     55 OK   14 of    16 of 16  99.69%, 99.34%      four clamp cases,
                 14                                     flag step in the
                                                        resets run, proof
=======  ======  =======  ========  ==================  =====================

The bench may not reach inside the design, so a clamp is made by the
cases' own data. The clamp_first case clamps only in the first three
propagation operations, clamp_last only in P(74, 74), the last word that
the epoch's last sweep writes, and clamp_vertex only in the vertex of
propagation. None of these is the first or last clock cycle of the
epoch, which no bench run can pick. The flag's flops are
loaded in every cycle with no enable and no clock gate, which the
sequencer's assertions and the proof rest on.

Each new check was also run on a wrong design, with the results below.
The runs were made at commit 4db328a, where the first three clamp cases
had the names sticky_first, sticky_last and sticky_clear, and the last
line at 71d79b7. Coverage was measured at 4db328a.

=================================================  ==========================================
Wrong design                                       Result
=================================================  ==========================================
eco1 cases on the base ``recip``                   cases run fails in the limits case, and
                                                   the floor case alone fails on channels 0
                                                   and 4 (below the floor)
flag fed from ``write_full``                       cases and state_stall runs fail (the scale
                                                   case reads 1)
flag loaded only in the update phase               cases run fails (clamp_first reads 0)
flag never loaded in the update phase              cases and resets runs fail (clamp_last
                                                   reads 0)
clear never made                                   cases run fails (flag_clear reads 1)
flag cleared by the ring reset                     resets run fails
flag cleared when a clamp meets the clear          bench passes, proof fails
vertex saturation left out of ``write_clamp``      cases run fails (clamp_vertex reads 0)
=================================================  ==========================================

3. Rebased Bench
================

Both patches were merged again onto the base that gained the INS
deadline fix, ``NOISE_EXP`` (0x0022), ``STATUS.EXP_LIMIT`` (bit 4) and
the cases overlap, noise, exp_low, exp_high and weak, with ``make
eco1-edit`` and ``make eco1-patch``, then the same for eco2 on the new
eco1. The conflicts lay in the case lists of the generator, the bench
and the READMEs, in the model's ``STATUS`` clear, and in the address
decode of ``reg_block``, where ``CLAMP_STICKY`` is now listed as
writable beside ``NOISE_EXP``. ``CLAMP_STICKY`` keeps its reserved
address 0x000F and bit 0, and no base register or ``STATUS`` bit moved.
Both patches apply with no fuzz to a clean checkout of 21a0307, and no
base file changed.

Every case was regenerated in each patched tree. The cases that differ
from the base tree are listed below.

=======  ======================  ===========================================
Tree     Case                    Change
=======  ======================  ===========================================
eco1     limits, seeds, floor    as before the rebase
eco1     exp_high                S of channel 40 in epoch 1 is 17,772, below
                                 the floor, so its gain exponent is -4
                                 rather than 1 and the states, commands and
                                 registers read follow
eco2     limits                  ``CLAMP_STICKY`` reads 1, as before
eco2     exp_high                ``CLAMP_STICKY`` reads 1, because P(1, 1)
                                 clamps in the propagation of epoch 1 at
                                 E = 127
eco2     four clamp cases        as before the rebase
=======  ======================  ===========================================

The cases overlap, noise, exp_low and weak are the same in all three
trees and read ``CLAMP_STICKY`` as 0. The first eco2 bench failed in the
cases run::

    ERROR 8000000 ns [flag_clear] watchdog: test cases still running after 8000 us

With the four clamp cases that run ends at 8.31 ms of simulated time
(7.62 ms in eco1), so the eco2 bench now gives the cases run a 12 ms
watchdog and keeps 8 ms for every other run. Run eco-bench-2 is ``make
eco1-bench`` and ``make eco2-bench`` at commit 21a0307, with the base
bench beside them and coverage on each patched tree (``--only
coverage``). Its results are listed below.

=======  ======  ========  ========  ======  ==================
Tree     Model   Design    Bench     Proof   Coverage (lines,
                                             branches)
=======  ======  ========  ========  ======  ==================
base     59 OK   14 of 14  16 of 16  --      --
eco1     61 OK   14 of 14  16 of 16  --      99.61%, 99.29%
eco2     63 OK   14 of 14  16 of 16  PASS    99.61%, 99.28%
=======  ======  ========  ========  ======  ==================

Read from the RTL at 21a0307, the registers whose fan-in each change
alters are the same as in section 4.

4. Size
=======

Run eco-synth synthesized each patched tree with the project's script at
two threads (``FLOW_THREADS=2``), beside the base at the same setting, at
commit 9e6950e, and again at 6760c9a with the same counts.

=======  ======  =========  ==========  ===========
Tree     Cells   Registers  Cells add   Regs add
=======  ======  =========  ==========  ===========
base     82,487  15,871     --          --
eco1     82,504  15,871     +17         0
eco2     83,396  15,873     +892        +2
=======  ======  =========  ==========  ===========

Synthesis maps the whole design again, so the cell difference mixes the
change with a new mapping of unchanged logic (``fa_1`` cells alone fell
by 362 from eco1 to eco2). The added logic synthesized on its
own with the same library and cell limits gives 33 cells for the floor
(25 of them ``nor2b``, with one tie cell), and 11 gates and 2 flops for
the flag. Only those figures estimate the physical change.

Every register of the base keeps its name in both trees. The new
registers are ``u_sequencer.clamp_pulse`` and ``u_sequencer.clamp_sticky``.
Read from the RTL, the registers whose fan-in changes are ``u_sequencer.reciprocal[23:0]``
and ``u_sequencer.reciprocal_zeros[5:0]`` (floor), and
``u_reg_block.ack_rdata[0]`` and ``u_reg_block.ack_status[1]`` (flag).

5. Not Checked
==============

The patched netlists were not proved equal to the patched RTL. One
equivalence job of the eco1 netlist against the base RTL ran out of its
600 s budget without a verdict, after it had found 30 differing points,
the count of ``reciprocal`` and ``reciprocal_zeros``. The physical change,
its timing on the routed database and its sign-off are not done.

The sign-off mutant and gate-level checks were not run on the patched
trees, and ``make ci`` does not run the ECO targets.

After the rebase (run eco-bench-2) the wrong designs of section 2 and
the synthesis of section 4 were not run again, so the cell counts are
those of the earlier base. Coverage of the base was not measured at
21a0307.
