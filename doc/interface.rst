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

The reset column of the tables below gives the value of an output while its
reset is asserted. It applies at once, because every reset asserts
asynchronously. An output marked "not reset" holds an undefined value until
it is first written.

Burst input
-----------

==========  =====  =========  =====  ===================================================================
Name        Width  Direction  Clock  Meaning
==========  =====  =========  =====  ===================================================================
rx_valid    1      in         clk    a beat is offered
rx_ready    1      out        clk    the block takes a beat at the next edge, registered, 0 in reset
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
sb_valid    1      out        clk    a beat is offered, 0 in reset
sb_ready    1      in         clk    the decoder takes the beat at the next edge
sb_first    1      out        clk    first beat of a burst (beat 0), 0 in reset
sb_last     1      out        clk    last beat of a burst (beat 14), 0 in reset
sb_soft     48     out        clk    eight six-bit soft bits, not reset
sb_carrier  5      out        clk    carrier of the burst, not reset
sb_slot     3      out        clk    timeslot of the burst, not reset
sb_timing   4      out        clk    timing offset in symbols, two's complement, -4 to +4, not reset
sb_snr      8      out        clk    SNR code, unsigned, 8 codes per factor of two in power, not reset
==========  =====  =========  =====  ===================================================================

``sb_soft`` and the metadata ports are defined only while ``sb_valid`` is 1.
The metadata ports change when traceback of the next burst starts, before its
first beat, and ``sb_soft`` changes after the last beat is taken.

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
apb_prdata   32     out        pclk   read data, 0 in reset
apb_pready   1      out        pclk   the access ends in this cycle, 0 in reset
apb_pslverr  1      out        pclk   the access failed, 0 in reset
===========  =====  =========  =====  ==========================================

All three outputs are reset by ``presetn`` only. ``apb_prdata`` and
``apb_pslverr`` hold their value after an access and are defined only while
``apb_pready`` is 1. ``apb_prdata`` is 0 for a write and for a failed access.

Test
----

==========  =====  =========  ==============  ========================================================
Name        Width  Direction  Clock           Meaning
==========  =====  =========  ==============  ========================================================
scan_en     1      in         clk and pclk    shift enable, also opens every clock gate, 0 in func
scan_mode   1      in         static          test mode, bypasses both reset synchronizers, 0 in func
scan_in     8      in         clk and pclk    chain inputs
scan_out    8      out        clk and pclk    chain outputs, not reset, undefined in func
==========  =====  =========  ==============  ========================================================

Each chain holds the flops of one clock and is shifted by that clock. Chain 0
(``scan_in[0]``, ``scan_out[0]``) holds the ``pclk`` flops, and chains 1 to 7
the ``clk`` flops.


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

A burst is counted when the ingress drops it, which for a short, long or
tag-change burst taken with ENABLE = 1 while no sample half is free comes
after a half frees.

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
its synchronizer. An access that the master holds across the release of
``presetn`` ends at the fifth ``pclk`` edge that samples ``presetn`` high (the
third with ``scan_mode`` = 1).

A write to CTRL, AVERAGING or a TSC register that arrives while a
configuration transfer is in progress is held, with ``apb_pready`` at 0,
until the transfer ends. It then completes as usual. A transfer lasts at most
16 ``pclk`` cycles (derived in the specification, section *Configuration
transfer*). Reads are never held.

An access to an unmapped address and a write to a read-only register complete
with ``apb_pslverr`` = 1 and change nothing. An unmapped read returns 0.


Registers
=========

Every register is 32 bits wide. Bits that no field covers read 0 and ignore
writes. The reset values are those after ``presetn``.

