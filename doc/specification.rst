.. ======================================================================
.. specification.rst  Kilsyth-VPLL block specification
.. ======================================================================

============================================
Kilsyth-VPLL Vector Phase-Locked Loop Engine
============================================

1. Description
==============

Kilsyth-VPLL closes the 64 carrier loops of a carrier-phase GNSS/INS
receiver once every 1 ms epoch. Prompt I/Q dumps from the correlator bank
are turned into Costas phase errors, and these are applied as 64
sequential scalar measurements to one 75-state Kalman filter. The filter
output gives each channel's NCO command for the next epoch and the state
vector for the navigation processor.

The block is one flat level, ``kilsyth_vpll``, on sky130 (sky130_fd_sc_hd
and the kit's OpenRAM SRAMs), clocked at 104 MHz. Its sizing parameter is
the lane count ``LANES`` (4 to 8) of the covariance array.

The state vector is indexed as follows.

=========  ===========================  =====================================
Index      State                        Unit
=========  ===========================  =====================================
0 to 2     position error x, y, z       2^-24 L1 cycle
3 to 5     velocity error x, y, z       2^-24 L1 cycle per epoch
6 to 8     attitude error x, y, z       2^-24 rad
9          clock phase                  2^-24 L1 cycle
10         clock drift                  2^-24 L1 cycle per epoch
11 to 74   phase residual of channel    2^-24 cycle of the channel's carrier
           0 to 63
=========  ===========================  =====================================

2. Clocks, Modes and Resets
===========================

2.1 Clocks
----------

The clocks are listed below.

============  ==========================  ===================================
Clock         Period                      Domain
============  ==========================  ===================================
``clk``       9.615 ns, 40 ns in shift    every unit but the ring node
``ring_clk``  50 ns, 40 ns in shift       ring node, asynchronous to ``clk``
============  ==========================  ===================================

2.2 Modes
---------

============  ==============================  ===============================
Mode          Pins                            Use
============  ==============================  ===============================
``func``      ``scan_en`` = 0,                normal operation
              ``test_mode`` = 0
``shift``     ``scan_en`` = 1,                scan shift at 25 MHz on both
              ``test_mode`` = 1               clocks
============  ==============================  ===============================

2.3 Resets
----------

See Kilsyth-VPLL Interface Specification, section 5.

2.4 Start-up
------------

After ``rst_n`` is released the block is idle, with every link's ready and
valid low. Software writes the configuration through the ring (Kilsyth-VPLL
Interface Specification, section 4), including the channel geometry in the
channel memories, and then sets ``CTRL.RUN``. The sequencer then
initializes the covariance banks, the state vector and the channel state
words, and raises ``corr_dump_ready`` and ``nav_ins_ready``. ``STATUS.READY`` is set when initialization ends.
Clearing ``CTRL.RUN`` has no effect; only ``rst_n`` stops the block.

3. Ports
========

See Kilsyth-VPLL Interface Specification, section 2.

4. Number Formats and Arithmetic
================================

The fixed-point practice of *Structured Design for an LPC Array Processor*
(section 2.A, the APU module) is followed: fraction-by-integer products are
rounded to the integer's scale, sums are formed in a wide accumulator, and
full-scale and low-scale flags are kept on stored data. Every operation
below is defined exactly, and the reference model computes the same bits.

4.1 Operators
-------------

The operators below are used in all later sections. All values are
integers of unbounded width unless a saturation is named.

==================  ==========================================================
Operator            Definition
==================  ==========================================================
rnd(v, s)           floor((v + 2^(s-1)) / 2^s) for s >= 1; v for s = 0
rsh(v, s)           rnd(v, s) for s >= 0; v x 2^(-s) for s < 0
sat32(v)            v limited to [-2^31, 2^31 - 1]
sat24(v)            v limited to [-2^23, 2^23 - 1]
sat48(v)            v limited to [-2^47, 2^47 - 1]
term(p, h, u)       p x 2^8 if u = 1, else rnd(p x h, 15), for a 32-bit p
                    and a 24-bit Q1.23 coefficient h
bitlen(v)           the number of bits of v >= 0 (bitlen(0) = 0)
wrap(v)             ((v + 2^22) mod 2^23) - 2^22
==================  ==========================================================

term() keeps 8 guard bits, so five terms fit a 48-bit accumulator. A
coefficient of exactly one (u = 1) bypasses the multiplier.

4.2 Covariance storage
----------------------

The covariance P is stored as the upper triangle, entry (i, j) with i <= j,
2,850 words of 32-bit two's complement. The true value is P x 2^E in the
state units, where E is the block exponent. Entry (i, j) lies in bank
(i + j) mod 8 at address base(i) + floor((j - i) / 8), where base(i) is the
sum of ceil((75 - r) / 8) over r < i. The highest address is 389. Any eight
consecutive entries of one row or one column lie in different banks.

4.3 Scale flags and block exponent
----------------------------------

Every covariance write feeds two flags, which the sequencer clears at the
start of each update sweep:

- FULL is set when bits 31 and 30 of a written word differ, when a lane
  saturates (clamp), or when a PHt value saturates.
- NOTLOW is set when bits 31 to 28 of a written word are not all equal.

At the start of each update sweep the sequencer takes the flags left by
all writes since the previous sweep started (the previous sweep,
propagation, Q and initialization writes) and chooses the sweep's scale
step:

=====================  ============  ==========================================
Flags                  Scale step    Exponent after the sweep ends
=====================  ============  ==========================================
FULL                   right (down)  E + 1
not FULL, not NOTLOW   left (up)     E - 1
otherwise              none          E
=====================  ============  ==========================================

E is held within -128 to 127. A right step chosen at E = 127, or a left
step chosen at E = -128, is not taken: the sweep runs with no scale step
and ``STATUS.EXP_LIMIT`` is set. A held right step leaves words at full
scale, which can clamp later, and a held left step leaves the words below
2^28, with fewer significant bits.

The first sweep after initialization takes the flags of the initialization
and propagation writes. Propagation, Q addition and initialization never
change the scale. A left step shifts by one bit, so a word below 2^28 is
below 2^29 afterwards, which leaves room for propagation and for the
five-term PHt sum.

R and Q are configured at their own exponents F_R and F_Q, the fields
``R_EXP`` and ``Q_EXP`` of ``NOISE_EXP`` (0 to 31, Kilsyth-VPLL Interface
Specification, section 4.2), so the variance they stand for is R x 2^F_R
and Q x 2^F_Q. They are used at E::

    R_E = sat32(rsh(R, E - F_R))
    Q_E = sat32(rsh(Q, E - F_Q))

A configured 32-bit R covers 0.0028 cycle standard deviation at F_R = 0,
0.18 cycle at F_R = 12 and 0.71 cycle at F_R = 16. R_E saturates once R x
2^F_R reaches 2^31 x 2^E. Once the scale steps have settled, the largest
covariance word lies between 2^28 and 2^31, so R is used unsaturated up to
at least the largest covariance entry, and up to eight times it when that
word is near 2^28. Q_E is added to a 32-bit diagonal word at E and has the
same limit.

4.4 Gather
----------

For measurement m the coefficient row h has five entries: h_0, h_1, h_2
(line of sight, Q1.23, from the channel memory) on states 0 to 2, and unit
coefficients on state 9 and on state 11 + m. For every i in 0 to 74::

    A(i) = sum over the five c of term(P(i, c), h_c, u_c)   (48 bits)
    PHt(i) = sat32(rnd(A(i), 8))

A saturation sets FULL. n = bitlen(max over i of M(i)), where M(i) is
PHt(i) for PHt(i) >= 0 and -PHt(i) - 1 otherwise, so n <= 31.

4.5 Innovation variance and reciprocal
--------------------------------------

::

    S = sum over the five c of term(PHt(c), h_c, u_c) + R_E x 2^8

S is a 48-bit value. If S <= 0 the update is skipped and ``BAD_S`` is
incremented. Otherwise z is the number of leading zeros of S as a 48-bit
word (1 <= z <= 47), and s = floor(S x 2^(z-1) / 2^23), so that
2^23 <= s < 2^24.

The reciprocal x of s (Q2.22, 1/s in units where s is read as a fraction
of 2^24) is formed from a table and two Newton steps::

    t     = floor((s - 2^23) / 2^15)                       (0 to 255)
    x0    = min(round(2^46 / (2^23 + t x 2^15 + 2^14)), 2^23)
    for k in 1, 2:
        e  = s x x(k-1)
        f  = rnd(2^47 - e, 23)
        xk = min(rnd(x(k-1) x f, 23), 2^23)
    x = x2

round() in the table is round half up. The table is a constant of the RTL,
and its 256 entries are generated by the reference model.

4.6 Gain
--------

::

    k(i) = sat24(rnd(PHt(i) x x, n))     for i in 0 to 74
    g    = n + z - 39
    sh   = 23 - g                        (-16 <= sh <= 61)

The gain is K(i) = k(i) x 2^(g-23). If n = 0 every k(i) is 0.

4.7 Sweep
---------

For every stored entry, a row at a time from row 0::

    d      = sat48(rsh(k(i) x PHt(j), sh))
    r      = P(i, j) - d
    r'     = rnd(r, 1) if the step is right; 2 r if left; r otherwise
    P(i, j) <- sat32(r')

A saturation is a clamp, and sets FULL.

4.8 Innovation and state update
-------------------------------

x is the state vector and xp its copy taken when propagation ends. For
measurement m, with phi(m) the discriminator output (section 6.1) and c(m)
the phase correction applied at the last latch (chan_a word 2)::

    D    = sum over the five c of term(x(c) - xp(c), h_c, u_c)
    dh   = sat32(rnd(D, 8))
    nu   = wrap(phi(m) - dh - rnd(G x c(m), 16))

where G is ``LATCH_FRACTION`` (Q0.16), the fraction of the next epoch's
integration that runs on the old command (section 7.3). x(c) - xp(c) is
taken as a 33-bit value. Beside the sweep, for every i::

    x(i) <- sat32(x(i) + rsh(k(i) x nu, sh))

nu uses x before the update of measurement m.

4.9 Propagation
---------------

Propagation applies P <- F P F' + Q, and operations 4 to 15 of F to x. F
is the product of the 16 elementary operations E = I + g e_a e_b' below,
applied in the order of the table, operation 1 first.

=====  =====  =====  ================================
Order  a      b      g
=====  =====  =====  ================================
1-3    0-2    3-5    1 (unit), position from velocity
4      3      7      -DVZ
5      3      8      DVY
6      4      6      DVZ
7      4      8      -DVX
8      5      6      -DVY
9      5      7      DVX
10     6      7      DAZ
11     6      8      -DAY
12     7      6      -DAZ
13     7      8      DAX
14     8      6      DAY
15     8      7      -DAX
16     9      10     1 (unit), clock phase from drift
=====  =====  =====  ================================

A negated coefficient is sat24(-g). One operation with coefficient g (unit
flag u) takes the values of row b as they stand before it (cb(j) = P(b,
j)) and then::

    v        = sat32(2 cb(a) + term'(cb(b)))
    P(a, j) <- sat32(P(a, j) + term'(cb(j)))     for every j other than a
    P(a, a) <- sat32(P(a, a) + term'(v))
    x(a)    <- sat32(x(a) + term'(x(b)))          operations 4 to 15 only

where term'(p) = p if u = 1, else rnd(p x g, 23). Operations 1 to 3 and
16 leave x unchanged, because the advance that they describe is carried
by each NCO command's rate r(m) (section 8). x(0..2) and x(9) therefore
hold only the corrections of the epoch's updates when the commands are
formed, so each command adds the predicted advance once.

After the 16 operations, for every i, P(i, i) <- sat32(P(i, i) + Q_E(i)),
where Q(i) is the configured process noise of the state's group
(Kilsyth-VPLL Interface Specification, section 4.2). Then xp <- x.

A missing INS increment (section 7.2) gives all coefficients of operations
4 to 15 the value 0. Those operations are still run.

4.10 Initialization
-------------------

On ``CTRL.RUN``: P(i, i) = P0 of the state's group (Kilsyth-VPLL Interface
Specification, section 4.2), every
other entry 0; E = ``INIT_EXP``; x = 0; xp = 0; chan_a words 0 to 2 of each
channel 0; the lock counter of each channel 0.

5. Register Ring
================

See Kilsyth-VPLL Interface Specification, section 3.

6. Discriminator and Lock Indicator
===================================

6.1 Costas discriminator
------------------------

For each channel whose dump arrived in the closed epoch, phi(m) is the
two-quadrant arctangent of (I, Q) in 2^-24 cycle, formed by a vectoring
CORDIC of 22 iterations::

    if I < 0: (X, Y) = (-I, -Q) else (X, Y) = (I, Q)        (27 bits)
    Z = 0
    for k in 0 to 21:
        if Y >= 0: X, Y, Z = X + (Y >>> k), Y - (X >>> k), Z + a(k)
        else:      X, Y, Z = X - (Y >>> k), Y + (X >>> k), Z - a(k)
    phi = Z

where a(k) = round(2^24 x atan(2^-k) / (2 pi)) and >>> is an arithmetic
shift. abs(phi) is at most the sum of the a(k), 4,654,881, which a zero
input reaches. For an input well above the CORDIC's resolution phi lies
within a few LSB of [-2^22, 2^22], and it is always odd.

The discriminator is specified for inputs of magnitude A = sqrt(I^2 + Q^2)
from 2^12 up to full scale. The correlator bank must scale its prompt sums
so that every tracked signal gives at least 2^12, the weakest specified
input. Over that range phi differs from the exact arctangent,
2^24 x atan(Q / I) / (2 pi), by at most::

    6.2 + 28.2 x 2^24 / (2 pi A)      (2^-24 cycle)

which is 18,390 LSB (1.1 x 10^-3 cycle) at A = 2^12 and 24 LSB at A = 2^22.
The bound has three parts. Rounding the 22 angles costs at most 4.9 LSB in
all, and the angle left after the last step at most atan(2^-21), 1.3 LSB.
The shifts truncate without guard bits, so from step 1 on step k moves the
vector by less than 1 + 2^-(k-1) across its direction, while the vector is
longer than K(k) A - 30, K(k) being the CORDIC gain after step k (1.6468
after the last). This error enters twice,
once in the sum of the angles and once in the residual that the last
decision leaves, which gives the second term. The 27-bit X and Y hold the
largest vector, 1.6468 x 2^23.5 + 30, below 2^26.

The bound at the weakest input is below 1/10 of the smallest Costas noise
at 1 ms (0.02 cycle at 45 dB-Hz), so the CORDIC has no guard bits. Over
every integer input with 2^12 <= A < 2^12 + 1 the reference model measures
at most 2,399 LSB (1.4 x 10^-4 cycle).

6.2 Lock indicator
------------------

Each channel has a 4-bit lock counter L. For each channel whose dump
arrived: L <- min(L + 1, 15) if abs(phi) < 2^20, else max(L - 2, 0). The
channel is locked while L >= 8. Channels without a dump keep L.

7. Epoch Schedule
=================

7.1 Dump acceptance and epoch close
-----------------------------------

The dump buffer accepts dumps into the half of the dump memory named by the
open epoch's tag. A dump whose tag differs from the open epoch's tag names
a closed epoch: it is dropped and ``STALE_DUMPS`` is incremented. A repeated
dump of a channel in the open epoch replaces the earlier one. Dumps of
channels that are not enabled are stored and move the lock counter (6.2),
but give no update and no command. A dump arrives in the cycle in which
the link takes it.

An epoch starts at its first accepted dump, or ``EPOCH_PERIOD`` cycles after
the previous epoch started, whichever comes first. The first epoch after
``CTRL.RUN`` starts at its first dump. An epoch closes when every enabled
channel's dump has arrived, or ``DUMP_DEADLINE`` cycles after it started.
When it closes, the open tag toggles. An epoch that receives no dump still
closes, propagates and sends its commands.

7.2 INS increment
-----------------

Epoch e expects an INS increment with TAG = e mod 2. An increment arrives
in the cycle in which the link takes it. The sequencer examines the
increments held on the link, in arrival order, when it starts the epoch's
propagation. An increment with the other tag is stale: it is dropped and
``STALE_INS`` is incremented. If no increment with the expected tag has
arrived ``INS_DEADLINE`` cycles after the epoch closed, propagation runs
with a zero increment and ``STATUS.INS_MISSED`` is set. Propagation starts
as soon as the increment arrives, and may overlap the epoch's dump arrival.
The link holds the next epoch's increment (back-pressure) until then.

The deadline is judged by arrival, also when the epoch closes while the
previous one is still processed. The link marks every increment that
arrives after the deadline of the closed epoch waiting for propagation.
When that epoch's turn comes, the unmarked increments are examined first,
and a marked increment ends the search as missed and stays on the link.
The marks are dropped when propagation starts, so the next epoch examines
a late increment like any other, and drops one with the missed epoch's tag
as stale.

7.3 Processing order
--------------------

After the epoch closes and propagation has ended:

1. Discriminator: for each channel with a dump, phi(m) and the lock counter.
2. Updates: for m = 0 to 63, if channel m is enabled and its dump arrived,
   gather, S, reciprocal, gain, sweep and state update (section 4).
   Otherwise the update is skipped and ``SKIPPED`` is incremented.
3. Commands: for each enabled channel in order, the NCO command (section
   8), written to chan_a and sent on the command link.
4. State message: x is copied into the message area of ``u_state`` and sent
   on the state link. If the previous message has not been fully sent, the
   new one is not copied, and ``STATUS.MSG_SKIPPED`` is set.
5. Feedback: x(0..2), x(9) and x(11..74) are cleared. Their values now lie
   in the NCO commands.

The correlator bank latches all 64 commands 80,000 cycles after the epoch's
last dump. The latch falls within the next epoch's integration, at the
fraction ``LATCH_FRACTION`` of it (default 50,412/65,536, that is
80,000/104,000), and a command's phase and rate hold from the latch. The
part of each correction that the next dump's integration did not see is
removed from its innovation (section 4.8).

8. NCO Commands
===============

For enabled channel m, with lx, ly, lz its line of sight (chan_b words 0 to
2), a(m) its Doppler aid (chan_a word 3), and the old phase p(m) and rate
r(m) (chan_a words 0 and 1)::

    C     = term(x0, lx) + term(x1, ly) + term(x2, lz) + (x9 + x(11+m)) x 2^8
    c(m)  = sat32(rnd(C, 8))
    V     = term(x3, lx) + term(x4, ly) + term(x5, lz) + x10 x 2^8
    r'(m) = sat32(a(m) + rnd(V, 8))
    p'(m) = (p(m) + r(m) x 2^8 + c(m) x 2^8) mod 2^32

The command carries p'(m), r'(m), m, the epoch's tag and the lock bit.
chan_a words 0, 1 and 2 become p'(m), r'(m) and c(m).

9. Registers
============

See Kilsyth-VPLL Interface Specification, section 4.

10. Memories
============

=================  =================  ========================================
Instance           Macro              Contents
=================  =================  ========================================
u_cov_bank[0..7]   32x512             packed covariance (4.2)
u_dump             32x256             address {tag, chan, w}: w = 0 I, 1 Q
u_chan_a           32x256             address 4m + w: phase, rate,
                                      correction, aid
u_chan_b           32x256             address 4m + w: line of sight x, y, z
                                      (bits 23:0), lock counter (word 0 bits
                                      27:24), R
u_state            32x256             0-74 x, 80-154 xp, 160-235 message
u_gain             32x256             0-74 k(i), 128-191 phi(m) and arrival
=================  =================  ========================================

Port 1 of every macro reads. Port 0 writes, with byte masks where a word is
shared (the lock counter byte of chan_b word 0).

11. Units
=========

11.1 Hierarchy
--------------

The top ``kilsyth_vpll`` holds the units below and the four channel and
scratch memories (``u_chan_a``, ``u_chan_b``, ``u_state``, ``u_gain``,
each an ``sram_256x32``), whose ports the sequencer drives. ``u_dump`` is
held by ``dump_buffer`` and the eight banks by ``cov_array``. Every
``rst`` below is the synchronized main reset, active low (``rst_n`` after
``reset_sync``); ``ring_rst`` likewise on ``ring_clk``.

==================  ==============  =========================================
Instance            Module          Function
==================  ==============  =========================================
u_rst_sync          reset_sync      main reset synchronizer
u_ring_rst_sync     reset_sync      ring reset synchronizer
u_corr_if           corr_if         correlator links
u_nav_if            nav_if          navigation links
u_dump_buffer       dump_buffer     dump memory, arrival bitmap, epoch close
u_costas            costas_disc     CORDIC discriminator, lock counter
u_sequencer         sequencer       schedule, propagation and update
                                    control, state update, memory ports
u_recip             recip           normalization and reciprocal of S
u_cov_array         cov_array       covariance banks, lanes, crossbar
u_nco_cmd           nco_cmd         NCO command computation
u_ring_node         ring_node       ring packets on ``ring_clk``
u_reg_block         reg_block       registers on ``clk``
==================  ==============  =========================================

11.2 Memory wrappers
--------------------

``sram_512x32`` and ``sram_256x32`` wrap one macro each (instance
``u_macro``). Port 1 reads, port 0 writes. The address, enables and write
data enter the macro straight from the caller's registers. The wrapper
holds the read capture register: data addressed in cycle t (rd_en high) is
on ``rd_data`` in cycle t + 2 and held until the next read.

========  ===  ======  ======================================================
Port      Dir  Bits    Description
========  ===  ======  ======================================================
clk       in   1       clock, to clk0, clk1 and the capture register
rd_en     in   1       read enable (csb1 = ~rd_en)
rd_addr   in   9 / 8   read address
rd_data   out  32      capture register
wr_en     in   1       write enable (csb0 = ~wr_en, web0 = 0)
wr_addr   in   9 / 8   write address
wr_data   in   32      write data
wr_mask   in   4       byte mask
========  ===  ======  ======================================================

``clock_gate`` wraps sky130_fd_sc_hd__sdlclkp_4 (ports clk, enable,
test_enable, gclk). ``sync_2ff`` is a two-flop synchronizer with
asynchronous clear (clk, rst_n, d, q). ``reset_sync`` (clk, rst_n_in,
test_mode, rst_n_out) is two flops cleared by rst_n_in, with rst_n_out =
rst_n_in while test_mode is high.

11.3 cov_array
--------------

Parameter LANES (4 to 8). One command is taken when ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` is high only when the array is
idle and every earlier write has reached its SRAM, so a command never reads
an entry that an earlier command has still to write.

==============  ===  ====  ==================================================
Port            Dir  Bits  Description
==============  ===  ====  ==================================================
clk, rst        in   1     clock, synchronized reset
scan_en         in   1     test enable of the clock gates
cmd_valid       in   1     command valid
cmd_ready       out  1     idle and drained
cmd_op          in   3     0 INIT_ROW, 1 GATHER, 2 SWEEP, 3 PROP, 4 QADD
cmd_row         in   7     INIT_ROW, QADD: i; GATHER: channel m; PROP: a
cmd_col         in   7     PROP: b
cmd_coef_x      in   24    GATHER: h_0; PROP: g
cmd_coef_y      in   24    GATHER: h_1
cmd_coef_z      in   24    GATHER: h_2
cmd_unit        in   1     PROP: unit coefficient
cmd_value       in   32    INIT_ROW: diagonal value; QADD: Q_E(i)
cmd_recip       in   24    SWEEP: x
cmd_nbits       in   5     SWEEP: n
cmd_shift       in   7     SWEEP: sh, two's complement
cmd_scale       in   2     SWEEP: 0 none, 1 right, 2 left
gather_done     out  1     pulse when PHt is complete
pht_x, pht_y,   out  32    PHt(0), PHt(1), PHt(2), PHt(9), PHt(11 + m),
pht_z,                     held from gather_done to the next GATHER
pht_clk,
pht_res
pht_nbits       out  5     n of the last GATHER (4.4)
gain_valid      out  1     k(i) of the sweep, rows in order, at most one a
gain_index      out  7     cycle, no back-pressure
gain_value      out  24
write_full      out  1     pulse: a written word is at full scale, or a
                           clamp or PHt saturation occurred
write_notlow    out  1     pulse: a written word is not at low scale
==============  ===  ====  ==================================================

INIT_ROW writes row i (4.10). GATHER computes PHt (4.4) into the column
store. SWEEP forms k(i) (4.6) and updates every entry (4.7). PROP runs one
operation (4.9) and leaves the column store holding row b. QADD adds the
value to P(i, i). cov_array contains the assertions that the read-modify-
write takes at most 7 cycles from read address to written entry, and that
no bank read hits an address with a write still in the pipeline.

11.4 recip
----------

==============  ===  ====  ==================================================
Port            Dir  Bits  Description
==============  ===  ====  ==================================================
clk, rst        in   1
start           in   1     pulse, with s_value
s_value         in   48    S (4.5)
done            out  1     pulse, at most 20 cycles after start
bad             out  1     with done: S <= 0
recip_x         out  24    with done: x
recip_z         out  6     with done: z
==============  ===  ====  ==================================================

11.5 costas_disc
----------------

One input a cycle, outputs in input order after a fixed latency. Clock gate
in front of the CORDIC pipeline, enabled while any stage holds a valid.

==============  ===  ====  ==================================================
Port            Dir  Bits  Description
==============  ===  ====  ==================================================
clk, rst        in   1
scan_en         in   1
in_valid        in   1
in_chan         in   6
in_i, in_q      in   24
in_lock         in   4     lock counter before
out_valid       out  1
out_chan        out  6
out_phi         out  24    phi (6.1)
out_lock        out  4     lock counter after (6.2)
==============  ===  ====  ==================================================

11.6 dump_buffer
----------------

==============  ===  ====  ==================================================
Port            Dir  Bits  Description
==============  ===  ====  ==================================================
clk, rst        in   1
accept          in   1     dumps are accepted (sequencer ready)
dump_valid      in   1     from corr_if
dump_ready      out  1
dump_data       in   64
cfg_enable      in   64
cfg_deadline    in   20    DUMP_DEADLINE
cfg_period      in   20    EPOCH_PERIOD
close_valid     out  1     pulse when an epoch closes
close_tag       out  1     held from close_valid
close_arrived   out  64    held from close_valid: dumps that arrived
stale_dump      out  1     pulse per dropped dump
rd_en           in   1     u_dump port 1, for the discriminator
rd_addr         in   8
rd_data         out  32
==============  ===  ====  ==================================================

11.7 nco_cmd
------------

On ``start`` it reads x(0 to 10) and then, for each enabled channel, the
channel words and x(11 + m), forms the command (section 8), writes chan_a
and offers the command. ``done`` follows the last command's transfer to
corr_if. The memory ports pass through the sequencer while nco_cmd runs.

==============  ===  ====  ==================================================
Port            Dir  Bits  Description
==============  ===  ====  ==================================================
clk, rst        in   1
scan_en         in   1
start           in   1     pulse
tag             in   1     epoch tag for the commands
cfg_enable      in   64
done            out  1     pulse
state_rd_en,    out  1, 8  u_state port 1
state_rd_addr
state_rd_data   in   32
chan_a_rd_*     out        u_chan_a port 1 (en, addr) and data in
chan_b_rd_*     out        u_chan_b port 1 (en, addr) and data in
chan_a_wr_*     out        u_chan_a port 0 (en, addr, data, mask 1111)
cmd_valid       out  1     to corr_if
cmd_ready       in   1
cmd_data        out  72    command word (Kilsyth-VPLL Interface Specification,
                           section 2.4)
==============  ===  ====  ==================================================

11.8 corr_if and nav_if
-----------------------

Each holds the pin registers, the input skid buffer and the output stage of
its two links. ``enable`` (from the sequencer) holds both links idle while
low. Inside, corr_if offers ``dump_valid``/``dump_ready``/``dump_data``
(64) and takes ``cmd_valid``/``cmd_ready``/``cmd_data`` (72); nav_if offers
``ins_valid``/``ins_ready``/``ins_data`` (96) and takes ``state_valid``/
``state_ready``/``state_data`` (64). nav_if keeps a mark with each held
increment that arrived while the sequencer's ``ins_late_mark`` was high,
offers the mark of the oldest as ``ins_late`` and never releases a marked
increment, and it drops every mark when ``ins_late_mark`` falls (7.2).

11.9 ring_node and reg_block
----------------------------

ring_node (``ring_clk``, ``ring_rst``) and reg_block (``clk``, ``rst``)
are joined by the four-phase handshake of Kilsyth-VPLL Interface
Specification, section 3.2:

==============  ======================  ====  ==================================
Signal          Direction               Bits  Description
==============  ======================  ====  ==================================
req             ring_node to reg_block  1     level, synchronized in reg_block
req_write       ring_node to reg_block  1     held with req
req_addr        ring_node to reg_block  16    held with req
req_wdata       ring_node to reg_block  32    held with req
ack             reg_block to ring_node  1     level, synchronized in ring_node
ack_status      reg_block to ring_node  2     held with ack
ack_rdata       reg_block to ring_node  32    held with ack
main_in_reset   top to ring_node        1     synchronized main reset, high in
                                              reset; synchronized in ring_node
==============  ======================  ====  ==================================

reg_block holds the registers of Kilsyth-VPLL Interface Specification,
section 4.2, and reaches the channel memories
through the sequencer by ``mem_req``, ``mem_write``, ``mem_sel`` (0 chan_a,
1 chan_b), ``mem_addr`` (8), ``mem_wdata`` (32), ``mem_mask`` (4) and the
sequencer's ``mem_ack`` pulse with ``mem_rdata`` (32).

12. Floorplan
=============

12.1 Die and Utilization
------------------------

The block is a 2,826.0 x 2,119.8 um rectangle (5.99 mm2, ratio 1.333)
with a 10 um core margin, on the site width (0.46 um) and row height
(2.72 um) of the core. Utilization is the area of the standard cells with
their taps over the core area less every macro with its 10 um halo and
less the keep-out with its halo. The free area of the die is derived
below.

=================================================  ===============
Item                                               Area (um2)
=================================================  ===============
Core, 2,806.0 x 2,099.8                            5,892,151
Eight 512x32 banks with halo, 703.1 x 436.5 each   -2,455,450
Five 256x32 memories with halo, 499.8 x 417.5      -1,043,291
Keep-out with halo inside the core, 310 x 310      -96,100
Free area                                          2,297,310
=================================================  ===============

The first synthesis gives 906,274 um2 of cells after scan insertion,
which with the taps (1.6% of the rows) is a starting utilization of
41.1%. The target of 54% gives a die of 2,688.0 x 2,013.8 um (5.41 mm2).
Three arrangements were placed and globally routed on that die, and each
overflowed (*Arrangements at 54% Starting Utilization*, run records).
The 13 macros with their halos take 66% of its core. The cells after
repair and the clock tree fill 61 to 62% of its free area, and the part
of that area which lies between macros, 18% of it, overflows whenever it
holds logic at that density. The die is therefore set by the arrangement
of 12.2 with a lane band wide enough to hold the covariance array near
the region limit, and the shortfall against 54% stays listed with this
cause.

The die is made up of the widths below, from west to east: the core
margin (10), the west strip (140.0), the memory column (479.8), a side
gap (30), a bank column (683.1), the lane band (760.0), a bank column
(683.1), a side gap (30) and the core margin (10). The band's width is the
least that holds the covariance array (639,000 um2 placed in the band and
the east column in run place-a3, 74% of a 611 um band) at the limit, and
the 4:3 ratio sets the height. Every SRAM is placed with its top edge
0.8 um above a multiple of 6.9 um.

12.2 Arrangement
----------------

The nets between the units (12.5) set the arrangement. The covariance
array and its banks form one block on the east, the correlator ports and
their memories lie on the west edge, and a north strip across the west
bank column and the band holds the units that join the west to the band.
The channels of the west bank column, the gaps between the west
memories and below them, and the side gaps hold the memory pins and their
registers alone, because logic placed in them at the density of the die overflowed
at global route. The east column's channels border the band alone and
take lane logic.

=================  ==============================  =====  ========================================
Region             Place (um)                      Limit  Contents
=================  ==============================  =====  ========================================
Keep-out           (0, 0) to (300, 300)            0%     process and temperature monitor of the
                                                          chip, 20 um halo (12.3)
West strip         x 10 to 150.0,                  65%    correlator link registers and the logic
                   y 320 to 2,109.8                       placed beside them
West memories      x 150.0 to 659.8,               65%    ``u_dump``, ``u_chan_a``, ``u_chan_b``,
                   y 340 to 1,765.1                       bottom to top in R0, MX and R0, and the
                                                          side gap to the west bank column
North area         x 150.0 to 659.8,               65%    navigation links and the units that the
                   y 1,765.1 to 2,109.8                   placer draws to them
South area         x 320 to 659.8, y 10 to 340     65%    ring node, reset synchronizers, test
                                                          ports
West bank column   x 659.8 to 1,342.9,             65%    four banks, their registers in the
                   y 10 to 1,856.9                        channels
Lane band          x 1,342.9 to 2,102.9,           65%    lanes, crossbar, column store, gain
                   y 10 to 1,856.9                        broadcast, ``u_gain`` and ``u_state`` at
                                                          the south end
East bank column   x 2,102.9 to 2,816.0            65%    four banks, lane logic in the channels,
                                                          and the 30 um east side gap
North strip        x 659.8 to 2,102.9,             65%    sequencer, reciprocal, register block
                   y 1,856.9 to 2,109.8                   and the logic that joins them to the band
=================  ==============================  =====  ========================================

The bank columns alternate orientation so that read ports face shared
read channels. From the south, the west column is R0, MX, R0, MX and the
east column MY, R180, MY, R180. The port 1 face of a bank holds its 32
read data pins, two read address pins and the clock (35 pins). The port 0
face holds the 32 write data pins, the mask, two write address pins and
the two read address pins at that end (47 pins). The remaining address
and control pins lie on the two sides near the port 0 face (port 0) and
on the band side (port 1), within 185 um of a channel, so the 30 um side
gaps need only reach them from the channel beside them.

The west column stands on a 30 um edge channel with middle channels of
at least 60 um between its rows, each row's top edge rounded up to the
SRAM grid, and the north strip fills the height above it. The 50 um
that the face nets need, rounded to the nearest grid step, had left
45.8 um in the middle of the column (run route-n1), and stacked memories
keep 60 um apart, as the west memories do. A middle channel carries the 70 to 94 face nets of two
banks to the band along 683 um, on 73 met3 tracks and the met1 tracks that
its pin registers leave. The east column spans the height with 50 um
edge channels and 111.2 um middle channels. The west memories stand 60 um apart, and 60 um above the keep-out's
halo: the gap below ``u_dump`` is the only passage from the west strip to
the south area, and at 20 um it overflowed at global route, so that the
router led nets of 220 um round ``u_dump`` for up to 2 mm and broke the
slew limit (run route-m1). ``u_gain`` (R0) and
``u_state`` (R0) stand on each other, 60 um apart, at the south end of the band, level
with the lowest west bank, 140 um from each bank column, so that the
band's logic reaches the north strip in one piece. The read port of
``u_gain`` and the write port of ``u_state`` share the channel between
them, and ``u_state`` reads out to the band.

Placement runs at a target density of 0.65. The channels of the west
column, the gaps between and below the west memories, the side gaps and the band's
gaps beside ``u_gain`` and ``u_state`` are held to 15% in global
placement, and every region without such a box is held under its limit
less three points to leave room for repair. The registers at the memory
pins are put beside their pins after global placement. The density of
each region after placement and clock tree synthesis is reported by the
flow and checked by the floorplan check.

12.3 Keep-out
-------------

The south-west corner holds the chip's process and temperature monitor in a
300 x 300 um keep-out with a 20 um halo. No row or cell lies within 320 um
of either edge in that corner, no metal from met1 to met5 crosses the 300 x
300 um square, and no pin lies along it. The west pins therefore start at
y = 340 um.

12.4 Pins
---------

Correlator pins sit on the west edge above y = 340 um, the dump ports in
the lower half beside ``u_dump`` and the command ports in the upper half.
Navigation pins sit on the north edge over the west region, above the
north area. Ring, clock, reset and test pins sit on the south edge between
the keep-out halo and the west bank column. The east edge has no pins. The
pin counts leave ample room, as the table below shows.

==========  ====  ============  ==================
Edge        Pins  Length (um)   Length per pin
==========  ====  ============  ==================
West        140   1,769.8       12.6 um
North       164   649.8         4.0 um
South       58    339.8         5.9 um
==========  ====  ============  ==================

Signals use met1 to met4. met5 carries the chip's grid (section 13).

12.5 Connections Between Units
------------------------------

The arrangement follows from the cell area of each unit and the nets
between units, counted on the first synthesis by ``flow/net_table.py``.
A gate belongs to the unit that holds most of the registers its output
reaches, and a net counts once for each pair of units among its pins.
Clock and constant nets are left out. The cell areas after scan insertion
are given below.

==================================  ==========  =====  =====
Unit                                Area (um2)  Share  Flops
==================================  ==========  =====  =====
Covariance array without its SRAMs  488,724     54%    8,285
Sequencer                           113,292     13%    1,865
Costas discriminator                103,562     11%    2,014
NCO command unit                    75,948      8%     1,229
Register block and ring node        38,547      4%     827
Reciprocal                          32,186      4%     358
Navigation links                    17,611      2%     492
Correlator links                    15,880      2%     393
Dump buffer                         15,064      2%     280
Memory wrappers, synchronizers      5,460       1%     128
==================================  ==========  =====  =====

The largest counts between units follow. The covariance array has at most
one net to any unit but the sequencer.

====================================  =====
Units                                 Nets
====================================  =====
Covariance array and its eight banks  672
Sequencer and register block          608
Sequencer and covariance array        381
Sequencer and navigation links        364
Sequencer and dump buffer             224
Correlator links and NCO command      224
Correlator links and dump buffer      173
Dump buffer and register block        166
Sequencer and NCO command unit        151
Sequencer and discriminator           95
Register block and ring node          85
Sequencer and ``u_chan_a``            87
Sequencer and ``u_gain``              48
Sequencer and ``u_chan_b``            44
Sequencer and ``u_state``             40
====================================  =====

The covariance array, more than half of the logic, therefore forms one
block with its banks, and the sequencer is the only unit that joins it to
the rest. The sequencer also draws on the register block, the navigation
links and the dump buffer, so it belongs between the west units and the
lane band, near the south and north edges where the ring and navigation
ports lie.

13. Power Grid
==============

13.1 Structure
--------------

The supplies are ``vccd1`` and ``vssd1``. The block's supply pins are met5
straps that run east to west across the whole die, over the macros, in
pairs of one ``vccd1`` and one ``vssd1`` strap 5 um apart. Via4 stacks
connect them to vertical met4 straps in the logic areas and to the met4
supply pins of each SRAM. The met4 straps stop at the macro halos, and met1
rails follow the cell rows. A pair is centred in the lowest and in the
highest bank channel.

13.2 Static IR Budget
---------------------

The static IR drop of each rail is limited to 3% of the supply, 54 mV at
1.8 V. It is counted from feed points at both ends of every met5 strap on
the die edge, so the drop along met5 counts within the 3%. The grid is
sized for an estimated block power of 250 mW, of which the 13 SRAMs take
13 x 6 mW = 78 mW and the logic at 104 MHz the rest. That is 139 mA per
rail. The estimate is replaced by the sign-off power figure once the
workload activity is available.

met5 is given 60% of the budget, 32.4 mV, and met4, the rails and the vias
share the rest. A 1.6 um met5 strap across the 2,826.0 um die is
0.0285 x 2,826.0 / 1.6 = 50.3 ohm. Fed at both ends and loaded evenly, a
strap that carries I drops I x R / 8 at its middle. Each strap may
therefore carry 8 x 32.4 mV / 50.3 ohm = 5.15 mA, which needs at least
139 / 5.15 = 27 straps per net.

The pitch divides the span between the middles of the lowest and the
highest bank channel into equal steps, so that a pair is centred in each
of them. Thirty-two steps give a pitch of 64.29 um and 33 straps per net,
which drop at most
139 / 28 x 50.3 / 8 = 31.2 mV on the 28 full-width straps. The met4 straps
have the same pitch and width. A met4 segment between two met5 straps
carries the current of one pitch square, 139 mA x 64.29^2 / 5.89 mm2 =
0.10 mA, through 0.047 x 64.29 / 1.6 = 1.9 ohm, and drops 0.02 mV. The
met1 rails add 0.01 mV. The worst point on the full straps is therefore
estimated at 31.2 mV, which leaves 22.8 mV for the vias and for the SRAM
hook-ups, which each carry 6 mW / 1.8 V = 3.3 mA. These drops rest on the
planning power and are estimates until the sign-off IR check is run on
the routed layout.

The ``vccd1`` straps have their centres at y = 21.17 + k x 64.29 um for
k = 0 to 32, and each ``vssd1`` strap lies 6.6 um above its ``vccd1``
strap, centre to centre. The five pairs in the lowest 320 um of the die
(k = 0 to 4) stop at the keep-out, because no metal crosses the monitor.
They are fed from the east edge alone, so a strap that carries I drops
I x R / 2 at its west end, and the met4 straps that tie them to the full
straps above carry part of their current. The sign-off IR check, with
the feed points at the strap ends, measures their drop. The integration
notes give the met5 pitch, width and offset that the chip's grid must
match.

14. Clocking, Resets and Scan
=============================

14.1 Clock Trees
----------------

``clk`` enters on the south edge, where a buffer, and a repeater for
each further 1,000 um of the wire, carry it to the trunk's root: a
clkinv_16 at the centre of the clock's sinks, from which five halvings of
the sinks lead to 32 taps. A part is halved at its median, along the
longer side of its spread, unless a half would then centre within 40 um
of a macro, which would give a node sinks on both sides of that macro.
The cut is then taken among the medians along both sides and the edges
and middles of the macros under the part: the one that leaves the fewest
such halves, with the most even shares and at least 30% of the sinks on
each side. The taps hold from 31 to 518 sinks. Every trunk inverter
stands at least 40 um from the macros, out of the narrow channels
between them, which are the most crowded part of the die.

Below each tap the flow builds a local tree of two levels: a leaf buffer
(clkbuf_16) for each part of at most 24 sinks within 200 um (width plus
height), and a middle buffer for each group of at most four leaf drivers
within 300 um, at most 12 middle buffers a tap. A crowded tap's middle
buffers take up to eight loads each before the 300 um bound is dropped.
The SRAM clock pins are sinks of the local trees like the registers, so
that the read path, which starts after the falling edge and has the
least slack of any path, sees the tree's skew alone.

Clock gates (``clock_gate``, test enable on ``scan_en``) sit in front of
the lane column store, the CORDIC pipeline, the NCO command unit and the
link buffers. Each gate is kept whole, since copies of a gate, one for
each part of its registers, gave netlists whose equivalence to the RTL
was not decided. A gate drives a clkbuf_16 beside it, which drives a tree
of its own, built level by level like a tap's until the buffer drives at
most four cells. The gate's latch, the weakest cell of the tree, would
leave 0.65 to 0.8 ns of slew at ss_100C_1v60 on its middle buffers, and
its delay would then track the corners unlike the rest of the tree. The
gate's output net is a clock net like the tree's. It hangs on a feed buffer beside the
driver of the trunk net, of the polarity of the registers, that brings
its registers' median nearest the latest tap without passing it. The
CORDIC's gate, whose registers spread over more than 1,500 um, drives an
inverter trunk of its own, halved three times at the middle of its
registers' box, with a tap's local tree below each end; it hangs by its
latest end.

Every net of the tree above the leaf buffers is bounded in length to
1.2 times the star from its driver to its loads plus 50 um, so that the
routers take it first. The tree is balanced on global routes rather than
placement estimates, because the router leads some trunk nets round a
macro column or a crowded channel at up to three times their estimated
length. The tree stage routes the design globally once the tree is
built. A trunk inverter that leaves more than 0.45 ns of slew at one of
its loads gives each trunk node more than 100 um away a copy of itself,
beside it on the same input, so that the long wire has a driver of its
own with the same stage count and polarity. A tap over the same limit
gives the half of its middle buffers farther from it to a copy of itself
beside it. The taps, the gates and the
ends of the CORDIC's trunk are then balanced to the latest tap, or to
1.0 ns after the taps' median if that comes first: each early one gains
clkbuf_8 pads ahead of it, one for each whole pad (about 0.25 ns) of
shortfall. A tap still 0.15 ns or more early takes a clkinv_8, and a
leaf or middle buffer whose sinks come 0.15 ns or more before the median
takes a clkbuf_8 and then a clkbuf_4. A weaker cell stands only where the
slew at its loads stays within 0.20 ns (register and SRAM clock pins) or
0.45 ns (tree cells) at ss_100C_1v60; 0.20 ns there is about 0.13 ns at
tt_025C_1v80, within the 150 ps that sign-off allows at the clock pins.

Timing repair after the tree changes the global routes of some trunk
nets, so the global route stage balances the tree again on its final
routes, before detailed routing. Each branch of the tree (a tap, a middle
buffer, a gate kept whole or an end of the CORDIC's trunk) more than half
a pad from the median of all branches gains a pad, or loses the pad
ahead of it or else steps to the next stronger cell of its kind, in up
to three rounds. The branches are taken from the root
down, and one below a branch changed in the same round waits for the
next. At the taps the routed arrivals come 0.2 to 0.4 ns earlier than on
these routes, in the same order.

On the routed wires the close stage trims the tree again within a window
of 0.27 ns either side of the median of all sinks. Here and in the global
route stage a branch's sinks are the register and SRAM clock pins below
it, never the antenna diodes on its nets. First a gate whose
output slew passes 0.65 ns gains a clkbuf_16 at the centre of its loads,
driving them all. A whole gate whose latest sink lies past the window
then moves up the trunk: a pad ahead of it is taken out, or its feed
becomes a clkinv_4 on the input of the trunk inverter above, with the
number of pads that centres its span on the median; a tap past the
window loses a pad of the balance, where its earliest sink stays inside.
Any other branch cell (a tap's copy, a middle or a leaf buffer) that
hangs alone on a pad and whose latest sink lies past the window loses
that pad on the same terms, from the root down.
Then, in turn, the taps (and the ends of the CORDIC's trunk), the middle
buffers and the leaf buffers whose latest sink is late, or whose
earliest is early, step to stronger or weaker cells of their kind while
each step brings that end in, keeps the other end within the window and
keeps the slews within the limits above. A wider cell stands only on a
free site within 15 um of its old one, since the legalizer of a routed
layout puts it wherever the rows have room, up to 264 um away. A
driver's input net that is
already over its limit may stay so where the step does not raise its
slew. Leaf buffers and gates still early gain as many pads as their
shortfall asks while their latest sink stays inside, on free sites
within 15 um. No buffer is
inserted on a net of the tree: a tree net over a limit takes a stronger
driver.
The ring node's tree on ``ring_clk`` is separate, built by the tree
builder from its pin.

The trees are held to the targets below. Latency is the late arrival at a
register or SRAM clock pin, with the 5% derate, as the timer reports it.
The latches of the clock gates are points of the tree, not sinks. Skew is
the latest sink's latency less the earliest's.

==============  ===============  ==================  =========
Clock           Corner           Latest sink         Skew
==============  ===============  ==================  =========
``clk``         ss_100C_1v60     5.5 ns              0.6 ns
``clk``         ff_n40C_1v95     2.5 ns              0.3 ns
``ring_clk``    ss_100C_1v60     3.0 ns              0.3 ns
``ring_clk``    ff_n40C_1v95     1.4 ns              0.15 ns
==============  ===============  ==================  =========

The setup budget (15.1) leaves about 0.5 ns of the period to the clock.
After the uncertainty and the data path's derate 8.9 ns remain, of which
the flops take about 0.9 ns and a logic stage about 7.5 ns. The 5% late
derate on the launch clock path and the 5% early derate on the capture
clock path cost a path 0.1 x (L - C), where L is the latency and C the
part of the clock path that launch and capture share. Registers on
opposite sides of the die part near the root, which ``clk`` reaches after
about 1.5 ns at the slow corner, so 0.4 ns of the 0.5 ns allows a
latency of 5.5 ns. The port budgets count from the mean clock arrival at
the registers (15.2), and the sign-off clock check holds the registers on
port paths within 0.3 ns of that mean (0.5 ns with macros), which sets
the skew of ``clk`` at 0.6 ns. The same bound keeps an SRAM clock pin
within 0.6 ns of its capture registers, of the 3.5 ns that the read path
has for its last wire and gate (15.3).

At the fast corner the clock cells take about 0.45 times their slow delay
(a clkbuf_16 driving 0.18 pF from a sharp edge, 0.17 ns against 0.38 ns),
so the targets there are 0.45 times the slow ones, rounded up.
``ring_clk`` reaches the 93 registers of the ring node, near its pin, and
its skew is held within the 0.3 ns setup uncertainty.

14.2 Resets
-----------

Each reset pin passes through its own ``reset_sync``, and the resets seen
at the ports are specified in Kilsyth-VPLL Interface Specification, section
5. Datapath registers have no reset. Control registers are reset
asynchronously from the synchronized reset. Registers that drive SRAM
enables are reset synchronously from the synchronized reset, so an
asynchronous reset cannot violate an SRAM setup time. The main reset's
synchronizer and its test-mode mux are placed at the die centre, from
which the reset tree reaches every unit within one clock period at the
slow corner.

14.3 Scan
---------

Scan is full mux-D scan, inserted on the placed netlist by the flow.
Sixteen chains run on ``clk`` and one on ``ring_clk``, so no chain crosses
a domain, and the chains on ``clk`` are balanced to within one flop (987 or
988 flops each at ``LANES`` = 6, run route-m1, and 93 on ``ring_clk``). No
chain ends on the first stage of a synchronizer. In ``shift`` both clocks run at
25 MHz, the reset synchronizers are bypassed by ``test_mode`` and every
clock gate is open.

14.4 Provision for the Late Changes
-----------------------------------

The innovation-variance floor compares S with 2^-20 of full scale and
selects the floor. The paths into and out of the first stage of ``recip``
keep at least 3 ns of setup slack at the slow corner, so that a compare
taken from the leading-zero count and a clamp on the output of ``recip`` fit
without new stages. The placement density around ``recip`` stays below
55%.

The sticky full-scale flag takes the OR of the lanes' clamp indications,
which the sequencer already receives, into one flop that the ring reads and
clears by writing one (``CLAMP_STICKY``, which reads 0 in the base
revision). Its flops join an ungated clock leaf of the sequencer, so a
saturation in any cycle is captured.

15. Timing Budget
=================

15.1 Stages
-----------

Every path must close at the slow corner (ss, 1.60 V, 100 C) with 0.3 ns of
setup uncertainty, a 5% derate and the scan flops in place, and hold at
both corners with 50 ps of uncertainty. Of the 9.615 ns period, 9.3 ns is
left after the uncertainty and about 8.9 ns after the derate. The flops'
clock-to-output and setup times leave about 7.5 ns of logic in a stage. A
full adder or a four-input multiplexer takes about 1.2 ns there, so a stage
holds about six such levels. The longest logic paths expected are the two
stages of the lane multiplier (each about 5.5 ns), the CORDIC stage, the
multiplier stages of ``recip`` and the 48-bit accumulate.

15.2 Ports
----------

Each input port has one register between the pin and any logic, and each
output port is driven straight from a register. The budget of a port is the
part of the period used outside the block. The table below gives what it
leaves inside, after the setup uncertainty, for the wire between the pin
and its register.

=============================  ========  ========  =============
Ports                          Period    Budget    Inside
=============================  ========  ========  =============
``corr_*`` (adjacent)          9.615 ns  4.3 ns    5.0 ns
``nav_*`` (across the die)     9.615 ns  5.2 ns    4.1 ns
``ring_*``                     50 ns     20 ns     29.7 ns
``scan_*`` in ``func``         9.615 ns  4.3 ns    5.0 ns
every port in ``shift``        40 ns     10 ns     29.7 ns
=============================  ========  ========  =============

The ready input of an output link drives the load enables of its output
register through one gate level, 73 loads for the command link within
5.0 ns and 65 for the state link within 4.1 ns.

15.3 SRAM Read and Long Wires
-----------------------------

An SRAM gives its read data after the falling edge of its clock, 4.81 ns
into the cycle, plus its clock-to-data time of 0.38 to 0.53 ns in the
typical view with a 10% derate, so at about 5.4 ns. The capture register
must therefore sit at the macro's pins with no logic between. This figure
rests on the typical-only SRAM view and is an estimate. The crossbar, the
gain broadcast down the lane band and the write path to port 0 each have a
full cycle for up to 2.7 mm of wire and a rotation of eight ways.

The register handshake between ``clk`` and ``ring_clk`` and the reset pins
are bounded by a maximum delay of 9.6 ns instead of being timed, because
every crossing field is held until its synchronized level is seen, and they
carry no hold check.
