.. ======================================================================
.. interface.rst  Ports, registers and concurrent requests of Kilsyth-VPLL
.. ======================================================================

=====================================
Kilsyth-VPLL Interface Specification
=====================================

1. Description
==============

Kilsyth-VPLL takes prompt I/Q dumps from the correlator bank and INS
increments from the navigation processor. Once an epoch, it returns one
NCO command for each enabled channel to the correlator bank and one state
message to the navigation processor. Software reaches the registers and
the channel memories through a byte-wide register ring on its own clock.

This document gives everything that can be seen at the ports and
registers. The values that the block computes, its clocks and modes, and
its epoch schedule are defined in the block specification, *Kilsyth-VPLL
Vector Phase-Locked Loop Engine*, which is cited below as the block
specification with its section number.

In normal operation both resets are released, software writes the
configuration through the ring and sets ``CTRL.RUN``, and the block
initializes its memories and raises its link readies (block specification,
section 2.4). From then on every epoch takes its dumps and one INS
increment, and sends its commands and its state message.

2. Ports
========

2.1 Port List
-------------

Every data and valid input is registered at the pin, and every output is
driven from a register. The ports are listed below.

============================  =====  ====  ============  ======================
Port                          Dir    Bits  Clock         Description
============================  =====  ====  ============  ======================
``clk``                       in     1                   main clock
``rst_n``                     in     1     none          main reset, active low
``ring_clk``                  in     1                   ring clock
``ring_rst_n``                in     1     none          ring reset, active low
``corr_dump_valid``           in     1     ``clk``       dump valid
``corr_dump_ready``           out    1     ``clk``       dump ready
``corr_dump_data``            in     64    ``clk``       dump word (2.3)
``corr_cmd_valid``            out    1     ``clk``       command valid
``corr_cmd_ready``            in     1     ``clk``       command ready
``corr_cmd_data``             out    72    ``clk``       command word (2.4)
``nav_ins_valid``             in     1     ``clk``       INS increment valid
``nav_ins_ready``             out    1     ``clk``       INS increment ready
``nav_ins_data``              in     96    ``clk``       INS increment (2.5)
``nav_state_valid``           out    1     ``clk``       state word valid
``nav_state_ready``           in     1     ``clk``       state word ready
``nav_state_data``            out    64    ``clk``       state words (2.6)
``ring_in_data``              in     8     ``ring_clk``  ring byte in
``ring_in_frame``             in     1     ``ring_clk``  first byte of a packet
``ring_out_data``             out    8     ``ring_clk``  ring byte out
``ring_out_frame``            out    1     ``ring_clk``  first byte of a packet
``scan_en``                   in     1     none          scan enable
``test_mode``                 in     1     none          test mode
``scan_in``                   in     17    both          scan chain inputs
``scan_out``                  out    17    both          scan chain outputs
============================  =====  ====  ============  ======================

Chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``. The chains are
stitched into the placed netlist, so ``scan_out`` is zero in the RTL.

2.2 Transfers
-------------

A transfer takes place on a rising edge of ``clk`` at which valid and
ready are both high. Valid, once raised, is held with stable data until
the transfer. The block keeps this rule on its own outputs except when
``rst_n`` is asserted, which withdraws an offer (section 5.2). The
block raises valid without waiting for ready, so a receiver may wait for
valid before it raises ready.

Input links hold a two-entry skid buffer behind the pin register, so their
registered ``*_ready`` may lag by one cycle. No offered word is lost or
taken twice. The dump link stores at most one dump every two cycles, and
``corr_dump_ready`` falls whenever the buffer cannot take another word.
The INS link takes increments into its buffer until two are held, and
the block takes them from it only while it waits for an epoch's increment
(block specification, section 7.2).

Output links load their output register with ``*_ready`` as the load
enable, through one gate level, so no transfer is repeated or lost. Valid
may fall between two words of one epoch.

Every ``*_ready`` and ``*_valid`` output is low until ``STATUS.READY`` is
set after ``CTRL.RUN``.

