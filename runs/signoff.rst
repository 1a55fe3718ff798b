.. ======================================================================
.. signoff.rst  Sign-off runs of the routed design
.. ======================================================================

=============
Sign-off Runs
=============

1. First Whole Run (run signoff-full1)
======================================

The first whole run of the sign-off command, in both modes, was made on
the layout of run route-main. Setup and hold passed at every corner, as
did the crossings, placement, macros, grid, routing, power, coverage and
mutants. Static IR drop with the feed points at the met5 strap ends was
1.32% on ``vccd1`` and 1.33% on ``vssd1`` (23.8 and 24.0 mV), an estimate
with 6 mW in each SRAM. The misses and their causes follow.

.. code-block:: text

   OPEN  electrical  fail slew/func/ss_100C_1v60: 474 pins over; worst rebuffer23367/A 4.991 ns
   OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: nav_state_ready
   OPEN  antenna     fail nets: 12 nets break an antenna rule: ring_in_data[3] on met4 at rebuffer4/A
                     (ratio 2835.47, at most 2773.88)
   OPEN  clocks      fail slew/func/tt_025C_1v80: 405.21 ps (at most 150); 582 of 15871 pins over
   OPEN  exceptions  fail reasons: set_max_delay at flow/constraints/common.sdc:101
   OPEN  lvs         fail opens: vccd1 is in 923 pieces, the smallest with FILLER_112_4843/VPB
   OPEN  rtl         fail registers: 260 of 16014 registers' next states differ from the RTL
   OPEN  gatesim     fail final/test=resets: link active in reset or before CTRL.RUN

The causes and fixes are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Cause
     - Fix
   * - electrical
     - Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the flow's timer carried no slew on their nets and the scan enable tree was never buffered. One input port drove logic directly.
     - Slew and load repair runs with the test pins free at placement and global route, and each input port that drives logic gets a buffer that repair keeps.
   * - antenna
     - The kit's cell LEF, which the flow reads, gives the diode a gate area, which lowers every ratio. The flow platform's LEF that sign-off reads does not.
     - After the routed repair, the routed DEF is checked by OpenROAD on the platform's views, and each failing pin gets two diodes, for up to three rounds.
   * - clocks
     - Each SRAM clock pin was joined to a register leaf whose net then reached across the macro.
     - Each SRAM clock pin gets a copy of the leaf's buffer beside it, and the leaves aim at 0.24 ns at the slow corner.
   * - exceptions
     - Two reset exceptions had lost their reason when they moved into the func branch.
     - A reason beside each.
   * - lvs
     - The 12-site decap of the ef library is a black box to the extraction, so it cut the rows' n-well.
     - The fill uses the fd library's decaps only.
   * - rtl
     - Synthesis names three bits of each lane's unpacked partial sums by element and bit, and the check paired them with no RTL register.
     - Listing the bits under ``[[retimed]]`` was tried in run signoff-full2, where the random cycles never reached the lanes and the check ended in an error. The entry was taken out and the miss is listed. The final netlist is proved equal to the RTL by ``make equiv-final``.
   * - gatesim
     - The bench releases ``rst_n`` in shift with ``scan_en`` high, so the netlist shifts its chains for four ``ring_clk`` cycles and the links carry scan data.
     - The interface specification now states that a reset must be released with ``scan_en`` low. The bench is unchanged, and the miss is listed.

The design rule check of this run was still running after two hours when
the run was stopped for the next layout, so it gave no result.

2. Run on the Final Layout (run signoff-full2)
==============================================

The second whole run, with ``--record``, was made on the layout of run
route-final. Every check of the first run's table passes now except
those below. Clock-pin slew, LVS, the exceptions and the port buffers
pass. Static IR drop is 1.32% and 1.33% again.

.. code-block:: text

   OPEN  antenna     fail nets: 1 nets break an antenna rule: _011642_ on met4 at
                     u_cov_array.g_bank[5].u_cov_bank.u_sram.u_macro/csb0 (ratio 5547.20, at most 4247.24)
   OPEN  electrical  fail slew/func/ss_100C_1v60: 135 pins over; worst antbuf63365/A 3.121 ns
   OPEN  slack       fail setup/func/ss_100C_1v60: -0.21409 ns, u_cov_array.read_clear_q$_DFF_P_/Q to
                     u_cov_array.u_cov_colstore.lane_words[111]$_DFF_P_/D; 9 of 32240 endpoints miss
   OPEN  gatesim     fail final/test=resets: link active in reset or before CTRL.RUN
   OPEN  rtl         error run: nothing behind [[retimed]] changed in the random cycles

The first run's figures are compared with the second's below.

=========================  ==============  ==============
Figure                     signoff-full1   signoff-full2
=========================  ==============  ==============
Worst setup, ns            >= 0            -0.214
Hold                       passes          passes
Slew, pins over at ss      474             135
Clock pins over 150 ps     582             0
Antenna nets               12              1
LVS                        923 pieces      passes
IR drop, vccd1             1.32%           1.32%
=========================  ==============  ==============

The setup miss lies on paths that the flow's extraction reads about
0.2 ns faster than sign-off's, behind the antenna buffers that the routed
repair added. The remaining slew misses are nets that the global router
led round the macros, which the routed repair could not buffer without
losing more timing than it gained.

The design rule check of this run found 7 npc.2 markers (minimum npc
spacing, 0.27 um), the first at (131.64, 512.98) um, where tie cells abut
other cells. The die-area and aspect goals pass, and the run wrote the
record file ``runs/signoff.csv``.
