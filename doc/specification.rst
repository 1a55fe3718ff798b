.. ======================================================================
.. specification.rst  Kilsyth-VPLL block specification
.. ======================================================================

==========================================
Kilsyth-VPLL Vector Phase-Locked Loop Engine
==========================================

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

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. In ``shift`` mode ``test_mode`` bypasses the
synchronizers. The minimum lengths below cover every pipeline and handshake
that a reset must clear.

================  ======  ===================  ================================
Reset             Active  Minimum length       Clears
================  ======  ===================  ================================
``rst_n``         low     32 ``clk`` cycles    every unit on ``clk``
``ring_rst_n``    low     4 ``ring_clk``       ring node
                          cycles
================  ======  ===================  ================================

The ring node needs 3 ``ring_clk`` cycles (150 ns) to see ``rst_n``. The
32-cycle minimum of ``rst_n`` (308 ns) covers this.

While ``rst_n`` is low or its synchronizer has not yet released, every
``*_ready`` and ``*_valid`` output of the block is low, so no link accepts
or offers a transfer. The ring node keeps forwarding ring traffic, and
answers every register access to the main domain with status ``ERR_RESET``
(section 5.2). A sticky bit in the ring node (``RING_STATUS.MAIN_RESET``)
is set whenever the main domain is in reset, so software learns of a reset
that fell between two accesses.

A ring reset clears the ring node alone and sets
``RING_STATUS.MAIN_RESET``, because the node cannot tell what the main
domain did meanwhile. A request that the main side has
already sampled completes there and its reply is discarded. A request that
the main side has not sampled is lost. No other outcome, such as a partial
or repeated write, can occur.

Datapath registers have no reset. Registers that drive SRAM enables are
reset synchronously from the synchronized reset, so an asynchronous reset
cannot violate an SRAM setup time.

2.4 Start-up
------------

After ``rst_n`` is released the block is idle, with every link's ready and
valid low. Software writes the configuration through the ring (section 9),
including the channel geometry in the channel memories, and then sets
``CTRL.RUN``. The sequencer then initializes the covariance banks, the state
vector and the channel state words, and raises ``corr_dump_ready`` and
``nav_ins_ready``. ``STATUS.READY`` is set when initialization ends.
Clearing ``CTRL.RUN`` has no effect; only ``rst_n`` stops the block.

3. Ports
========

Every data and valid input is registered at the pin, and every output is
driven from a register. Input links hold a two-entry skid buffer behind the
pin register, so their registered ``*_ready`` may lag by one cycle. Output
links load their output register with ``*_ready`` as the load enable,
through one gate level, so no transfer is repeated or lost.

============================  =====  ====  =======  ==========================
Port                          Dir    Bits  Side     Description
============================  =====  ====  =======  ==========================
``clk``                       in     1     south    main clock
``rst_n``                     in     1     south    main reset, active low
``ring_clk``                  in     1     south    ring clock
``ring_rst_n``                in     1     south    ring reset, active low
``corr_dump_valid``           in     1     west     dump valid
``corr_dump_ready``           out    1     west     dump ready
``corr_dump_data``            in     64    west     dump word (3.1)
``corr_cmd_valid``            out    1     west     command valid
``corr_cmd_ready``            in     1     west     command ready
``corr_cmd_data``             out    72    west     command word (3.2)
``nav_ins_valid``             in     1     north    INS increment valid
``nav_ins_ready``             out    1     north    INS increment ready
``nav_ins_data``              in     96    north    INS increment (3.3)
``nav_state_valid``           out    1     north    state word valid
``nav_state_ready``           in     1     north    state word ready
``nav_state_data``            out    64    north    state word (3.4)
``ring_in_data``              in     8     south    ring byte in
``ring_in_frame``             in     1     south    first byte of a packet
``ring_out_data``             out    8     south    ring byte out
``ring_out_frame``            out    1     south    first byte of a packet
``scan_en``                   in     1     south    scan enable
``test_mode``                 in     1     south    test mode
``scan_in``                   in     17    south    scan chain inputs
``scan_out``                  out    17    south    scan chain outputs
============================  =====  ====  =======  ==========================

A transfer takes place on a rising edge of ``clk`` at which valid and
ready are both high. Valid, once raised, is held with stable data until
the transfer.