2.3 Dump Word
-------------

The fields of ``corr_dump_data`` are given below.

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
23:0       I       prompt in-phase sum, two's complement
47:24      Q       prompt quadrature sum, two's complement
53:48      CHAN    channel number, 0 to 63
54         TAG     epoch tag, the epoch number modulo 2
63:55      --      reserved, ignored
=========  ======  ==========================================================

2.4 Command Word
----------------

The fields of ``corr_cmd_data`` are given below. The commands of an epoch
and their order are set by the block specification, section 7.3.

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
31:0       PHASE   carrier phase at the latch, unsigned fraction of a cycle
                   (2^-32 cycle)
63:32      RATE    carrier phase rate, two's complement, 2^-24 cycle per
                   epoch
69:64      CHAN    channel number
70         TAG     tag of the epoch whose dumps produced the command
71         LOCK    lock indicator of the channel (block specification,
                   section 6.2)
=========  ======  ==========================================================

2.5 INS Increment
-----------------

The fields of ``nav_ins_data`` are given below.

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
bits. A 16-bit field F gives g = F x 2^8, and DAZ gives g = DAZ x 2^9.

2.6 State Message
-----------------

Each epoch produces one state message of 76 words in 38 transfers. Transfer
t carries word 2t in bits 31:0 and word 2t + 1 in bits 63:32. Words 0 to
74 are the state vector after the epoch's updates and before feedback
(block specification, section 7.3). Word 75 holds the status below.

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
15:0       EPOCH   number of the message's own epoch, counted from 0 after
                   ``CTRL.RUN``, modulo 2^16
23:16      EXP     block exponent E, two's complement
24         INSZ    the epoch was propagated with a zero INS increment
25         FULL    the FULL flag of the block specification, section 4.3,
                   was set since the previous epoch's message was due (for
                   the first epoch, since ``CTRL.RUN``, initialization
                   included)
31:26      --      zero
=========  ======  ==========================================================

Bit 0 of EPOCH equals the TAG of the epoch's commands. A message that is
skipped (section 6, row C19) leaves a gap in EPOCH.

3. Register Ring
================

3.1 Packets
-----------

The ring carries bytes on ``ring_clk``. ``ring_*_frame`` is high on the
first byte of a packet. A packet has seven bytes, as listed below.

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
cycle after ``ring_rst_n`` rises is taken. A packet for node 5 is taken off
the ring, the access is made, and the packet is sent on with the read data
(a write echoes its data) and one of the status codes below.

======  =========  ==========================================================
Status  Name       Meaning
======  =========  ==========================================================
00      OK         access made
01      ERR_RESET  the main domain was in reset (3.2)
10      ERR_ADDR   no register at the address, nothing was accessed
======  =========  ==========================================================

A reply with ERR_ADDR or ERR_RESET carries the request's data bytes.

The ring master keeps at most one packet on the ring at a time and waits for
it to return before sending the next. While the node holds a packet it
sends idle bytes (frame low, data 0). A byte with frame low that does not
belong to a packet is forwarded unchanged three ``ring_clk`` cycles later.
While the node holds or answers a packet, only idle bytes may reach it.
Another byte is then forwarded or dropped.

3.2 Crossing to the Main Domain
-------------------------------

Addresses 0xF000 to 0xF0FF are ring-node registers on ``ring_clk``. Every
other address is in the main domain and is reached by a four-phase level
handshake. The request, with address, operation and data, is held until
the main side acknowledges it. The acknowledge is held, with the read data,
until the request falls, and the main side lowers its acknowledge only
after it sees the request low. The main side makes the access once, when
it first sees the request high. A main-domain access is answered within 20
``ring_clk`` cycles of its header, plus any wait of C5.

