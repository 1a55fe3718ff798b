.. ======================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ======================================================================

=====================
Design Review Results
=====================

1. Findings
===========

The plan was read by reviewers who had only the requirements and the plan,
each working concrete cases through it. The table below gives every fault
that was shown, the change made, and the test or run that covers it.
Severity is serious where the block would compute or transfer wrong data,
and minor where a budget or estimate was off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scale shift was applied when the next sweep read P, after that
       update's gather had used the unshifted words. With P(clk, clk) at
       0.6 of full scale, P(res, res) = 0.1 and R = 0.05, the shifted sweep
       wrote a clock variance of -0.18.
     - serious
     - A full update sweep shifts its own result before writing. The
       exponent changes when the sweep ends, and R and Q follow it.
       Propagation never rescales (specification 4.3).
     - Bench case ``scale`` against the reference model, which forces a
       right step and a left step.
   * - R2
     - A 32 x 24 product is 56 bits, so P = 2^29 with h = 0.5 wrapped to
       zero in a 48-bit accumulator, and the unit coefficients of clock
       phase and residual could not be held as signed fractions.
     - serious
     - Products are rounded to the integer's scale with 8 guard bits,
       unit coefficients bypass the multiplier, and PHt saturates with the
       full-scale flag (specification 4.1, 4.4).
     - Bench case ``gain`` with P near 2^29 and h near one.
   * - R3
     - With vertical variance 16 times horizontal and line of sight (0.98,
       0, 0.2) the vertical gain is 2.0, which wraps in a fraction.
     - serious
     - The gain is a 24-bit mantissa with one exponent per update
       (specification 4.6).
     - Bench case ``gain`` with that geometry.
   * - R4
     - A row pass and its transpose double the off-diagonal term on packed
       storage (P(0, 1) became 4 for F = [[1, 1], [0, 1]] and P = [[4, 2],
       [2, 1]], where 3 is right) and drop g^2 P(b, b) from the diagonal.
     - serious
     - One pass over row and column a from the values before the
       operation, with the diagonal term 2 g P(a, b) + g^2 P(b, b)
       (specification 4.9).
     - Reference model self-check against exact F P F' + Q in rational
       arithmetic, and bench case ``prop``.
   * - R5
     - At 54% on the trial die the lane band reached about 80% and the
       centre strip 90%, while the west strip held little. Four stacked
       256x32 memories left 40 um channels.
     - serious
     - Three memories in the west column, ``u_state`` and ``u_gain`` at
       the ends of a wider lane band, logic in the bank channels, the die
       sized from post-scan area, and a density limit per region.
     - The floorplan check in CI, which measures every region's density
       on the placed design.
   * - R6
     - The IR drop was measured with every met5 strap as an ideal source,
       which leaves out the drop along met5 (about 1.25% of 1.8 V at mid
       strap).
     - serious
     - Feed points at the met5 strap ends on the die edge, and the met5
       pitch, width and offset in the integration notes.
     - The sign-off IR check with those feed points (not run yet: no
       routed layout).
   * - R7
     - With a registered ``corr_cmd_ready``, a command accepted in cycle t
       was offered again in t + 1, giving 65 transfers for 64 commands.
     - serious
     - The output register's load enable is the ready input through one
       gate level (interface specification 2.2).
     - Bench runs ``ready_toggle`` and ``ready_random``, which count
       exactly one transfer per command and per state word.
   * - R8
     - Initialization started at reset release and read configuration
       that a ring write could not yet have set, so the channel memories
       held random phase, rate and variance.
     - serious
     - The block waits for ``CTRL.RUN``, initializes on it, and records a
       main-domain reset in a sticky ring-node bit (specification 2.4,
       interface specification 5).
     - Bench runs ``resets`` and ``first_access``: a ring access in the
       first cycle after each reset ends and during initialization, and
       ``random_start`` from a random state. Gate simulation from random
       start states is not run yet.
   * - R9
     - A request sampled by the main side is written there before the
       main side can learn of a ring reset, so "dropped on both sides" is
       impossible, and a toggle handshake turned the reset into a second
       request.
     - serious
     - Four-phase level handshake with exactly two outcomes, completed
       with the reply discarded or lost, and ``rst_n`` of at least 32
       cycles (interface specification 3.2, 5).
     - Bench run ``ring_reset``: ``ring_rst_n`` in each ``ring_clk`` cycle
       of a register write.
   * - R10
     - Propagation waited for the INS increment without a deadline, and
       counting 64 dumps hung on a missing dump while a repeated dump
       closed the epoch early.
     - serious
     - Arrival bitmap with a deadline, skipped updates for missing
       channels, stale tags dropped and counted, zero-increment
       propagation after a second deadline (specification 7).
     - Bench case ``faults``: a missing increment, a missing dump, a
       repeated dump and a stale tag.
   * - R11
     - A sticky flag on a clock leaf gated by ring writes misses a
       saturation in any cycle without a write, and ORing the full-scale
       flag would set it in normal operation.
     - serious
     - The flag takes the lanes' clamp indication on an ungated leaf of
       the sequencer and is cleared by writing one. Its address is
       reserved in the base revision.
     - Bench cases clamp_first, clamp_last, flag_clear and clamp_vertex
       and the proof of the flag's set and clear rules, on the second
       change's RTL (run eco-bench). The ECO run on the frozen database is
       not made yet.
   * - R12
     - The slack kept for the variance floor (1.5 ns) was below the 2.0 to
       2.2 ns that the compare, buffer and select take at the slow corner.
     - serious
     - At least 3 ns of setup slack on the paths into and out of the
       reciprocal's first stage, and the floor as a clamp on its output.
     - ``make eco-margin`` after the clock tree: 5.23 ns into the first
       stage, 4.13 ns out of it, 4.43 ns out of the result and zero-count
       registers (run cts-leaf, estimates before routing).
   * - R13
     - The Newton step holds two dependent 24 x 24 multiplies, about 10 ns
       at the slow corner, against about 7.7 ns of logic per stage.
     - serious
     - One shared two-stage multiplier, iterated, inside a 35-cycle
       turnaround.
     - Slow-corner timing after placement: +0.633 ns (run place-l6).
   * - R14
     - The cycle budget left out about 550 cycles.
     - minor
     - Recounted to 31,700 cycles at eight lanes and 57,844 at four.
     - ``FIGURE epoch_cycles`` of the bench's workload run.
   * - R15
     - The read-modify-write is seven cycles, not six, because the SRAM
       writes its array in the cycle after it samples the write.
     - minor
     - The stage table states seven cycles and forbids added stages.
     - An assertion in ``cov_array`` that measures read address to
       written entry.
   * - R16
     - Seven of the nine read-address pins of the 512x32 macro sit at the
       port 0 end, and port 0's control pins faced the centre strip.
     - minor
     - Read address registers at the port 0 corner, and side gaps on both
       faces of each bank column.
     - Global route of the bank channels without overflow (not met yet:
       run groute-leaf overflows at the channels and access strip).
   * - R17
     - The unit estimates summed to 78,100 cells, about 5,300 a lane,
       against about 7,000 implied by the requirements.
     - minor
     - ``LANES`` is set from the first full synthesis.
     - The first synthesis count.
   * - R18
     - An ``rst_n`` edge within about 0.1 ns of a clock edge can violate
       the setup of ``csb0`` or ``web0`` and corrupt a stored word.
     - minor
     - Registers that drive SRAM enables are reset synchronously.
     - The reset runs of the bench, and the RTL structure.

