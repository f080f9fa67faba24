.. ============================================================================
.. spec.rst
.. Denholm-ACQ acquisition bank specification
.. ============================================================================

=======================================
Denholm-ACQ acquisition bank: datasheet
=======================================

1 Design
========

Denholm-ACQ is one polarization's burst acquisition bank for a satellite return-link gateway
demodulator. Terminals send spread-spectrum bursts in random slots, so the bank searches every
input sample for a preamble. It takes one complex sample every 32 compute cycles, derotates it for
``HYPOTHESES`` Doppler hypotheses (H, default 6), correlates each derotated stream against a
programmable 256-chip QPSK code at two samples per chip, and reports local maxima above a CFAR
threshold. Each detection pulses ``det_flag`` and is later sent as a 64-bit descriptor with fine
timing and frequency.

The block is hardened on IHP SG13G2 as one flat level, ``acq_bank``. Each hypothesis owns one
64x64 single-port SRAM for its delay line, and the detection queue owns one more. Ports,
registers and the order of events at every shared resource are specified in the Denholm-ACQ
interface document. This document specifies the function, bit-exactly, and the implementation
plan. A derivative with seven hypotheses, ``acq_bank_h7``, is specified in section 13.

1.1 Features
------------

The block has the following characteristics.

==================================  ==============================================
Item                                Value
==================================  ==============================================
Compute clock ``clk``               136 or 160 MHz (7.35 or 6.25 ns)
Fabric clock ``hclk``               66 MHz (15.15 ns), asynchronous to ``clk``
Sample rate                         4.25 or 5.00 Msps, one every 32 ``clk`` cycles
Hypotheses H                        6 (parameter ``HYPOTHESES``, 4 to 7)
Code                                256 QPSK chips, 2 samples per chip
Correlations                        H per sample, exact arithmetic
Detection latency                   at most 84 ``clk`` cycles (section 4.2)
Detection queue                     32 candidates
Control                             32-bit AHB-Lite slave on ``hclk``
Scan                                8 chains, shift at 25 MHz
==================================  ==============================================

2 Signal processing
===================

All arithmetic in this section is exact integer arithmetic. The reference model in the testbench
follows this section, and every output of the block is bit-exact against it.

2.1 Samples
-----------

An input sample is a complex value x = xI + j xQ with 4-bit two's-complement parts, taken from
``s_axis_tdata`` (xI from bits 3:0, xQ from bits 7:4). Samples are numbered by the sample count n,
which is 0 for the first sample accepted after a compute reset and counts every accepted sample
modulo 2^32. A sample n has parity n mod 2.

2.2 Derotator
-------------

Each hypothesis h has a 24-bit phase accumulator. Its phase for sample n is

    phi(h, n) = step(h) * (n - r(h))  modulo 2^24

where step(h) is the hypothesis's 24-bit NCO step and r(h) is the sample at which hypothesis h was
last restarted (section 3.2). The phase index is k = phi[23:18], a 6-bit value. The table gives

    C(k) = round(127 * cos(2 pi k / 64)),  S(k) = round(127 * sin(2 pi k / 64))

as 8-bit two's-complement values (rounded to the nearest integer; no entry is a tie). The
derotated sample is x multiplied by exp(-j 2 pi k / 64)::

    vI = xI * C(k) + xQ * S(k)
    vQ = xQ * C(k) - xI * S(k)

Each part is scaled by 2^-7, rounded to nearest with ties away from zero, and saturated to 4 bits::

    q(v)  = sign(v) * floor((|v| + 64) / 128)
    y     = min(7, max(-8, q(v)))

giving the derotated sample y(h, n) = yI + j yQ with yI, yQ in -8 to 7.

2.3 Code and correlation
------------------------

The code holds 256 chips c(k), k = 0 to 255. Chip k is two bits: bit 0 gives cI and bit 1 gives cQ,
where a 0 stands for +1 and a 1 for -1. The correlation of hypothesis h at lag n uses the 256 samples
of the parity of n, from n - 510 to n, with the oldest against chip 0::

    Corr(h, n) = sum over k = 0..255 of  y(h, n - 510 + 2k) * conj(c(k))

Each term is (yI cI + yQ cQ) + j (yQ cI - yI cQ). CorrI and CorrQ lie in -4096 to 4096.

2.4 Squared magnitude and validity
----------------------------------

The squared magnitude is P(h, n) = CorrI^2 + CorrQ^2, from 0 to 2^25.

Lag n of hypothesis h is valid when h is enabled for sample n and every sample of its window was
derotated since the hypothesis's last restart, that is, sample n comes at least 510 samples after
sample r(h), whatever the wrap of the sample count. A lag that is not valid has no defined
correlation; wherever its value is used below it counts as 0::

    P'(h, n) = P(h, n) if lag n of h is valid, else 0

For h outside 0 to H-1, P'(h, n) = 0.

2.5 Noise estimate and threshold
--------------------------------

The valid lags of hypothesis h since its last restart are counted from q = 0 at lag r(h) + 510,
and grouped into code periods of 512 lags: period b holds q = 512 b to 512 b + 511. The noise sum of
period b is the sum of P(h, n) over its 512 lags, up to 2^34. Lag n of period b >= 1 is armed, and
its threshold is

    T(h, n) = ((N(h, b - 1) >> 9) * F(n)) >> 8

where N(h, b - 1) is the noise sum of the previous period and F(n) is the 16-bit threshold factor in
force for sample n (units of 1/256). Lags of period 0 are not armed. A restart of h discards its
sums and starts again at period 0.

2.6 Detection rule
------------------

A candidate is found at lag n and hypothesis h when lag n of h is armed, P(h, n) > T(h, n), and
P(h, n) is the local maximum of its four neighbours, tested strictly against the earlier lag and
the lower hypothesis and non-strictly against the later lag and the higher hypothesis::

    P(h, n) >  P'(h, n - 1)     P(h, n) >= P'(h, n + 1)
    P(h, n) >  P'(h - 1, n)     P(h, n) >= P'(h + 1, n)

Each lag is judged with its own validity, armed state and threshold, and its neighbours with
theirs, whatever the configuration was when the test is made. Lag n is tested once lag n + 1 has
been computed; a compute reset before that discards the test.

The rule gives one detection for a plateau of equal values along one axis (lags, or
hypotheses). A plateau that spans both axes can still give two: with value V at (h, n+1), (h+1, n)
and (h+1, n+1) and a smaller value at (h, n), both (h+1, n) and (h, n+1) are detections. Note that
P is always even, because every chip is a unit times (1 + j).