If the main domain is in reset when the request would be raised, nothing
is accessed and the node answers ERR_RESET. If the main domain enters
reset while the request is outstanding, the node also answers ERR_RESET,
unless the acknowledge reached the node first, in which case the reply is
the one the main side gave. A write that the main side made before its
reset then stands (channel memories keep it, registers are cleared by the
reset), and any other access was not made. Software that sees ERR_RESET
reads the word back before it writes again.

4. Registers
============

4.1 Ring-Node Registers
-----------------------

The registers below are clocked by ``ring_clk`` and answer during a main
reset.

==========  ================  =====  =========================================
Address     Name              Type   Description
==========  ================  =====  =========================================
0xF000      RING_ID           R      0x4B56_0001
0xF001      RING_STATUS       R/W1C  bit 0 MAIN_RESET: the main domain was in
                                     reset since last cleared. Bit 1
                                     MAIN_IN_RESET (read only).
==========  ================  =====  =========================================

4.2 Main Registers
------------------

The registers below are clocked by ``clk``. Bits not listed read as zero.

==========  ================  =====  =========================================
Address     Name              Type   Description
==========  ================  =====  =========================================
0x0000      CTRL              R/W    bit 0 RUN (set only)
0x0001      STATUS            R/W1C  bit 0 READY (R), bit 1 INS_MISSED, bit 2
                                     MSG_SKIPPED, bit 3 FULL_SEEN (the FULL
                                     flag was set since last cleared), bit 4
                                     EXP_LIMIT (a scale step was held at the
                                     limit of E, block specification, 4.3)
0x0002      EPOCH             R      number of epochs whose processing has
                                     ended, 16 bits
0x0003      EXPONENT          R      block exponent E, bits 7:0, two's
                                     complement
0x0004      CH_ENABLE_LO      R/W    channel enables 31 to 0
0x0005      CH_ENABLE_HI      R/W    channel enables 63 to 32
0x0006      DUMP_DEADLINE     R/W    20 bits, default 20,000
0x0007      INS_DEADLINE      R/W    20 bits, default 4,000
0x0008      EPOCH_PERIOD      R/W    20 bits, default 104,000
0x0009      LATCH_FRACTION    R/W    16 bits, default 50,412
0x000A      INIT_EXP          R/W    8 bits, default 0
0x000B      STALE_DUMPS       R      16-bit counter, saturating
0x000C      STALE_INS         R      16-bit counter, saturating
0x000D      SKIPPED           R      16-bit counter, saturating
0x000E      BAD_S             R      16-bit counter, saturating
0x000F      CLAMP_STICKY      R      reserved, reads 0
0x0010      P0_POS            R/W    initial variance, two's complement,
                                     states 0 to 2
0x0011      P0_VEL            R/W    states 3 to 5
0x0012      P0_ATT            R/W    states 6 to 8
0x0013      P0_CLK            R/W    state 9
0x0014      P0_DRIFT          R/W    state 10
0x0015      P0_RES            R/W    states 11 to 74
0x0018      Q_POS             R/W    process noise, two's complement,
                                     states 0 to 2
0x0019      Q_VEL             R/W    states 3 to 5
0x001A      Q_ATT             R/W    states 6 to 8
0x001B      Q_CLK             R/W    state 9
0x001C      Q_DRIFT           R/W    state 10
0x001D      Q_RES             R/W    states 11 to 74
0x0020      R_DEFAULT         --     reserved, no register (ERR_ADDR)
0x0022      NOISE_EXP         R/W    bits 4:0 R_EXP, bits 12:8 Q_EXP: the
                                     exponents at which R and Q are
                                     configured (block specification, 4.3)
0x1000+     CHAN_B            R/W    channel m word w at 0x1000 + 4m + w
                                     (4.3)
0x2000+     CHAN_A            R/W    channel m word w at 0x2000 + 4m + w
                                     (4.3)
==========  ================  =====  =========================================

