===========================
hull_eq ports and registers
===========================

``hull_eq`` has two streams on its west edge and a register port on its north
edge. Bursts come in from the router on ``rx_*``, soft bits go out to the
channel decoder on ``sb_*``, and software reaches the configuration and
counters over APB3 on ``apb_*``. The streams run on ``clk`` and the register
port on ``pclk``, which is asynchronous to it. The algorithm, memories,
schedule and reset lengths are given in *hull_eq specification*.

On both streams a beat is transferred at a rising edge of ``clk`` at which
valid and ready are both 1. Inputs are sampled at that edge, and every output
changes only after a rising edge of its clock, except where a reset clears it.


Ports
=====

Clocks and resets
-----------------

=========  =====  =========  =======  =====================================================
Name       Width  Direction  Clock    Meaning
=========  =====  =========  =======  =====================================================
clk        1      in                  core clock, 78 MHz
rst_n      1      in         async    core reset, active low
pclk       1      in                  register clock, 40 MHz, asynchronous to ``clk``
presetn    1      in         async    register file reset, active low
=========  =====  =========  =======  =====================================================

Burst input
-----------

==========  =====  =========  =====  ===================================================================
Name        Width  Direction  Clock  Meaning
==========  =====  =========  =====  ===================================================================
rx_valid    1      in         clk    a beat is offered
rx_ready    1      out        clk    the block takes a beat at the next edge, registered
rx_last     1      in         clk    this beat is the 156th of its burst
rx_i0       12     in         clk    antenna 0 I, two's complement
rx_q0       12     in         clk    antenna 0 Q
rx_i1       12     in         clk    antenna 1 I
rx_q1       12     in         clk    antenna 1 Q
rx_carrier  5      in         clk    carrier, 0 to 23
rx_slot     3      in         clk    timeslot
rx_tsc      3      in         clk    index of the TSC register that holds the burst's training code
==========  =====  =========  =====  ===================================================================

Soft output
-----------

==========  =====  =========  =====  ===================================================================
Name        Width  Direction  Clock  Meaning
==========  =====  =========  =====  ===================================================================
sb_valid    1      out        clk    a beat is offered
sb_ready    1      in         clk    the decoder takes the beat at the next edge
sb_first    1      out        clk    first beat of a burst (beat 0)
sb_last     1      out        clk    last beat of a burst (beat 14)
sb_soft     48     out        clk    eight six-bit soft bits
sb_carrier  5      out        clk    carrier of the burst
sb_slot     3      out        clk    timeslot of the burst
sb_timing   4      out        clk    timing offset in symbols, two's complement, -4 to +4
sb_snr      8      out        clk    SNR code, unsigned, 8 codes per factor of two in power
==========  =====  =========  =====  ===================================================================

Register port
-------------

===========  =====  =========  =====  ==========================================
Name         Width  Direction  Clock  Meaning
===========  =====  =========  =====  ==========================================
apb_psel     1      in         pclk   select
apb_penable  1      in         pclk   access phase
apb_pwrite   1      in         pclk   1 for a write
apb_paddr    12     in         pclk   byte address, bits 1:0 ignored
apb_pwdata   32     in         pclk   write data
apb_prdata   32     out        pclk   read data
apb_pready   1      out        pclk   the access ends in this cycle
apb_pslverr  1      out        pclk   the access failed
===========  =====  =========  =====  ==========================================

Test
----

==========  =====  =========  ==============  ========================================================
Name        Width  Direction  Clock           Meaning
==========  =====  =========  ==============  ========================================================
scan_en     1      in         clk and pclk    shift enable, also opens every clock gate, 0 in func
scan_mode   1      in         static          test mode, bypasses both reset synchronizers, 0 in func
scan_in     8      in         clk and pclk    chain inputs
scan_out    8      out        clk and pclk    chain outputs
==========  =====  =========  ==============  ========================================================

Each chain holds the flops of one clock and is shifted by that clock.


Burst input protocol
====================

A burst is exactly 156 beats, and the beat with ``rx_last`` = 1 is the last.
Beat n carries sample n of both antennas, and the router may pause between
beats. ``rx_ready`` is registered and backed by a two-entry skid buffer, so
the router never needs to look at it within a cycle. It is 0 while the core is
not ready (see *Resets at the ports*), and at a burst boundary while no sample
half is free. It also drops for about one cycle after each first beat, while
the ingress takes the burst's configuration.

A burst takes its configuration from the staging set in the cycle after its
first beat is accepted: the training code selected by ``rx_tsc``, ENABLE,
IRC_ENABLE, AVG_ENABLE, COV_SHIFT and POWER_SHIFT. A configuration transfer
whose staging copy falls in the acceptance cycle itself is therefore seen by
the burst. A later change of a register or a TSC code does not affect it.

A burst that breaks a framing rule is dropped, counted once in
FRAMING_ERRORS, and produces no output and no statistics update. This holds
whatever ENABLE is, so a malformed burst that arrives with ENABLE = 0 counts
in FRAMING_ERRORS only. A well-framed burst taken with ENABLE = 0 is
discarded and counted in DISCARDED. It needs no sample half, but ``rx_ready``
still waits for a free half at its first beat, as for any burst.

