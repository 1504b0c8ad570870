=====================
hull_eq specification
=====================

``hull_eq`` equalizes GSM normal bursts received on two antennas for a
24-carrier base-station receiver. The burst router hands it one burst at a
time, one symbol per beat. For each burst we estimate the timing and a 5-tap
channel per antenna from the midamble, measure the 2x2 residual covariance,
average it for the burst's carrier and timeslot, and whiten both the samples
and the taps with it. An 8-state delayed-decision trellis then runs over the
whole burst, and a traceback turns its decisions and reliabilities into 116
six-bit soft bits, a timing offset and an SNR code for the channel decoder.

The block is one flat level on sky130hd. It runs at 78 MHz (12.82 ns), six
times the 13 MHz system reference, and holds six SRAM macros and 51,058
standard cells after synthesis (section *Cells by unit*). At this size a flat
run is the normal practice, and it spares us abstracts, budgets between levels
and a split of the IR-drop limit.

The bit-exact reference is ``model/eq_model.py``. Where this document gives a
formula, the model computes the same thing, and the RTL must match the model
on every bit. What is seen at the ports and registers is specified in
*hull_eq ports and registers*.


Burst format and signal model
=============================

A burst is 156 beats (n = 0 to 155), and beat n carries sample n of both
antennas. The 148 bits of the normal burst are laid out as follows.

============  ==============================
Bits          Contents
============  ==============================
0 to 2        tail, 0
3 to 59       data
60            stealing flag
61 to 86      training sequence, 26 bits
87            stealing flag
88 to 144     data
145 to 147    tail, 0
============  ==============================

The 116 soft bits are bits 3 to 60 followed by bits 87 to 144. Bit b is sent
as the symbol s = 1 - 2b, so bit 0 is +1.

Because of the differential precoding in GSM, linearized GMSK samples that are
derotated by j^-n carry the data bits themselves as +1/-1 symbols. The
trellis therefore decides data bits directly and no differential decoder
follows it. The ingress derotates each sample before it is written, so the
front end and the trellis both read derotated samples. Negation saturates
(-2048 becomes 2047).

==========  ===========  ===========
n mod 4     I out        Q out
==========  ===========  ===========
0           I            Q
1           Q            -I
2           -I           -Q
3           -Q           I
==========  ===========  ===========

At zero timing offset the first channel tap of bit k lands on sample k + 4.
The offset covers -4 to +4 symbols, so the 5-tap channel window starts at
sample k + w with w = 0 to 8, and the reported offset is w - 4.

The eight training codes are held in registers TSC0 to TSC7. Bit 25 of a
register is training bit 0 (the first transmitted), and burst bit 61 + i is
training bit i. The reset values are the eight GSM codes.


Units
=====

=================================  ==========================  =======  ==========================================================
Unit                               Module                      Clock    Computes
=================================  ==========================  =======  ==========================================================
Ingress                            ``eq_ingress``              clk      skid buffer, framing checks, derotation, sample writes, burst descriptor
Channel estimator                  ``eq_chest``                clk      midamble correlation over 13 lags, window choice, 5 taps per antenna
Interference-rejection combiner    ``eq_irc``                  clk      residual covariance, context averaging, regularization, Cholesky factor, tap whitening, reference table, SNR, statistics clear
Whitener                           ``eq_whiten``               clk      one whitened and scaled sample pair per trellis step
Branch-metric unit                 ``eq_bmu`` x ``BMU_COUNT``  clk      one branch per cycle, for both values of the fifth symbol
Add-compare-select                 ``eq_acs``                  clk      path metrics, decisions, reliabilities, survivor writes
Traceback and soft output          ``eq_traceback``            clk      traceback, soft bits, output buffer, ``sb_*`` stream
Sequencer                          ``eq_seq``                  clk      buffer ownership, phase control, burst descriptors, clock-gate enables, statistics clear start, counters
Register file                      ``eq_apb``                  pclk     APB3 slave, configuration and status registers
Domain crossing                    ``eq_cdc``                  both     configuration transfer to clk, status transfer to pclk
=================================  ==========================  =======  ==========================================================

Macros, clock gates and synchronizers are only instantiated through the
wrappers ``eq_sram_512x32``, ``eq_sram_256x32``, ``eq_clock_gate``,
``eq_sync`` and ``eq_reset_sync``.

``BMU_COUNT`` is a parameter of ``hull_eq`` and takes 4, 8 or 16. A trellis
step has 16 branches (8 states, 2 predecessors each), so a step takes
16 / ``BMU_COUNT`` cycles. We planned on 8 and set it to 4 after the first
full-size synthesis, which gave 51,791 cells at 8 and 41,476 at 4 against the
estimate of about 38,000 (run record *Run 1: first full-size synthesis and the
choice of BMU_COUNT*). A trellis step therefore takes 4 cycles.

Each BMU computes the metric of one branch for both values of the survivor's
fifth symbol. The ACS picks one of the two with the decision that the
predecessor stored in the previous step, so the per-survivor feedback adds
only a 2:1 mux to the loop. The reference values of the 32 five-symbol
patterns per antenna are computed once per burst, so a BMU only subtracts and
squares.


Algorithm
=========

Every shift is an arithmetic shift (rounding toward minus infinity). The one
signed division (``l10``) truncates toward zero. Every other division has
non-negative operands. ``sat(x, b)`` clamps to a b-bit two's-complement
range and ``sat_u(x, b)`` to 0 to 2^b - 1.

Channel estimation
------------------

The estimator correlates the 16 central training bits (training bits 5 to 20,
burst bits 66 to 81) against 13 lags. For antenna a and lag l (0 to 12)::

    tap[a][l] = sat((sum over j = 0..15 of t[j] * y[a][66 + j + l]) >> 4, 12)

where t[j] is the symbol of training bit 5 + j. I and Q are done separately.
The saturation is a guard that legal input never reaches: the derotation's
negation saturates, so at most 8 of 16 consecutive derotated values of a part
can be -2048, the sum stays within -32,760 to +32,760, and the taps within
-2048 to 2047. The energies and every later step use the saturated taps. The lag power p[l] is the sum of I² + Q² of
both antennas, and the window energy E[w] = p[w] + ... + p[w + 4] for
w = 0 to 8 (27 bits).

Windows whose energy lies within 1/8 of the largest form runs of neighbouring
windows, and the window is the last one of the longest run::

    threshold = Emax - (Emax >> 3)
    w = last window of the longest run of windows with E[w] >= threshold

When two runs are equally long, the run with the larger peak energy wins, and
when their peaks are also equal, the earlier run wins. All-zero energies make
one run of nine windows, so w = 8. The taps of the burst are lags w to w + 4,
and the timing offset is w - 4.

We do not take the highest-energy window, because it is ambiguous on channels
with equal taps. The trellis decides each bit three steps after it enters tap
0, and the fifth tap is used only through the survivor's own decision, so
energy at tap 4 does nothing for the decision on its own bit. With two equal
paths one symbol apart, windows L - 3 to L hold the same energy and the
largest is picked by noise. The earliest of them puts one path at tap 4 and
loses about half the energy, about 3 dB. The last window of the run starts at
the first path. It drops a leading path only when that path carries less than
1/8 of the energy (0.58 dB).

The runs are needed because the 13 lags reach shifts at which the training
code's sidelobes are not zero and data bits enter the correlation. A window
that holds only such sidelobes can come within 1/8 of the largest energy.
Every window that contains all the significant paths is within the margin,
and the code has no sidelobe within five lags of a path, so the windows of the
channel form one run. A sidelobe window usually stands apart from it, and the
run rule passes over it where taking the latest window within the margin
would not.

The figures below come from ``python3 model/gen_cases.py --calibrate 2000
--workers 12``, which runs 2,000 random bursts per condition (random code,
offset and profile, fresh contexts, IRC on) through the model. The model's
run rule is compared on the same bursts with the latest window within the
margin and with the first window of the largest energy. A wrong window is one
whose offset differs from the generator's. The bit error rates are taken
against the transmitted bits over all bursts.

========================  ==========  =============  ==============  ========  ===========
Condition                 Wrong, run  Wrong, latest  Wrong, largest  BER, run  BER, latest
========================  ==========  =============  ==============  ========  ===========
noise-free                0.00%       0.25%          45.00%          0.00000   0.00126
SNR 25 dB                 0.05%       0.10%          31.25%          0.00029   0.00054
SNR 15 dB                 0.10%       0.20%          31.15%          0.00056   0.00110
SNR 9 dB                  0.80%       0.90%          31.50%          0.00225   0.00269
SNR 5 dB                  3.85%       4.10%          33.70%          0.01246   0.01363
C/I 10 dB                 0.90%       0.95%          28.90%          0.00102   0.00128
C/I 3 dB                  11.60%      12.25%         34.90%          0.00776   0.01301
C/I 0 dB                  27.10%      27.35%         44.30%          0.03660   0.04483
INR 30 dB                 0.75%       0.90%          29.45%          0.00079   0.00152
INR 40 dB                 0.55%       0.75%          29.80%          0.00028   0.00130
dead antenna, noise-free  0.15%       0.20%          44.75%          0.00079   0.00102
dead antenna              0.30%       0.45%          30.60%          0.00149   0.00225
identical, noise-free     0.20%       0.25%          45.65%          0.00097   0.00121
identical                 0.15%       0.20%          30.40%          0.00050   0.00077
clipped                   0.15%       0.20%          30.15%          0.00073   0.00098
========================  ==========  =============  ==============  ========  ===========

The C/I conditions carry noise at 25 dB SNR. In the INR conditions the
interferer is at C/I 10 dB and 30 or 40 dB above the noise. The dead-antenna
and identical-antenna conditions without a qualifier are at 15 dB SNR, and the
clipped one drives the samples into saturation at 25 dB SNR.

The same run draws 864 noise-free bursts with equal taps at lags 4 and 5
(true window 4, 108 per training code, fixed seeds). The run rule and the
latest window report the true offset on all 864, and the largest energy on
none of them.

The rule still picks a sidelobe window when the channel sits at one end of
the offset range (-4, -3, +3 or +4). The far windows then hold only data
sidelobes, and one of them can exceed the channel's own energy by more than
1/8, or several can form a run longer than the channel's, which is short at
the end of the range. Because 2,000 noise-free bursts show too few of these,
the calibration also runs the window choice alone on 30,000 further bursts
of each noise-free condition.

========================  =========  ==============  ===============
Condition                 Run rule   Latest window   Largest energy
========================  =========  ==============  ===============
noise-free                11         34              13,257
dead antenna, noise-free  46         77              13,183
identical, noise-free     44         87              13,485
========================  =========  ==============  ===============