======  ==============  ==============  ======  ======  ==========  ====================================================================
Offset  Register        Field           Bits    Access  Reset       Meaning
======  ==============  ==============  ======  ======  ==========  ====================================================================
0x000   ID              ID              31:0    RO      0x48455131  identification, "HEQ1"
0x004   CTRL            ENABLE          0       RW      1           0 makes the block discard bursts instead of equalizing them
0x004   CTRL            IRC_ENABLE      1       RW      1           0 drops the covariance cross terms from the whitening (per-antenna noise normalization)
0x004   CTRL            AVG_ENABLE      2       RW      1           0 makes every burst restart its context's record
0x008   AVERAGING       COV_SHIFT       2:0     RW      3           covariance averaging constant 2^-COV_SHIFT
0x008   AVERAGING       POWER_SHIFT     6:4     RW      3           power averaging constant 2^-POWER_SHIFT
0x00C   STATUS          CORE_READY      0       RO      0           core out of reset, statistics cleared, configuration copied
0x00C   STATUS          TRANSFER_BUSY   1       RO      1           a configuration transfer is pending or in progress
0x010   BURSTS_IN       COUNT           15:0    RO      0           bursts accepted whole and queued for equalization
0x014   BURSTS_OUT      COUNT           15:0    RO      0           bursts whose ``sb_last`` beat was taken
0x018   FRAMING_ERRORS  COUNT           15:0    RO      0           bursts dropped by a framing rule
0x01C   DISCARDED       COUNT           15:0    RO      0           well-framed bursts discarded with ENABLE = 0
0x020   TSC0 to TSC7    CODE            25:0    RW      see below   training code n at 0x020 + 4n, bit 25 is training bit 0
======  ==============  ==============  ======  ======  ==========  ====================================================================

Whole-register reset values are CTRL 0x00000007, AVERAGING 0x00000033 and
STATUS 0x00000002. STATUS changes to 0x00000001 when the transfer that follows
the reset has ended and the first status copy has arrived. No register has a
side effect on read, and no field is cleared by a read.

- CORE_READY reads 0 from at most 3 ``pclk`` cycles after ``rst_n`` asserts,
  when the register file has seen the reset through its synchronizer. It also
  reads 0 after ``presetn`` until the first status copy arrives, even when the
  core is running.
- TRANSFER_BUSY is 1 from a write to CTRL, AVERAGING or a TSC register, and
  from each reset of either side, until the transfer that carries it has
  ended.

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
to the register file without pause, so a read returns a copy at most 32
``pclk`` cycles (800 ns) old (derived in the specification, section
*Configuration transfer*). A core reset clears them. While the core is in
reset the register file shows their last copy, and they read 0 from the first
copy after the reset. ``presetn`` clears the copy, so they also read 0 until
the first copy after it.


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