3.1 Dump word
-------------

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
23:0       I       prompt in-phase sum, two's complement
47:24      Q       prompt quadrature sum, two's complement
53:48      CHAN    channel number, 0 to 63
54         TAG     epoch tag, the epoch number modulo 2
63:55      --      reserved, ignored
=========  ======  ==========================================================

3.2 Command word
----------------

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
31:0       PHASE   carrier phase at the latch, unsigned fraction of a cycle
                   (2^-32 cycle)
63:32      RATE    carrier phase rate, two's complement, 2^-24 cycle per
                   epoch
69:64      CHAN    channel number
70         TAG     tag of the epoch whose dumps produced the command
71         LOCK    lock indicator of the channel (section 6.2)
=========  ======  ==========================================================

3.3 INS increment
-----------------

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
15:0       DVX     delta-velocity x, two's complement fraction (Q1.15)
31:16      DVY     delta-velocity y
47:32      DVZ     delta-velocity z
63:48      DAX     delta-angle x, two's complement fraction (Q1.15)
79:64      DAY     delta-angle y
94:80      DAZ     delta-angle z, 15 bits, sign in bit 94 (Q1.14)
95         TAG     epoch tag
=========  ======  ==========================================================

Each field is used as a 24-bit coefficient g (Q1.23) by appending zero
bits: a 16-bit field F gives g = F x 2^8, and DAZ gives g = DAZ x 2^9.

3.4 State message
-----------------

Each epoch produces one state message of 76 words in 38 transfers. Transfer
t carries word 2t in bits 31:0 and word 2t + 1 in bits 63:32. Words 0 to
74 are the state vector after the epoch's updates and before feedback
(section 6.6). Word 75 holds the status below.

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
15:0       EPOCH   epoch counter, modulo 2^16
23:16      EXP     block exponent E, two's complement
24         INSZ    the epoch was propagated with a zero INS increment
25         FULL    a covariance write or PHt saturated in the epoch
31:26      --      zero
=========  ======  ==========================================================

4. Number Formats and Arithmetic
===============================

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

The first sweep after initialization takes the flags of the initialization
and propagation writes. Propagation, Q addition and initialization never
change the scale. A left step shifts by one bit, so a word below 2^28 is
below 2^29 afterwards, which leaves room for propagation and for the
five-term PHt sum.

R and Q are configured at exponent 0 and used at E: R_E = sat32(rsh(R, E)),
and Q likewise.

4.4 Gather
----------

For measurement m the coefficient row h has five entries: h_0, h_1, h_2
(line of sight, Q1.23, from the channel memory) on states 0 to 2, and unit
coefficients on state 9 and on state 11 + m. For every i in 0 to 74:

    A(i) = sum over the five c of term(P(i, c), h_c, u_c)   (48 bits)
    PHt(i) = sat32(rnd(A(i), 8))

A saturation sets FULL. n = bitlen(max over i of M(i)), where M(i) is
PHt(i) for PHt(i) >= 0 and -PHt(i) - 1 otherwise, so n <= 31.

4.5 Innovation variance and reciprocal
--------------------------------------

    S = sum over the five c of term(PHt(c), h_c, u_c) + R_E x 2^8

S is a 48-bit value. If S <= 0 the update is skipped and ``BAD_S`` is
incremented. Otherwise z is the number of leading zeros of S as a 48-bit
word (1 <= z <= 47), and s = floor(S x 2^(z-1) / 2^23), so that
2^23 <= s < 2^24.

The reciprocal x of s (Q2.22, 1/s in units where s is read as a fraction
of 2^24) is formed from a table and two Newton steps:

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

    k(i) = sat24(rnd(PHt(i) x x, n))     for i in 0 to 74
    g    = n + z - 39
    sh   = 23 - g                        (-16 <= sh <= 61)

The gain is K(i) = k(i) x 2^(g-23). If n = 0 every k(i) is 0.

4.7 Sweep
---------