Registers without a stated default reset to 0. A write to a read-only
register or address is an ERR_ADDR, and so is any access to an address
that the tables do not list. The counters are cleared only by the main
reset. Writing one to a W1C bit clears it, but an event in the same cycle
leaves it set. SKIPPED counts every channel that is not enabled or whose
dump did not arrive, so an epoch adds 64 less the number of enabled
channels whose dump arrived. An update skipped for S <= 0 counts in BAD_S
alone.

The correlator bank's epoch must be no longer than ``EPOCH_PERIOD`` on
average, and ``EPOCH_PERIOD`` plus ``DUMP_DEADLINE`` less than two of its
epochs. Otherwise its dumps fall into epochs of the other tag and are
dropped as stale in every later epoch.

4.3 Channel Words
-----------------

Each channel m has four words in each channel memory. Their use is given
below.

========  ====  =====  ==========================================================
Memory    w     Type   Contents
========  ====  =====  ==========================================================
CHAN_B    0-2   R/W    line of sight x, y, z (Q1.23) in bits 23:0. A ring
                       write changes bits 23:0 only. Word 0 bits 27:24 read
                       the lock counter, and bits 31:24 of words 1 and 2 read
                       zero after initialization.
CHAN_B    3     R/W    measurement variance R, 32 bits, two's complement, at
                       exponent R_EXP
CHAN_A    0-2   R      phase p(m), rate r(m) and correction c(m) of the last
                       command (block specification, section 8). A write is an
                       ERR_ADDR.
CHAN_A    3     R/W    Doppler aid a(m), 32 bits
========  ====  =====  ==========================================================

Initialization clears CHAN_A words 0 to 2 and the lock counters (block
specification, section 4.10) and keeps the other words. The channel
memories are not reset, so a main reset keeps every word, and after power-up
the words hold unknown values until they are written.

5. Resets
=========

5.1 Reset Inputs
----------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. In ``shift`` mode ``test_mode`` bypasses the
synchronizers. The minimum lengths below cover every pipeline and handshake
that a reset must clear.

While ``scan_en`` is high every register shifts along its scan chain, so
the block's state and its link outputs carry scan data. A reset leaves the
block in its reset state only if ``scan_en`` and ``test_mode`` are low
before the reset is released.

================  ======  ===================  ================================
Reset             Active  Minimum length       Clears
================  ======  ===================  ================================
``rst_n``         low     32 ``clk`` cycles    every unit on ``clk``
``ring_rst_n``    low     4 ``ring_clk``       ring node
                          cycles
================  ======  ===================  ================================

The ring node needs 3 ``ring_clk`` cycles (150 ns) to see ``rst_n``. The
32-cycle minimum of ``rst_n`` (308 ns) covers this.

5.2 Main Reset
--------------

While ``rst_n`` is low or its synchronizer has not yet released, every
``*_ready`` and ``*_valid`` output of the block is low, so no link accepts
or offers a transfer. The ring node keeps forwarding ring traffic, and
answers every register access to the main domain with status ERR_RESET
(section 3.2). A sticky bit in the ring node (``RING_STATUS.MAIN_RESET``)
is set whenever the main domain is in reset, so software learns of a reset
that fell between two accesses.

5.3 Ring Reset
--------------

A ring reset clears the ring node alone and sets
``RING_STATUS.MAIN_RESET``, because the node cannot tell what the main
domain did meanwhile. A request that the main side has already sampled
completes there and its reply is discarded. A request that the main side
has not sampled is lost. No other outcome, such as a partial or repeated
write, can occur.

6. Concurrent Requests
======================