The last column names the testbench run that checks the outcome, or says that
no test checks it. Run names are those of the specification, section
*Verification*. "Every run" means an assertion that is active in all eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

 * - Case
   - Outcome
   - Checked by
 * - APB write to CTRL, AVERAGING or a TSC register during a configuration transfer
   - Held with ``apb_pready`` at 0 until the transfer ends, then completed with one more cycle. It takes at most 18 access cycles. The write sets TRANSFER_BUSY again, and the next transfer carries it.
   - registers (writes held by a transfer, at most 18 access cycles)
 * - APB write to a configuration register in the cycle a transfer starts
   - Not held, because the transfer is not yet active. The register and the request change at the same edge, and the core copies the bus at least two ``clk`` cycles later, so it copies the new value. A second transfer follows.
   - not checked as such
 * - Several configuration writes between transfers
   - Each transfer copies the whole register set at one ``clk`` edge. Writes that fall into different transfers can reach the core in different transfers, so software that needs them together for one burst waits for TRANSFER_BUSY = 0 before the burst.
   - config, cases (the bench waits for TRANSFER_BUSY = 0)
 * - Read of STATUS or a counter during a configuration transfer
   - Never held. It completes with one wait state.
   - registers
 * - Read of a counter while the counter changes
   - The read returns the register file's copy as it stood in the cycle before ``apb_pready`` rises, so an increment shows in a later copy and none is lost. Each copy holds all four counters and CORE_READY from one ``clk`` cycle, but two reads can see different copies.
   - framing, reset runs (exact counts 1.1 us after traffic stops); a read during traffic is not checked
 * - Read of a clear-on-read field
   - There is none. Counters are cleared only by ``rst_n``.
   - framing (counts read twice and found cumulative)
 * - Configuration change while a burst is in progress
   - A burst uses the configuration copied into its descriptor in the cycle after its first beat is accepted. A staging copy at the acceptance edge or earlier is seen by the burst, and a later one only by the next burst. Every later stage uses the burst's own copy.
   - config (changes under sustained traffic, written after beat 40 of the burst on the wire); the boundary cycle is not checked
 * - Write to a TSC register that a queued burst selects
   - No effect on a burst whose first beat was accepted before the copy, which holds its own copy of the code.
   - config (codes rewritten while a burst is on the wire)
 * - Decoder stalled while the router keeps offering
   - The block holds four whole bursts, then ``rx_ready`` stays 0 at the next burst boundary. Up to two beats of the next burst can wait in the skid buffer. No beat is lost or repeated, and the flow resumes when ``sb_ready`` returns.
   - backpressure (5,000-cycle stall, at most 4 live bursts measured); the skid-buffer fill is not checked
 * - ``sb_ready`` dropped in mid-burst
   - Each beat is held with every ``sb_*`` output stable until it is taken.
   - every run (assertion), backpressure and reset runs with random ``sb_ready``
 * - Burst with ENABLE = 0 and no free sample half
   - ``rx_ready`` waits for a free half at the burst boundary, although the burst is not stored.
   - not checked
 * - Framing error in a burst with ENABLE = 0
   - Counted in FRAMING_ERRORS only, not in DISCARDED.
   - not checked (the framing run has ENABLE = 1)
 * - Router idle with changing data
   - Data with ``rx_valid`` at 0 is ignored.
   - every run (random data on idle cycles)
 * - Core reset during a configuration transfer
   - The register file sees the core in reset within 3 ``pclk`` cycles, drops the request, releases a held write and marks a transfer as needed. The staging set returns to reset values, and the full transfer after the statistics clear replaces them.
   - reset_core, reset_both (21 points across a transfer)
 * - ``presetn`` during a configuration transfer
   - The core sees the reset within 3 ``clk`` cycles and stops copying before the register file clears its bus and request 3 ``pclk`` cycles after assertion, so the staging set keeps its last complete copy. A full transfer of reset values follows the release.
   - reset_apb, reset_both (21 points across a transfer)
 * - Core reset during a status transfer
   - The snapshot register is not reset, and the reset never loads it or raises the acknowledge. A snapshot loaded at a ``clk`` edge where the reset already clears some counters is never acknowledged, so the register file copies only snapshots loaded before the reset and keeps its last copy while the core is in reset. It restarts the handshake once the core is out of reset, and its first copy after the release reads 0.
   - reset_core (counts checked after each reset); the ``eq_cdc`` unit bench, ``make check-cdc-reset`` (15 resets, with the reset reaching the counters and the acknowledge before the other flops)
 * - ``presetn`` during a status transfer
   - The register file clears its request and its copy. The core drops its acknowledge when it sees the request low, and the handshake restarts after the release.
   - reset_apb (counts checked after each reset)
 * - Beat on ``rx_*`` in the cycle ``rst_n`` asserts
   - It may be lost, since ``rx_ready`` clears at once. The rest of a burst cut by the reset arrives as a short burst and is counted in FRAMING_ERRORS, unless the router is reset with the core.
   - every run (no beat accepted while ``rst_n`` is low); the bench resets the router with the core
 * - Beat on ``sb_*`` in the cycle ``rst_n`` asserts
   - The decoder may or may not take it, since ``sb_valid`` clears at once. A burst left without ``sb_last`` is dropped by the decoder at the next ``sb_first``.
   - reset_core, reset_both (three points in mid-output); the bench resets its decoder with the core
 * - APB access during ``presetn``
   - ``apb_pready`` stays 0. An access that the master still holds after the release completes on the reset values.
   - every run (assertion); a held access is not checked, because the bench aborts it at the reset
 * - APB access in the first ``pclk`` cycle after ``presetn``
   - Completes on the reset values after up to 3 wait states, or is held longer when it is a configuration write that meets the transfer after the reset.
   - reset_apb, reset_both (3 access cycles measured, the bench allows 24)
 * - APB access during ``rst_n``
   - Completes as usual. A configuration write is not held once the register file has seen the reset, because no transfer starts while the core is in reset. Its value goes with the full transfer after the reset.
   - config_held (every register written with ``rst_n`` held)
 * - STATUS read during ``rst_n``
   - CORE_READY reads 0 from at most 3 ``pclk`` cycles after assertion.
   - registers (``scan_mode`` step only, read 4 ``pclk`` cycles into the reset)
 * - Both ports of a sample macro
   - Cannot meet. The ingress writes only a half that the trellis has finished reading, and the readers read only the other half.
   - by construction, see the specification, section *Memories*
 * - Both ports of a survivor macro
   - Cannot meet. The ACS writes one half and traceback reads only the other until its last read.
   - by construction
 * - Statistics read-modify-write
   - The combiner reads, updates and writes one context per burst and finishes before the next burst's read, so bursts of one context update its record in the order they were accepted. The clear after a core reset only writes, and ends before ``rx_ready`` rises.
   - cases (averaging run over repeated contexts)
 * - Sample read port (estimator, combiner, whitener)
   - The sequencer runs the three in turn, and they never read in the same cycle.
   - by construction