===========  =================================================================  ============================================================================
Error        Seen when                                                          Discarded
===========  =================================================================  ============================================================================
Short        ``rx_last`` on beat n < 155                                        the burst so far, and the next beat starts a new burst
Long         beat 155 without ``rx_last``                                       every further beat up to and including the next beat with ``rx_last``
Carrier      ``rx_carrier`` >= 24 on the first beat                             the whole burst, up to and including its ``rx_last`` beat
Tag change   ``rx_carrier``, ``rx_slot`` or ``rx_tsc`` differs from the first   every beat up to and including the next beat with ``rx_last``, which may be
             beat's                                                             the beat that changed
===========  =================================================================  ============================================================================

BURSTS_IN counts the bursts that were accepted whole and queued for
equalization.


Soft output protocol
====================

Each equalized burst gives 15 beats. Once ``sb_valid`` is 1 it stays 1, with
every output stable, until the beat is taken. The only exception is a core
reset, which clears ``sb_valid`` at once. ``sb_first`` marks beat 0 and
``sb_last`` beat 14. ``sb_carrier``, ``sb_slot``, ``sb_timing`` and ``sb_snr``
are the same on every beat of a burst.

Beat k carries soft bits 8k to 8k + 7 of the 116, with soft bit 8k + m in
``sb_soft[6m+5:6m]``. Beat 14 carries soft bits 112 to 115 in bits 23:0 and
zeros above. Soft bit i is burst bit 3 + i for i below 58 and burst bit
29 + i from 58 on. Each soft bit is six-bit two's complement, and a negative value
means a hard decision of 1. The value rule is given in the specification,
section *Traceback and soft bits*.

A core reset can cut an output burst. The decoder must therefore frame on
``sb_first`` and drop a burst whose ``sb_last`` has not come before the next
``sb_first``. BURSTS_OUT counts the bursts whose ``sb_last`` beat was taken.

The decoder may stall for any length of time. The block then fills up and
holds four whole bursts:

- the burst being output, whose survivor half stays owned until its last beat
  is accepted,
- a finished burst in the other survivor half,
- one burst in each sample half.

After that ``rx_ready`` stays 0 at the next burst boundary, and up to two
beats of the following burst can wait in the skid buffer. Nothing is lost,
and the flow resumes when the decoder takes beats again.


Register port protocol
======================

The port is an APB3 slave with 32-bit data, decoded on ``apb_paddr[11:2]``.
Every access has one wait state. In the first access cycle (``apb_psel`` and
``apb_penable`` both 1) ``apb_pready`` is 0. In the second it is 1, with
``apb_prdata`` and ``apb_pslverr`` valid. A write takes effect at the edge at
which ``apb_pready`` rises. The first access after ``presetn`` rises can take
up to 3 wait states, because the internal reset is still releasing through
its synchronizer.

A write to CTRL, AVERAGING or a TSC register that arrives while a
configuration transfer is in progress is held, with ``apb_pready`` at 0,
until the transfer ends. It then completes as usual. A transfer lasts at most
16 ``pclk`` cycles (derived in the specification, section *Configuration
transfer*). Reads are never held.

An access to an unmapped address and a write to a read-only register complete
with ``apb_pslverr`` = 1 and change nothing. An unmapped read returns 0.


Registers
=========

===============  ==================  ======  ============  =========================================================================================
Offset           Name                Access  Reset         Fields
===============  ==================  ======  ============  =========================================================================================
0x000            ID                  RO      0x48455131    identification ("HEQ1")
0x004            CTRL                RW      0x00000007    [0] ENABLE, [1] IRC_ENABLE, [2] AVG_ENABLE
0x008            AVERAGING           RW      0x00000033    [2:0] COV_SHIFT, [6:4] POWER_SHIFT
0x00C            STATUS              RO      0x00000000    [0] CORE_READY, [1] TRANSFER_BUSY
0x010            BURSTS_IN           RO      0x00000000    [15:0] bursts accepted whole and queued
0x014            BURSTS_OUT          RO      0x00000000    [15:0] bursts whose last beat was taken
0x018            FRAMING_ERRORS      RO      0x00000000    [15:0] bursts dropped by a framing rule
0x01C            DISCARDED           RO      0x00000000    [15:0] bursts discarded with ENABLE = 0
0x020 + 4n       TSCn, n = 0 to 7    RW      see below     [25:0] training code, bit 25 = training bit 0
===============  ==================  ======  ============  =========================================================================================

Unused bits read 0 and ignore writes.

- ENABLE = 0 makes the block discard bursts instead of equalizing them.
- IRC_ENABLE = 0 drops the cross terms of the covariance, which leaves a
  per-antenna noise normalization.
- AVG_ENABLE = 0 makes every burst restart its context's record.
- COV_SHIFT and POWER_SHIFT set the averaging constants 2^-COV_SHIFT and
  2^-POWER_SHIFT.