This leaves 0.04% of noise-free bursts, and 0.15% with one antenna dead or
both identical, decoded close to chance. The model's test of every code, offset
and profile (288 noise-free bursts) holds one of them, training code 0 at
offset -4 on the urban profile, which reports +4. The test allows that burst
and no other. Under interference most wrong
windows lie a few symbols from the true one and still hold the main paths,
for example a single path placed at a later tap or a five-path channel that
loses its first path, so they decode well. At C/I 3 dB, 11.6% of the bursts
take a wrong window, yet the bit error rate is 0.0078, where chance on those
bursts alone would give 0.058.

Residual covariance
-------------------

The residual is measured on the 16 samples n = w + 68 to w + 83, whose five
symbols all lie inside the training sequence for every w::

    e[a](n) = y[a](n) - sum over l = 0..4 of s(n - w - l) * tap[a][l]

The sums over the 16 samples are::

    s00 = sum |e0|²        s11 = sum |e1|²        s10 = sum e1 * conj(e0)

and the measured terms are ``r00 = sat_u(s00 >> 12, 12)``,
``r11 = sat_u(s11 >> 12, 12)`` and ``r10 = sat(s10 >> 12, 12)`` for the real
and imaginary parts. One LSB of r is 256 LSB² of mean residual power.

Context statistics
------------------

A context is carrier x 8 + slot (0 to 191). Its record holds the covariance
average, the power code, the timing and a valid flag. The power code is
``log2q(E[w]) << 3`` (11 bits), where ``log2q(x)`` is 8 x floor(log2 x) plus
the three bits below the leading one (bits below bit 0 count as 0, so
log2q(3) = 12), and 0 for x = 0.

The record restarts from the measured values when it is not valid, when
AVG_ENABLE is 0 in the burst's descriptor, or when the new timing differs from
the stored one by more than one symbol. Otherwise every term moves toward the
measurement with rounding::

    avg(old, new, k) = old + ((new - old + ((1 << k) >> 1)) >> k)
    r   = avg(r_old, r_new, COV_SHIFT)          r00, r11, r10 re and im
    pwr = avg(pwr_old, pwr_new, POWER_SHIFT)

The rounding term is needed. A plain floor shift follows every fall of the
measurement but misses small rises, so the average drifts to the smallest
measurement. In a 40-burst model run at 15 dB SNR the stored r00 sank to 2
against a measured mean of 5.6.

The timing is always replaced and the valid flag set. The record is packed
into one word in each statistics macro.

========  ======  ============================================
Macro     Bits    Field
========  ======  ============================================
u_sta0    11:0    r00, unsigned
u_sta0    23:12   r11, unsigned
u_sta0    31:24   power code bits 7:0
u_sta1    11:0    r10 real, signed
u_sta1    23:12   r10 imaginary, signed
u_sta1    26:24   power code bits 10:8
u_sta1    30:27   timing offset, signed
u_sta1    31      valid
========  ======  ============================================

Regularization and the Cholesky factor
--------------------------------------