2. Second Review
================

A second reading of the plan gave the cases below. Each was taken into the
specification where it held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With every word at low scale, a left step of three bits took a
       velocity variance of 2^28 - 2^20 to 2^31 + 3 x 2^23 after
       propagation added 2^22, which clamps.
     - serious
     - The left step is one bit, so words stay below 2^29 and leave room
       for propagation and the five-term sum (specification 4.3).
     - Bench case ``scale``.
   * - S2
     - An epoch whose only dump is lost never starts its deadline, so it
       never closes, and the next epoch's dumps are taken as stale.
     - serious
     - An epoch also starts ``EPOCH_PERIOD`` cycles after the previous
       start, and one with no dumps closes, propagates and sends its
       commands (specification 7.1).
     - Bench case ``faults``, epoch without dumps.
   * - S3
     - Taking the discriminator output as the innovation repeats the
       correction of earlier updates: a common 0.1-cycle clock error gave
       a total correction of 0.47 cycle.
     - serious
     - The innovation subtracts h times the state change since the
       prediction, and is wrapped (specification 4.8).
     - Reference model self-check and bench case ``innovation``.
   * - S4
     - A state message stalled by ``nav_state_ready`` either mixed two
       epochs or held up the carrier loops.
     - serious
     - The message is copied to its own area of ``u_state`` and sent from
       there. A message due while the previous one is unfinished is
       skipped and ``STATUS.MSG_SKIPPED`` is set (specification 7.3).
     - Bench run ``state_stall``, which holds ``nav_state_ready`` low
       across an epoch.
   * - S5
     - The instant at which a commanded phase applies was not defined.
       The latch falls 24,000 cycles before the next epoch boundary.
     - serious
     - Phase and rate hold from the latch, and the innovation removes
       the part of the last correction that the next integration did not
       see (specification 4.8, 7.3). The effect of the rate change inside
       that integration is left out.
     - Bench cases ``workload`` and ``innovation``. The rate-change
       effect is listed as open.