- CORE_READY is 1 when the core is out of reset, has cleared its statistics
  and has copied a configuration since its last reset. It reads 0 from at most
  3 ``pclk`` cycles after ``rst_n`` asserts, when the register file has seen
  the reset through its synchronizer.
- TRANSFER_BUSY is 1 while a configuration transfer is pending or in
  progress.

The TSC registers reset to the eight GSM training codes.

====  ===========
n     Reset
====  ===========
0     0x00970897
1     0x00B778B7
2     0x010EE90E
3     0x011ED11E
4     0x006B906B
5     0x013AC13A
6     0x029F629F
7     0x03BC4BBC
====  ===========

The counters are 16 bits wide and wrap. They are kept in the core and copied
to the register file without pause, so a read returns a copy at most 1 us
old. A core reset clears them. While the core is in reset the register file
shows their last copy, and they read 0 from the first copy after the reset.


Resets at the ports
===================

The minimum reset lengths are given in the specification, section *Resets*.
Either reset can be asserted alone, in any state and at any time.

=======================================================  ==========  ==========  ================  ============
State                                                    rx_ready    sb_valid    apb_pready        CORE_READY
=======================================================  ==========  ==========  ================  ============
``rst_n`` low                                            0           0           as usual          0
core out of reset, clearing statistics                   0           0           as usual          0
core waiting for its first configuration transfer        0           0           as usual          0
``presetn`` low                                          as usual    as usual    0                 not readable
=======================================================  ==========  ==========  ================  ============

After ``rst_n`` is released the core clears its statistics (256 cycles) and
waits for one full configuration transfer, and ``rx_ready`` rises only after
that. A beat offered in the first cycle after release is therefore not taken.
The first burst after a core reset runs on the register file's values.

After ``presetn`` is released the register file holds its reset values and
sends them to the core in one full transfer. Bursts whose first beat was
accepted before that transfer keep their own configuration.

An access that begins in the first cycle after ``rst_n`` ends behaves like any
other access. An access that begins in the first cycle after ``presetn`` ends
can take up to 3 wait states (see *Register port protocol*) and then
completes on the reset values. In either case a configuration write can also
be held for one transfer, because a full transfer is started after each
reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

 * - Case
   - Outcome
 * - Both ports of a sample macro
   - Cannot meet. The ingress writes only a half that the trellis has finished reading, and the readers read only the other half. ``rx_ready`` falls when no half is free.
 * - Both ports of a survivor macro
   - Cannot meet. The ACS writes one half and traceback reads only the other until its last read.
 * - Statistics read-modify-write
   - The combiner reads, updates and writes one context per burst and finishes before the next burst's read, so bursts of one context update its record in the order they were accepted. The clear after a core reset only writes, and ends before ``rx_ready`` rises.
 * - Sample read port (estimator, combiner, whitener)
   - The sequencer runs the three in turn, and they never read in the same cycle.
 * - Configuration write during a transfer
   - Held until the transfer ends, then completed. A new transfer carries it.
 * - Several configuration writes between transfers
   - Their order is free. The next transfer carries the whole register set.
 * - Staging copy near a first beat
   - A copy in the cycle in which the first beat is accepted is seen by that burst. A copy one cycle later or after is seen only by the next burst.
 * - Decoder stalled
   - The block holds four whole bursts, then ``rx_ready`` stays 0 at the next burst boundary. No beat is lost.
 * - Burst with ENABLE = 0 and no free sample half
   - ``rx_ready`` waits for a free half at the burst boundary, although the burst is not stored.
 * - Framing error in a burst with ENABLE = 0
   - Counted in FRAMING_ERRORS only, not in DISCARDED.
 * - Core reset during a configuration transfer
   - The register file aborts the transfer and completes a held write. The staging set holds reset values until the full transfer that follows the statistics clear.
 * - ``presetn`` during a configuration transfer
   - The core stops copying within 3 ``clk`` cycles, before the register file clears its bus, so the staging set keeps its last complete copy. A full transfer of reset values follows the release.
 * - Core reset during a status transfer
   - The snapshot register is not reset and does not change. The register file restarts the handshake once the core is out of reset.
 * - ``presetn`` during a status transfer
   - The core clears its acknowledge synchronously, and the handshake restarts after the release. The counters read 0 until the first copy arrives.
 * - Beat on ``rx_*`` in the cycle ``rst_n`` asserts
   - It may be lost, since ``rx_ready`` clears at once. The rest of a burst cut by the reset arrives as a short burst and is counted in FRAMING_ERRORS, unless the router is reset with the core.
 * - Beat on ``sb_*`` in the cycle ``rst_n`` asserts
   - The decoder may or may not take it, since ``sb_valid`` clears at once. A burst left without ``sb_last`` is dropped by the decoder at the next ``sb_first``. Neither happens when the decoder is reset with the core.
 * - APB access during ``presetn``
   - ``apb_pready`` stays 0. An access that the master still holds after the release completes with one wait state on the reset values.
 * - APB access during ``rst_n``
   - Completes as usual. A configuration write is not held, because no transfer starts while the core is in reset, and its value goes with the full transfer after the reset.