With IRC_ENABLE = 0 the factor takes both cross terms as 0, while the record
keeps averaging the measured r10. That leaves a per-antenna noise
normalization. The factor is then::

    delta = max(2, (r00 + r11) >> 7)
    d0    = r00 + delta
    l10   = sat(trunc(r10 * 1024 / d0), 13)                 real and imaginary, Q10
    cross = (r10_re² + r10_im²) // d0
    d1    = max(r11 + delta - cross, delta)
    g0    = isqrt((1 << 30) // d0)                          15 bits
    g1    = isqrt((1 << 30) // d1)                          15 bits

``isqrt`` is the integer square root (floor). Both pivots are at least 2,
so g0 and g1 never exceed 23,170. The loading keeps the whitening finite
in the four degenerate cases: a dead antenna (r11 = 0), identical antennas
(the second pivot is clamped at delta), zero noise (delta = 2) and a strong
interferer (r saturates at 4095 and l10 at 13 bits).

The loading has a price in rejection. Since delta is about
(r00 + r11) / 128 or more, the eigenvalues of the loaded matrix differ by a factor of
at most about 129. The whitening can therefore attenuate the interferer's
direction by no more than about 21 dB relative to the loading. An interferer
30 to 40 dB above the noise is left about 21 dB below its own level rather
than pushed down to the noise. This is an estimate from the formula and has
not been measured. The floor of 2 sets the loading when r00 + r11 is below
256. It is equal to 512 LSB² of residual power per antenna (about 23 LSB rms),
so below that level the loading and not the noise limits the rejection.

Whitening and the reference table
---------------------------------

A pair (y0, y1) is whitened at full precision. Products are complex, and the
shift applies to each part::

    u  = y1 - ((l10 * y0) >> 10)
    z0 = y0 * g0
    z1 = u  * g1

The ten taps are whitened the same way. The table shift is the smallest s for
which ``peak >> s`` is below 256, where peak is the largest of the sums of
\|re\| and of \|im\| over the five whitened taps of each antenna. The taps are
then shifted right by s. For each antenna the table holds eight base entries
(taps 0 to 3 with symbol 0 at +1 and symbols 1 to 3 taken from the index, msb
first, 1 meaning -1) and the shifted tap 4, each as 10-bit real and
imaginary parts. A trellis sample is ``sat(z >> s, 10)`` per part.

Trellis
-------

The state holds the last three bits (x, b1, b2), with x the newest in state
bit 2. A branch from predecessor (b1, b2, b3) with input x has the pattern
(x, b1, b2, b3, f), where f is the decision that the predecessor stored in the
previous step. For x = 0 the reference for antenna a is the base entry at
index (b1, b2, b3), and for x = 1 it is the entry at index ^ 7, negated. Tap 4
is then added for f = 0 and subtracted for f = 1. The branch metric is::

    bm = min(4095, (sum over both antennas of |z - ref|²) >> 4)

Path metrics are 16-bit and wrap. A metric a is less than b when
(a - b) mod 2^16 is at least 2^15. At step 0 state 0 starts at 0 and every
other state at 4096, and every stored decision is 0. Step k (0 to 147) reads
trellis sample w + k. The decision of a state is 1 only when the candidate
through b3 = 1 is strictly less. The reliability is
``min(63, |a - b| >> 6)`` of the two candidates, with the difference taken
as a signed 16-bit value.

Traceback and soft bits
-----------------------

Traceback starts in state 0 at step 147, since the tail bits are 0. At each
step down to step 6 it reads the state's decision d and reliability r, which
belong to bit step - 3, and moves to state ``((state & 3) << 1) | d``. The
soft bit is::

    m    = r >> 1
    soft = m            for d = 0
    soft = -(m + 1)     for d = 1

The sign bit of the six-bit value is the hard decision, so a zero reliability
still gives the hard bit. Bits 3 to 144 are decided, and the 116 soft bits are
taken from them in the order given above.

SNR code
--------

The SNR code is 8 codes per factor of two in power, taken from the averaged
record::

    snr = sat_u((pwr >> 3) - log2q(r00 + r11) - 64, 8)


Memories
========

=====================  ====================================  ==========================================  ================  ================
Instances              Macro                                 Contents                                    Port 0 (write)    Port 1 (read)
=====================  ====================================  ==========================================  ================  ================
u_smp0, u_smp1         sky130_sram_2kbyte_1rw1r_32x512_8     samples of antenna 0 and 1, two bursts      ingress           front end, whitener
u_srv0, u_srv1         sky130_sram_2kbyte_1rw1r_32x512_8     states 0 to 3 and 4 to 7, two bursts        ACS               traceback
u_sta0, u_sta1         sky130_sram_1kbyte_1rw1r_32x256_8     one record word each per context            combiner          combiner
=====================  ====================================  ==========================================  ================  ================

Word formats:

- Sample: address {half, n}, with the half in address bit 8. Bits 11:0 hold I,
  bits 23:12 hold Q and bits 31:24 are 0.
- Survivor: address {half, step}, step 0 to 147. State s sits in bits
  7(s mod 4) + 6 to 7(s mod 4), with the decision in the lowest bit and the
  reliability above it. Bits 31:28 are 0.
- Statistics: address = context, packed as in the table of section
  *Context statistics*.

Each wrapper registers every input, so macro inputs come straight from flops.
Every address and write-mask bit is stored inverted and drives its macro pin
through its own ``sky130_fd_sc_hd__clkinv_8`` (``u_addr0_inv_<bit>``,
``u_addr1_inv_<bit>``, ``u_wmask0_inv_<bit>``), which the flow places at the
pin and keeps. The macro instance is ``u_macro``. Read data leaves the macro
after the falling edge and lands in a capture register in the wrapper with no
logic in front of it. That register runs on its own gated clock
(``u_capture_gate``, an ``eq_clock_gate`` opened two cycles after the read is
presented), so no enable multiplexer sits in the half-period path. This is why
each wrapper has a ``scan_en`` input, which opens the gate in test. A read
presented in cycle t shows its word in cycle t + 3 and holds it until the next
read. A write presented in cycle t is in the
array after cycle t + 2.

The statistics memory is not reset. After a core reset the combiner writes 0
(valid = 0) to all 256 addresses of both macros, one per cycle, before
``rx_ready`` may rise. The first burst of an invalid context loads its record
instead of averaging it.

No cycle reads and writes one address through both ports, since the macro
gives no defined read data in that case. The rule holds by construction:

- The sequencer gives the ingress only a sample half that the trellis has
  finished reading, and the front end and whitener read only the other half.
  Write and read addresses therefore differ in bit 8.
- The ACS writes one survivor half and traceback reads only the other, which
  it owns until its last read.
- The combiner handles one burst at a time. It reads its context, computes,
  and writes the record back before its ``done``, and the next burst's read
  comes at least a trellis time later. The clear after reset only writes.


Cycle schedule
==============

A burst passes three stages, which overlap across bursts:

1. The ingress writes burst n + 1 into the free half of both sample memories.
2. Equalization runs on burst n. The front end (estimator and combiner) reads
   the midamble region, and then the trellis reads 148 samples through the
   whitener and writes one survivor half.
3. Traceback reads the other survivor half of burst n - 1 backwards and
   streams its soft bits.

The sequencer owns the halves. A sample half is freed when the trellis is
done with its burst. A survivor half is freed when the last output beat of
its burst has been accepted, so traceback and the output buffer keep it for
the whole output. Equalization of burst n + 1 starts as soon as burst n's
trellis is done, burst n + 1 is complete in its sample half and a survivor
half is free. The burst interval is therefore the equalization time, front end
plus trellis.

Front end
---------

The front end has a budget of 900 cycles from the estimator's start to the
combiner's ``done``. The counts below are read from the RTL, with the
estimator's start pulse as cycle 0.

=====================================================================  ======
Estimator step (``eq_chest``)                                          Cycles
=====================================================================  ======
start to the first sample read                                         2
correlation, 13 lags x 16 reads                                        208
read latency and the last sum                                          3
lag power, 4 squares through the shared multiplier                     8
window energies                                                        2
window choice, a second pass over the nine stored energies             10
restart, then 5 lags x 16 reads for the taps                           82
read latency, last tap and ``done``                                    4
Total                                                                  319
=====================================================================  ======

=====================================================================  ======
Combiner step (``eq_irc``)                                             Cycles
=====================================================================  ======
start and capture of the burst parameters                              1
residual covariance, 16 samples at 8 cycles each and the drain         140
saturation, record update and write, regularization                    3
cross-term products and the five divisions                             145
wait for the last square root                                          1
whitened taps, pass that finds the peak                                49
table shift and noise log                                              1
whitened taps, truncating pass                                         49
branch table, 32 entries                                               32
SNR and ``done``                                                       1
Total                                                                  422
=====================================================================  ======

The divisions are 24, 31, 31, 22 and 22 bits long. Each forms one bit per
cycle and takes 2 more cycles, and the first starts in the last product cycle.
The two square roots run while the next division proceeds.

The front end takes 319 + 422 = 741 cycles, or 742 with the hand-off register
between the two units, which leaves 158 cycles of the 900. The front-end unit
bench (``tb/unit/front/run.sh``, 600 bursts) measured 319 cycles for the
estimator and 741 for the front end at commit e495e20.

Trellis and burst interval
--------------------------

The trellis takes 148 steps of 16 / ``BMU_COUNT`` cycles, plus at most 40
cycles for the sample read latency, the whitener and BMU pipelines and the
last survivor write. That is 148 x 16 / ``BMU_COUNT`` + 40 cycles. At commit
38f6212 the RTL took 148 x 16 / ``BMU_COUNT`` + 19 (611 cycles at 4). Commit
6b49866 shared the whitener's multipliers for area, at + 26 at 4; the
burst intervals below are measured on the frozen RTL.

The requirement is one burst every 1,600 cycles, sustained. Twenty-four
carriers need one burst every 1,875 cycles (a 4.615 ms frame is 360,000
cycles at 78 MHz, divided among 24 x 8 = 192 bursts).

The testbench measures the interval in its workload run as the mean distance
between consecutive ``sb_last`` beats in steady state, with the router always
valid and the decoder always ready, and prints
``FIGURE burst_interval_cycles N``. The goal is at most 1,600. The measured
figures are from testbench run workload, at 8 and 16
through ``scripts/bench/throughput.sh``, which builds the testbench with the
other parameter value.

=========  ===============  =================  ===============  ========  ==============  ==============
BMU_COUNT  Cycles per step  Trellis, bound     Interval, bound  Measured  Margin, 1,600   Margin, 1,875
=========  ===============  =================  ===============  ========  ==============  ==============
4          4                632                1,532            1,363     237             512
8          2                336                1,236            1,053     547             822
16         1                188                1,088            902       698             973
=========  ===============  =================  ===============  ========  ==============  ==============

The row at 4 is measured at commit e495e20 (release 1.2), whose window
choice adds ten cycles to the front end. The rows at 8 and 16 are release
1.1's measurements and were not run again. The bounds use the front end's
budget of 900 cycles. Traceback and the 15
output beats take at most 400 cycles with the decoder ready, well inside any
interval.


Burst descriptors
=================

Every configuration field that a later stage needs is copied into the burst's
own descriptor: the training code selected by ``rx_tsc``, ENABLE, IRC_ENABLE,
AVG_ENABLE, COV_SHIFT and POWER_SHIFT. The ingress takes them from the staging
set in the cycle after the burst's first beat is accepted, because the code is
selected from the registered ``rx_tsc`` so that no input port drives the code
multiplexer. A staging copy made in the acceptance cycle itself is therefore
seen by the burst, and a later one is not. Every stage uses its own burst's
copy, so a configuration change never reaches a burst that has already
started.

With the decoder stalled the block holds four whole bursts:

- one in the output buffer, whose survivor half stays owned until its last
  beat is accepted,
- one finished in the other survivor half,
- one in each sample half.

``rx_ready`` then stays low at the next burst boundary. The first beat of a
fifth burst, and at most one more beat, can still wait in the skid buffer.
The testbench's backpressure run stalls the decoder for 5,000 cycles and
counts at most 4 live bursts (testbench run backpressure at commit 38f6212).

A descriptor is kept for each place that can hold a burst.

==============================  ==============================  ==================================================================
Place                           Kept in                         Fields
==============================  ==============================  ==================================================================
each sample half (2)            ``eq_seq``                      carrier, slot, training code, IRC_ENABLE, AVG_ENABLE, COV_SHIFT, POWER_SHIFT
each survivor half (2)          ``eq_seq``                      carrier, slot, timing and SNR code, written when the combiner is done
output buffer                   ``eq_traceback``                carrier, slot, timing and SNR code in the ``sb_*`` metadata registers, loaded at the traceback start
first beat in the skid buffer   ``eq_ingress``                  training code and the CTRL and AVERAGING fields
==============================  ==============================  ==================================================================

A burst whose copy has ENABLE = 0 is not written to the sample memories and
gets no sample-half descriptor.


Clocks and modes
================

=======  ==================  =======  ================================================
Clock    func                shift    Domain
=======  ==================  =======  ================================================
clk      12.82 ns (78 MHz)   50 ns    every unit but the register file
pclk     25.0 ns (40 MHz)    50 ns    ``eq_apb`` and the APB side of ``eq_cdc``
=======  ==================  =======  ================================================

The two clocks are asynchronous. In mode ``func`` both run as above with
``scan_en`` = 0 and ``scan_mode`` = 0. In mode ``shift`` both clock ports
carry the 20 MHz scan clock (50 ns), ``scan_mode`` = 1, and ``scan_en`` is
left free so that shift and capture paths are both timed.

Every flop is a scan flop. There are eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, one for the ``pclk`` flops and seven balanced ones for
``clk``. A chain never mixes clocks, so no lockup latch is needed, which
matters because the cell list removes every latch but the clock gate.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` behind ``eq_clock_gate``, with
the test enable on ``scan_en``. The sequencer gates four groups: the
estimator, the combiner, the trellis (whitener, BMU array and ACS) and
traceback. Each enable is registered and is high from the cycle of the
group's start pulse for as long as the group is busy. Each SRAM wrapper also
gates the clock of its read-capture register (section *Memories*).


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
asserts asynchronously and releases through an ``eq_reset_sync`` in its own
clock. With ``scan_mode`` = 1 the synchronizers are bypassed and the port
drives the reset. Flops reset asynchronously to 0 or 1, or have no reset when
they are always written before use.

========  ==========================================  ====================================================================
Reset     Minimum low time, both clocks running       Reason
========  ==========================================  ====================================================================
rst_n     8 clk cycles and 4 pclk cycles              The register file needs 3 pclk cycles to see the level through its synchronizer and one more to clear its handshake flops. 8 clk cycles (102.6 ns) cover the clk-side synchronizers twice over and exceed 4 pclk cycles (100 ns) at the func frequencies.
presetn   6 pclk cycles                               The delayed clear of the configuration bus comes 3 pclk cycles after assertion and acts in the next one. The core blocks its staging copy within 3 clk cycles (38.5 ns), well before that. Two cycles are margin.
========  ==========================================  ====================================================================

Each reset is also brought into the other domain as a level through an
``eq_sync``, so that no flop of the running domain changes asynchronously
beside running logic.

``rst_n`` alone clears the buffers, descriptors, counters and the staging set
(to reset values). Bursts in flight are lost, and an output burst can be cut.
After release the combiner clears the statistics (256 cycles). The register
file, which kept its values, sees the core ready through its synchronizer and
sends one full transfer. ``rx_ready`` rises only after that transfer has been
copied, so the first burst after a core reset runs on the register file's
values.

``rx_ready`` rises at an exact edge after the release. We number the ``clk``
rising edges from the first one that samples ``rst_n`` high (edge 1).

=====================================  ========================================
Step                                   Edge
=====================================  ========================================
``eq_reset_sync`` releases the core    clk edge 2
clear writes its first word            clk edge 4
statistics marked cleared              clk edge 261
register file sees the core ready      second pclk edge after clk edge 261
register file raises the request       third pclk edge after clk edge 261
core copies the configuration          third clk edge after the request
``rx_ready`` registered high           fifth clk edge after the request
``rx_ready`` first sampled high        sixth clk edge after the request
=====================================  ========================================

An edge of the other clock at the same instant counts as earlier, because the
flops behind it sample the value from before that instant. The number of
``clk`` edges between edge 261 and the request depends on the phase of
``pclk``, so ``rx_ready`` is first sampled high at ``clk`` edge 270, 271 or
272 at the func frequencies. With ``scan_mode`` = 1 the synchronizer is
bypassed and every ``clk`` edge number is two lower. The ``pclk`` edges count
only while the register file is out of reset, which it is from the third
``pclk`` edge that samples ``presetn`` high.

``presetn`` alone returns the register file to its reset values, while the
core keeps running on its staging set. In the core the synchronized level
blocks staging copies and clears the request synchronizer and the acknowledge
synchronously. The register file clears its configuration registers and its
request 3 ``pclk`` cycles after assertion, through a short shift chain of
``presetn``, so the core has already blocked the copy when the bus changes.
After release the register file sends one full transfer of its reset values.
Bursts accepted before that transfer keep their descriptors.


Configuration transfer
======================

The configuration (CTRL 3 bits, AVERAGING 6 bits, TSC0 to TSC7 208 bits)
crosses from ``pclk`` to ``clk`` as one qualified four-phase handshake that
never waits on the burst flow:

1. The register file holds the bus stable and raises ``config_request``.
2. The core sees the request through an ``eq_sync``, and at the next edge it
   copies the bus into its staging set and raises ``config_ack``.
3. The register file sees the acknowledge and drops the request.
4. The core sees the request fall and drops the acknowledge.
5. The register file sees the acknowledge low and is idle.

The bus stays stable from step 1 until step 5. A transfer starts when one is
needed (after any write to CTRL, AVERAGING or a TSC register, and once after
each reset of either side), the handshake is idle and the core reports its
statistics cleared. No transfer starts while the core is in reset, so an APB
write never waits on the core's reset. When the register file sees the core in reset it aborts the transfer, which
releases a held write, and marks a full transfer as needed.

The bound on a transfer follows from the worst case of each step.

======================================================  ============
Step                                                    Worst case
======================================================  ============
request seen in the core                                3 clk
copy and acknowledge                                    1 clk
acknowledge seen in the register file                   3 pclk
request dropped                                         1 pclk
request low seen in the core                            3 clk
acknowledge dropped                                     1 clk
acknowledge low seen, idle                              3 pclk
Total                                                   8 clk + 7 pclk = 277.6 ns (11.1 pclk)
======================================================  ============

We set the bound at 16 ``pclk`` cycles (400 ns), which leaves about five
cycles for the start decision and for the held write to complete. An APB
write to a configuration register therefore waits at most one transfer.

Status (the four counters and CORE_READY) crosses the other way with the same
handshake, repeated without pause. The core loads a snapshot register at the
``clk`` edge after it sees the request, and raises ``status_ack`` at the next
edge; the register file copies the snapshot when it sees the acknowledge. A
round takes at most 9 ``clk`` + 7 ``pclk`` cycles (290.4 ns), one ``clk``
cycle more than a configuration transfer. The snapshot register has no reset
and is only loaded by the handshake, so a core reset never changes it while
the register file copies it. A core reset alone also never loads the snapshot
or raises the acknowledge, wherever its tree reaches first:

- The load enable is the synchronized request while its copy one edge late is
  still low. That copy has no reset, so a reset can only lower the enable.
- The acknowledge, which a core reset holds at 0, follows the load by one
  ``clk`` edge. A reset that reaches any counter before a load edge reaches the
  acknowledge long before the next edge, since the reset tree's skew is far
  below a ``clk`` cycle, so a snapshot loaded while the reset clears the
  counters is never acknowledged, and the register file never copies it. It
  copies only snapshots loaded before the reset, keeps its last copy while the
  core is in reset, and copies the cleared counters after the release.

A change waits at most one round for the next snapshot and one more for the
copy, so a counter read is at most 32 ``pclk`` cycles (800 ns) old, inside
the 1 us that the register map promises.

Every crossing path is bounded by ``set_max_delay`` of 10 ns.


Floorplan
=========

Utilization is the area of standard cells, tap cells and macros over the core
area, as the flow's ``CORE_UTILIZATION`` and the sign-off figure count it. It
is 45% after global placement at RTL freeze. The outline follows:

- Macros: four 683.1 x 416.54 um and two 479.78 x 397.5 um, 1.52 mm².
- Standard cells: about 0.50 mm². The requirements estimated about 38,000
  cells, and synthesis gives 51,058 cells in 0.499 mm² (section *Cells by
  unit*). The area holds because the extra cells are small ones.
- Core: (0.50 + 1.52) / 0.45 = 4.49 mm². At 1.5:1 with the west edge long this
  is about 1,730 um wide and 2,595 um tall.
- Die: about 1,760 x 2,640 um with the core margin.

The die was an estimate until RTL freeze, when it was recomputed from the
measured cell area (see *RTL freeze* below). From release 1.1 on the outline
is held: the flow sets the core to 1768.24 um wide (die 1795.84 x
2693.76 um) whatever the netlist's cell area, so that the pins and pin order
stay where the chip has them. The release 1.2 RTL has 553,447 um² of cells
with scan, 45.1% utilization in that core.

Cells by unit
-------------

The requirements put the block at about 38,000 standard cells, and the plan
carried that figure until the first synthesis. On the RTL of release 1.2 the
flow's synthesis at ``BMU_COUNT`` = 4 gives 52,400 standard cells in
511,621 um², before scan, clock tree and repair (51,058 cells in 498,695 um²
on the frozen RTL of release 1.1). The flow's own report also counts the six
macros. The specification's limit is 76,000 cells.

The window-rule change of release 1.2 grows the estimator by 1,224 cells and
311 registers. ABC maps the whole block at once, so the other units come out
within 3% of their release 1.1 counts (their parts within 8%), by mapping
alone. The layout keeps
release 1.1's cells outside the changed logic (see the integration notes),
and the notes below give release 1.1's figures.

The table is generated by ``scripts/size/unit_cells.py``, which writes it to
``scripts/size/unit_cells.rst``, and is copied here. The script runs copies of
``flow/synth.tcl`` under ``build/size``, so the mapping is the flow's own, and
counts the flat netlist by unit:

- a register, macro or clock gate belongs to the instance in its name,
- a combinational cell belongs to the unit whose registers or output nets it
  feeds, and logic that feeds several units is counted at the top level,
- the rows therefore add up to the netlist, with nothing left out or counted
  twice.

A register is named after the net it drives. The array's 40-bit sample
register drives a net named inside BMU 0, so it is counted there.

The column "area mapping" is the same run with ABC's default script in place
of the delay script. The column "units kept" keeps every unit and arithmetic
block as its own module through mapping. ABC then maps each module for its
own critical path rather than the whole block's, so every unit comes out
larger (67,715 cells in all). We show it only for that reason and do not use
it as the count.

===============================  ====================================  ======  ==========  ==========  ===================  =================
Unit                             Instance                              Cells   Area (um²)  Flip-flops  Cells, area mapping  Cells, units kept
===============================  ====================================  ======  ==========  ==========  ===================  =================
Ingress                          ``u_ingress``                         945     11,012      181         908                  1,559
Channel estimator                ``u_chest``                           5,483   59,109      1,081       4,364                7,632
                                 of which ``u_square``                 635     6,153       53          567                  1,628
Interference-rejection combiner  ``u_irc``                             14,493  134,619     1,472       9,622                15,527
                                 of which ``u_divider``                163     1,897       32          128                  440
                                 of which ``u_multiplier``             1,804   16,964      89          1,590                2,962
                                 of which ``u_sqrt``                   302     3,581       60          247                  953
Whitener                         ``u_whiten``                          4,812   46,557      541         3,712                7,328
                                 of which ``g_cross[0].u_multiplier``  953     9,161       68          863                  1,788
                                 of which ``g_gain[0].u_multiplier``   1,508   14,284      87          1,354                2,962
Branch-metric array              ``u_bmu_array``                       18,273  153,854     916         12,189               24,064
                                 of which ``g_unit[0].u_bmu``          4,374   37,081      232         2,915                5,971
                                 of which ``g_unit[1].u_bmu``          4,192   35,097      192         2,812                5,971
                                 of which ``g_unit[2].u_bmu``          4,277   35,594      192         2,818                5,971
                                 of which ``g_unit[3].u_bmu``          4,212   35,321      192         2,793                5,971
Add-compare-select               ``u_acs``                             2,142   22,459      346         1,452                3,063
Traceback and soft output        ``u_traceback``                       2,658   34,691      796         2,406                4,988
Sequencer                        ``u_seq``                             678     8,876       201         516                  824
Register file                    ``u_apb``                             1,245   13,639      290         995                  1,514
Domain crossing                  ``u_cdc``                             674     11,642      317         633                  1,449
SRAM wrappers                    6 instances                           778     13,448      504         778                  810
Group clock gates                4 instances                           4       80          0           4                    4
Reset synchronizers              2 instances                           6       128         4           6                    14
Top level and shared by units                                          209     1,506       0           142                  37
Total                                                                  52,400  511,621     6,649       37,727               68,813
===============================  ====================================  ======  ==========  ==========  ===================  =================

The estimate and the design differ in these places:

- Delay mapping. The flow maps for delay at ss to close 12.82 ns, and this
  costs 14,181 cells (38%) and 67,000 um² (15%) over ABC's area mapping of the
  same RTL. Most of it lands in the BMU array (6,018 cells), the combiner
  (4,613), the whitener (1,092), the estimator (891) and the ACS (753). Mapped
  for area the block would have 36,877 cells, close to the estimate, but run 2
  records that area-mapped adders missed setup by 4.9 ns.
- BMU array. At 18,261 cells it is 36% of the block. Each BMU takes about
  4,250 cells. It squares and sums the four distances for both values of the
  fifth symbol in two 20-row carry-save trees. The array grows with
  ``BMU_COUNT`` (51,791 cells in all at 8, run 1).
- Multipliers. The four shared multipliers (estimator squarer, combiner, and
  the whitener's gain and cross products) take 4,877 cells, and the divider
  and square root another 484.
- Combiner. Besides its arithmetic blocks it holds 12,066 cells of its own:
  the averaging, regularization and tap-whitening datapaths and 1,291
  registers. 1,054 of its cells are mux2.
- Traceback. 696 of its 796 registers are the soft-bit buffer (116 x 6 bits).
- SRAM wrappers. Of their 778 cells, 504 are the registers on every macro
  input and read port, 128 are the pin inverters and six are the capture
  clock gates.
- Scan. The counts are taken before scan insertion. Scan replaces each of the
  6,338 flip-flops in place, so the count does not change, but the area grows
  by about 39,900 um² (8%) by the Liberty areas of the scan flops.

The area estimate of 0.50 mm² holds, because the cells that the delay mapping
adds are small ones (9.8 um² per cell on average). The core and die below are
therefore set by the area and not by the count.

RTL freeze
----------

The RTL is frozen at commit fe64e54. After it, an RTL change needs a reason
from a report, a review or a failing test.

One change has been made since, in release 1.2 (commit e495e20): the
channel estimator's window choice (``eq_chest``, its energy store and window
choice). The latest
window within 1/8 of the largest energy picked a window of training-code
sidelobes on 0.25% of noise-free model bursts, 12.25% at C/I 3 dB and 27.35% at
C/I 0 dB, and the decisions of such a burst are close to chance. The run rule
of *Channel estimation* removes those picks on noise-free bursts and lowers the
error rate in every condition of the calibration. The nine window energies
are kept during the search, and a second pass of nine cycles chooses the
window, so the estimator takes ten more cycles and the burst interval grows
from 1,353 to 1,363 cycles. The change adds 311 registers, and no other unit
changes. It is made as a functional ECO on the release 1.1 layout (see the
integration notes). The figures at freeze come from
the flow's placement at ``BMU_COUNT`` = 4 (run 2). The RTL changed between
that run and the freeze only in form, to let Icarus compile it, and the unit
benches and the testbench gave the same results before and after.

=====================================  ==============================
Figure                                 Value at freeze
=====================================  ==============================
cells after synthesis, run 2           51,284 with the six macros (0.496 mm²)
standard cells, frozen RTL             51,058 (0.499 mm²)
cell area after placement              545,984 um² (taps 51,977 um²)
macro area                             1,519,579 um²
utilization after placement            45.0%
core                                   1767.3 x 2662.9 um (4.706 mm²)
die, 1.5:1, west edge long             1794.9 x 2692.4 um
cell density outside the macros        16.8%
=====================================  ==============================

The cell area after placement came out larger than the 0.50 mm² assumed
above, because the first estimate left out the 51,977 um² of tap cells.
Synthesis alone gives 0.499 mm². The die is therefore about 2% wider and
taller than the first estimate. The strip east of
the macro rows is 1767.3 - (150 + 683.1 + 60 + 683.1) = about 191 um.

We read 45% this way on purpose. Read as cell density in the area that the
macros leave, it would give a core of 2.63 mm² (1,324 x 1,986 um) in which the
macros take 58%. Two 2 KB macros side by side with a channel need 1,426 um
and do not fit across it, and one column of all six needs 2,761 um and does
not fit along it. Every arrangement that remains splits the logic into
fragments away from the west pins. The utilization script states the
definition and reports both figures.

::

     north edge (west half): clk rst_n pclk presetn apb_* scan_*
   +---------------------------------------------------------------+
   | register file, CDC, sequencer, traceback, soft output         |
   |       +-----------------+ 60 +-----------------+              |
   | sb_*  |     u_srv0      |    |     u_srv1      |  din0 south  |
   |       +-----------------+    +-----------------+              |
   |   front end, whitener, reference table, BMU array, ACS        |
   |       +-----------------+    +-----------------+              |
   | rx_*  |     u_smp0      |    |     u_smp1      |  dout1 north |
   |       +-----------------+    +-----------------+              |
   |       ingress               +--------+ 60 +--------+          |
   |                             | u_sta0 |    | u_sta1 |          |
   |                             +--------+    +--------+          |
   |                                 60 um to the boundary         |
   +---------------------------------------------------------------+
     west edge: rx_* south half, sb_* north half

Every macro is placed in R0. In R0 port 0's data and mask pins are on the
south edge and its address and controls on the west edge. Port 1's read data
and clock are on the north edge, most of its address and its chip select on
the east edge, and two to four address bits on the south edge. The floorplan
script writes these edges beside the placement that serves them.

- The sample pair sits below the trellis band with its read data facing up
  into it, and the survivor pair above it with its write data facing down.
  Samples flow up through the BMU array into the survivor memories and on to
  traceback without crossing the pin fan-in.
- The west strip beside the macro rows is about 150 um wide and holds the
  port registers. The rows then leave 1,730 - (150 + 683.1 + 60 + 683.1) =
  154 um east of them for the east-edge pins of ``u_smp1`` and ``u_srv1``. A
  larger cell area only widens the core and this gap. We require at least
  60 um.
- Channels between macros are at least 60 um wide and carry soft blockages, so
  that the placer does not fill them. Every macro edge with pins faces logic
  or a channel.
- Each SRAM's top edge, where its ``dout1`` pins lie on met4, stands on a line
  of the global route's 6.9 um grid. With the edge 0.8 um above such a line,
  the global route took those pins into the grid row that the macro enters,
  where some of them found no capacity, and four of five layouts stopped in
  the global route stage (run record *Run 24 and the probes of the tree stage
  and the global route*).
- The statistics pair has port 0's data and mask, ``clk0`` and part of
  ``addr1`` on its south edge, so it stands at least 60 um off the south
  boundary, with a channel on both sides.
- Vertically the rows take 397.5 + 2 x 416.54 = 1,231 um. With the south
  offset and one channel that leaves about 1,244 um of the core height for the
  trellis band and the north band.

Pins:

- West edge, the long edge facing the router: the 134 pins of ``rx_*`` and
  ``sb_*``, with ``rx_*`` in the southern half next to the ingress and
  ``sb_*`` in the northern half next to the output. From south to north they
  follow the port order of ``hull_eq`` (``rx_valid``, ``rx_ready``,
  ``rx_last``, ``rx_i0``, ``rx_q0``, ``rx_i1``, ``rx_q1``, ``rx_carrier``,
  ``rx_slot``, ``rx_tsc``, then ``sb_valid``, ``sb_ready``, ``sb_first``,
  ``sb_last``, ``sb_soft``, ``sb_carrier``, ``sb_slot``, ``sb_timing``,
  ``sb_snr``), each bus from bit 0 upward. This is the router's pin order. It
  is written once in the committed pin-order file, which the flow reads and
  the pin check holds the final layout to.
- North edge, west half: the 103 pins of clocks, resets, ``apb_*`` and
  ``scan_*``, in port order from west to east.

Signals route on met1 to met4, clock nets on met3 and met4. The power grid
uses met1 rails and met4 and met5 straps,
with met5 over the macros joined to their met4 rings. The block's
power pins are on met5. Static IR drop is at most 3% per rail, with 5 mW per
macro (an estimate).

Antenna ratios are held to the technology LEF's side-area limits, per layer
and with a driver or diode counted only through the layers up to the one
checked. The router's checker reads the LEF views only, so the flow gives it
what the GDS has: each SRAM input pin gets a gate area of 0.06 um² (the kit's
SRAM LEFs state none), and the diode's pin loses the gate area that the
kit's cell LEF gives it, since a diode has no gate. One diode raises a
layer's limit by about 170, and the router's jumpers climb two layers, which
met3 and met4 cannot under the met4 ceiling. A met3 or met4 gate that 11
diodes would not protect therefore gets a buffer (``buf_6`` to ``buf_16``) at
its pin in the global route stage, and diodes cover the rest. The own check
``scripts/antenna/gds_antenna.py`` measures the ratios on the final GDS, with
the cells' and SRAMs' own layout.


Spare cells
===========

The block carries 76 groups of spare cells spread over the standard-cell
area, so that a later fix can be made as a metal-only change. The ``spares``
stage of the flow places them after the taps and before scan insertion
(``flow/spares.tcl``).

We divide the core into 9 columns and 14 lines of 196.5 x 190.4 um, which is
the coarsest division with a pitch of at most 200 um. A group goes to the
centre of each grid cell that lies on a row and outside the channel
blockages. Rows are cut 5 um around every macro, so no group stands over a
macro or in its halo. Of the 126 centres, 50 fall on a macro, a halo or a
channel, and 76 groups remain. Each cell of a group takes the nearest free
sites to its centre.

Every group holds the cells below, at drives that carry a few hundred
micrometres of wire:

==========  ===============================  ==========
Cell        Master                           Area (um²)
==========  ===============================  ==========
tie         ``sky130_fd_sc_hd__conb_1``      3.75
NAND2       ``sky130_fd_sc_hd__nand2_4``     11.26
NOR2        ``sky130_fd_sc_hd__nor2_4``      11.26
inverter    ``sky130_fd_sc_hd__inv_4``       6.26
2:1 mux     ``sky130_fd_sc_hd__mux2_4``      15.01
AOI         ``sky130_fd_sc_hd__a21oi_4``     16.27
OAI         ``sky130_fd_sc_hd__o21ai_4``     16.27
buffer      ``sky130_fd_sc_hd__buf_8``       15.01
scan flop   ``sky130_fd_sc_hd__sdfxtp_4``    30.03
group                                        125.12
==========  ===============================  ==========

The 76 groups add 684 cells and 9,509 um². On the placed layout that is
1.25% of the 54,782 standard cells and 1.6% of their 582,923 um² (taps not
counted). Instances are named ``spare_<line>_<column>_<cell>``, with lines
counted from the south and columns from the west (``spare_04_00_mux2``).

- Every input of a group, the flop's D included, is tied to the LO output of
  the group's own tie cell. The HI output and every cell output are left
  open.
- The tie and the combinational cells are fixed in place and marked
  dont_touch, so that no repair resizes, buffers or removes them.
- The flop is fixed in place but not dont_touch, because the tree builder
  cannot move a dont_touch register onto a leaf (ODB-0370).

Every flop of the block is a scan flop, and the spare flop is no exception.
It is created as a ``dfxtp_4``, and the scan stage swaps in its scan twin and
joins SCE to ``scan_en`` as for any other flop. Its clock pin is on ``clk``,
and the tree stage takes it off the branches, which it would stretch across
the die, and hangs it on the nearest ``clk`` leaf once the tree is built. The stitcher takes the spare flops into the ``clk`` chains in
placement order and counts them in the balance, which gives ``clk`` chains
of 908 and 909 flops (6,725 in all with the 366 ``pclk`` flops of chain 0).

Metal-only change
-----------------

A change that uses spares is made on the final database. Only the routing
masks change (mcon, met1 to met4 and the vias between them). The wells,
diffusion, poly, implants, licon and li1 stay as they are, as do met5 and
the place of every cell.

- An input is freed by cutting the tie's wire to that pin and routing the
  new net to it. The other pins of the group stay tied.
- An input that must sit high (the second input of a NAND2 used as an
  inverter, for example) is moved from LO to the group's HI output.
- The spare's output is routed to its new loads.
- A spare flop keeps its Q connected to the next flop's scan input, so its
  chain stays whole and the flop stays scanned. Only its D is freed and its
  Q gets new loads.

``scripts/spares/list_spares.py`` lists every spare from the final DEF with
its master, place, whether it is open or used, and the chain of each flop,
and gives the standard-cell area with and without the spares. It fails when
it finds no spare, a component line it cannot read, or a spare flop outside
the ``clk`` chains of ``scan_chains.txt``.


Clocking
========

``clk`` has about 6,300 sinks over the whole die, from the register file in
the north band to the statistics SRAMs 60 um off the south edge, behind four
group clock gates and six capture gates. A tree built from the sinks'
centroid puts the SRAM pins and the gates on one sparse macro tree and then
delays the register tree to match it. In the first routed runs that gave
5.6 ns of mean insertion at ss, a 1.4 mm unbuffered net from the pin, and
port registers up to 1.57 ns from the mean. We build the tree as a plan
instead (``flow/cts.tcl``).

- Bands. Met1 to met4 do not cross an SRAM, so a clock net with pins on both
  sides of a macro row is routed round it, up to three times its pins' span.
  The middles of the three macro rows (278, 890 and 1,994 um) cut the die
  into four bands, and no branch, region or leaf cluster spans two of them.
  In run 14 the wrapper branches' roots stood inside their own macros, and
  their trees straddled them with nets of 1.2 to 1.8 mm at 0.5 to 0.67 ns
  of slew at ss.
- Trunk. A ``clkbuf_16`` stands at the north pin and more follow every
  600 um down the channel between the survivor SRAMs to the centre of the
  branch roots. At ss a ``clkbuf_16`` gives about 0.3 ns of edge at the end
  of 600 um of met3 or met4. From the trunk's end a spur of the same buffers
  runs through the sample row's channel to a hub in the band below it, and
  through the gap between the statistics SRAMs to a hub in the strip below
  them, so the southern feeds share one wire through each channel. With a
  feed of its own through the sample channel each, four of them lost the
  double-width rule in the global route.
- Branches. The free registers of each SRAM wrapper, and the remaining free
  registers north and south of the die's middle, form one branch in each
  band. A branch of fewer than 100 registers that spans more than 1,000 um
  is halved, because the builder leaves the long nets of such a sparse tree
  unbuffered. Each group clock gate keeps its registers, which get a
  ``clkbuf_4`` region root in each band behind the gate. The builder builds
  each branch and region alone from its root (``-clk_nets``), which keeps its
  levels local, and its buffers that land on a macro are moved to the
  macro's nearest side before legalization. A root is a ``clkbuf_4``,
  because the builder skips a net driven by one of its own buffer sizes.
- Feeds. Each branch root and gate is fed by ``clkbuf_16`` stages at most
  600 um apart along a path clear of the macros (an L, or a detour through
  the channels and open bands), from the trunk or spur buffer nearest to it
  along such a path. Each region root is fed the same way from its gate.
  Every feed starts with a stage beside its source, so the trunk drives
  short stubs rather than a star over the die (0.70 ns at ss in release
  1.1).
- Branch wires. The builder puts a buffer every 400 um along its own branch
  wires (``-distance_between_buffers``), which it balances itself.
- Balance. Every branch and region mean is measured at ss with the placement
  estimate, and ``clkbuf_8`` stages (about 0.2 ns each) go in at the root of
  every early one until all means lie within 0.22 ns of the latest. Branches
  fed near the pin (the north band) need the most delay. The latest are the
  gates' regions: trunk, feed, gate and region feed ahead of four or five
  levels over up to 1,150 sinks.
- SRAM clock pins. Each macro clock pin and capture gate gets its own
  ``clkbuf_16`` beside it, fed through a ``clkbuf_16`` halfway along a clear
  path from the nearest root of its wrapper's branches, so that each macro
  is clocked with the registers that drive its pins. The builder gives each
  capture gate a tree of its own along the read-data edge.
- Cluster feeds. The builder's last level fans out to its cluster buffers
  over 400 to 950 um in the large branches, which gave those inputs 0.35 to
  0.75 ns of slew at ss on a trial route. Every net that drives cluster
  buffers hands them to ``clkbuf_16`` repeaters, one for each group of at
  most six within 150 um, so every cluster buffer gets the same extra level
  and the skew inside a branch holds.
- Spare flops. The spare flops lie on a grid over the whole die (section
  *Spare cells*). They are kept out of the branches, which they would stretch
  across the die, and each is hung on its nearest ``clk`` leaf once the tree
  is built.
- Leaf slew. A leaf whose registers see more than 0.22 ns of slew at ss (about
  0.13 ns at tt, against the specification's 150 ps) hands its farther half of
  registers to a copy of itself on the same input, so no register gets an
  extra level.
- Trial route. The placement estimate takes a wire round a macro for a
  straight line, so the stage routes the tree globally and reads its slews
  on the routed estimate. Register clock pins over 0.19 ns at ss move to
  copies of their leaf, one for each group within 100 um, for up to three
  rounds. Other clock pins over 0.4 ns are listed. The port-register trims
  below are measured on the same routed estimate. Leaf copies and clock
  repair are thus done in the tree stage, and no later stage adds a clock
  cell.
- Port registers. A register on a port path must lie within 0.5 ns of its
  clock's mean arrival at every corner, and we hold it to 0.45 ns to keep
  50 ps in hand. We aim at 0.25 ns at the tree stage to leave the rest for
  routing. Port registers more than 0.2 ns early move to a copy of their
  leaf behind ``clkbuf_8`` stages, so the leaf's other registers keep their
  arrival. Port registers more than 0.3 ns late move onto a copy of their
  leaf's parent, one level up, so the parent's net takes one more buffer
  rather than their load (in run 14, 49 ``pclk`` registers moved onto the
  parent net itself and gave it 0.46 ns of slew at ss).

``pclk`` has 366 sinks in the north band. Its own tree is two levels deep and
would arrive about 3.5 ns before ``clk``. In ``shift`` the tester drives one
clock into both ports, and the shift constraints time the two as one clock,
so capture paths between the domains are ordinary paths with hold. ``pclk``
is therefore delayed at its root by ``clkbuf_16`` stages until its mean lies
within 0.15 ns of ``clk``'s at ss. In ``func`` the two clocks are unrelated,
their crossings keep the 10 ns bound without latency, and the delay costs
nothing but a few cells.

=====================================  ======================  ==============================
Budget at ss, tree stage                Target                  Tree stage (run 15)
=====================================  ======================  ==============================
``clk`` mean insertion                  5.5 ns or less          5.45 ns (placement estimate)
branch means                            within 0.22 ns          within 0.23 ns (estimate)
port registers about the mean           within 0.25 ns          -0.18 to +0.28 ns (trial route)
``pclk`` mean against ``clk``           within 0.15 ns          -0.06 ns (estimate)
register clock pin slew                 0.22 ns (0.13 at tt)    none over 0.22 ns (estimate)
=====================================  ======================  ==============================

On the routed layout of run 10, sign-off measures ``clk``'s mean arrival at
5.74 ns at ss, 3.20 ns at tt and 2.12 ns at ff, and the port registers
within 0.491, 0.275 and 0.174 ns of it (0.5 ns allowed). ``pclk`` arrives at
5.11 ns at ss, 0.62 ns before ``clk`` rather than with it, because the
placement estimate that balanced the two understated the routed wire delay of the
``clk`` tree. Shift hold repair covers the difference. The routed leaves
along the macro edges are longer than the tree stage estimated, so the ECO
moves every register clock pin over 0.2 ns of slew at ss on the extracted
layout to a copy of its leaf, one copy for each group of such pins within
100 um. With that, the worst register clock pin measures 143 ps at tt
(150 ps allowed). The figures per clock, mode and corner come from
``flow/clock_report.tcl`` and are given in the integration notes.

Release 2.0's first clean build (run 14) did not meet these budgets. Its
ECO rounds copied 182 clock drivers where the extraction showed pins over
0.45 ns at ss, the copies cascaded, and sign-off found port registers up to
1.95 ns from the mean and register clock pins at 243 ps at tt. Most of its
slow clock nets came from wrapper branches whose roots stood inside their
own SRAMs, with trees that straddled them. The ECO rounds add no clock cell
since, and the banded tree above took the trial route's slow clock nets
from 30 to 3 (run 15). On run 15's extracted route no clock-tree pin is
over 0.5 ns at ss.

On release 2.0's final layout (run 17, the release run), the clock report
puts ``clk``'s mean arrival at 5.268 ns at ss, 2.940 ns at tt and 1.973 ns at
ff, with the whole tree spread over 1.356, 0.685 and 0.449 ns, and sign-off
finds the port registers within 0.323, 0.208 and 0.148 ns of the mean in
``func`` (0.45 ns targeted, 0.5 ns allowed). ``pclk``'s mean is 4.974 ns at
ss, 0.29 ns before ``clk``'s. No clock-tree pin is over 0.5 ns in either
mode at any corner (worst 0.427 ns at ss, a branch net). The worst register
clock pin is 140 ps at tt against the 135 ps targeted: a spare flop in the
north-east corner on its nearest leaf, a gated region's leaf with 626 um of
wire.

On release 2.1's final layout (run 34, the clean run that signed the release
off), ``clk``'s mean arrival is 5.003 ns at ss, 2.792 ns at tt and 1.874 ns
at ff, with the whole tree spread over 1.380, 0.739 and 0.493 ns, and the
port registers lie within 0.253, 0.106 and 0.078 ns of the mean in
``func``. ``pclk``'s mean is 4.749 ns at ss. The worst clock-tree pin is
0.453 ns at ss, a branch buffer's input on the north branch, and the worst
register clock pin 121 ps at tt, ``clear_start`` on the moved copy. The
tree stage lifts a late port register, ``clear_start``, onto a copy of its
leaf's parent placed beside that parent, far from it (207 ps at tt on the
routed layout of run 29). The ECO's drive round moves any clock buffer that
drives a register clock pin over 145 ps at tt halfway from the driver of
its input to the centroid of its loads, after the routed layout's clock
report at tt, and that mends this one, as it mended a copy that gave two
port registers 160 ps on an earlier layout of release 2.1 (run 18).

Both SDCs hold every pin of the clock trees to 0.5 ns of slew
(``set_max_transition -clock_path``) and every other pin to 1.0 ns, inside
the cell tables, whose last slew index is 1.5 ns. ``flow/clock_report.tcl``
reads the slew at every pin of both trees (buffers, gates, SRAM and register
clock pins) in both modes at all three corners on the final layout, gives
the worst pin per class of clock net (trunk, branch, gate, leaf), and fails
``make signoff`` on any pin over 0.5 ns.

The plan puts a double-width, double-spacing rule (``clock_double``, made
with ``create_ndr`` and given with ``assign_ndr``) on met3 to met5 of every
clock net above the leaves, from the pins through the trunk, feeds, branch
levels and gates. The tree is built without the builder's own rule, because
``repair_timing`` after a tree that carries one stops (ODB-0445), so the tree
stage gives the rule at its end, after its repairs, to 431 nets (the
delay-chain links within 20 um excepted). The global route stage takes it
off for its repairs and puts it back after the incremental route, because
repair next to ruled nets has stopped with GRT-0183. In run 14 the global
route overflowed and dropped the rule from 28 to 37 nets, trunk, feed and
wrapper-branch nets among them, where the feeds crowded the channels. With
the banded tree and the spur it dropped the rule from the guides of three
feeds (GRT-0273), and the detailed route put it on all 431 nets, clean,
with 94,228 um of wire at the rule's width and 922 um tapered to the
default width next to pins (run 15, ``make check-clock-rule``; 94,331 and
979 um in run 17; 439 nets, 96,346 and 998 um in release 2.1's run 34, whose
global route, with the SRAMs' top edges on its grid, dropped the rule from
no net). The ECO
rounds keep the rule and route the ruled nets afresh, because the second
round's detailed route ripped up ruled nets next to its new wires and could
not rebuild them from their old wires (DRT-0206 on about 95 nets).

In ``shift`` both clock ports carry the scan clock, and ``scan_en`` holds
every gate open while the chains shift. ``scan_en`` is buffered at placement
from its north pin, with a ``buf_16`` for each of eight rows and a ``buf_8``
for each tile of an 8 x 8 grid over its 6,348 loads, and repaired there with
the enable free of case analysis.


Timing budgets
==============

Setup is met at ss, 1.60 V, 100 C with 5% OCV, and hold at ff, 1.95 V, -40 C.

=====  ======  ===================  ===========
Clock  Mode    Setup uncertainty    Hold
=====  ======  ===================  ===========
clk    func    0.4 ns               0.05 ns
pclk   func    0.8 ns               0.05 ns
=====  ======  ===================  ===========

A ``clk`` cycle leaves 12.82 - 0.4 = 12.42 ns before derates, and we aim for
10 ns of logic at placement.

Port budgets are taken against the mean clock arrival at the port registers.
Every input but ``sb_ready``, ``rx_valid`` and ``rx_last`` goes straight to a
flop and every output comes straight from one.

===========================  =====  ================  ==============================================
Ports                        Clock  Outside delay     Left inside
===========================  =====  ================  ==============================================
rx_* inputs, sb_ready        clk    5.1 ns            12.82 - 0.4 - 5.1 = 7.32 ns less setup
rx_ready, sb_* outputs       clk    5.8 ns            12.82 - 0.4 - 5.8 = 6.62 ns, clock to output
apb_* inputs and outputs     pclk   11 ns             25 - 0.8 - 11 = 13.2 ns
scan_in[0], scan_out[0]      pclk   20% of period
other scan_*, scan_en        clk    20% of period
===========================  =====  ================  ==============================================

Inputs are driven by a ``buf_4`` and the clock ports by a ``clkbuf_4``.
Outputs drive 20 fF.

``sb_ready``, ``rx_valid`` and ``rx_last`` are the inputs with logic behind
them. ``rx_valid`` reaches the skid buffer's pointers and count through its
accept gate, and ``rx_last`` reaches the first-beat flops through logic in
``eq_ingress``. The block is the source on
the soft-output stream, so ``sb_ready`` drives the output register's load
enable in the same cycle. A registered ready would act a cycle late and lose
or repeat a beat on a one-cycle stall. The path has 12.82 - 0.4 - 5.1 - 0.46
= 6.86 ns, with 0.46 ns kept for the output register's setup, for a small
buffer tree and a mux. ``rx_ready`` is registered and backed by a two-entry
skid buffer, and the register port answers with one wait state.

The macros' read data comes after the falling edge, so the sample-fetch and
traceback read paths have half a period (6.41 ns) less the macro's delay and
derate to reach their capture register. Nothing but wire sits in that path,
and the wrapper is placed against the macro's data pins. The kit has typical
Liberty only for both macros, so every macro timing figure is an estimate.

The kit's macro Liberty puts a 0.04 ns slew limit on every address and
write-mask pin (128 pins), and the timer cannot relax it. Each pin is driven
by its own inverter, which the flow makes a ``clkinv_16`` and fixes beside
the pin, with the register in front of it. The nets on both sides of the
inverter are held, so hold repair cannot pad a path to the pin; where hold
at the pin is below 0.05 ns at ss or ff, the ECO's timing rounds put one
held delay cell (``dlygate4sd3_1``) between the register and the inverter
(two pins in run 34, the read addresses 7 and 8 of ``u_srv0``, which the
SRAM clocks up to 0.27 ns after the register at ff).
No cell meets 0.04 ns at ss, so
each pin is listed in the sign-off configuration with the slew that the last
routed run measured as its reason.

In ``shift`` the reset synchronizers are bypassed, and ``rst_n`` and
``presetn`` reach every flop from their ports under the shift SDC's 10 ns
bound (``set_max_delay -from``), counted from the port budget's reference
register, about 5.2 ns at ss. The flops' reset pins are timed by their
recovery checks with the capture clock's latency; the antenna diodes on the
reset tree's nets are unclocked and meet the bare bound, so they set the
mode's setup slack. The tree that placement and repair build is a chain of
buffers that each drive a branch and pass the signal on, some placed out at
a side branch. The ECO's timing rounds give its slow stretches straight
chains of ``buf_16``, fed from the last cell before the stretch and
estimated at 0.35 ns for each 500 um, where a chain gains more than 0.3 ns,
until the worst ``shift`` path has 1.2 ns or no chain gains enough (three
chains of 11 buffers from the test-mode reset mux in run 34: +1.305 ns at
ss, at an antenna diode 3.4 ns from the port).

Each trellis step closes its add-compare-select in one cycle as a loop:
path-metric register, fifth-symbol mux, add, compare, select, register. With
the inverted-input AND-OR cells removed the compare is a plain subtractor, so
the adders must be fast ones and not ripple chains. A hand estimate gives
about 8.6 ns of cells at ss, against about 12.3 ns available. It closes only
because the reliability update runs one cycle behind the compare.


Cell list
=========

The fab's yield team approved a subset of ``sky130_fd_sc_hd``. The script
``scripts/cells/approved_cells.py`` derives it from the installed kit at build
time, by removal only, and writes it under ``build/``, so the kit's DRC and
LVS decks still apply. It reads cell names from both the Liberty and the LEF,
since tap and fill cells have no Liberty view, and classifies buffers and
inverters by their Liberty function. It removes:

- every ``_0`` and ``_1`` variant, except plain buffers and inverters
  (delay and clock buffers included), the tie cell, taps, decaps and fills.
  Flops and clock gates lose their ``_1``, so scan flops come from
  ``sdfxtp_2`` and up and clock gates from ``sdlclkp_2`` and up,
- ``xor3``, ``xnor3`` and ``mux4`` in every drive,
- the inverted-input AND-OR and OR-AND families ``a21bo``, ``a21boi``,
  ``a2bb2o``, ``a2bb2oi``, ``o21ba``, ``o21bai``, ``o2bb2a`` and ``o2bb2ai``,
- flops with both set and reset, negative-edge flops, and every latch but the
  clock gates.

The script also keeps a few approved cells away from the tools (cells that
need a second supply, probe cells and the spare-cell macro) and lists them
with the reason. Synthesis, resizing, clock tree, hold repair, tie and fill
all draw from the list. The stock platform maps clock gates to ``dlclkp_1``
and latches to ``dlxtp_1``, so the flow uses its own maps. A check lists every
cell master in each netlist and in the final GDS and fails on any removed
cell, hold and fill cells included.


Verification
============

The testbench passes a burst only when every soft bit and metadata field
equals the model's. It also checks hard decisions against the transmitted
bits, exactly on noise-free bursts and as an error count under a limit per
condition on noisy ones. The limits were set from the calibration run in
*Channel estimation*, and every burst with transmitted bits is held to them
whatever timing it reports. The case files are written by the generator into
``tests/cases/``. In ``window.hex``, a burst on which the model reports the
true offset carries a flag (bit 16 of its limit word), and its reported
timing must then equal the true offset.

The testbench has eleven runs, each with its own seed. In every run it
compares ``sb_timing`` on the first beat of a flagged burst with the true
offset, and a mismatch fails the run with the burst's name and both values.

================  ===========================================  ==========================================================================================
Run               Case files                                   What it checks
================  ===========================================  ==========================================================================================
workload          workload (60 bursts)                         sustained traffic with the decoder always ready, and the burst interval against 1,600
backpressure      workload                                     random ``sb_ready``, then the decoder stalled for 5,000 cycles while the router keeps offering
reset_core        single                                       ``rst_n`` alone at 27 points (below), ``rx_ready`` after release, counters and registers after each
reset_apb         single                                       ``presetn`` alone at the same 27 points, with an access in the first ``pclk`` cycle after release
reset_both        single                                       both resets together at the same 27 points
config_held       single, config                               every register written with ``rst_n`` held, then released, and the first bursts checked on those values
framing           framing (24 bursts)                          every framing error, with gaps in the router's traffic, and the counters
config            config (24 bursts)                           configuration and training-code changes under sustained traffic
cases             degenerate, averaging, codes_timing          degenerate covariances, the averaging and restart rules, and every code at every timing offset
registers         single                                       reset values, every field, read-only and unmapped addresses, ``apb_paddr[1:0]``, writes held by a transfer
window            window (40 bursts)                           timing misses of the latest-window rule, ties between runs, low energies, sent back to back with random ``sb_ready``
================  ===========================================  ==========================================================================================

The 27 reset points of a reset run are three in mid-input, three in
mid-output and 21 across a configuration transfer, one in each ``pclk`` cycle
from 0 to 20 with a random fraction of a cycle. Each point starts from
scrambled register values, and each reset is held for its minimum length.

At every release of ``rst_n``, in every run, the testbench follows both clocks
through the steps in *Resets* and requires ``rx_ready`` to be low at each
earlier ``clk`` edge and high at the sixth edge after the request.

Three more checks read internal nodes, which the netlists do not keep. They
are bound to the RTL modules from a file of their own
(``tb/hull_eq_rtl_checks.sv``), and the testbench file stays the same for RTL
and netlists. ``tb/run_rtl_checks.sh`` builds the testbench with them on the
RTL, or on a patched copy named as its argument, and runs every run.
``make check-rtl-asserts`` runs it in CI, and ``make check-rtl-asserts-bad``
must fail on a copy whose status snapshot reloads while it is copied. The
checks are:

- every ``eq_sync`` output is 0 one picosecond after its reset asserts, and at
  the first edge after the reset ends,
- every ``eq_reset_sync`` output is low one picosecond after its port
  asserts, and with ``scan_mode`` = 0 it is released by exactly the second
  edge that samples the port high,
- the status snapshot in ``eq_cdc`` holds while ``status_ack`` is high, which
  is from the ``clk`` edge after its load until after the register file has
  copied it.

Zero-delay simulation clears every flop of a reset at once, so a unit bench of
``eq_cdc`` (``tb/unit/cdc``, ``make check-cdc-reset``) models the reset
tree's skew by hand. It runs status rounds and asserts ``rst_n`` alone at 15
points: at three reset lengths, once with ``status_ack`` cleared 100 ps before
the ``clk`` edge that follows the state where the register file's synchronizer
holds the acknowledge in its first stage, and once at each of the first four
``clk`` edges after the request is synchronized. At each point half of the
counter bits clear 100 ps before the edge and the rest with the reset 100 ps
after it. The register file's synchronizer is taken at its worst: any pulse
of the acknowledge, however short, is caught at the next ``pclk`` edge. Every
copy must be the counters' last value before the reset until the release, 0
from the first copy after it, and the rounds must go on. ``make
check-cdc-reset-bad`` must fail on ``eq_cdc`` as it was when the acknowledge
rose with the load; it copies a torn word at six of the 15 points.

Results
-------

At the commit of the window-rule change, ``tb/run_rtl_checks.sh`` passed all
eleven runs on the RTL, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed every item (design 14 of 14, bench
15 of 15). The window run sends the 40 bursts of ``window.hex`` and checks the
timing of the 14 flagged ones.

=====================================  ==============  ===================================================
Figure                                 Value           Run
=====================================  ==============  ===================================================
burst interval at ``BMU_COUNT`` = 4    1,363 cycles    workload
live bursts with the decoder stalled   4               backpressure (5,000-cycle stall)
``rx_ready`` after ``rst_n`` release   272 cycles      every run (270 to 272 by the phase of ``pclk``, see *Resets*)
slowest held configuration write       7 to 8 pclk     reset runs, config, config_held, registers (the transfer bound is 16 pclk)
first access after ``presetn``         3 pclk          reset_apb, reset_both (access cycles, ``apb_pready`` cycle included)
writes held by a transfer              16              registers
=====================================  ==============  ===================================================

We also ran the eleven runs with the estimator of release 1.1
(``rtl/eq_chest.sv`` at commit 9ac135e) in a patched copy. The window run
fails at its first burst, to which the old rule gives a timing of +4::

    BENCH FAIL at 25031.050 ns (clk cycle 1953): window burst 0 beat 0: expected soft 6276586679d9 carrier 0 slot 0 timing 12 snr 69, got soft a9da53c66565 carrier 0 slot 0 timing 4 snr 6
    BENCH FAIL at 25031.050 ns (clk cycle 1953): window burst 0: timing expected -4 (the true offset), got 4

Workload, backpressure and cases fail too, because the expected outputs of
``workload.hex`` and ``saturation.hex`` now follow the new rule. The other
seven runs pass.

``window.hex`` holds three groups. The first has 28 bursts on which the
latest-window rule reports a wrong timing (10 noise-free, 7 at C/I 3 dB, 7 at
C/I 0 dB, 4 at 9 dB SNR), 12 of them flagged. The second has eight noise-free
bursts with two single-tap rays at lags 3 and 9, so that windows 0 to 3 and 5
to 8 form two runs of four with the larger peak in the earlier run, four of
them with every energy under 1,024. The third has two bursts whose window
energy is under 16, each followed in its context by a strong burst with a
power shift of 1, whose SNR code shows the averaged power.

The second and third groups were added for mutants that the first group left
alive. With the first group alone, the mutant check's draw held three mutants
in the new window choice and the window run caught one; ``peak_grows`` stuck
at 1 and ``run_peak`` reset to 1,024 survived, because each changes the choice
only between two runs of equal length. By hand we also applied ``energy`` bit
0 stuck at 1, which shows only in the averaged power of a later burst. Each
of the three is caught by the window run with the final file. With it,
``signoff run --only mutants`` caught 27 of 30 mutants over all modules and
16 of 20 in control logic, and every survivor is one of the older ones
argued below.

Six RTL faults were injected on purpose into a copy of the RTL, and the
testbench caught each of them.

Commit 52430fd added a saturation case file (full-scale noise, a weak
antenna 0 correlated with antenna 1) to the cases run, a final step in each
reset run that checks the core equalizes with the values it must hold after
that reset, and a ``scan_mode`` step in the registers run. With it,
``signoff run --only design,bench,coverage,mutants`` passed: lines 99.85%
(1,294 of 1,296), branches 99.46% (555 of 558), mutants 26 of 30 over all
modules (one set aside by the tool) and 16 of 20 in control logic.

Eight mutants of that draw survived. For seven of them we found no
port-level check that the specification supports, and the eighth is now
caught (below).

- ``head.carrier >= 24`` with carrier bit 2 stuck at 0 (``eq_ingress``). For a
  5-bit value, x >= 24 is bit 4 and bit 3 both set, so the mutant is
  equivalent.
- ``!phase_trellis`` stuck at 1 in ``begin_burst`` (``eq_seq``). The survivor
  half being written stays owned through all three phases, which already
  blocks a new burst during the trellis. Equivalent.
- The divider reloading its divisor every cycle (``eq_divider``). The divisor
  input is stable through each of the five divisions, so the reload copies
  the same value. Equivalent.
- ``stage2`` of the awake and status-acknowledge synchronizers never reset
  (``eq_sync`` in ``eq_cdc``). ``stage1`` is reset, so ``stage2`` clears on the
  first clock edge of the minimum-length reset, while every flop that reads it
  is still held in reset. No port shows it. Until that edge the output stays
  high, which the RTL check on ``eq_sync`` catches.
- ``stage1`` of the core reset synchronizer never reset (``eq_reset_sync``).
  The core leaves reset one edge early and the clear ends at edge 260. When a
  ``pclk`` edge falls between edges 260 and 261, about half of the releases,
  ``rx_ready`` comes two ``clk`` edges early. The testbench now checks the
  exact edge from *Resets* and catches it.
- ``transfer_needed`` cleared whenever the core is available (``eq_cdc``). It
  differs only when a configuration write lands in the cycle a transfer
  starts, and then skips a second, identical transfer. Only the length of
  TRANSFER_BUSY changes, for which the specification gives no lower bound.
- The status snapshot reloaded while the register file copies it
  (``eq_cdc``). In zero-delay simulation every copy is still a real counter
  value, at most about 50 ns fresher. The hazard it would create, a torn copy
  across the clock domains, is structural and no port shows it. The RTL check
  on the snapshot catches the first change of a snapshot bit while
  ``status_ack`` is high.

We then ran ``signoff run --only design,bench,coverage,mutants`` with the
exact ``rx_ready`` check in the testbench. Design passed 14 of 14 items and
bench 14 of 14. The ten runs took 30 s of simulation, and 40 s in a repeat on
a busy machine, where the tool notes that over 40 s slows gatesim and
mutants. Lines reached
99.85% (1,303 of 1,305) and branches 99.46% (555 of 558). Mutants were 27 of
30 over all modules (one set aside by the tool) and 16 of 20 in control
logic. The draw again holds the four mutants behind the new checks. The tool
caught the ``stage1`` mutant, first in the framing run. The two ``stage2``
mutants and the snapshot mutant still survive in its count, because its
mutant runs simulate a flat netlist that has none of the nodes that the RTL
checks read. The other four survivors are the ones listed above.

Each new check was seen to fail on a patched copy of the RTL and to pass on
the RTL itself. The testbench column is a build with the flags and models
that ``signoff`` uses, and the last column is ``tb/run_rtl_checks.sh``. Each
copy changes only the one instance named.

===========================================  ==================================  =========================
Patched copy                                 Testbench, runs failed              RTL checks, runs failed
===========================================  ==================================  =========================
``u_core_reset.stage1`` never reset          7 of 10 (``rx_ready`` at edge 270)  10 of 10
``u_cdc.u_awake_sync.stage2`` never reset    none                                6 of 10
``u_cdc.u_status_ack_sync.stage2`` likewise  none                                2 of 10 (reset_apb, reset_both)
snapshot loaded while ``status_ack`` high    none                                10 of 10
RTL as is                                    none                                none
===========================================  ==================================  =========================

In the ten runs on the RTL, all 72 releases of ``rst_n`` came at their
predicted edges. ``rx_ready`` was first sampled high at edge 270 to 272, and
at edge 269 for the release with ``scan_mode`` = 1.

The branch ``snr_value > 255`` in ``eq_irc`` cannot be taken, because the SNR
code is at most 255 - 64 = 191 before saturation. It stays uncovered.

The project's own simulations (``make check-scan`` and ``make check-xcheck``,
each with a ``-bad`` target that must fail) ran at commit fe64e54:

- Scan shift, on the placed netlist in Icarus with the kit's cell models:
  both clocks at 50 ns with ``scan_mode`` and ``scan_en`` high, a walking one,
  a walking zero and 256 random bits through each of the eight chains (366
  ``pclk`` flops, 853 or 854 ``clk`` flops). Each ``scan_out`` matched its input
  delayed by the chain's length, and every flop held the bit expected at its
  position. A swapped pair of flops and a cut chain each failed it. It has
  not been run on a netlist with a clock tree yet.
- Four-state, on the RTL in Icarus with every flop starting unknown: both
  resets at their minimum lengths, 700 idle cycles and nine APB reads. No
  control output (``rx_ready``, ``sb_valid``, ``sb_first``, ``sb_last``,
  ``apb_pready``, ``apb_pslverr``, ``scan_out``) was unknown at any sampled edge
  after the resets. A copy with the reset of ``sb_valid`` removed failed it.

Still to run: gate-level simulation and every later sign-off check.

Error rates of the model
------------------------

These are model figures from the calibration run in *Channel estimation*,
taken over all bursts. They are not measurements of the RTL, although the RTL
matches the model bit for bit on every burst it has run. The error rates with
IRC_ENABLE = 1 are in the table of that section, and the ones below with the
combiner off show its gain, a factor of seven at C/I 3 dB.

The limit of a condition is the largest error count of its 2,000 bursts, plus
a quarter of it and at least 2, in errors per burst of 116 bits, and 0 where
every burst decoded exactly. A single burst whose window holds only
sidelobes decodes close to chance and sets most of the limits, so the check
against the transmitted bits catches gross faults only, while the comparison
with the model stays exact.

========================  ===================  =============  ==============
Condition                 BER, IRC_ENABLE = 0  Limit, IRC on  Limit, IRC off
========================  ===================  =============  ==============
noise-free                0.00000              0              0
SNR 25 dB                 0.00029              85             85
SNR 15 dB                 0.00057              85             85
SNR 9 dB                  0.00192              85             85
SNR 5 dB                  0.00975              77             77
C/I 10 dB                 0.00197              79             78
C/I 3 dB                  0.05546              85             84
C/I 0 dB                  0.16637              88             93
INR 30 dB                 0.00153              88             88
INR 40 dB                 0.00101              78             79
dead antenna, noise-free  0.00079              83             83
dead antenna              0.00149              79             79
identical, noise-free     0.00097              74             74
identical                 0.00051              75             79
clipped                   0.00071              74             72
========================  ===================  =============  ==============

Only the plain noise-free condition keeps a limit of 0. With a dead or an
identical antenna, 3 and 4 of the 2,000 calibration bursts took a sidelobe
window and decoded with up to 66 and 59 errors, so those limits are 83 and 74,
although their bursts in the case files all decode exactly.


Open figures
============

These figures are estimates:

- every macro timing figure, which rests on typical-only Liberty (sign-off
  notes that the paths that touch the SRAMs are estimates),
- the macro power of 5 mW each used for IR drop, and the macros' share of
  the power on the workload, which is only what their Liberty states.

The cycle counts, the cell count, the outline and the add-compare-select
loop delay, which this list held before RTL freeze, are measured since: see
*Trellis and burst interval*, *Cells by unit*, *Floorplan* and the timing
figures of the release runs.