3. Review of the Enlarged Die
=============================

The die grew from 5.46 to 6.68 mm2 so that the access strip and the bank
channels route (specification 12.1). That change was read again in the
same way, from the requirements and the plan alone, and gave the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The four lowest met5 pairs start at x = 301.6 um, beside the
       keep-out, and are fed from the east end only. A 47.75 ohm strap fed
       at one end drops I x R / 2, so at the planned 4.79 mA a strap it
       drops 114 mV, and the band below y = 300 um leans on met4 from the
       full straps above.
     - serious
     - No change: the measured drop stays inside the budget. Its worst
       point (1.776 V on ``vccd1``) lies at bank 0's supply pins in that
       band, 23.8 mV or 1.32% of the supply, against 54 mV.
     - Sign-off static IR drop with the feed points at the strap ends
       (run signoff-full1, an estimate with 6 mW in each SRAM).
   * - F2
     - The plan says the sequencer already receives the lanes' clamp
       indication, but it receives only ``write_full``, which also pulses
       for an unclamped word whose bits 31 and 30 differ. A sticky flag on
       it would set without a clamp.
     - moderate
     - No base change: an unread clamp output would be removed by
       synthesis. The second change takes the clamp from the lanes'
       saturation logic as its own net (R11), and the README lists the
       gap.
     - The second change's own clamp net and its bench cases (run
       eco-bench). Its ECO run on the frozen database is not made yet.
   * - F3
     - A chain that ends in the north-east channel is about 4.3 mm from
       the south ``scan_out`` pins, and func gives the port 5.0 ns inside
       the block.
     - moderate
     - The flow repairs the scan-out nets like any other port path.
     - Routed slack of every scan port in both modes (run route-main,
       sign-off slack check).
   * - F4
     - 54% starting utilization needs a die of about 5.4 mm2, and four
       bank rows with 110 um channels need 6.67 mm2, so the target cannot
       be met with this arrangement.
     - moderate
     - The miss stays listed in ``signoff/pending`` with its figure and
       cause. The target is not relaxed.
     - ``make floorplan-check`` (starting utilization 32.0%).
   * - F5
     - The variance floor clamps the reciprocal's output, where the
       compare and select sit, so slack must be kept on the output path
       and not on the first stage alone.
     - minor
     - The slack is kept and measured on both: into and out of the first
       stage, and out of the result and zero-count registers.
     - ``make eco-margin`` on the routed design: 3.96, 4.50 and 4.36 ns
       (run route-final).
   * - F6
     - With every SRAM top edge on the 6.9 um grid, two bank channels
       measure 107.9 um against the 110 um the die was sized for.
     - minor
     - 107.9 um is the narrowest channel that the clean route proved; the
       specification states the placed widths.
     - Router violations 0 (runs route-main and route-final).
   * - F7
     - The 6.9 um alignment puts the top edge on the grid, but the
       y-flipped banks (MX, R180) then have their pin rows at another
       phase, so four banks do not get the alignment that the rule
       claims.
     - minor
     - No change: the pins of all eight banks route without a violation.
       The specification's rule is read as one of top edges only.
     - Router violations 0 (runs route-main and route-final).
   * - F8
     - The integration notes split the west pins at "the middle of the
       west edge (1,284.8 um)", but the middle of the edge is 1,119.8 um.
     - minor
     - The split is the middle of the west pin range.
     - Integration notes, section 2.2.