Candidates of one lag are ordered by ascending hypothesis.

2.7 Candidate record
--------------------

A candidate carries its lag n (the time stamp), its hypothesis h, a right shift s, and five squared
magnitudes shifted right by s and truncated to 16 bits:

========  ====================  =========================
Name      Value                 Meaning
========  ====================  =========================
Pc        P(h, n) >> s          centre
Pe        P'(h, n - 1) >> s     earlier lag
Pl        P'(h, n + 1) >> s     later lag
Pd        P'(h - 1, n) >> s     lower hypothesis
Pu        P'(h + 1, n) >> s     higher hypothesis
========  ====================  =========================

The shift is s = max(0, L - 16), where L is the bit length of P(h, n) (the centre is the largest of
the five, so every value then fits in 16 bits). s lies in 0 to 10.

2.8 Estimator and descriptor
----------------------------

The fine timing and fine frequency are parabolic interpolations over the shifted values, with
the quotient truncated toward zero::

    Dt = 2 Pc - Pe - Pl,   fine_timing    = trunc(128 (Pl - Pe) / Dt),  or 0 if Dt = 0
    Df = 2 Pc - Pd - Pu,   fine_frequency = trunc(128 (Pu - Pd) / Df),  or 0 if Df = 0

Both lie in -128 to 128, in units of 1/256 of a sample (timing) and of one hypothesis spacing
(frequency). A positive value places the true peak toward the later lag or the higher hypothesis.

Each candidate that is not dropped is sent as one 64-bit descriptor, in the order found. From
release 1.1 its fields are these:

=========  ========================================================
Bits       Field
=========  ========================================================
31:0       time stamp n
34:32      hypothesis h
38:35      shift s
47:39      fine timing, two's complement
56:48      fine frequency, two's complement
57         gap
63:58      Pc[15:10], the centre's level
=========  ========================================================

``gap`` is 1 when at least one candidate was dropped after the previous candidate that entered the
queue, or after the compute reset for the first one, and 0 otherwise. It lets a receiver see where
descriptors are missing. The flag is taken when the candidate enters the queue and travels with it
in reserved bit 39 of its first queue word, which release 1.0 wrote as 0. The queue drops only
while it is full, so a drop and the write of a first word never fall on one edge. A compute reset
clears the memory of drops.

In the format of release 1.0, bits 63:57 carry Pc[15:9] and there is no gap flag. Every other
field is the same in both.

2.9 Detection flag, queue and counters
--------------------------------------

``det_flag`` pulses for one cycle once for every lag with at least one candidate. Candidates wait
in the detection queue, which holds 32. The estimator and the two output registers of the
descriptor port hold three more, so the block can hold 35 candidates in all while ``m_axis_tready``
is low. A candidate found while the queue is full is dropped and counted; ``det_flag`` still pulses
for its lag. The descriptors that leave the block are therefore the candidates of section 2.6 in
order, less those dropped, and the drop count equals the number missing.

The block counts, modulo 2^32, accepted samples, candidates found (dropped ones included), dropped
candidates, and descriptors accepted at ``m_axis``. The counters are read through a snapshot
(interface document, section 4).

3 Configuration
===============

3.1 Working copy
----------------

Software writes the code, the NCO steps, the threshold factor F and the hypothesis enables into
fabric registers. None of them acts until an APPLY. The compute side holds a working copy of all
of them, which an APPLY loads at once, on one ``clk`` edge, so that every sample is processed
wholly under one configuration. The compute working copy resets to the fabric registers' reset
values (every hypothesis disabled).

3.2 Apply sample and restarts
-----------------------------

An APPLY takes effect at a sample boundary, the apply sample s, which is recorded in the
APPLIED_SAMPLE register. The sample port is idle at a ``clk`` edge when no sample was accepted on
the 64 edges before it, or none since the compute reset. The working copy is loaded on the edge on
which the request arrives if a sample is accepted on it or the port is idle, and otherwise on the
first later edge at which either holds:

- If a sample is accepted on the load edge, s is that sample's count. No cycle is lost.
- Otherwise the port is idle, and s is the count of the next sample to be accepted.

Samples from s on are processed under the new configuration. At the apply, every hypothesis whose
step or enable changed is restarted: r(h) = s, so its phase starts again at 0 with sample s, and
its validity and noise sums start again (section 2.4). A hypothesis whose step and enable are
unchanged keeps its phase, its validity and its sums. A change of the code or of F restarts
nothing; lags from s on are correlated and tested with the new values.

A disabled hypothesis has no phase, produces no valid lag, and reads as 0 to its neighbours. A
compute reset disables every hypothesis.

4 Timing
========

4.1 Throughput
--------------

The block accepts one sample in every 32-cycle frame. ``s_axis_tready`` is high in the last cycle
of a frame and whenever no frame runs, so a source that is always valid is served at exactly one
sample every 32 cycles, sustained.

4.2 Latency
-----------

The detection latency of lag n is counted in ``clk`` cycles from the edge at which sample n is
accepted into the input register to the edge at which ``det_flag`` rises for lag n. With samples at
the full rate it is at most 84 cycles. Because lag n is tested only with lag n + 1, an input pause
after sample n delays its flag by the length of the pause.

4.3 Frame schedule
------------------

The delay line of hypothesis h is split by parity, because the 256 taps of one correlation fall on
samples of one parity. Word w of parity p holds the derotated samples 8w to 8w + 7 of that parity's
stream (stream index m = n >> 1), one sample per byte lane (lane i in bits 8i + 7 to 8i, with yI in
the low nibble), at SRAM address {p, w mod 32}. The newest partial word and the last complete word
of each parity sit in staging registers; older words live in the SRAM.

A frame starts when a sample is accepted. Let W be the word of the new sample and l its lane. The
frame has 32 cycles and 32 SRAM slots:

======  ===========================================================================
Slot    Access
======  ===========================================================================
0       write of the word that leaves the staging registers (when l = 0), else idle
1-31    reads of words W-2 down to W-32
======  ===========================================================================

The correlation is formed in 32 tap cycles of 8 taps. Words W-2 to W-31 and the staged word W-1 take
one tap cycle each. Word W-32 lies only partly in the window: its lanes above l are used, and its
lanes 0 to l are replaced by the newest partial word W, which holds the new sample. That merged tap
cycle comes last, so the reads do not depend on the new sample. Lane i of word W - d meets chip

    k = (i - l - 1 - 8 d) mod 256

