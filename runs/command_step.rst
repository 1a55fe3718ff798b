.. ======================================================================
.. command_step.rst  Port hand-over, NCO rate and the layout after them
.. ======================================================================

==========================================
Port Hand-Over, NCO Rate and Their Layout
==========================================

1. Accesses Granted as the Command Step Begins
==============================================

The sequencer gives the state, CHAN_A and CHAN_B read ports and the
CHAN_A write port to the NCO command unit while ``nco_active`` is high.
That register is loaded with ``phase_next == PHASE_COMMAND``, so it is
still low in the last cycle of the update step. The ring client and the
message sender were granted a port in that cycle, their port registers
loaded at the edge on which ``nco_active`` rose, and the macro saw the
command unit's access instead. A CHAN_A ring write was lost, and a ring
read or a message half-word captured the word that the command unit had
read. The grants now test ``nco_claim``, which is ``nco_active`` or the
update step's last cycle (``update_done``). At the other end of the step
the ports return in the cycle after ``nco_active`` falls, and the port
registers hold no access of their own then, so that end needed no change.

The bench's handover run (``tb/README.rst``, section 2) sweeps a CHAN_B
read, a CHAN_A word 3 read, a CHAN_A word 3 write and the release of a
held state message one ``clk`` cycle a step across both ends of the
command step. Run in the simulator on the tree with the propagation mend
of section 2 and the old grants, it printed the lines below, and nothing
with the new grants.

::

    ERROR [long] CHAN_B read -83 cycles from the first command: got 40000000, expected 6a1c3e95
    ERROR [long] CHAN_A word 3 read -83 cycles from the first command: got ffffe4f3, expected fd4e8678
    ERROR [long] CHAN_A word 3 write -83 cycles from the first command: answered OK, word reads 7bd4dc92, not 7bd4d992
    NOTE  [long] start of the command step: 1 of 8 CHAN_B reads wrong, 1 of 8 CHAN_A word 3 reads wrong,
          1 of 8 CHAN_A word 3 writes lost, 3 of 12 releases with 3 wrong message words
    NOTE  [long] end of the command step: 0 of 8 CHAN_B reads wrong, 0 of 8 CHAN_A word 3 reads wrong,
          0 of 8 CHAN_A word 3 writes lost, 0 of 12 releases with 0 wrong message words

2. NCO Rate at Half the True Value
==================================

Each command's phase was p' = p + r + c (block specification, section
8). The rate r of the last command already carries the advance h.v + d
from the velocity and the clock drift, and c was formed from x after
propagation, whose position and clock phase states held the same advance
from operations 1 to 3 and 16. The advance was taken twice, so the loop
settled where the velocity and drift states were half the truth.
Propagation now leaves x alone in those four operations (section 4.9), and
the covariance still takes them. x(0..2) and x(9) then hold only the
updates' corrections when the commands are formed, which is the change
x - xp that the innovation of section 4.8 already uses, so c(m) and the
innovation's latch term agree. The reference model, its exact-product
test and the sequencer changed together, the unit operations no longer
start an x operation, and the bench cases were written again by the
model.

The closed_loop run closes the loop through the bench's own correlator
bank (``tb/README.rst``, section 2). The figures below are its largest
errors over epochs 40 and 41.

===============================  ==================  ==================  =========
Figure                           Old propagation     New propagation     Bound
===============================  ==================  ==================  =========
Drift loop, RATE error           0.00840 (0.486 of   0.00001 (1.000)     0.002
                                 the true rate)
Drift loop, PHASE at the latch   0.00606             0.00058             0.01
Drift loop, x10                  0.00790             0.01629 to 0.01631  0.0163
Velocity loop, RATE error        0.01266 (0.501)     0.00014 (0.997)     0.002
Velocity loop, PHASE             0.00366             0.00099             0.01
Velocity loop, x3 to x5          0.00982, -0.00696,  0.01988, -0.01390,  0.0200,
                                 0.00469             0.00908             -0.0140,
                                                                         0.0090
===============================  ==================  ==================  =========

Rates and states are in cycles per epoch, phases in cycles.

The coefficient proof of mutant 105 (``tb/proofs/xop_coefficient.sby``)
names the unit flag no more and passes again with its controls (run
proofs-w1). Both late revisions' patches were made again on the mended
tree, with their cases written by each revision's model, and both
revisions' model checks, bench and eco2's clamp proof pass.

3. Layout
=========

Both mends change the netlist, so the base was synthesized and laid out
again from the floorplan in an empty build, at the flow's four threads
(runs synth-w1 to close-w2), and each late revision was patched into it
(runs eco1-w2 and eco2-w2). Synthesis gave 82,155 cells and 15,893
registers, and the floorplan's starting utilization is 41.0%.

The route stage left setup at -0.531 ns (TNS -7.43 ns) on the reset
synchronizer's paths into bank 4, hold at +0.108 ns, 17 pins over a
limit and no router violation. The close stage's first run (close-w1)
closed timing at +0.057 ns and hold at +0.101 ns, but left three pins
over the slew limit on one CORDIC net, 0.91 ns at its far loads. Taking
the buffers off failing paths had joined a driver below bank 0 to loads
on both sides of the macro, and no free site lay near the straight line
to them, which crosses the macro. The buffer round now gives the loads on
each side of such a driver a buffer of their own on one of the two
right-angled paths to them. The second run (close-w2) placed two buffers
on that net and left no pin over a limit.