4. Review of the 54% Floorplan
==============================

The first arrangement at 54% starting utilization (specification 12, as
of run place-a1) was read in the same way, from the requirements and the
floorplan, power grid and late-change sections of the specification
alone, before it was built. It gave the cases below. The rows name the
run that settled each one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The west strip has 241,897 um2 free, and the correlator links,
       discriminator and NCO command unit take 195,390 um2, 81% before
       repair and the clock tree add 10 to 20%.
     - serious
     - No unit is held to a region: placement spreads the west units over
       the west strip, the north area and the south area, which placed
       at 53 to 64%.
     - Region densities of runs place-a1 to place-a3.
   * - G2
     - No region holds the sequencer and the reciprocal, 145,478 um2, and
       the west side would reach 79 to 87% with them.
     - serious
     - The second arrangement adds a north strip across the banks and the
       band for the units that join the west to the band.
     - Runs place-a2 and place-a3 (north strip at 54 to 56%).
   * - G3
     - After 10 to 20% growth the cells fill 58 to 63% of the free area,
       so a 62% limit in every region can only just be met, and only if
       the channels take their share.
     - moderate
     - Confirmed: 1,056,000 to 1,069,000 um2 were placed, and the
       channels overflowed whenever they held that share. The 54% die is
       listed as missed with this cause.
     - Runs place-a1 to place-a3 (runs/floorplan_54.rst).
   * - G4
     - Every net between the west units and the band crosses the west
       bank column's channels, 479 met3 tracks of which the banks use
       320 to 360, against 469 or more nets to cross.
     - serious
     - The channels are kept for the banks' own nets, and the traffic
       between the west and the band passes through the north strip.
     - Run place-a2: the west column's channels carry no overflow but
       one.
   * - G5
     - The port 1 face holds 35 pins and the port 0 face 47 with the two
       read address pins at that end, not the counts given.
     - minor
     - The channel counts are taken from the pins of the LEF.
     - Specification 12.2.
   * - G6
     - A met5 pitch of 75.24 um from y = 62.57 um puts three pairs above
       the 2,013.8 um die and centres no pair in three channels.
     - serious
     - The grid script derives the pitch and offset from the die and the
       bank rows (69.36 um on the 54% die), and section 13 gives the
       figures of the die that is built.
     - Power grid stage report of each run.
   * - G7
     - Section 13.2 gives the strap length, area and channel positions of
       the earlier die.
     - moderate
     - Section 13.2 is restated for the die that is built.
     - Specification 13.2.
   * - G8
     - The four lowest pairs, fed from the east end only, drop about
       98 mV along their length without the ties to the full straps, and
       the load peaks in the band, not evenly.
     - serious
     - No change: the sign-off static IR check measures the drop with
       the feed points at the strap ends and the block's own current
       map.
     - Sign-off IR check of the signed-off layout.
   * - G9
     - The block takes the whole 54 mV, while a drop at the chip level
       adds to it.
     - moderate
     - The integration notes give the block's share and the grid the
       chip must match.
     - Integration notes, section on the power grid.
   * - G10
     - The zone around the reciprocal must stay below 55% while the die
       averages 58 to 63%.
     - moderate
     - Measured by the floorplan check's bins around the reciprocal and
       the sequencer. At 54% the zone placed at 55 to 62% and misses.
     - Runs place-a1 to place-a3 and the floorplan check.
   * - G11
     - The widths from west to east add to 2,688.2 um, the region table
       to 2,688.0 um, and the gaps beside ``u_gain`` measure 65.55 um.
     - minor
     - The specification takes its figures from the floorplan stage.
     - Specification 12.1 and 12.2.
   * - G12
     - The west memories' orientations are not given, and with all three
       in R0 each 60 um gap holds 76 to 108 face nets.
     - minor
     - The west memories alternate R0, MX, R0, so that two read faces and
       two write faces share the gaps.
     - Runs place-a2 and place-a3.