so every tap cycle uses 8 consecutive chips (modulo 256) at an offset set by d and l. The offset is
the same in every slice, and one 16-bit code bus serves all of them.

The table below counts edges from the acceptance of sample n for the flag of lag n, in the RTL of
release 2.0.

======================================================  =====
Step                                                     Edge
======================================================  =====
Sample n + 1 accepted into the input register            32
Frame slot 0 (write)                                     33
Last SRAM read issued (slot 31)                          64
Read register and tap operands                           65
Tap products and tree, one stage                         66
Accumulator add                                          67
Squared magnitude, in-phase part                         68
Squared magnitude, quadrature part and power             69
Slice results taken by the CFAR (``lag_done``)           72
Local maximum over all hypotheses, flag register         73
======================================================  =====

The CFAR takes the slices' results for lag n + 1 at edge 72 and raises ``det_flag`` for lag n at
edge 73, which the testbench measures as the largest latency of the workload. The margin to the
limit of 84 is 11 cycles. The frame sequencer raises ``lag_done`` in frame cycle 39 as in release
1.1, whose tree had two more stages, so the slices' results wait three cycles for it and the flag
comes at the same edge as before. Each accumulator adds a new partial sum every cycle, so the add
into it is a one-cycle loop that holds the adder and one clear gate and nothing else.

5 Arithmetic widths
===================

The widths below are exact for the ranges of section 2.

=======================================  ===================  ===========
Value                                    Range                Bits
=======================================  ===================  ===========
Derotated sample, each part              -8 to 7              4 signed
Table value C(k), S(k)                   -127 to 127          8 signed
Derotator product sum vI, vQ             -2032 to 2032        12 signed
Tap product, each part                   -16 to 16            6 signed
Eight-tap sum                            -128 to 128          9 signed
Correlation, each part                   -4096 to 4096        14 signed
P                                        0 to 2^25            26 unsigned
Noise sum of one period                  0 to 2^34            35 unsigned
Threshold                                                     34 unsigned
Estimator difference Dt, Df              0 to 2^17            18 unsigned
Fine timing and frequency                -128 to 128          9 signed
=======================================  ===================  ===========

6 Clocks, resets and modes
==========================

``clk`` runs the whole datapath and ``hclk`` only the AHB-Lite slave and the fabric registers. The
two are asynchronous.

``rst_n`` is asynchronous and active low. A two-stage synchronizer in the compute domain releases
it, and every compute flip-flop that needs a reset uses the synchronized reset synchronously.
``rst_n`` must stay low for at least 16 ``clk`` cycles. ``ahb_hresetn`` is synchronous to ``hclk``,
as the AHB-Lite bus releases it, and is used directly. Datapath registers that need no reset have
none. While either reset is active, every clock-gate enable of its domain is forced on, so that
synchronous resets reach registers behind gates. From release 3.1 the gates of the compute-side
counter copies and apply sample are the exception (section 12). What a reset of one domain alone
does at the ports is specified in the interface document, section 5.

The sign-off modes are these:

=========  ===========  ===========  ==================  ======================================
Mode       ``clk``      ``hclk``     Case analysis       Purpose
=========  ===========  ===========  ==================  ======================================
func       7.35 ns      15.15 ns     ``scan_en`` = 0     functional and capture
shift      40 ns        40 ns        none                scan shift at 25 MHz, and the switch
=========  ===========  ===========  ==================  ======================================

In shift, ``scan_en`` is a timed input on both test clocks, so that its edges into every scan
flip-flop and clock gate are checked. Setup uncertainty is 0.22 ns on ``clk`` and 0.45 ns on
``hclk``, hold uncertainty 0.05 ns. Setup is signed off at slow_1p08V_125C, hold at slow and fast,
with 5% OCV. Every crossing between the clocks carries a set_max_delay of one ``clk`` period.

The clock trees are held to the bounds below at the slow corner with extracted wires. The
registers' skew bound leaves 95% of the ``clk`` period to logic, and the SRAM lead covers the
SRAMs' hold requirement of up to 1.05 ns together with hold repair (section 7).

============================================  ================
Bound                                         Value
============================================  ================
Register skew, each clock                     at most 0.35 ns
Insertion delay, each clock                   at most 2.5 ns
SRAM clock pins ahead of the register mean    at least 0.40 ns
============================================  ================

Clock distribution
------------------