===========================  ===================  ===================
Figure                       close-w1             close-w2
===========================  ===================  ===================
Setup, hold (ns)             +0.057, +0.101       +0.057, +0.101
Pins over a limit            3                    0
Router violations            0 (route), 0         0 (route), 0
                             (reroutes)           (reroutes)
===========================  ===================  ===================

``make clock-check`` fails on this layout. At ss_100C_1v60 ``clk``
reaches its sinks from 5.000 to 6.245 ns (skew 1.244 ns) against a latest
sink of 5.5 ns and a skew of 0.6 ns, and at ff_n40C_1v95 from 1.812 to
2.393 ns (skew 0.582 ns) against 0.3 ns. The latest sinks are bank 0's
registers::

    10    0.587    0.593    0.737   13.836 ^ clk_trunk_0_0_1_0_0/Y (sky130_fd_sc_hd__clkinv_16)
     4    0.430    0.654    0.894   14.730 ^ clk_trunk_0_0_1_0_0_net_mid_2/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.026    0.083    0.534   15.264 ^ clk_trunk_0_0_1_0_0_net_leaf_8/X (sky130_fd_sc_hd__clkbuf_16)

The tap ``clk_trunk_0_0_1_0_0`` stands below bank 0, whose middle its
sinks surround, and drives ten middle buffers on both sides of the macro
through 2.4 mm of wire. Its middle buffer 2 stands above the macro and
drives leaves above and below it through 2 mm. The tree stage halves the
sinks at their median, and on this placement both cuts fell across the
macro. The close stage can only trim such a branch by a cell or a pad,
so the miss stands in ``signoff/pending``.

A tree stage that cuts a part at a macro whose middle its sinks surround
was tried in a second build from the same placement (runs cts-w3 and
close-w3). At the tree stage the latest sink came to 5.17 ns against
5.83 ns on estimates, and after the close stage to 4.530 to 5.188 ns
(skew 0.658 ns) at ss and 1.687 to 1.975 ns (skew 0.288 ns) at ff, with
setup at +0.038 ns and hold at +0.100 ns. The earliest sinks were the
CORDIC's, 0.32 ns before the median. That run's close stage left four
router violations after its last reroute, and its final stage stopped on
the grid check (``PSM-0069``, an instance cut off from vccd1). Both come
from one cell of the close stage's slew repair, ``load_slew65345``, a
``sky130_fd_sc_hd__probec_p_8``: the router reports its met1 supply
shapes shorted to the rails, and its shapes on met3 to met5 reach no
strap. The flow's dont-use list names ``sky130_fd_sc_hd__probe_*``, which
does not match ``probec_p``. The layout of this section holds no such
cell (none in the three final DEFs), but the list must be mended before
the next layout run, which changes every stage's inputs. That tree stage
is therefore not the flow's yet, and the layout of this section is the
one signed off.

The same tree stage with ``sky130_fd_sc_hd__probec_*`` added to the
dont-use list was then run from the floorplan in that build (run
close-w4). Its route stage left setup at -0.228 ns, and its close stage
+0.048 ns with hold at +0.102 ns and no router violation, but eight pins
over a limit, among them the trunk's first inverter, and ``clk`` from
4.614 to 5.443 ns (skew 0.829 ns) at ss and a skew of 0.386 ns at ff.
Cutting the tree's parts at the macros thus did not bring the skew within
its target on either placement, and the cause of the spread on this one
was not read before the records were written.

4. Sign-Off
===========

The sign-off command ran with ``--record`` on the base (run signoff-w2,
eight threads) and on each revision in its patched tree (runs
signoff-w2-eco1 and signoff-w2-eco2), in a development build of the
tree that is committed with this record. The base's summary reads as
follows.

::

    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  slack        48 of 48 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 2276 s
    PASS  gatesim      24 of 24 items passed, 2302 s
    PASS  drc          3 of 3 items passed, 2509 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 5.9907e+06 (at most 5.42e+06) [open: ...]
    SIGNOFF OPEN kilsyth_vpll (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the base (``make route-check floorplan-check
utilization-check clock-check eco-margin feed-check xcheck scan-shift
equiv-final``) pass but utilization-check and clock-check, whose misses
are listed. eqcheck proved the final netlist EQUIVALENT, the 17 chains
shift, and the margin around the reciprocal is 3.730 ns into its first
stage against 3 ns. Both revisions were patched in with no cell moved,
their checks, scan shift and proofs pass, and their frozen lists were
made again, because the routed repair's cell names changed with the
base.

Both revisions give SIGNOFF OPEN with 28 checks passing and the die goal
alone open (runs signoff-w2-eco1 and signoff-w2-eco2: setup +0.029 and
+0.098 ns, hold +0.101 ns), and the 17 hand-off views of each revision
read back (run views-w2). ``runs/signoff.rst`` section 13 gives the
figures.

Timing paths that touch the SRAMs rest on their typical-only views, so
the slacks, the power and the IR drop are estimates.

5. Not Run or Open
==================

No whole ``make signoff`` from a clean checkout and no release run were
made on this layout. The clock tree misses its targets (section 3), and
the dont-use list misses ``probec_p`` cells, which this layout does not
hold. The handover run sweeps one enabled channel, so the hand-back after
a long command step with several channels is not swept, and the
closed-loop run has no noise and one geometry a loop
(``tb/README.rst``, section 7).
