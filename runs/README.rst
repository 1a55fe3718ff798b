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

   * - route-wide
     - working tree before 57dc7cd
     - detailed routing
     - -0.858 (func)
     - -3.51
     - +0.054
     - congestion at the channel mouths only
     - 0
     - die 6.68 mm2, no routed repair
   * - place-channels
     - working tree before 57dc7cd
     - placement
     - -4.876
     - -4,825
     - --
     - --
     - --
     - bank channels at 25% density, dropped
   * - groute-repair2
     - working tree before 57dc7cd
     - global route
     - -2.077
     - -30.0
     - +0.088
     - --
     - --
     - second slew repair, dropped
   * - route-main
     - 0d364f4
     - final layout
     - +0.069
     - 0
     - +0.096
     - --
     - 0
     - 4.40 mm2 with macros, 26 pins over a slew or load limit
   * - signoff-full1
     - 0d364f4
     - sign-off of route-main
     - setup and hold pass
     - --
     - --
     - --
     - 0 router violations
     - IR 1.32%, see ``signoff.rst``
   * - route-testpins
     - 33f1881 with a slew repair after the routed repair
     - final layout
     - -2.926
     - -12.2
     - -0.029
     - --
     - 0
     - slew repair after routing dropped

   * - route-final
     - cc987c4
     - final layout
     - -0.030
     - -0.030
     - +0.107
     - --
     - 0
     - 4.41 mm2 with macros, 1 antenna pin over
   * - signoff-full2
     - 292b92e
     - sign-off of route-final
     - -0.214
     - -0.91
     - passes
     - --
     - 0 router violations
     - IR 1.32%, LVS passes, see ``signoff.rst``

   * - route-rcx-trial
     - 34ecd3c with a slew repair in the last step, from route-final's global route
     - route stage, stopped in its second round
     - -2.335
     - --
     - +0.109
     - --
     - --
     - slew repair on the extracted wires dropped (296 pins over a limit)
   * - route-rcx
     - 34ecd3c
     - final layout
     - +0.025
     - 0.000
     - +0.108
     - --
     - 0
     - 4.41 mm2 with macros, 0 antenna pins, 142 pins over a slew or load limit
   * - signoff-rcx
     - 34ecd3c
     - sign-off of route-rcx
     - +0.042
     - 0.000
     - passes
     - --
     - 0 router violations
     - antenna and slack pass; 125 slew and 17 load pins, 7 npc.2
   * - groute-chan
     - 1c3a5c6 with the bank channels held to 15% (426dde5 without the wider gaps)
     - global route
     - -0.956
     - -22.754
     - +0.104
     - 3,583 H, 3,542 V gcells
     - --
     - bank channel density 13.3% at placement
   * - groute-gaps
     - as groute-chan, with every macro gap and its mouths held to 15%
     - global route
     - -0.847
     - --
     - --
     - 6,235 H, 4,508 V gcells
     - --
     - dropped: the channel of bank rows 1 and 2 overflowed more
   * - route-chan
     - as groute-chan, with 5775277's sizing
     - route stage
     - +0.037
     - 0.000
     - +0.102
     - --
     - 0
     - 5 pins over a slew or load limit (18 before the sizing)
   * - groute-band90
     - as groute-chan, with the band's memories 90 um from the bank columns
     - global route
     - -1.274
     - -16.920
     - +0.105
     - 1,848 H, 3,437 V gcells
     - --
     - side gaps of u_state and u_gain cleared
   * - route-band90
     - as groute-band90, with 5775277's sizing
     - route stage
     - -0.942
     - -6.125
     - +0.105
     - --
     - 0
     - 16 pins over a limit; the miss is the reset tree from u_rst_sync to a bank's write_pending_q, a chain of 30 repeaters
   * - route-chan90
     - 426dde5
     - final layout
     - +0.030
     - 0.000
     - +0.112
     - 1,715 H, 4,177 V gcells
     - 0
     - 4.42 mm2 with macros, 0 antenna pins, 13 pins over a slew limit
   * - signoff-chan90
     - 426dde5
     - sign-off of route-chan90
     - +0.014
     - 0.000
     - +0.109
     - --
     - 0 router violations, DRC passes
     - 26 checks pass; 15 slew pins, port skew 0.777 ns, gatesim open
   * - route-branch
     - cc6974a
     - final layout
     - -0.489
     - -0.539
     - +0.106
     - 1,812 H, 3,657 V gcells
     - 0
     - far SRAM clock pins on branches of their own; 0 pins over a limit; the reset tree into bank 2 misses setup
   * - signoff-branch
     - cc6974a
     - sign-off of route-branch, ``--only clocks,electrical,slack``
     - -0.489
     - --
     - +0.106
     - --
     - --
     - electrical passes, port skew 0.228 ns passes, slack fails on the reset tree
   * - route-centre
     - fa99798
     - final layout
     - +0.140
     - 0.000
     - +0.133
     - 1,374 H, 2,146 V gcells
     - 0
     - reset synchronizer held at the die centre; 0 antenna pins, 0 pins over a limit
   * - signoff-centre
     - fa99798
     - sign-off of route-centre
     - +0.140
     - 0.000
     - +0.150
     - --
     - 0 router violations, DRC passes
     - 28 checks pass; gatesim open (resets run)
   * - signoff-bench
     - 8dd9748
     - ``--only bench,coverage,mutants``, then ``--only gatesim``
     - --
     - --
     - --
     - --
     - --
     - bench and coverage pass; mutants 27 of 30 and 19 of 20 caught
   * - eco-bench
     - 6760c9a
     - RTL bench of the patched trees
     - --
     - --
     - --
     - --
     - --
     - eco1 and eco2 16 of 16 bench items pass, eco2 proof passes
   * - eco-synth
     - 6760c9a
     - synthesis of the patched trees
     - --
     - --
     - --
     - --
     - --
     - eco1 82,504 cells, 15,871 registers; eco2 83,396, 15,873
   * - eco-bench-2
     - 21a0307
     - RTL bench of the patched trees after their rebase
     - --
     - --
     - --
     - --
     - --
     - eco1 and eco2 16 of 16 bench items pass, eco2 proof passes
   * - views-centre
     - 4fbf126
     - hand-off views of route-centre, read back
     - +0.140
     - --
     - +0.133
     - --
     - --
     - 17 views, every one read back
   * - gatesim-before
     - 856b3a4
     - resets run on the final netlist, first random start
     - --
     - --
     - --
     - --
     - --
     - 9 errors at 960.9 to 961.0 us
   * - gatesim-resets
     - 06bc280
     - ``--only gatesim``
     - --
     - --
     - --
     - --
     - --
     - every run passes on both netlists from four starts
   * - bench-resets
     - 0ec10a7, 772d6bb
     - ``--only mutants`` at the first, ``--only bench,coverage`` at both
     - --
     - --
     - --
     - --
     - --
     - bench passes; lines 99.7%, branches 99.3%; mutants 28 of 30 and
       18 of 20 caught
   * - proofs-mutants
     - b07b262
     - ``tb/proofs/run_proofs.sh``, SymbiYosys
     - --
     - --
     - --
     - --
     - --
     - mutants 26, 104 and 106 proved equivalent; the six controls fail or
       stay undecided as expected
   * - route-trunk
     - 601582b
     - final layout, from the cts stage
     - +0.287
     - 0.000
     - +0.113
     - --
     - 0
     - own trunk for clk; 6 pins over the slew limit on the root's net
   * - cts-feed
     - working tree after 601582b
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - gates on feed buffers; one tap 0.65 ns late behind an SRAM branch
   * - route-feed
     - 519977c
     - final layout, from the cts stage
     - +0.034
     - 0.000
     - +0.120
     - 1,488 H, 2,347 V gcells
     - 0
     - clk 4.693 to 5.299 ns at ss, skew 0.606 ns (6 ps over its target); 0 pins over a limit
   * - signoff-feed
     - 519977c
     - ``--only clocks,electrical,slack`` on route-feed
     - +0.034
     - --
     - +0.121
     - --
     - --
     - clocks, electrical and slack pass
   * - place-a1
     - 3fdd7fc
     - global route, 5.41 mm2
     - -0.506
     - -12.9
     - +0.098
     - 19% of the die
     - --
     - 1,063,933 um2 placed; logic in every channel (floorplan_54.rst)
   * - place-a2
     - 15af1a6
     - global route, 5.41 mm2
     - +0.045 after CTS
     - 0.000
     - +0.100
     - 14% of the die
     - --
     - channels kept for the memory pins; band at 81%
   * - place-a3
     - 6c60397
     - global route, 5.41 mm2
     - +0.115 after CTS
     - 0.000
     - +0.100
     - 19% of the die
     - --
     - east channels open to lanes; band at 77%
   * - route-s1
     - c8e2eaa
     - routed, 5.99 mm2
     - +0.022
     - 0.000
     - +0.124
     - 7% of the die
     - 0
     - RTL of synth-l6; 5 pins over a limit
   * - route-m1
     - 63fe7a5
     - final layout, 5.99 mm2
     - +0.144
     - 0.000
     - +0.118
     - 8 to 9% of the die
     - 0
     - 83,018 cells after synthesis; 0 antenna pins, 19 pins over the slew limit on 6 nets

   * - eco1-dev
     - 4f935ad
     - variance floor on route-centre
     - +0.139
     - 0.000
     - +0.151
     - --
     - 0
     - 38 patched gates, 211 repair cells, 0 cells moved
   * - eco2-dev
     - 5318417
     - sticky flag on eco1-dev
     - +0.139
     - 0.000
     - +0.149
     - --
     - 0
     - 67 patched gates and 2 flops, 106 repair cells, 1 old diode moved
   * - signoff-m1
     - 63fe7a5
     - whole sign-off of route-m1, ``--record``
     - +0.139
     - 0.000
     - +0.117
     - --
     - 0
     - SIGNOFF FAIL: 26 checks pass, gatesim among them; electrical (19 pins) and clocks (slew at tt) fail; die area open
   * - views-m1
     - 51486bc
     - hand-off views of route-m1, read back
     - +0.144
     - --
     - +0.118
     - --
     - --
     - 17 views, every one read back, 2 min 37 s
   * - eco1-m1
     - 51486bc
     - eco1 laid out on route-m1
     - --
     - --
     - +0.118
     - --
     - 0
     - 0 cells moved, 39 new gates; proved equal to its RTL; scan shift passes
   * - eco2-m1
     - 51486bc
     - eco2 laid out on eco1-m1
     - --
     - --
     - +0.117
     - --
     - 0
     - 0 cells moved, 93 new gates and 2 flops; proved equal; scan shift passes
   * - views-eco1-m1
     - c94dd83
     - hand-off views of eco1-m1, read back
     - +0.132
     - --
     - +0.118
     - --
     - --
     - 17 views, every one read back
   * - views-eco2-m1
     - c94dd83
     - hand-off views of eco2-m1, read back
     - +0.132
     - --
     - +0.117
     - --
     - --
     - 17 views, every one read back
   * - signoff-eco1-m1
     - c94dd83
     - whole sign-off of eco1-m1
     - +0.137
     - 0.000
     - +0.117
     - --
     - 0
     - SIGNOFF FAIL: 26 pass, frozen among them; the base's slew misses; record not written

   * - close-m1
     - 1fc307d, final at fd1bd57
     - close stage on layout M
     - +0.105
     - 0.000
     - +0.066
     - --
     - 0
     - 6 buffers; pins over a limit 19 to 2, see ``close.rst``
   * - close-m2
     - eb77b3a
     - close stage on layout M, failed
     - +0.100
     - 0.000
     - +0.135
     - --
     - 0
     - 5 buffers, 1,171 delay cells; pins over a limit 19 to 2, 2 antenna pins, see ``close.rst``
   * - close-m3
     - e9545ed
     - close stage on layout M
     - --
     - --
     - --
     - --
     - --
     - 3 buffers, 1 delay cell; 7 pins over a limit after round 1, final figures not read, see ``close.rst``
   * - cts-n2a
     - 4995472 (branch, not in main)
     - clock tree with gate copies under an own trunk, 600 registers a tap
     - --
     - --
     - --
     - --
     - --
     - 29 gate copies; clk 4.727 to 6.301 ns, skew 1.574 ns at ss (estimate), see ``clock_tree.rst``
   * - cts-n2b
     - 4995472 (branch, not in main)
     - the same at 300 registers a tap
     - --
     - --
     - --
     - --
     - --
     - 46 gate copies; clk 4.911 to 6.490 ns at ss (estimate), see ``clock_tree.rst``
   * - route-n1
     - 9473719
     - layout N: west memories a full gap above the keep-out's halo; global and detailed route
     - -0.236
     - -3.092
     - +0.120
     - 1 gcell edge short of tracks, 8% of the die over 115% at global route
     - 0
     - 83,005 cells after synthesis; 1 pin over a limit, 0 antenna pins; global route -0.382 ns, see ``close.rst``
   * - groute-n1a
     - working tree at 9473719
     - global route of layout N, setup repair at a higher price for period
     - -1.287
     - -15.069
     - +0.113
     - 9% of the die over 115%, 149% near (2415, 2070) um
     - --
     - 23,654 cells resized; not kept, see ``close.rst``
   * - groute-n1b
     - working tree at 9473719
     - the same, a default pass then one on failing paths
     - -0.461
     - -1.714
     - +0.110
     - 8% of the die over 115%
     - --
     - not kept, see ``close.rst``
   * - close-n1
     - 9473719
     - close stage of layout N as committed
     - -0.236
     - -3.092
     - +0.120
     - --
     - 0
     - 1 buffer; pins over a limit 1 to 0
   * - close-n1a to close-n1e
     - working tree at 9473719
     - close stage of layout N, repair variants
     - -0.236 to +0.061
     - --
     - +0.120
     - --
     - 0
     - see ``close.rst``
   * - close-n1f
     - 33221ae (working tree before it)
     - close stage of layout N: failing paths rebuffered, then slew rounds and antenna diodes
     - +0.061
     - 0.000
     - +0.120
     - --
     - 0
     - 23 cells added, 54 resized; 0 pins over a limit, 0 antenna pins
   * - signoff-base-n1
     - 9473719
     - whole sign-off of layout N with the close stage of close-n1, no record
     - -0.234
     - -2.894
     - +0.120
     - --
     - --
     - SIGNOFF FAIL: 25 pass; slack fails; electrical and clocks pass, so their pending rows fail; record differs (wire length)
   * - eco1-n1
     - ef7fcf3
     - eco1 laid out on close-n1f
     - -0.013 (router's view)
     - -0.013
     - +0.120
     - --
     - 0
     - 0 cells moved, 39 new gates, 156 repair cells; proved equal; scan shift passes
   * - eco2-n1
     - ef7fcf3
     - eco2 laid out on eco1-n1
     - -0.014 (router's view)
     - -0.014
     - +0.120
     - --
     - 0
     - 0 cells moved, 57 new gates and 2 flops, 114 repair cells; proved equal; scan shift passes
   * - record-n1
     - db0110c
     - sign-off figures of layout N, ``--record --only``
     - +0.062
     - 0.000
     - +0.120
     - --
     - --
     - 20 checks pass; record written
   * - eco1-record-n1
     - 78ca255 (patched tree)
     - sign-off figures of eco1-n1, ``--record --only``
     - +0.072
     - 0.000
     - +0.120
     - --
     - --
     - 21 checks pass, frozen among them; record written
   * - eco2-record-n1
     - 78ca255 (patched tree)
     - sign-off figures of eco2-n1, ``--record --only``
     - +0.073
     - 0.000
     - +0.120
     - --
     - --
     - 21 checks pass, frozen among them; record written
   * - release-n1
     - 78ca255
     - whole sign-off of layout N, ``--release``
     - +0.062
     - 0.000
     - +0.120
     - --
     - 0
     - SIGNOFF FAIL: 29 pass; goals fail on the listed die area
   * - views-n1, views-eco1-n1, views-eco2-n1
     - bc0ff11
     - hand-off views of the three revisions, read back
     - +0.061 to +0.073
     - --
     - +0.120
     - --
     - --
     - 17 views of each revision, every one read back
   * - ci-n1
     - 755434f
     - CI on a clean clone, at seven threads beside other runs
     - +0.061
     - 0.000
     - +0.120
     - --
     - 0
     - 12 steps pass (floorplan and clock checks open as listed), 43 min 50 s
   * - eco1-release-n1
     - 78ca255 (patched tree)
     - whole sign-off of eco1-n1, ``--release``
     - +0.072
     - 0.000
     - +0.120
     - --
     - 0
     - SIGNOFF FAIL: 28 pass; goals fail on the listed die area, record on the die aspect that was not yet recorded
   * - eco1-aspect-n1, eco2-aspect-n1
     - 78ca255 (patched trees)
     - ``--record --only placement,goals`` on each revision
     - --
     - --
     - --
     - --
     - --
     - die aspect 1.3331 recorded for both revisions
   * - eco1-release-n2
     - 78ca255 (patched tree, record with the die aspect)
     - whole sign-off of eco1-n1, ``--release``, made again
     - +0.072
     - 0.000
     - +0.120
     - --
     - 0
     - SIGNOFF FAIL: 29 pass; goals fail on the listed die area alone
   * - eco2-release-n1
     - 78ca255 (patched tree)
     - whole sign-off of eco2-n1, ``--release``
     - +0.073
     - 0.000
     - +0.120
     - --
     - 0
     - SIGNOFF FAIL: 29 pass; goals fail on the listed die area alone

   * - signoff-whole-n1
     - 1d07767 (clean clone)
     - ``make signoff THREADS=8`` from an empty build: base, eco1 and eco2 to GDS, sign-off and own checks
     - +0.062
     - 0.000
     - +0.120
     - --
     - 0
     - SIGNOFF OPEN for all three (28, 29, 29 pass; goals open); own checks pass but the listed floorplan-check and clock-check; 11,034 s
   * - views-clean-n1
     - 1d07767 (clean clone)
     - ``make views`` for each revision after signoff-whole-n1
     - --
     - --
     - --
     - --
     - --
     - 17 views of each revision read back, 162 s

   * - cts-t3
     - working tree of branch tree3
     - tree stage probes on route-n1's placement, own local trees
     - --
     - --
     - --
     - --
     - --
     - clk 4.24 to 8.53 ns at ss over the variants (estimates), see ``clock_tree.rst`` section 9
   * - route-t3a
     - working tree of branch tree3
     - flow from the floorplan with 60 um channels and the own tree, to route
     - +0.133
     - 0.000
     - +0.125
     - --
     - 0
     - 28 pins over the slew limit at one tap of 27 middle buffers; clk 4.555 to 5.439 ns at ss
   * - route-t3b
     - working tree of branch tree3
     - the same with at most 12 middle buffers a tap
     - +0.128
     - 0.000
     - +0.092
     - --
     - 0
     - 0 pins over a limit; clk 4.317 to 5.035 ns at ss, 0.719 skew
   * - close-t3b to close-t3d
     - working tree of branch tree3
     - close stage with the clock trim against parents, then against all sinks
     - +0.147
     - 0.000
     - +0.091
     - --
     - 0
     - skew 0.719 to 0.721 ns at ss, the ends unchanged
   * - close-t3e
     - working tree of branch tree3, committed as ffd0269
     - close stage with pads for every early leaf and gate copy
     - +0.147
     - 0.000
     - +0.091
     - --
     - 0
     - clock-check passes: clk 4.487 to 5.036 ns at ss (skew 0.549), 1.704 to 1.910 at ff
   * - signoff-t3e
     - working tree of branch tree3, committed as ffd0269
     - ``--only`` the layout and timing checks on close-t3e's final layout
     - +0.147
     - 0.000
     - +0.091
     - --
     - --
     - 12 pass; structure, equiv and crossings cannot read the netlist (pad and net names clash), parasitics miss one pad net, clock pin slew 269 ps at tt against 150
   * - cts-t3h
     - c5ac9de (branch tree3)
     - tree stage probe on route-n1's placement: the CORDIC's gate alone copied, the other gates whole under trees of their own
     - --
     - --
     - --
     - --
     - --
     - clk 4.700 to 5.092 ns at ss (estimates); eqcheck INCONCLUSIVE at 1,500 s, no relation between the registers found
   * - cts-t3j, cts-t3k
     - 82688ee (branch tree3)
     - tree stage probes on route-n1's placement: no gate copies, the CORDIC's gate on an inverter trunk of its own (one, then three halvings)
     - --
     - --
     - --
     - --
     - --
     - clk 4.392 to 5.346 and 4.633 to 5.822 ns at ss (estimates); eqcheck EQUIVALENT on both netlists
   * - route-t3k, close-t3k
     - 82688ee, bc5a2a0 (branch tree3)
     - flow from the floorplan with the tree without gate copies
     - -0.238
     - --
     - +0.093
     - --
     - 0
     - route -0.158 ns and 21 pins over a limit; the close stage's clock trim left 47 pins over a limit and stopped on RSZ-3006 at a dont_touch middle buffer; not converging, stopped
   * - equiv-t3
     - working tree of branch tree3
     - eqcheck with the job of ``make equiv-final`` on netlists with gate copies
     - --
     - --
     - --
     - --
     - --
     - INCONCLUSIVE at 1,500 and 3,600 s; route-n1's tree stage netlist proved in under a minute
   * - cts-t3p
     - 92ddc79 (branch tree3)
     - tree stage probes on the placement of the 60 um floorplan: the CORDIC's own trunk halved at the median or at the middle of its box, three or five halvings
     - --
     - --
     - --
     - --
     - --
     - clk 4.620 to 5.942 ns at ss halved at the median, 4.620 to 5.159 at the middle (three halvings); five halvings 5.645 and 5.356 ns latest (estimates)
   * - route-t3p, close-t3p
     - 92ddc79 (branch tree3), close stage of 993b041
     - flow from the tree stage with the CORDIC's trunk halved at the middle
     - -0.062 (route)
     - --
     - +0.107
     - --
     - 0
     - clk 4.498 to 5.536 ns at ss routed (skew 1.037); 0.79 ns of slew at the trunk's root from the 2 mm pin wire; the close stage buffered the root's net and put half the tree a stage late; not taken further
   * - cts-t3s
     - 993b041 (branch tree3)
     - tree stage probe: weaker clock cells only within the slew limits
     - --
     - --
     - --
     - --
     - --
     - clk 4.613 to 5.126 ns at ss (estimates); no clock pin over 150 ps at tt (worst 140 ps), against 138 pins before
   * - route-t3s
     - 993b041 (branch tree3)
     - flow from the floorplan, no repeater on the pin wire
     - +0.149
     - --
     - +0.104
     - --
     - 0
     - clk 4.523 to 5.558 ns at ss (skew 1.036); 3 pins over a limit
   * - close-t3s, close-t3g
     - 07fba0d, ae5070f and working tree (branch tree3)
     - close stage on route-t3s: the window trim, then with the first gate moves
     - +0.144, +0.065
     - --
     - +0.059, -0.109
     - --
     - 0
     - clk 4.701 to 5.558 ns (skew 0.857), then 4.799 to 5.609 ns (skew 0.810) at ss; ff skew 0.328, then 0.293; hold left unrepaired after the trim
   * - cts-t3r, route-t3r
     - 1e7fd10 (branch tree3)
     - a repeater on the pin wire to the trunk's root
     - --
     - --
     - --
     - --
     - --
     - clk 4.798 to 5.261 ns at ss (estimates), root slew 0.44 ns; the route was stopped after 35 minutes of detailed routing, superseded by route-t3u
   * - route-t3u, close-t3u
     - 472d7c9, 4fe4d1f (branch tree3)
     - flow from the floorplan with the gates' output nets typed CLOCK, and the close stage's gate moves
     - +0.106
     - --
     - +0.101
     - --
     - 0
     - route: clk 4.579 to 5.609 ns at ss (skew 1.030), 1.722 to 2.053 ns at ff; close: 4.848 to 5.493 ns (skew 0.645) at ss, 1.818 to 2.080 ns (skew 0.262) at ff; 5 pins over the slew limit at the NCO command unit's gate
   * - close-t3v
     - d77179a (branch tree3)
     - close stage on route-t3u: a late tap loses a pad, a gate over 0.65 ns of slew gains a buffer ahead of its loads
     - +0.121
     - --
     - +0.101
     - --
     - 0
     - clk 4.848 to 5.448 ns (skew 0.600) at ss, 1.804 to 2.072 ns (skew 0.268) at ff: ``make clock-check`` passes at both corners; 0 pins over a limit
   * - signoff-t3v
     - d77179a to b4efa72 (branch tree3)
     - the sign-off command with ``--record`` on close-t3v's final layout, eight threads, in a development build; the own checks
     - +0.112
     - 0.000
     - +0.101
     - --
     - 0
     - SIGNOFF OPEN, 27 pass, goals open on the listed die alone, lock not applicable there; clock pins at most 131 ps at tt; clock-check, equiv-final (EQUIVALENT), route-check, eco-margin, feed-check, xcheck and scan-shift pass; floorplan-check fails the listed utilization alone
   * - eco1-t3v, eco2-t3v
     - b4efa72 (branch tree3)
     - ``make eco1``, ``make eco2`` on close-t3v's layout, the frozen lists made again, and the revisions' own checks
     - +0.181, +0.183
     - 0.000
     - +0.096, +0.096
     - --
     - 0
     - 0 cells moved in each; eco1-check, eco2-check, scan shift and the proofs of both final netlists (EQUIVALENT) pass
   * - signoff-t3v-eco1, signoff-t3v-eco2
     - b4efa72 (branch tree3)
     - the sign-off command with ``--record`` on each revision in its patched tree, four threads each
     - +0.113, +0.115
     - 0.000
     - +0.101, +0.101
     - --
     - 0
     - eco1 SIGNOFF OPEN, 28 pass, goals open on the listed die alone; eco2 SIGNOFF OPEN: 28 checks pass; goals open on the listed die alone
   * - flow-t3v
     - b4efa72 (branch tree3)
     - the flow again from the floorplan in an empty build (synthesis copied), four threads, to check that it repeats
     - +0.121
     - --
     - +0.101
     - --
     - 0
     - route and close stages repeat run route-t3u and close-t3v to the last figure (route: setup 0.049 to 0.132 ns, 5 pins to repair; close: 104 cells added, 100 resized); make clock-check on its final layout gives the same 4.848 to 5.448 ns at ss and 1.804 to 2.072 ns at ff, and passes
   * - views-t3v
     - b4efa72 (branch tree3)
     - ``make views-base views-eco1 views-eco2 THREADS=8`` on the layouts of signoff-t3v and eco1-t3v, eco2-t3v
     - --
     - --
     - --
     - --
     - --
     - 17 views of each revision written and read back, 173 s
   * - checks-f1
     - a575cc2
     - ``make floorplan-check``, ``utilization-check`` and ``route-check`` on scratch inputs with one fault each
     - --
     - --
     - --
     - --
     - --
     - each check fails on each fault (port on the east edge, wire on met5, flop off the chains, utilization off target or unread, router counts of 3 and 2, count missing or unparsed) and passes the clean input
   * - ci-f1
     - a575cc2 and f62a014
     - ``make ci`` with stand-ins for the flow and the three checks on the inputs of checks-f1
     - --
     - --
     - --
     - --
     - --
     - before: each fault OPEN or passed, CI green; after: CI fails on each, and passes with the listed utilization as OPEN
   * - reports-f1
     - 0c16f9e
     - report lines of the route and close stages in the router on the open flow's gcd example
     - --
     - --
     - --
     - --
     - 0
     - stale reports deleted, route stage count of 3 carried as route_violations, unread counts left out
   * - bench-w1
     - bf68ec1
     - the sign-off command's lock, design, bench, coverage and mutant checks on the mended RTL, before the handover and closed-loop runs joined
     - --
     - --
     - --
     - --
     - --
     - 16 of 16 bench items; lines 99.6%, branches 99.3%; mutants 93% and 95% caught, survivors 17, 26 and 105 (the former 104)
   * - proofs-w1
     - d2fcc1a
     - ``tb/proofs/run_proofs.sh`` on ``xop_coefficient.sby`` after the unit operations stopped starting an x operation
     - --
     - --
     - --
     - --
     - --
     - busy and proof PASS, any_op FAIL and free_ready UNKNOWN, as expected
   * - ring-latency-w1
     - 57960cf
     - the registers, workload, first_access, state_stall, resets, reset_write and ring_reset runs in the simulator with the ring master printing each reply's latency (a local copy, not committed)
     - --
     - --
     - --
     - --
     - --
     - main-domain accesses answered 17 or 18 ``ring_clk`` cycles after their header, 20 once when a main reset met the request; the interface specification gives 20
   * - handover-w1
     - 7cdfaa5
     - the bench run ``+test=closed_loop,handover`` in the simulator on the tree with the old grants, and with the old propagation too
     - --
     - --
     - --
     - --
     - --
     - old grants: 6 errors, all at the start of the command step (header at -83, releases at -38, -37 and -32); old propagation as well: RATE at 0.486 and 0.501 of the truth; both pass on the mended RTL
   * - synth-w1
     - d2fcc1a
     - synthesis of the mended RTL, four threads
     - -2.96 before repair
     - -2,325
     - --
     - --
     - --
     - 82,155 cells, 15,893 registers
   * - floorplan-w1
     - d2fcc1a
     - floorplan and grid of the mended netlist in an empty build
     - --
     - --
     - --
     - --
     - --
     - starting utilization 41.0%
   * - route-w1
     - d2fcc1a and 0c16f9e
     - placement, tree and route of the mended netlist, four threads
     - -0.531
     - -7.43
     - +0.108
     - 0
     - 0
     - 17 pins over a limit; the worst paths run from the reset synchronizer into bank 4 through 8 ns of buffers
   * - close-w1
     - d2fcc1a and 0c16f9e
     - close stage on route-w1
     - +0.057
     - 0.000
     - +0.101
     - --
     - 0
     - 3 pins over the slew limit on one CORDIC net below bank 0 (0.91 ns), no site for a buffer near the straight line to its loads
   * - close-w2
     - 56601b9
     - close stage on route-w1 with a buffer for the loads on each side of such a net
     - +0.057
     - 0.000
     - +0.101
     - --
     - 0
     - 0 pins over a limit; ``make clock-check`` fails: clk 5.000 to 6.245 ns (skew 1.244) at ss, skew 0.582 ns at ff, bank 0's registers late behind a tap and a middle buffer that straddle the macro
   * - cts-w3, close-w3
     - 56601b9 with a tree stage that cuts parts at a macro (not committed)
     - tree stage to close stage again from the placement of route-w1 in a second build
     - +0.038
     - 0.000
     - +0.100
     - 0
     - 4
     - clk 4.530 to 5.188 ns (skew 0.658) at ss, skew 0.288 ns at ff; 4 router violations after the last reroute and a final stage stopped by the grid check (PSM-0069), both at one ``probec_p_8`` cell that the slew repair used because the dont-use list misses it; not taken
   * - close-w4
     - 56601b9 with the tree stage of close-w3 and ``probec_*`` in the dont-use list (not committed)
     - floorplan to close stage again in the second build
     - +0.048
     - 0.000
     - +0.102
     - 0
     - 0
     - route stage -0.228 ns; 8 pins over a limit after the close stage, the trunk's first inverter among them; clk 4.614 to 5.443 ns (skew 0.829) at ss, skew 0.386 ns at ff; not taken
   * - signoff-w2
     - 56601b9 to 610821a
     - the sign-off command with ``--record`` on close-w2's final layout, eight threads, in a development build; the own checks
     - +0.058
     - 0.000
     - +0.101
     - --
     - 0
     - SIGNOFF OPEN, 28 pass, goals open on the listed die alone; lock PASS; power 258.3 mW, IR drop 1.16%, clock pins at most 131 ps at tt; route-check, floorplan-check, eco-margin, feed-check, xcheck, scan-shift and equiv-final (EQUIVALENT) pass; utilization-check and clock-check miss as listed
   * - eco1-w2, eco2-w2
     - 56601b9
     - ``make eco1``, ``make eco2`` on close-w2's layout, the frozen lists made again, and the revisions' own checks
     - +0.028, +0.031
     - 0.000
     - +0.101, +0.101
     - --
     - 0
     - 0 cells moved in each; 40 gates and 279 cells of the routed repair in eco1, 53 gates, 2 flops and 75 repair cells in eco2; eco1-check, eco2-check, scan shift and the proofs of both final netlists (EQUIVALENT) pass
   * - signoff-w2-eco1, signoff-w2-eco2
     - 610821a to 75690c7
     - the sign-off command with ``--record`` on each revision in its patched tree, six and four threads
     - +0.029, +0.098
     - 0.000
     - +0.101, +0.101
     - --
     - 0
     - each SIGNOFF OPEN, 28 pass, goals open on the listed die alone; power 258.40 and 258.45 mW
   * - views-w2
     - 75690c7
     - ``make views-base views-eco1 views-eco2 THREADS=4`` on the layouts of signoff-w2 and eco1-w2, eco2-w2
     - --
     - --
     - --
     - --
     - --
     - 17 views of each revision written and read back, 253 s
   * - cts-w5
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - tree stage balanced on global routes, cut at macros, nodes 40 um clear, trunk inverters copied
     - --
     - --
     - --
     - --
     - --
     - tap medians 5.05 to 5.62 ns on global routes; a CORDIC end at 6.36 ns behind a copy placed 540 um from its inverter
   * - cts-w6
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - tree stage with the macro test at the halo and shares of 40%
     - --
     - --
     - --
     - --
     - --
     - one tap at 7.10 ns on global routes, its trunk wire routed 3,327 um for a 1,330 um star; stopped
   * - cts-w7
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - tree stage with length bounds on the upper tree and an aim 0.4 ns after the median
     - --
     - --
     - --
     - --
     - --
     - eight taps past the aim; stopped
   * - close-w8
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - cts-w5 with copies beside their inverter, bounds and an aim within 1.0 ns, tree stage to close stage
     - +0.210
     - 0.000
     - +0.101
     - --
     - 0
     - clk 4.617 to 5.677 ns (skew 1.059) at ss, skew 0.310 ns at ff; 7 pins over a limit; not taken
   * - close-w9
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - close-w8 with a second balance in the global route stage
     - +0.087
     - 0.000
     - +0.102
     - --
     - 0
     - clk 4.664 to 5.692 ns (skew 1.028) at ss, skew 0.306 ns at ff; 12 pins over a limit; not taken
   * - close-w10
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - close-w9 balanced from the root down, the close stage's slew rule for a driver's input
     - +0.060
     - 0.000
     - +0.100
     - --
     - 0
     - the route stage left 79 pins over a limit, the close stage 86; not taken
   * - close-w11
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - close-w10 with late branches stepping to a stronger cell
     - +0.196
     - 0.000
     - +0.102
     - --
     - 0
     - clk 4.643 to 5.475 ns (skew 0.832) at ss, skew 0.392 ns at ff; 12 pins over a limit; not taken
   * - close-w12
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - close-w11 with a clkbuf_16 behind every gate kept whole, tree stage to close stage
     - +0.050
     - 0.000
     - +0.100
     - --
     - 0
     - clk 4.717 to 5.633 ns (skew 0.916) at ss, skew 0.344 ns at ff; 46 pins over a limit; not taken
   * - close-w13
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - close-w12 with taps over the slew limit halved and antenna diodes no longer read as sinks, tree stage to final stage
     - +0.067
     - 0.000
     - +0.105
     - --
     - 0
     - clk 4.372 to 4.895 ns (skew 0.523) at ss, 1.660 to 1.868 ns (skew 0.208) at ff; no pin over a limit; floorplan-check fails on the east bank rows at 65.011% against 65%; not taken
   * - signoff-w13
     - 1189c6b with the tree stage of ``runs/clock_tree.rst`` section 11 (not committed)
     - the sign-off command on close-w13's layout, six threads, not recorded
     - --
     - --
     - --
     - --
     - 88
     - SIGNOFF FAIL, 27 pass; drc fails on npc.2 at 88 decaps placed against mirrored and2_0 cells; goals open on the listed die
   * - floorplan-x1
     - 26d6823
     - floorplan and placement of the flow below, four threads
     - --
     - --
     - --
     - --
     - --
     - starting utilization 41.0%; 45,217 cells mirrored in the placed DEF
   * - route-x1
     - 26d6823
     - tree, global route and route stages of that flow
     - -0.132
     - --
     - +0.100
     - 0
     - 0
     - 11 pins over a limit; clk 4.269 to 5.074 ns (skew 0.805) at ss, skew 0.343 ns at ff
   * - close-x1
     - 26d6823
     - close and final stages of that flow
     - +0.054
     - 0.000
     - +0.106
     - --
     - 0
     - 0 pins over a limit, 300 decaps beside padded cells swapped for plain fill; floorplan-check passes (east bank rows 62.2%); ``make clock-check`` misses: clk 4.361 to 5.425 ns (skew 1.064) at ss, 1.649 to 2.087 ns (skew 0.438) at ff, a middle buffer and a leaf that the trims made stronger legalized 262 and 168 um away
   * - signoff-x1
     - 26d6823
     - the sign-off command with ``--record`` on close-x1's final layout, seven threads, in a development build; the own checks
     - +0.055
     - 0.000
     - +0.106
     - --
     - 0
     - SIGNOFF OPEN, 28 pass, goals open on the listed die alone; DRC passes with the plain fill beside padded cells; power 255.9 mW, IR drop 1.15%; route-check, floorplan-check, eco-margin, feed-check, xcheck, scan-shift and equiv-final pass; utilization-check and clock-check miss as listed
   * - eco1-x1, eco2-x1
     - 26d6823
     - ``make eco1``, ``make eco2`` on close-x1's layout, the frozen lists made again, and the revisions' own checks
     - +0.081, +0.080
     - 0.000
     - +0.090, +0.090
     - --
     - 0
     - 0 cells moved in each; 40 gates and 211 repair cells in eco1, 53 gates, 2 flops and 46 repair cells in eco2; eco1-check, eco2-check, scan shift and both proofs (EQUIVALENT) pass
   * - signoff-x1-eco1
     - 26d6823
     - the sign-off command with ``--record`` on eco1 in its patched tree, two threads beside signoff-x1
     - --
     - --
     - --
     - --
     - --
     - not run to its end: 6 classes (design, size, structure, crossings, equiv, frozen) passed when the run was stopped; no run on eco2
   * - views-x1
     - 26d6823
     - ``make views-base views-eco1 views-eco2 THREADS=2`` on the layouts of close-x1 and eco1-x1, eco2-x1
     - --
     - --
     - --
     - --
     - --
     - 17 views of each revision written and read back
   * - close-y1
     - bce20ca
     - close and final stages of that flow on route-x1's database, four threads
     - +0.054
     - 0.000
     - +0.106
     - --
     - 0
     - 0 pins over a limit; the close stage took pad clk_gpad_149 off a late tap copy and stepped no cell stronger; ``make clock-check`` passes: clk 4.382 to 4.862 ns (skew 0.480) at ss, 1.649 to 1.866 ns (skew 0.217) at ff; floorplan-check (east bank rows 62.2%), route-check, eco-margin (4.543 ns, 223 of 223 leaves), feed-check, xcheck, scan-shift and equiv-final pass; utilization-check misses as listed
   * - eco1-y1, eco2-y1
     - bce20ca
     - ``make eco1``, ``make eco2`` on close-y1's layout, the frozen lists made again, and the revisions' own checks
     - +0.087, +0.076
     - 0.000
     - +0.090, +0.090
     - --
     - 0
     - 0 cells moved in each; 40 gates and 76 repair cells in eco1, 53 gates, 2 flops and 159 repair cells in eco2; eco1-check, eco2-check, scan shift and both proofs (EQUIVALENT) pass
   * - signoff-y1
     - bce20ca
     - the sign-off command with ``--record`` on close-y1's final layout, seven threads, in a development build; the own checks
     - +0.055
     - 0.000
     - +0.106
     - --
     - 0
     - SIGNOFF OPEN, 28 pass, goals open on the listed die alone; power 255.7 mW, IR drop 1.15%; clock-check, route-check, floorplan-check, eco-margin, feed-check, xcheck, scan-shift and equiv-final pass; utilization-check misses as listed
   * - signoff-y1-eco1, signoff-y1-eco2
     - bce20ca
     - the sign-off command with ``--record`` on eco1-y1 and eco2-y1 in their patched trees, seven threads, one after the other
     - +0.093, +0.093
     - 0.000
     - +0.106, +0.106
     - --
     - 0
     - SIGNOFF OPEN, 28 pass in each, frozen included; goals open on the listed die alone; power 255.7 and 255.8 mW, IR drop 1.15%
   * - views-y1
     - bce20ca
     - ``make views-base views-eco1 views-eco2 THREADS=2`` on the layouts of close-y1 and eco1-y1, eco2-y1
     - --
     - --
     - --
     - --
     - --
     - 17 views of each revision written and read back

2. Records
==========

The records below give the reports, the cause and the fix of each
deciding run.

- ``synthesis.rst``: the lane count and the planned size.
- ``placement.rst``: the crossing exceptions lost in the scan swap.
- ``clock_and_route.rst``: the clock tree latency, congestion and the
  failed detailed route.
- ``routing.rst``: the die sized for the channels, the ideas dropped, the
  repair on routed wires, the extraction, the channel density, the SRAM
  clock branches and the reset synchronizer's place.
- ``signoff.rst``: the sign-off runs and their misses.
- ``views.rst``: the hand-off views and their read-back.
- ``eco.rst``: the bench and size of the two late changes.
- ``clock_tree.rst``: the latency of the clock tree, its own trunk for
  ``clk`` and the clock check.
- ``floorplan_54.rst``: the three arrangements at 54% and the die sized
  by the lane band.
- ``close.rst``: the buffers of the close stage for the last slew misses
  after routing.
- ``gatesim_resets.rst``: the gate-level resets run before and after
  ``scan_en`` was lowered inside the main reset in shift.
- ``eco_layout.rst``: the development runs of the two late changes.
- ``command_step.rst``: the port hand-over at the start of the command
  step, the NCO rate at half the truth, and the layout and sign-off of
  the mended RTL.

The layout picture ``layout.png`` is the final layout of run close-w2,
drawn by ``flow/picture.tcl`` at 1,600 pixels and reduced to 800 pixels
and 64 colours with ImageMagick (``magick final.png -resize 800x -colors
64 layout.png``), because cells are not drawn at a smaller width.