``clk`` enters at the west edge and runs along the spine on a trunk of seven inv_16 cells about
400 um apart, placed in the middle band of the core. Below the trunk, every first-level sink has
a tap, a buf_8 or an inv_8 by the clock's polarity at that node, at the centroid of what it drives.
The first-level sinks are each slice's root clock gate, the clock gate of each slice SRAM, the
queue SRAM, and the spine's clock gates and ungated registers, which are grouped by position
along the spine (within 300 um). Below the first-level sinks the trees are balanced by the router,
in sink clusters of at most 8 (the kit's fanout limit) with a skew bound of 0.15 ns. Delay cells at
the taps then bring every sink's registers within 0.05 ns of one common arrival and every SRAM
clock 1.1 ns ahead of it. ``hclk`` has a balanced tree of its own from its west-edge port.
Release 1.0 aimed the SRAM clocks 0.8 ns ahead. At the fast corner that left about 0.25 ns
against the SRAMs' data hold of 0.37 to 0.41 ns there, and hold repair then padded half the SRAM
data pins (run 24).

Each slice SRAM has its own clock gate, a copy of the slice's root gate with the same enable and
test enable, placed at the SRAM clock pin and fed from the trunk ahead of the root gate, so that
the SRAM clock stops with its slice but can lead the slice's registers. The queue SRAM is not gated.

The table below gives the routed figures of release 2.0 with extracted wires (run 26). The register
figures are the clock pins' arrivals, midway between early and late. A balanced tree from the port, which the
flow can still build, gave 0.20 ns of skew but only 0.52 ns of SRAM lead, and 1.2 mW more power in
its clock-tree cells.

==================================================  ===================  ===================
Figure                                              ``clk``              ``hclk``
==================================================  ===================  ===================
Insertion at registers, slow corner                 2.014 to 2.342 ns    0.840 to 0.902 ns
Mean insertion, slow / fast corner                  2.194 / 0.914 ns     0.871 / 0.366 ns
Register skew, slow / fast corner                   0.329 / 0.111 ns     0.062 / 0.027 ns
SRAM clock lead on the register mean, slow / fast   1.023 / 0.414 ns     \-
==================================================  ===================  ===================

At full load, typical corner, with the testbench's activity, the clock-tree cells of both clocks
take 4.44 mW and the timer's clock group, clock gates and register clock pins included, 6.28 mW.
Release 1.1 took 6.58 and 8.44 mW.

7 Memories
==========

All seven memories are RM_IHPSG13_1P_64x64_c2_bm_bist (784.48 x 64.36 um, every signal pin on one
long edge), each behind the wrapper ``acq_sram_64x64`` with the BIST port tied off, A_DLY tied to 1
and the bit mask tied to all ones. Read data arrive 5.15 to 5.45 ns after the clock at the slow
corner, so they go straight into a register placed near the pins. Address and data need up to
1.05 ns of hold there.

8 Power
=======

Every flip-flop except synchronizers and port handshake registers sits behind a clock gate
(``acq_clock_gate``, on sg13g2_slgcp_1 with its test enable on ``scan_en``). Each filter slice has
a root gate, enabled while its hypothesis is enabled and a frame runs, with finer gates below it.
The derotator steps only over enabled hypotheses, and the SRAM of a disabled hypothesis is never
accessed. The code store changes only at an apply and is read through a decoded word index and an AND-OR
selector of one word, beside a register that holds the word selected one step earlier. The code bus beyond the last enabled slice is held still, and the tap inputs of a
disabled slice are held at 0. With no valid input, no frame starts and every slice gate is closed.

The targets, at the typical corner with the testbench's activity, are: at least 90% of flip-flops
behind clock gates (97% planned), idle standard-cell power at most 15% of full load, and two of six
hypotheses at most 45% of full load.

9 Floorplan
===========

The block's outline, which the chip reserves for it, is a 4:1 rectangle. The core area is the
synthesized instance area, with every flip-flop counted at the area of its scan twin and the seven
SRAMs included, divided by the starting utilization of 52%. The core sits 22.68 um (six rows)
inside the die at the north and south edges, which leaves room for the sample and descriptor pins'
wires to reach the core, and 26.40 um (55 sites) inside at the west and east edges, which gives
the west edge's pins room to fan in. These insets are the same for every outline. The die lies on
the row and site grid of 3.78 um rows and 0.48 um sites, within 0.1% of 4:1. Of those outlines,
``scripts/outline.py`` takes the core nearest 52%, with utilization compared to 0.01%, and of two
cores as near it takes the die nearer 4:1. ``make outline-table`` checks that the script still
gives each frozen outline of the floorplan settings from its instance area.

The outline is set at each RTL freeze from that freeze's synthesis, and the floorplan uses these
values from then on. Release 2.0 froze at commit 9915652. The table below gives its derivation
beside that of release 1.0 (RTL freeze bf4611b), which releases 1.0 and 1.1 used.

=======================================  ===========================  ===========================
Item                                     Release 2.0                  Releases 1.0 and 1.1
=======================================  ===========================  ===========================
Synthesized cell area                    588,575 um2                  676,137 um2
Cell area with scan flip-flops           689,603 um2                  790,661 um2
SRAM area (7)                            353,424 um2                  353,424 um2
Instance area                            1,043,027 um2                1,144,085 um2
Core area at 52%                         2,005,821 um2                2,200,163 um2
Core rows                                183, 691.74 um               192, 725.76 um
Core width                               6,037 sites, 2,897.76 um     6,316 sites, 3,031.68 um
Core area, utilization                   2,004,497 um2, 52.03%        2,200,272 um2, 52.00%
Insets, north and south / west and east  22.68 um / 26.40 um          22.68 um / 26.40 um
Die                                      2,950.56 x 737.10 um         3,084.48 x 771.12 um
                                         (4.003:1)                    (4.000:1)
Die area                                 2,174,858 um2                2,378,504 um2
=======================================  ===========================  ===========================

At 183 rows, 6,036 sites would fill the core to 52.04% and 6,038 to 52.03%, with dies of 4.002:1
and 4.004:1. 6,037 sites gives 52.03% at 4.003:1, the nearer to 4:1 of the two at 52.03%. No
exact 4:1 die on the grid comes within 0.1% of 52% for this area. The specification's limit on the die area is
2,386,000 um2, and the sign-off configuration holds release 2.0 to 2,175,000 um2.

The SRAMs sit in two rows along the long axis, flush with the core's long edges, which keeps the
middle band free for the spine. Every SRAM signal pin lies on one long edge, and each row faces its
pins toward the spine. The regions of the first placement are listed below.

=========================  ===========================================================
Region                     Contents
=========================  ===========================================================
North row                  SRAMs of h0, h1, h2, orientation R0, pins facing south
South row                  SRAMs of h3, h4, h5, orientation MX, pins facing north
Tree bands                 each slice's staging, taps and tree, under its SRAM's pins
Spine, west end            AHB-Lite slave, configuration, synchronizers
Spine, centre              derotator, code store, frame sequencer, CFAR
Spine, east of centre      queue SRAM (R0), estimator
=========================  ===========================================================

Each SRAM has a 10 um halo, with the rows cut and a placement blockage over it. The sample pins
sit on the north edge in the gap between the first two north SRAMs, and the descriptor pins and
``det_flag`` on the south edge in the gap between the last two south SRAMs. Every other pin is on
the west edge. Signals use Metal1 to Metal5. The power grid uses Metal5 stripes, which cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which carry the block's supply pins. TopMetal2 stays
empty. The clock enters at the west edge.

10 Size
=======

The plan estimated 28,000 cells at H = 6. The first synthesis of the complete RTL at H = 6, at the
slow corner with clock gating and every register kept, gives the figures below (run 01 of the run records).

=============================  ===========
Figure                         Value
=============================  ===========
synth_cells                    36,493
logic_cells                    35,199
Flip-flops                     8,169
Flip-flops behind clock gates  99.8%
Cell area                      688,043 um2
SRAM area (7)                  353,424 um2
Total area                     1,041,467 um2
=============================  ===========

The difference from the estimate lies in three units. The table below compares them, with cells
counted per unit in a synthesis that keeps the hierarchy.

=========================  ========  ===========  =====================================================
Unit                       Plan      Synthesized  Where the difference lies
=========================  ========  ===========  =====================================================
Filter slice (each)        2,500     3,710        730 flip-flops, two 4:1 staging-word selectors, two
                                                  13-bit squarers and the 35-bit noise adder
CFAR detector              2,500     4,760        1,010 flip-flops: three lags of every hypothesis's
                                                  power and its own copies of the noise levels
Derotator                  1,600     2,270        one 24-bit phase adder per hypothesis
Code store                 2,200     1,970
Control (slave, crossing)  3,500     3,020
Estimator and divider      2,000     1,180
Others                     1,000     1,010
=========================  ========  ===========  =====================================================

The sizing rule of the plan sets H within 4 to 7 so that cells plus SRAMs come nearest, in area, to
30,000 average cells plus seven SRAMs. At the synthesized average of 18.85 um2 per cell the target is
919,000 um2. One hypothesis adds about 65,800 um2 of cells and 50,489 um2 of SRAM, so the rule
gives:

=====  ===============  =================
H      Area (um2)       From the target
=====  ===============  =================
4      809,000          -12.0%
5      925,200          +0.7%
6      1,041,500        +13.3%
7      1,157,700        +26.0%
=====  ===============  =================

The rule alone would choose H = 5. H stays at 6, because the requirements state the partial-load
power target for two of six hypotheses and the block with seven SRAMs, and the rule is only the
plan's means of reaching about 30,000 cells. At H = 5 the partial-load target could not be measured
as stated, and the shared logic, a fixed cost, would weigh more against full load. The cell count
stays 17% above the requirements' 30,000 cells; the slices and the CFAR are where it can be reduced
without changing the function.

At RTL freeze (commit bf4611b), after the CFAR's compare was split over two cycles, the synthesis
gives 36,602 synth_cells, 35,197 logic_cells and 7,877 flip-flops, with 676,137 um2 of cells and
1,029,561 um2 in all. The outline of releases 1.0 and 1.1 in section 9 follows from these figures.

Release 2.0 recovers the excess at the same function (runs 22 and 23). The slices lose the adder
tree's two pipeline stages and one of their two squarers, and their products and tree become one
sum. The CFAR, the derotator and the code store lose registers, shifters, adders and clear gates
that the 32-cycle sample period leaves idle or that flags can stand for. At the RTL freeze of
release 2.0 (commit 9915652) the synthesis gives the figures below, and the outline of release
2.0 in section 9 follows from them.

=============================  ==============  ==============
Figure                         Release 1.1     Release 2.0
=============================  ==============  ==============
synth_cells                    36,729          30,902
logic_cells                    35,354          29,962
Flip-flops                     7,879           6,949
Flip-flops behind clock gates  99.8%           99.8%
Cell area                      676,461 um2     588,575 um2
Total area                     1,029,885 um2   941,999 um2
=============================  ==============  ==============

At 30,902 cells the block is 3% above the requirements' 30,000 and within the 5% that release
2.0 set itself.

11 160 MHz grade
================

Release 3.0 is one layout signed off at two grades of the compute clock: 136 MHz (7.35 ns), as
before, and 160 MHz (6.25 ns) for terminals at 2.5 Mchip/s. At 160 MHz the block takes 5.00 Msps,
still one sample every 32 cycles. The function, the ports and their cycle timing, the die and
every pin position are those of release 2.0, so that the chip takes either grade without a
floorplan change. The layout is built and closed at 6.25 ns, and the 136 MHz grade is the same
layout timed at 7.35 ns. Every reader of the SDC names the grade by ``CLK_PERIOD``, and the SDC
refuses any other value and a missing one.

11.1 Clocks and modes
---------------------

Only the functional period of ``clk`` changes. ``hclk`` stays at 15.15 ns, and shift stays at 40 ns
on both clocks. Uncertainty, corners and OCV are as in section 6.

=========  =====================  ===========  ==================  ===============================
Mode       ``clk``                ``hclk``     Case analysis       Purpose
=========  =====================  ===========  ==================  ===============================
func       6.25 ns (160 MHz)      15.15 ns     ``scan_en`` = 0     functional and capture
shift      40 ns                  40 ns        none                scan shift at 25 MHz
=========  =====================  ===========  ==================  ===============================

The clock structure of section 6 is kept: the trunk, the taps, the balanced subtrees and the SRAM
lead of 1.1 ns. The register skew bound leaves 95% of the period to logic, as at 136 MHz, which
gives 0.31 ns at 6.25 ns. Release 2.0 measured 0.329 ns at the slow corner, so its tree would not
meet this bound. One layout serves both grades, so the clock report holds it to 0.31 ns at both.

============================================  =================
Bound                                         Value
============================================  =================
Register skew, each clock, slow corner        at most 0.31 ns
Insertion delay, each clock                   at most 2.5 ns
SRAM clock pins ahead of the register mean    at least 0.40 ns
============================================  =================

11.2 Port and crossing budgets
------------------------------

The port budgets of the specification stay the same in nanoseconds, so the time left inside the
block shrinks by the 1.10 ns of the period. The table below gives what is left for the logic
between a port and its register at the slow corner, after the setup uncertainty of 0.22 ns and
before clock-to-output, setup and the OCV derate.

=============================================  ==========  ==========  ==========
Path                                           Budget      136 MHz     160 MHz
=============================================  ==========  ==========  ==========
Sample input to register or clock-gate enable  3.3 ns      3.83 ns     2.73 ns
Register to ``s_axis_tready``                  3.3 ns      3.83 ns     2.73 ns
``m_axis_tready`` to register                  2.9 ns      4.23 ns     3.13 ns
Register to descriptor output, ``det_flag``    2.9 ns      4.23 ns     3.13 ns
AHB-Lite input or output, ``hclk``             7.5 ns      7.20 ns     7.20 ns
=============================================  ==========  ==========  ==========

The sample input is the tightest. The acceptance of a sample (``s_axis_tvalid`` and
``s_axis_tready``) reaches the frame sequencer's write controls and the enables of the data,
frame, count, event and code-store copy gates in the same cycle. A clock gate samples its enable
at its own clock pin, which leads the register mean by up to 1.36 ns at the gates nearest the
trunk, so those enables have less than the table gives. On release 2.0's layout these paths missed
by up to 0.23 ns at 6.25 ns (section 11.5).

Every crossing between ``clk`` and ``hclk``, and the reset input into its synchronizer, is bounded
by one ``clk`` period, 6.25 ns, so that the handshakes of the interface document, section 4, keep
their latency in ``clk`` cycles. The configuration data lead the apply request by at least one ``hclk`` cycle and are
loaded two ``clk`` cycles after the request at the earliest, so they have at least 27.65 ns, well
beyond that bound. In shift, ``scan_en`` is timed from the mean ``clk`` arrival, about 2.3 ns
at the slow corner, so its buffer tree has the bound less that arrival, the port budget and the
0.35 ns setup of a scan flip-flop. Its budget is 3 ns at 7.35 ns and 1.9 ns at 6.25 ns, which
leaves the tree the same 1.7 ns at both grades.

11.3 SRAM timing
----------------

The SRAM clock pins lead the register mean by the lead L, 1.02 ns at the slow corner and 0.41 ns
at the fast corner on release 2.0. Read data leave the SRAM 5.15 to 5.46 ns after its clock at the
slow corner and are captured one period after the register clock, so the lead adds to the read
path and takes from the write path. With T the period and a register setup of 0.35 ns, the read
register sees

    T + L - 0.22 ns - 0.35 ns - 1.05 x 5.46 ns

which is about 1.0 ns at 6.25 ns with the lead of 1.02 ns, 0.4 ns at the lead's lower bound of
0.40 ns, and nothing without a lead, before the clock path's OCV. The address, data and enables,
launched by registers, reach the SRAM at its next clock, T - L after their own, less the SRAM's
setup of up to 0.97 ns and the uncertainty: about 4.0 ns at 6.25 ns. Hold into the SRAM does not
depend on the period. At the fast corner the register clock-to-output and the 0.41 ns lead cover
the SRAM's data hold of 0.37 to 0.41 ns, and at the slow corner 1.02 ns of lead covers up to
1.05 ns together with the clock-to-output.

11.4 Power estimate
-------------------

Standard-cell power is almost all switching, which grows with the clock at the same activity per
cycle, and leakage is under 0.1 mW. Release 2.0's routed full-load figure of 25.49 mW (run 26)
gives 29.99 mW at 160 MHz, and two of six 13.20 mW, 44.0%. Any power that is added to the shared
logic, which runs at partial load too, raises that share: 0.54 mW of it reaches 45%. Repair at
6.25 ns, the tighter skew bound and any RTL change for timing therefore have a budget of 0.5 mW in
logic that runs at partial load, and the routed power is measured by unit before the RTL freeze.
The grade's targets are full load at most 32.3 mW, two of six at most 45% and idle at most 15% of
it, all at the typical corner with the testbench's activity at 6.25 ns (the power runs pass the
grade's period to the testbench).

11.5 Closure at 6.25 ns
-----------------------

Release 2.0's routed layout, timed at 6.25 ns, missed setup by 0.31 ns on 202 ``clk`` endpoints: the
detection queue into the divider's remainder, the slices' tap sums and power stages, the CFAR's
threshold product, the derotator's accumulators, the sample input into the code store's copy gate,
and the counter snapshot of the configuration crossing. Built anew at 6.25 ns from synthesis on,
the same RTL meets the period with no change, but synthesis at 6.25 ns builds the slices' squarers
and adders in their fast forms and gives 31,584 cells, over the size target of 31,500. Release 3.0
therefore gives each parity of a slice's staging registers a partial and a complete word with fixed
roles, in place of two words that swap roles at each word start. The SRAM write then takes the
complete word through a 2:1 selector in place of a 4:1 one, and the complete word needs no lane
selector. Synthesis at 6.25 ns gives 30,716 cells. The run records give the figures.

12 Release 3.1: copies held through a compute reset
===================================================

Release 3.1 holds the compute-side copies of the counters and of the apply sample through a
compute reset. It is made as a metal-only change of the 3.0 layout, and its function, ports,
registers and timing are otherwise those of release 3.0 at both grades.

12.1 Fault of releases 1.0 to 3.0
---------------------------------

The compute side keeps a copy of each of the four counters, loaded at a snapshot, and one of the
apply sample, loaded at an apply. The fabric side takes these copies without synchronizers of
their own, once the matching acknowledge has crossed to ``hclk``, because they are stable while it
is high. Up to release 3.0 the clock gates of the copies also opened on the synchronized compute
reset, which cleared them on its first edge. A compute reset that begins while an acknowledge
crosses can clear them inside the window in which the fabric side takes them. Counters valid is
then set for one ``hclk`` cycle with counts that are 0 or partly cleared, before STATUS.compute
reset clears it. APPLIED_SAMPLE can take such a value after an apply in the same way, and keeps it.
Software for these releases must discard counter values read in the same poll as a compute reset.

12.2 Change
-----------

Release 3.1 removes the compute reset from the enables of the two clock gates in
``acq_config_cdc``, as the table below gives.

=================================  ===========================  ===========================
Clock gate                         Releases 1.0 to 3.0          Release 3.1
=================================  ===========================  ===========================
``u_snapshot_gate``, four copies   ``rst | snapshot_copy``      ``snapshot_copy``
``u_applied_gate``, apply sample   ``rst | apply_load``         ``apply_load``
=================================  ===========================  ===========================

The data inputs of the copies are still ``rst ? 0 : value``. A take on the edge before the first
reset edge R leaves ``snapshot_copy`` high on R, so the copy edge E is R and the copies load 0 on
it. The snapshot's compute-side done flag is reset on that edge, so its acknowledge never rises,
the snapshot is dropped, and the fabric side never takes the 0. ``apply_load`` is low while the
reset is high, so the apply sample never loads on R. The other clock gates are unchanged. The
copies now have no reset of their own, so they are unknown after power-up until their first load.
The fabric side never takes them before that load.

12.3 Behaviour
--------------

The compute side holds each copy from its load until it takes the next request, through a compute
reset too, and it takes a new request only after the fabric side has completed or dropped the
previous one. The fabric side therefore always takes the values loaded on a snapshot's copy edge E,
or on an apply's load edge. A snapshot is dropped when R is at or before E. When R is after E, it
either completes with the counts of E or is dropped, by the alignment of the two clocks. An apply
follows the same rule with its load edge in place of E, and APPLIED_SAMPLE changes only when an
apply completes. The interface document, section 5.1, gives the rule at the ports. STATUS, the
counter reads and every other output, register and ordering rule are those of release 3.0. The
software rule of section 12.1 does not apply to release 3.1.

12.4 Implementation
-------------------

Release 3.1 is a metal-only change of the 3.0 layout. No cell is added, removed, resized or moved,
and two pins change nets. The reset input of the OR gate that forms the enable of
``u_snapshot_gate``, which serves that gate alone, moves to ``snapshot_copy``, its other input.
The enable pin of ``u_applied_gate`` moves from its OR gate, which also opens the working copy's
gates and keeps the reset, to ``apply_load``. Only the wires of the nets that lose or gain these
pins change. The RTL of release 3.0 is unchanged, and the change is kept as a patch to it, which
the build applies to a copy. The run record and the release notes give the details and figures.

13 Derivative with seven hypotheses
===================================

``acq_bank_h7`` is a derivative of the block for a gateway that searches a wider Doppler span. Its
level and top module are both named ``acq_bank_h7``, so that its views can stand beside those of
``acq_bank`` in one library. Its function is that of release 3.1 at H = 7, the top of the
parameter's range, with the copies held through a compute reset (section 12). From its release
4.1 it is that of release 3.2, which also holds transfers after a fabric reset that drops a
snapshot (interface document, section 5.2). It is signed off at the 136 MHz grade only. Releases
3.0 to 3.2 do not change.

13.1 Changes
------------

The items below are the only ones that differ from ``acq_bank``.

==================================================  ====================  ==========================
Item                                                ``acq_bank``          ``acq_bank_h7``
==================================================  ====================  ==========================
Hypotheses, filter slices, NCO phase accumulators   6                     7
SRAMs                                               7                     8, seven delay lines and
                                                                          the queue
ID register                                         0xAC01_0006           0xAC01_0007
ENABLE register                                     bits 5:0              bits 6:0
STEP registers                                      0x040 to 0x054        0x040 to 0x058
Hypothesis field of a candidate and descriptor      0 to 5                0 to 6
Compute clock grades                                136 and 160 MHz       136 MHz
==================================================  ====================  ==========================

The ports and their pin edges, the clocks and modes, the port budgets, the uncertainties, corners
and OCV of section 6, full scan with synchronous resets, the routing layers, the IR-drop limit,
the queue depth of 32 and the descriptor format of section 2.8 are those of ``acq_bank``. The
descriptor's hypothesis field already has three bits.

13.2 Registers
--------------

The register map is that of the interface document, section 3.1, at H = 7. ID reads 0xAC01_0007,
ENABLE holds the enables of hypotheses 0 to 6 in bits 6:0, and STEP[0] to STEP[6] lie at 0x040 to
0x058. The word at 0x05C, the first past the last STEP register, is unmapped, as is every word from
there to 0x07C. An access to it gets the two-cycle ERROR response, a read returns 0, and a write
changes nothing (interface document, section 3.3). ``acq_bank`` answers 0x058 in the same way.

13.3 Frame schedule, latency and throughput
-------------------------------------------

The frame schedule of section 4.3 is unchanged. Each slice reads only its own SRAM, so the seventh
slice takes no slot from the others. The derotator steps one hypothesis a cycle and, with all seven
enabled, serves them in frame cycles 0 to 6. The CFAR steps its threshold products and neighbour
tests over the hypotheses in 2H + 2 = 16 cycles after ``lag_done``, inside the 24 cycles for which
the slices hold their results. The edge hypothesis is h = 6, whose higher neighbour reads as 0
(section 2.4). The frame sequencer still raises ``lag_done`` in frame cycle 39, so the flag for lag
n rises at edge 73 as in the table of section 4.3, 11 cycles inside the limit of 84. The block
still accepts one sample in every 32-cycle frame.

13.4 Floorplan
--------------

The floorplan follows section 9 with one SRAM more. A row of four SRAMs needs 4 x 784.48 um plus
eight halos of 10 um, 3,217.92 um, and the core of the estimate is at most 3,064.80 um wide
(section 13.5). The long edges therefore keep three SRAMs each, as in release 3.0, and the SRAM of
h6 is placed in the spine. The regions of the first placement are listed below.

=========================  ===========================================================
Region                     Contents
=========================  ===========================================================
North row                  SRAMs of h0, h1, h2, orientation R0, pins facing south
South row                  SRAMs of h3, h4, h5, orientation MX, pins facing north
Tree bands                 each slice's staging, taps and tree, along its SRAM's pins
Spine, west end            AHB-Lite slave, configuration, synchronizers
Spine, centre              derotator, code store, frame sequencer, CFAR
Spine, east of centre      queue SRAM (R0), SRAM of h6 (MX) on it, estimator
=========================  ===========================================================

The SRAM of h6 stands back to back with the queue SRAM at the same x, the pair centred on the
core's height, with h6's pins facing north and its tree band along them. Both stay clear of the
north gap that carries the sample pins, so the fan-out of a sample acceptance (3.3 ns budget) does
not have to pass them. The sample-input paths and the code bus to h6 are checked at the first
placement (run 41). The 184 pins keep their edges and the order of release 2.0, at positions
scaled from release 2.0's die to the new one and snapped to the tracks
(``flow/pins_acq_bank_h7.txt``, written by ``scripts/pin_table.py --scale`` and held to it by
``make h7-pin-table``). The power grid and the clock distribution follow the rules of release 3.0.
The eight spare-cell groups of release 3.0 become one beside each of the seven slices and one in
the spine, 152 cells as before.

13.5 Size and outline
---------------------

Release 3.1 synthesizes to 30,705 cells (run 35), and the slices of release 3.0 count 3,203 to
3,241 cells each (run 30), about 3,220. Both figures are at 6.25 ns. The estimate for
``acq_bank_h7`` is 30,705 + 3,220 = 33,925, about 34,000 cells, against the specification's limit
of 60,000.

The instance area of release 3.0, with every flip-flop at its scan twin and seven SRAMs, is
1,034,874 um2 (run 31). Its cells take 681,450 um2 of that, 22.19 um2 for each of 30,716 cells. One
slice adds 3,220 x 22.19 = 71,450 um2 of cells and 50,489 um2 of SRAM, which gives about
1,156,800 um2. The estimate is 1,150,000 to 1,170,000 um2.

The outline follows from the instance area by the rule of section 9. The table works the rule for
the upper end of the estimate.

=======================================  ===========================
Item                                     Value
=======================================  ===========================
Instance area                            1,170,000 um2
Core area at 52%                         2,250,000 um2
Core rows                                194, 733.32 um
Core width                               6,385 sites, 3,064.80 um
Core area, utilization                   2,247,479 um2, 52.06%
Insets, north and south / west and east  22.68 um / 26.40 um
Die                                      3,117.60 x 778.68 um (4.004:1)
Die area                                 2,427,613 um2
=======================================  ===========================

At 194 rows, 6,386 sites would give a die of 4.0043:1, outside 0.1% of 4:1, and no core of 193 or
195 rows comes nearer to 52%. The die is 3,117.60 / 2,950.56 = 1.057 times as long as that of
release 3.0, 5.7% longer, and has 11.6% more area. At the lower end of the estimate,
1,150,000 um2, the rule gives 192 rows by 6,321 sites at 52.22%, a die of 3,086.88 x 771.12 um,
2,380,355 um2.
The die limit of ``acq_bank``, 2,386,000 um2, was set for six hypotheses and does not apply. The
die limit of ``acq_bank_h7`` is taken by the same rule at its RTL freeze (section 13.8).

13.6 Power estimate
-------------------

At 136 MHz release 3.0 takes 24.647 mW of standard-cell power at full load (run 33), of which the
shared logic takes 20.8% (release notes, section 5) and the six slices 79.2%, or 3.25 mW each. A
seventh slice brings full load to 24.647 + 3.25 = 27.90 mW, about 28 mW. The sign-off
configuration of ``acq_bank_h7`` holds it to at most 29.5 mW.

Two of seven runs the same shared logic and two slices as two of six, 10.878 mW in release 3.0,
and one more slice with its gate closed, which took 0.12 to 0.33 mW in release 1.1 (run 22). That
gives 11.00 to 11.21 mW, 39.4% to 40.2% of full load, about 40% against the limit of 45%. Idle
power was 1.752 mW in release 3.0. That is 6.3% of 27.90 mW, or 7.1% if it grows with the slices,
about 6.5% against the limit of 15%. The targets of section 8 otherwise stand, among them at least
90% of flip-flops behind clock gates.

13.7 First synthesis
--------------------

The first synthesis of ``acq_bank_h7`` at 7.35 ns gives the figures below (run 40, ``make
h7-synth`` at commit 1668dfd).

=============================  ===============
Figure                         Value
=============================  ===============
synth_cells                    33,860
logic_cells                    32,973
Flip-flops                     7,692
Clock gates                    594
Flip-flops behind clock gates  7,677, 99.8%
Cell area                      642,748 um2
SRAM area (8)                  403,913 um2
Total area                     1,046,661 um2
=============================  ===============

The cell count is 140 cells, 0.4%, under the estimate of about 34,000. With the scan twins at
release 3.0's 14.54 um2 for each flip-flop (100,993 um2 for 6,948, run 31), the instance area is
about 1,158,000 um2, inside the estimate. Note that the estimate starts from synthesis at 6.25 ns,
where release 2.0's RTL took 682 cells more than at 7.35 ns (run 29).

The census synthesis keeps every module apart (``make h7-census`` at commit 1668dfd, run 40). Kept
borders cost cells, so its total of 35,369 exceeds the flat count by 1,509. Scaling release 3.1 to
seven hypotheses adds one slice and leaves every other unit as it is. The table compares each unit
with the last recorded census of its RTL, at H = 6. The AHB-Lite registers, the crossing, the
queue and the estimator are unchanged since release 1.1 (run 22, apart from release 3.1's two
clock-gate enables in the crossing), the CFAR, the derotator and the code store since release 2.0
(run 23), and the slices and the frame sequencer since release 3.0 (run 30, at 6.25 ns). A census
at the two periods differed by 122 cells in all for release 2.0's RTL (run 29).

==================================  =================  =================  ==============
Unit                                H = 6 (run)        ``acq_bank_h7``    Difference
==================================  =================  =================  ==============
Filter slice (each)                 about 3,220 (30)   3,136 to 3,149     -2.6 to -2.2%
CFAR detector                       4,133 (23)         4,448              +7.6%
AHB-Lite registers                  2,455 (22)         2,514              +2.4%
Derotator                           1,755 (23)         1,903              +8.4%
Code store                          1,292 (23)         1,310              +1.4%
Estimator (with divider)            1,216 (22)         1,210              -0.5%
Configuration crossing              773 (22)           762                -1.4%
Detection queue                     548 (22)           539                -1.6%
Frame sequencer                     496 (30)           490                -1.2%
Top level, reset and sample input   304 (22)           197                -35.2%
==================================  =================  =================  ==============

The slices count 3,139, 3,145, 3,149, 3,139, 3,148, 3,136 and 3,140 cells (h0 to h6), 2.2% to
2.6% under the estimate of 3,220, which came from a census at 6.25 ns, where the slices' squarers
and adders take their fast forms (run 29). No unit of the design differs from its scaled figure by
more than 10%. The derotator and the CFAR come nearest, because each holds registers for every
hypothesis, and the AHB-Lite registers gain the seventh STEP register. The one row beyond 10% is
the top level with the reset synchronizer and the sample input, 197 cells against 304 in release
1.1, most of which were buffers between the kept units (186 in run 22).

13.8 RTL freeze
---------------

The RTL of ``acq_bank_h7`` froze at commit 52f86cf, the first build of its sources (``make
h7-source``). The derivative's RTL is ``rtl/`` with release 3.1's patch and the top renamed, and
none of these has changed since. The freeze's synthesis is therefore that of run 40. Its instances
take 1,158,469 um2 with every flip-flop at its scan twin and eight SRAMs (the floorplan stage's own
sum, from the cells' LEF sizes). The rule of section 9 gives the outline below beside that of
release 2.0 (section 10).

=======================================  ==========================  ==========================
Item                                     Release 2.0                 ``acq_bank_h7``
=======================================  ==========================  ==========================
Instance area at the freeze              1,043,027 um2               1,158,469 um2
Core rows                                183, 691.74 um              193, 729.54 um
Core width                               6,037 sites, 2,897.76 um    6,353 sites, 3,049.44 um
Utilization                              52.03%                      52.07%
Insets, north and south / west and east  22.68 um / 26.40 um         22.68 um / 26.40 um
Die                                      2,950.56 x 737.10 um        3,102.24 x 774.90 um
Aspect                                   4.003:1                     4.003:1
Die area                                 2,174,858 um2               2,403,926 um2
=======================================  ==========================  ==========================

The die of ``acq_bank_h7`` is 5.1% longer than release 2.0's and has 10.5% more area. Its
locked limits hold the die area to at most 2,404,000 um2. The first full layout is laid on this outline (runs
41 and 42). A later change to the derivative's RTL needs a reason from a report, a review or a
failing test.
