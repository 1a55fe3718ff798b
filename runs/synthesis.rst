.. ======================================================================
.. synthesis.rst  Lane count and planned size
.. ======================================================================

=====================
Synthesis: Lane Count
=====================

The full RTL was synthesized at the slow corner (ss_100C_1v60) with
registers kept by name and polarity, for every lane count that the
architecture accepts. The counts include buffers and the 13 macros.

=====  ==========  ======
LANES  Cells       Time
=====  ==========  ======
4      73,466      30 s
5      79,474      34 s
6      84,143      36 s
8      95,547      36 s
=====  ==========  ======

Six lanes came nearest the planned 82,000 cells, so ``LANES`` is 6 in the
RTL and the Makefile. Later RTL fixes gave 82,487 cells at six lanes (run
synth-l6, 15,871 registers). Seven lanes were not synthesized, since the
count rises about 4,700 cells a lane.

The plan's unit estimates were low for three units. At eight lanes the
covariance array came to about 50,800 cells against 50,000 planned, the
sequencer to 9,900 against 5,000 (its 33 x 24 multiplier, the shared
rounding shifter and the channel-memory ports), and the Costas
discriminator to 8,800 against 8,000. With six lanes the epoch takes
42,072 cycles in the bench's workload run (run bench-l6), inside the
80,000-cycle limit.

The worst path before layout repair was the 27-bit add of the first
CORDIC step, mapped as a ripple carry (slack -2.74 ns by ideal clocks and
fan-out wires). Placement repair closes it (run place-l6).