For every stored entry, a row at a time from row 0:

    d      = sat48(rsh(k(i) x PHt(j), sh))
    r      = P(i, j) - d
    r'     = rnd(r, 1) if the step is right; 2 r if left; r otherwise
    P(i, j) <- sat32(r')

A saturation is a clamp, and sets FULL.

4.8 Innovation and state update
-------------------------------

x is the state vector and xp its copy taken when propagation ends. For
measurement m, with phi(m) the discriminator output (section 6.1) and c(m)
the phase correction applied at the last latch (chan_a word 2):

    D    = sum over the five c of term(x(c) - xp(c), h_c, u_c)
    dh   = sat32(rnd(D, 8))
    nu   = wrap(phi(m) - dh - rnd(G x c(m), 16))

where G is ``LATCH_FRACTION`` (Q0.16), the fraction of the next epoch's
integration that runs on the old command (section 7.3). x(c) - xp(c) is
taken as a 33-bit value. Beside the sweep, for every i:

    x(i) <- sat32(x(i) + rsh(k(i) x nu, sh))

nu uses x before the update of measurement m.

4.9 Propagation
---------------

Propagation applies P <- F P F' + Q and x <- F x. F is the ordered product
of the 16 elementary operations E = I + g e_a e_b' below, first row first.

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
j)) and then:

    v        = sat32(2 cb(a) + term'(cb(b)))
    P(a, j) <- sat32(P(a, j) + term'(cb(j)))     for every j other than a
    P(a, a) <- sat32(P(a, a) + term'(v))
    x(a)    <- sat32(x(a) + term'(x(b)))

where term'(p) = p if u = 1, else rnd(p x g, 23). After the 16 operations,
for every i, P(i, i) <- sat32(P(i, i) + Q_E(i)), where Q(i) is the
configured process noise of the state's group (section 9.2). Then xp <- x.

A missing INS increment (section 7.2) gives all coefficients of operations
4 to 15 the value 0. Those operations are still run.

4.10 Initialization
-------------------

On ``CTRL.RUN``: P(i, i) = P0 of the state's group (section 9.2), every
other entry 0; E = ``INIT_EXP``; x = 0; xp = 0; chan_a words 0 to 2 of each
channel 0; the lock counter of each channel 0.

5. Register Ring
================

5.1 Packets
-----------

The ring carries bytes on ``ring_clk``. ``ring_*_frame`` is high on the
first byte of a packet. A packet has seven bytes.

=====  ===================================================================
Byte   Contents
=====  ===================================================================
0      header: bits 7:4 node number, bits 3:2 operation (01 read, 10
       write), bits 1:0 status (00 in a request)
1      register address, bits 15:8
2      register address, bits 7:0
3-6    data, bits 7:0 first
=====  ===================================================================

The node number of Kilsyth-VPLL is 5. A packet for another node, or with
an operation other than read or write, is forwarded unchanged, three
``ring_clk`` cycles later. The node's input passes two registers more than
its reset synchronizer, so a packet whose first byte arrives in the first
cycle after ``ring_rst_n`` rises is taken. A packet for node 5 is taken off the ring, the
access is made, and the packet is sent on with the read data (a write
echoes its data) and a status:

======  =========  ==========================================================
Status  Name       Meaning
======  =========  ==========================================================
00      OK         access made
01      ERR_RESET  the main domain was in reset (5.2)
10      ERR_ADDR   no register at the address, nothing was accessed
======  =========  ==========================================================

The ring master keeps at most one packet on the ring at a time and waits for
it to return before sending the next. While the node holds a packet it
sends idle bytes (frame low, data 0). A byte with frame low that does not
belong to a packet is forwarded unchanged.

5.2 Crossing to the main domain
-------------------------------

Addresses 0xF000 to 0xF0FF are ring-node registers on ``ring_clk``. Every
other address is in the main domain and is reached by a four-phase level
handshake: the request, with address, operation and data, is held until
the main side acknowledges it, the acknowledge is held (with the read data)
until the request falls, and the main side lowers its acknowledge only after
it sees the request low. The main side makes the access once, when it first
sees the request high. If the main domain is in reset when the request
would be raised, nothing is accessed and the node answers ERR_RESET. If
the main domain enters reset while the request is outstanding, the node
also answers ERR_RESET. A write that the main side made before its reset
then stands (channel memories keep it, registers are cleared by the
reset), and any other access was not made. Software that sees ERR_RESET
reads the word back before it writes again.

6. Discriminator and Lock Indicator
===================================

6.1 Costas discriminator
------------------------

For each channel whose dump arrived in the closed epoch, phi(m) is the
two-quadrant arctangent of (I, Q) in 2^-24 cycle, formed by a vectoring
CORDIC of 22 iterations:

    if I < 0: (X, Y) = (-I, -Q) else (X, Y) = (I, Q)        (27 bits)
    Z = 0
    for k in 0 to 21:
        if Y >= 0: X, Y, Z = X + (Y >>> k), Y - (X >>> k), Z + a(k)
        else:      X, Y, Z = X - (Y >>> k), Y + (X >>> k), Z - a(k)
    phi = Z

where a(k) = round(2^24 x atan(2^-k) / (2 pi)) and >>> is an arithmetic
shift. |phi| is at most the sum of the a(k), 4,654,881, which a zero
input reaches. For an input well above the CORDIC's resolution phi lies
within a few LSB of [-2^22, 2^22], and it is always odd.

6.2 Lock indicator
------------------

Each channel has a 4-bit lock counter L. For each channel whose dump
arrived: L <- min(L + 1, 15) if |phi| < 2^20, else max(L - 2, 0). The
channel is locked while L >= 8. Channels without a dump keep L.

7. Epoch Schedule
=================

7.1 Dump acceptance and epoch close
-----------------------------------

The dump buffer accepts dumps into the half of the dump memory named by the
open epoch's tag. A dump whose tag differs from the open epoch's tag names
a closed epoch: it is dropped and ``STALE_DUMPS`` is incremented. A repeated
dump of a channel in the open epoch replaces the earlier one. Dumps of
channels that are not enabled are stored and ignored.

An epoch starts at its first accepted dump, or ``EPOCH_PERIOD`` cycles after
the previous epoch started, whichever comes first. The first epoch after
``CTRL.RUN`` starts at its first dump. An epoch closes when every enabled
channel's dump has arrived, or ``DUMP_DEADLINE`` cycles after it started.
When it closes, the open tag toggles. An epoch that receives no dump still
closes, propagates and sends its commands.

7.2 INS increment
-----------------

Epoch e expects an INS increment with TAG = e mod 2. The sequencer takes
increments from the link when it starts the epoch's propagation. An
increment with the other tag is stale: it is dropped and ``STALE_INS`` is
incremented. If no increment with the expected tag has arrived
``INS_DEADLINE`` cycles after the epoch closed, propagation runs with a
zero increment and ``STATUS.INS_MISSED`` is set. Propagation starts as soon
as the increment arrives, and may overlap the epoch's dump arrival. The
link holds the next epoch's increment (back-pressure) until then.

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
r(m) (chan_a words 0 and 1):

    C     = term(x0, lx) + term(x1, ly) + term(x2, lz) + (x9 + x(11+m)) x 2^8
    c(m)  = sat32(rnd(C, 8))
    V     = term(x3, lx) + term(x4, ly) + term(x5, lz) + x10 x 2^8
    r'(m) = sat32(a(m) + rnd(V, 8))
    p'(m) = (p(m) + r(m) x 2^8 + c(m) x 2^8) mod 2^32

The command carries p'(m), r'(m), m, the epoch's tag and the lock bit.
chan_a words 0, 1 and 2 become p'(m), r'(m) and c(m).

9. Registers
============

9.1 Ring-node registers (ring_clk)
----------------------------------

==========  ================  ====  ==========================================
Address     Name              Type  Description
==========  ================  ====  ==========================================
0xF000      RING_ID           R     0x4B56_0001
0xF001      RING_STATUS       R/W1C bit 0 MAIN_RESET: the main domain was in
                                    reset since last cleared; bit 1
                                    MAIN_IN_RESET (read only)
==========  ================  ====  ==========================================

9.2 Main registers (clk)
------------------------

==========  ================  ====  ==========================================
Address     Name              Type  Description
==========  ================  ====  ==========================================
0x0000      CTRL              R/W   bit 0 RUN (set only)
0x0001      STATUS            R/W1C bit 0 READY (R), bit 1 INS_MISSED, bit 2
                                    MSG_SKIPPED, bit 3 FULL_SEEN
0x0002      EPOCH             R     epoch counter
0x0003      EXPONENT          R     block exponent E
0x0004      CH_ENABLE_LO      R/W   channel enables 31 to 0
0x0005      CH_ENABLE_HI      R/W   channel enables 63 to 32
0x0006      DUMP_DEADLINE     R/W   20 bits, default 20,000
0x0007      INS_DEADLINE      R/W   20 bits, default 4,000
0x0008      EPOCH_PERIOD      R/W   20 bits, default 104,000
0x0009      LATCH_FRACTION    R/W   16 bits, default 50,412
0x000A      INIT_EXP          R/W   8 bits, default 0
0x000B      STALE_DUMPS       R     16-bit counter, saturating
0x000C      STALE_INS         R     16-bit counter, saturating
0x000D      SKIPPED           R     16-bit counter, saturating
0x000E      BAD_S             R     16-bit counter, saturating
0x000F      CLAMP_STICKY      R     reserved, reads 0
0x0010      P0_POS            R/W   initial variance, states 0 to 2
0x0011      P0_VEL            R/W   states 3 to 5
0x0012      P0_ATT            R/W   states 6 to 8
0x0013      P0_CLK            R/W   state 9
0x0014      P0_DRIFT          R/W   state 10
0x0015      P0_RES            R/W   states 11 to 74
0x0018      Q_POS             R/W   process noise, states 0 to 2
0x0019      Q_VEL             R/W   states 3 to 5
0x001A      Q_ATT             R/W   states 6 to 8
0x001B      Q_CLK             R/W   state 9
0x001C      Q_DRIFT           R/W   state 10
0x001D      Q_RES             R/W   states 11 to 74
0x0020      R_DEFAULT         --    reserved, no register (ERR_ADDR)
0x1000+     CHAN_B            R/W   channel m word w at 0x1000 + 4m + w:
                                    line of sight x, y, z (Q1.23 in bits
                                    23:0), R (w = 3)
0x2000+     CHAN_A            R/W   channel m word w at 0x2000 + 4m + w:
                                    phase, rate, correction (R), Doppler
                                    aid (R/W, w = 3)
==========  ================  ====  ==========================================

Registers without a stated default reset to 0. A write to a read-only
register or address is an ERR_ADDR. Channel memory accesses from the ring
wait for a free memory port. A ring write to channel geometry, R or aid
during an epoch takes effect from the first read after it completes, so it
applies to the current epoch or the next; the order is free. A
configuration register written during an epoch takes effect when it is
next read.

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
pht_z, pht_clk,            held from gather_done to the next GATHER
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
chan_a_wr_en,   out        u_chan_a port 0 (mask 1111)
chan_a_wr_addr,
chan_a_wr_data
cmd_valid       out  1     to corr_if
cmd_ready       in   1
cmd_data        out  72    command word (3.2)
==============  ===  ====  ==================================================

11.8 corr_if and nav_if
-----------------------

Each holds the pin registers, the input skid buffer and the output stage of
its two links. ``enable`` (from the sequencer) holds both links idle while
low. Inside, corr_if offers ``dump_valid``/``dump_ready``/``dump_data``
(64) and takes ``cmd_valid``/``cmd_ready``/``cmd_data`` (72); nav_if offers
``ins_valid``/``ins_ready``/``ins_data`` (96) and takes ``state_valid``/
``state_ready``/``state_data`` (64).

11.9 ring_node and reg_block
----------------------------

ring_node (``ring_clk``, ``ring_rst``) and reg_block (``clk``, ``rst``)
are joined by the four-phase handshake of 5.2:

==============  =====================  ====  ==================================
Signal          Direction              Bits  Description
==============  =====================  ====  ==================================
req             ring_node to reg_block 1     level, synchronized in reg_block
req_write       ring_node to reg_block 1     held with req
req_addr        ring_node to reg_block 16    held with req
req_wdata       ring_node to reg_block 32    held with req
ack             reg_block to ring_node 1     level, synchronized in ring_node
ack_status      reg_block to ring_node 2     held with ack
ack_rdata       reg_block to ring_node 32    held with ack
main_in_reset   top to ring_node       1     synchronized main reset, high in
                                             reset; synchronized in ring_node
==============  =====================  ====  ==================================

reg_block holds the registers of 9.2 and reaches the channel memories
through the sequencer by ``mem_req``, ``mem_write``, ``mem_sel`` (0 chan_a,
1 chan_b), ``mem_addr`` (8), ``mem_wdata`` (32), ``mem_mask`` (4) and the
sequencer's ``mem_ack`` pulse with ``mem_rdata`` (32).