The table below gives, for every case in which two requests can meet on
one address or resource, the outcome, or states that the order is free.
Where the order is free, either outcome named may occur and a testbench
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Row
     - Case
     - Outcome
   * - C1
     - A ring write to a main register that the block reads (CH_ENABLE_LO
       or _HI, DUMP_DEADLINE, INS_DEADLINE, EPOCH_PERIOD, LATCH_FRACTION,
       P0, Q, NOISE_EXP or INIT_EXP).
     - The word is written whole in one ``clk`` cycle and takes effect at
       the block's next read of it. Which epoch first uses it is free. The
       close test, the updates and the commands each read CH_ENABLE when
       they run, so within one epoch they can see different enables, and
       the two halves of CH_ENABLE can take effect in different epochs.
       NOISE_EXP is read for each diagonal of the Q addition and for each
       update, so one Q addition can use both values of Q_EXP.
   * - C2
     - A ring read of a register that the block updates (STATUS, EPOCH,
       EXPONENT or a counter).
     - The value before or after the update is returned. The order is
       free.
   * - C3
     - A ring write of one to a STATUS bit in the cycle in which its event
       occurs.
     - The bit stays set.
   * - C4
     - A ring write to channel geometry, R or Doppler aid (CHAN_B words 0
       to 3, CHAN_A word 3) during an epoch.
     - The word takes effect from the first read after the write
       completes, so it applies to the current epoch or the next, and the
       order is free. The three line-of-sight words are three accesses, so
       one update can use old and new words together, and an epoch's
       command can use a word that the same epoch's update did not.
   * - C5
     - A ring access to a channel memory while the sequencer or the NCO
       command unit uses that memory.
     - The access waits for a free port and is made once. The block's own
       accesses go first. A ring read of CHAN_A or CHAN_B and a ring write
       of CHAN_A wait while the epoch's commands are formed and handed to
       the command link, which holds three, so the wait lasts as long as
       ``corr_cmd_ready`` holds back more than three commands.
   * - C6
     - A dump arriving during propagation or an update.
     - The dump is accepted and stored for the open epoch. Dumps are
       accepted in every step of the schedule once ``STATUS.READY`` is set,
       and never disturb the processing of an epoch that has closed.
   * - C7
     - A repeated dump of a channel in the open epoch.
     - The later dump replaces the earlier one (block specification,
       section 7.1).
   * - C8
     - A missing dump of an enabled channel.
     - The epoch closes ``DUMP_DEADLINE`` cycles after it started. The
       channel's update is skipped and counted in SKIPPED, its lock counter
       is kept, and its command is still sent (block specification,
       sections 6.2, 7.1 and 7.3).
   * - C9
     - A stale dump, whose TAG differs from the open epoch's tag. This
       includes a dump that arrives after its epoch closed and a dump with
       TAG = 1 before the first epoch.
     - The dump is dropped and STALE_DUMPS is incremented (block
       specification, section 7.1).
   * - C10
     - A dump whose transfer falls within 8 ``clk`` cycles of the
       ``DUMP_DEADLINE`` close of its epoch.
     - The dump is stored in the closing epoch or dropped as stale. The
       order is free.
   * - C11
     - An epoch without dumps.
     - The epoch starts ``EPOCH_PERIOD`` cycles after the previous epoch
       started, closes at its deadline, propagates, skips all 64 updates
       and sends one command for each enabled channel and its state
       message. The first epoch after ``CTRL.RUN`` waits for its first
       dump (block specification, section 7.1).
   * - C12
     - An epoch closes while an earlier closed epoch has not yet passed its
       discriminator step.
     - Not allowed. At most one closed epoch can wait, because the dump
       memory holds two epochs. The earlier epoch reaches that step at most
       ``INS_DEADLINE`` cycles plus the time of its propagation after it
       closed, and the
       step takes about 200 cycles. The outcome of a violation is not
       specified.
   * - C13
     - An INS increment arriving during propagation or an update, and the
       next epoch's increment held back.
     - The increment waits in the link for the next epoch's propagation
       step. The link takes up to two increments, then holds
       ``nav_ins_ready`` low. The held increments are examined in arrival
       order when that step begins.
   * - C14
     - A stale INS increment, whose TAG differs from that of the epoch
       being propagated. This includes a repeated increment, one that
       arrives after its epoch was propagated with a zero increment, and
       one for the next epoch that arrives while the block still waits for
       the current epoch's.
     - The increment is dropped when it is examined, and STALE_INS is
       incremented (block specification, section 7.2).
   * - C15
     - A missing INS increment.
     - ``INS_DEADLINE`` cycles after the epoch closed, propagation runs with
       a zero increment, ``STATUS.INS_MISSED`` is set and the epoch's
       message carries INSZ (block specification, section 7.2). An increment that arrives within 8 cycles of
       that moment is taken or left for the next epoch, where it is stale.
       The order is free.
   * - C16
     - Back-pressure on the dump link (``corr_dump_ready`` low).
     - The correlator bank holds its dump until the transfer. No dump is
       lost.
   * - C17
     - Back-pressure on the command link (``corr_cmd_ready`` low).
     - The offered command is held, and the link takes two more. The
       epoch's processing waits in its command step until its last command
       is in the link, so with more than three enabled channels its state
       message, its feedback and the next epoch's processing are delayed,
       and C5 and C12 apply. Dumps are still accepted.
   * - C18
     - Back-pressure on the INS link (``nav_ins_ready`` low).
     - The navigation processor holds its increment until the transfer. If
       it cannot be delivered in time, C15 applies.
   * - C19
     - Back-pressure on the state link (``nav_state_ready`` low), stalling
       a state message.
     - The offered word is held and the filter does not wait. A message due
       while the previous one is unfinished is skipped, never sent, and
       ``STATUS.MSG_SKIPPED`` is set (block specification, section 7.3). The stalled message is sent whole
       when the link moves again.
   * - C20
     - ``rst_n`` alone, in mid-traffic.
     - Every link's valid and ready output falls, which withdraws an offer
       (5.2). A word in a
       link buffer, the open epoch and all processing are lost. Every main
       register returns to its reset value, so ``CTRL.RUN`` is clear and the
       block stays idle until software configures it and sets ``CTRL.RUN``
       again. The channel memories keep their words. Ring traffic and
       ring-node registers are not affected, and main accesses are answered
       ERR_RESET.
   * - C21
     - ``ring_rst_n`` alone, in mid-traffic.
     - The ring node drives idle bytes and drops every byte that reaches it
       until ``ring_rst_n`` rises, so a packet on the ring is lost or cut
       short. ``RING_STATUS.MAIN_RESET`` is set. A register request in
       flight ends as in C23. The links and the epochs go on.
   * - C22
     - ``rst_n`` and ``ring_rst_n`` together.
     - C20 and C21 both apply. ``RING_STATUS.MAIN_RESET`` is set.
   * - C23
     - ``ring_rst_n`` asserted in any cycle of a register transfer between
       ``ring_clk`` and ``clk``.
     - Exactly one of two outcomes. Either the access is made and its reply
       is lost, or it is not made. A write is never partial or repeated.
       Which outcome occurs depends on whether the main side has sampled
       the request, and is free near that moment.
   * - C24
     - ``rst_n`` asserted in any cycle of a register transfer.
     - The reply is ERR_RESET, or the main side's reply if its acknowledge
       reached the node first (3.2). A channel memory write made before the
       reset stands, and a register write is cleared with the register.
   * - C25
     - A register access whose header arrives in the first ``ring_clk``
       cycle after ``rst_n`` rises.
     - The access is answered normally, because the main domain has left
       reset before the node has received the seven bytes.
   * - C26
     - A packet whose header arrives in the first ``ring_clk`` cycle after
       ``ring_rst_n`` rises.
     - The packet is taken (3.1).
   * - C27
     - A register access during initialization, after ``CTRL.RUN`` and
       before ``STATUS.READY``.
     - The access is answered normally and ``STATUS.READY`` reads 0. A
       write of P0 takes effect if it lands before initialization reads it,
       and the order is free. INIT_EXP is taken when ``CTRL.RUN`` is
       written, so a later write of it has no effect until the block is
       reset and run again.
       A second write of ``CTRL.RUN`` has no effect. Channel memory accesses
       wait as in C5. A read of CHAN_A words 0 to 2 returns the old or the
       cleared word, and the order is free.
