.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of acq_bank
.. ============================================================================

===========================================
Denholm-ACQ acquisition bank: interface
===========================================

1 Ports
=======

This document describes the block ``acq_bank`` as delivered in release 3.1, and its derivative
``acq_bank_h7``, which has the same ports and registers at seven hypotheses. Each block has one
parameter, ``HYPOTHESES`` (H), with the default 6 in ``acq_bank`` and 7 in ``acq_bank_h7``, and
section 3.3 gives the values that depend on it. The ports are listed below. Every output is driven
by a flip-flop, and no combinational path runs from an input port to an output port.

========================  =====  =====  ======  =====  ===========================================
Port                      Dir    Width  Clock   Edge   Function
========================  =====  =====  ======  =====  ===========================================
``clk``                   in     1              west   compute clock, 136 or 160 MHz
``rst_n``                 in     1      async   west   compute reset, active low
``hclk``                  in     1              west   fabric clock, 66 MHz
``ahb_hresetn``           in     1      hclk    west   fabric reset, active low
``s_axis_tdata``          in     8      clk     north  sample: I in 3:0, Q in 7:4
``s_axis_tvalid``         in     1      clk     north  sample valid
``s_axis_tready``         out    1      clk     north  sample ready
``m_axis_tdata``          out    64     clk     south  detection descriptor
``m_axis_tvalid``         out    1      clk     south  descriptor valid
``m_axis_tready``         in     1      clk     south  descriptor ready
``det_flag``              out    1      clk     south  one-cycle pulse per detected lag
``ahb_hsel``              in     1      hclk    west   slave select
``ahb_haddr``             in     12     hclk    west   byte address
``ahb_htrans``            in     2      hclk    west   transfer type
``ahb_hwrite``            in     1      hclk    west   write
``ahb_hsize``             in     3      hclk    west   transfer size
``ahb_hwdata``            in     32     hclk    west   write data
``ahb_hready``            in     1      hclk    west   bus ready
``ahb_hrdata``            out    32     hclk    west   read data
``ahb_hreadyout``         out    1      hclk    west   slave ready
``ahb_hresp``             out    1      hclk    west   response, 1 for        ERROR
``scan_en``               in     1      both    west   scan shift enable, clock-gate test enable
``scan_in``               in     8              west   scan chain inputs
``scan_out``              out    8              west   scan chain outputs
========================  =====  =====  ======  =====  ===========================================

The timing budgets, which hold in both directions, are 3.3 ns for ``s_axis_*``, 2.9 ns for
``m_axis_*`` and ``det_flag``, and 7.5 ns for every ``ahb_*`` port, ``ahb_hresetn`` included. In
the RTL the scan outputs are driven low; the chains are stitched in the layout.

2 Streams
=========

Both streams follow AXI4-Stream: a transfer happens on a rising ``clk`` edge at which valid and
ready are both high. ``s_axis_tready`` does not depend on ``s_axis_tvalid`` and is high in the last
cycle of a frame and whenever no frame runs (Denholm-ACQ specification, section 4.1).
``m_axis_tvalid``, once high, stays high with ``m_axis_tdata`` unchanged until the transfer.

Each descriptor on ``m_axis_tdata`` has the fields below from release 1.1. The specification,
section 2.8, defines the values.

=========  ========================================================
Bits       Field
=========  ========================================================
31:0       time stamp n
34:32      hypothesis h, 0 to H - 1
38:35      shift s
47:39      fine timing, two's complement
56:48      fine frequency, two's complement
57         gap: a candidate was dropped since the previous descriptor's candidate entered the
           queue, or since the compute reset
63:58      Pc[15:10], the centre's level
=========  ========================================================

In the format of release 1.0, bits 63:57 carry Pc[15:9] and there is no gap flag. The order of
descriptors, ``det_flag`` and the counters are the same in both.

``det_flag`` pulses high for one cycle for each lag with at least one candidate, in lag order,
whether or not the queue has room.

3 AHB-Lite slave
================

The slave serves 32-bit AHB-Lite transfers on ``hclk``. A transfer starts when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high on an edge. IDLE and BUSY transfers
get a zero-wait OKAY. Every access completes in its data phase without wait states, either OKAY or
with the two-cycle ERROR response (``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high).
The one exception is the fabric reset of section 5.2.

Reads return the whole word whatever the size. Writes of a byte (``ahb_hsize`` 0), halfword (1) or
word (2) change only their byte lanes, little-endian, from ``ahb_haddr[1:0]``. A read in the data
phase after a write to the same word returns the new value. ``ahb_hrdata`` is 0 for writes and
errors.

3.1 Register map
----------------

The register map below gives byte addresses within the 4 KiB window. Bits not listed read as 0
and ignore writes.

=============  ===============  ====  ============  ===============================================
Address        Name             Type  Reset         Fields
=============  ===============  ====  ============  ===============================================
0x000          ID               RO    0xAC01_000H   31:16 block code 0xAC01, 3:0 H
0x004          STATUS           RO    0             0 apply busy, 1 snapshot busy,
                                                    2 compute reset, 3 counters valid
0x008          APPLY            WO    -             any write requests an apply; reads 0
0x00C          SNAPSHOT         WO    -             any write requests a snapshot; reads 0
0x010          ENABLE           RW    0             H-1:0 hypothesis enables
0x014          FACTOR           RW    0x0000_0800   15:0 threshold factor F, 1/256 units
0x018          APPLIED_SAMPLE   RO    0             apply sample s of the last completed apply
0x020          SAMPLES          RO    0             accepted samples, at the last snapshot
0x024          DETECTIONS       RO    0             candidates found, at the last snapshot
0x028          DROPS            RO    0             candidates dropped, at the last snapshot
0x02C          DESCRIPTORS      RO    0             descriptors sent, at the last snapshot
0x040 + 4h     STEP[h]          RW    0             23:0 NCO step of hypothesis h, h < H
0x080 + 4i     CODE[i]          RW    0             chip 16i + j in bits 2j+1:2j, i = 0..15
=============  ===============  ====  ============  ===============================================

Every other address, and STEP[h] for h >= H, is unmapped.

3.2 Error responses
-------------------

An access gets the ERROR response, and changes nothing, in the cases below. Otherwise it gets OKAY.

============================================================================  =========
Case                                                                          Response
============================================================================  =========
Unmapped address                                                              ERROR
``ahb_hsize`` above 2, or an address not aligned to the size                  ERROR
Write to ID, STATUS, APPLIED_SAMPLE or a counter                              ERROR
Write to ENABLE, FACTOR, STEP or CODE while apply busy                        ERROR
Write to APPLY while apply busy, or while STATUS.compute reset is set         ERROR
Write to SNAPSHOT while snapshot busy, or while STATUS.compute reset is set   ERROR
============================================================================  =========

3.3 Values by block
-------------------

The values below depend on the hypothesis count. Every other field, address and response is the
same in both blocks.

==========================================  =======================  =======================
Item                                        ``acq_bank``, H = 6      ``acq_bank_h7``, H = 7
==========================================  =======================  =======================
ID value                                    0xAC01_0006              0xAC01_0007
ENABLE fields                               5:0                      6:0
STEP registers                              STEP[0] to STEP[5],      STEP[0] to STEP[6],
                                            0x040 to 0x054           0x040 to 0x058
First word past the last STEP register      0x058                    0x05C
Unmapped words between STEP and CODE        0x058 to 0x07C           0x05C to 0x07C
Hypothesis h (descriptor bits 34:32)        0 to 5                   0 to 6
==========================================  =======================  =======================

An access to the first word past the last STEP register is an access to an unmapped address. It
gets the two-cycle ERROR response, a read returns 0 on ``ahb_hrdata``, and a write changes no
register, sets no busy bit and starts no apply or snapshot. ``acq_bank`` has answered 0x058 so in
every release from 1.0.

4 Apply and snapshot
====================

4.1 Apply
---------

A write to APPLY sets apply busy in its own data phase, so that the next address phase already
sees it. The request crosses to the compute side, which loads its working copy and records the
apply sample (Denholm-ACQ specification, section 3.2) on one ``clk`` edge, the load edge, and
acknowledges. Apply busy clears, and APPLIED_SAMPLE takes the recorded apply sample, once the
acknowledge is back. The apply is then complete. While apply busy is set, the fabric configuration
registers cannot change, so the working copy is always one consistent configuration.

The compute side holds its recorded apply sample from the load edge until it loads the next apply,
through a compute reset too. APPLIED_SAMPLE therefore changes only when an apply completes, and
always to that apply's sample. An apply that a compute reset drops leaves it unchanged (section
5.1), and a fabric reset clears it (section 5.2).

The request and acknowledge are a four-phase handshake of two levels, each through a two-stage
synchronizer. The compute side loads only while it sees the request high and has not yet
acknowledged it, and drops its acknowledge when it sees the request low.

4.2 Snapshot
------------

A write to SNAPSHOT sets snapshot busy the same way. The compute side takes the synchronized
request on one ``clk`` edge, the take edge. On the next edge, the copy edge E, it loads its copies
of the four counters and raises its acknowledge. Once the acknowledge is back, the fabric side
copies the four values into its counter registers, sets counters valid and clears snapshot busy.
The snapshot is then complete.

Counting goes on during a snapshot. The copy of SAMPLES counts the samples accepted up to and
including the take edge. The copy of DESCRIPTORS counts the descriptors transferred before the
take edge, because each transfer at ``m_axis`` is registered once before it reaches its counter.
The k-th candidate of a lag (k = 1, 2, ...) is counted in DETECTIONS on an edge from D + k + 1 to
D + 2k, where D is the edge on which ``det_flag`` rises for that lag. A dropped candidate is
counted in DROPS one edge later. Each of the two copies includes the candidates counted up to and
including the take edge.

The compute side holds its copies from E until it takes the next request, through a compute reset
too. It takes a new request only after the fabric side has completed or dropped the previous one,
so the fabric side always copies the values loaded on E.

A read of SAMPLES, DETECTIONS, DROPS or DESCRIPTORS returns the four counts loaded on the copy edge
of the last completed snapshot while counters valid is set and STATUS.compute reset is clear, and
0 otherwise. Counters valid stays set until a compute or fabric reset clears it, so while a later
snapshot is pending the reads return the previous snapshot's counts.

4.3 Handshake timing
--------------------

The request rises on the ``hclk`` edge Q that ends the data phase of the APPLY or SNAPSHOT write.
Each level then crosses through its two-stage synchronizer and is acted on at the next edge of the
receiving clock, so every crossing takes three edges of that clock. The table below gives the edge
on which each step happens, counted from the edge in the second column, whose next edge of the
counted clock is edge 1. Edges are those of the block's registers, which are the port edges in a
simulation with ideal clocks.

In a simulation without delays (the RTL, or the netlist with zero-delay models) the counts are
exact, provided that no ``hclk`` edge coincides with a ``clk`` edge. In the block with its delays a
level can arrive too close to the first stage's edge and be taken one edge later, so each crossing
can take one edge more. It never takes two more, because every crossing is bounded by one ``clk``
period. The last column gives that window, which a timed simulation of the block or a check at the
chip must accept.

=================================================  ==========================  ==========  ============
Step                                               Counted from                No delays   With delays
=================================================  ==========================  ==========  ============
Take edge (snapshot), first possible load edge     Q, ``clk`` edges            3           3 or 4
Copy edge E, snapshot acknowledge rises            take edge, ``clk`` edges    1           1
Load edge L, apply acknowledge rises               take edge, ``clk`` edges    0 or later  0 or later
Busy clears, values copied, request falls          E or L, ``hclk`` edges      3           3 or 4
Acknowledge falls                                  request's fall, ``clk``     3           3 or 4
                                                   edges
Next request rises, at the earliest                acknowledge's fall,         3           3 or 4
                                                   ``hclk`` edges
=================================================  ==========================  ==========  ============

The load edge L is the take edge itself if a sample is accepted on it or the sample port is idle,
and otherwise the first later edge at which either holds. The port is idle at an edge when no
sample was accepted on the 64 ``clk`` edges before it, or none since the compute reset
(specification, section 3.2). The next request rises at the later of that earliest edge and the
edge that ends the next write's data phase. A compute reset changes none of these counts for a
handshake that completes. It only decides whether the handshake completes (section 5.1).

5 Resets
========

5.1 Compute reset
-----------------

``rst_n`` reaches the compute logic through a two-stage synchronizer, and every compute register
takes its reset value synchronously, on a ``clk`` edge at which the synchronized reset is high. The
first such edge is the reset edge R. Edges are counted from the fall of ``rst_n``, whose next
``clk`` edge is edge 1. When the first stage takes the low level on edge 1, the synchronized reset
is high from edge 2 and R is edge 3. That is always the case in a simulation without delays in
which ``rst_n`` does not fall on a ``clk`` edge. In the block with its delays, a fall within the
first stage's setup window of edge 1 can be taken on edge 2, so R is edge 3 or edge 4, never
later.

From R on, ``s_axis_tready``, ``m_axis_tvalid`` and ``det_flag`` are 0, the queue and the
estimator empty, the counters and the sample count return to 0, and the working copy returns to
its reset value, with every hypothesis disabled. Tests not yet made are discarded.
``s_axis_tready`` and ``m_axis_tvalid`` are register outputs that fall on R, so a transfer can
still complete on R itself: a sample taken on R is discarded with the frame in progress, and a
descriptor taken on R has left the block.

The fabric registers keep their values. STATUS.compute reset follows the compute reset through a
two-stage synchronizer, and clears two ``hclk`` cycles after that synchronizer's output has fallen.
While it is set, a pending apply or snapshot is dropped (its busy bit clears without an
acknowledge), counters valid clears, APPLY and SNAPSHOT writes get ERROR, and every other access
completes normally. After the reset, the compute side ignores a request that it finds already high
until it has seen the request low, so a dropped apply is never loaded late. Software must apply
again after a compute reset.

A snapshot that is pending when the compute reset begins ends as the table below gives, by the
position of R against its copy edge E (section 4.2) and by when its acknowledge reaches ``hclk``.

==============  ==================================  ============================================
Position of R   Acknowledge in ``hclk``             Outcome of the snapshot
==============  ==================================  ============================================
At or before E  never raised                        dropped. Snapshot busy clears once
                                                    STATUS.compute reset is set, and counters
                                                    valid is not set by this snapshot.
After E         before STATUS.compute reset is set  completed with the counts of E. Counters
                                                    valid is set until STATUS.compute reset
                                                    clears it.
After E         otherwise                           dropped, as for R at or before E
==============  ==================================  ============================================

Which of the last two rows applies depends on the alignment of ``clk`` and ``hclk`` and is not
fixed. A completed snapshot always gives the counts of E, never values cleared by the reset.
Counter reads follow section 4.2 in every case. STATUS can show counters valid and compute reset
both set for one ``hclk`` cycle, and counter reads return 0 in that cycle.

An apply that is pending when the compute reset begins follows the same rule, with its load edge
(section 4.1) in place of E. No apply is loaded on R or while the reset lasts, so an apply that was
not loaded before R is always dropped. An apply that completes sets APPLIED_SAMPLE to its apply
sample, and an apply that is dropped leaves APPLIED_SAMPLE unchanged. APPLIED_SAMPLE never takes a
cleared or partly cleared value.

Releases 1.0 to 3.0 differ from release 3.1 only when R falls after E, or after an apply's load
edge. In those releases the compute reset clears the compute-side copies on R, which can fall
inside the window in which the fabric side copies them. The table below compares the releases.

==================================  =======================================  ====================
Item                                Releases 1.0 to 3.0                      Release 3.1
==================================  =======================================  ====================
Compute-side copies on R            cleared to 0                             held
Counts of a completed snapshot      those of E, or 0 or partly cleared with  those of E
                                    counters valid set for one ``hclk``
                                    cycle before STATUS.compute reset
                                    clears it
APPLIED_SAMPLE, completed apply     the apply sample, or a cleared or        the apply sample
                                    partly cleared value, which it keeps
Software rule                       discard counter values read in the same  none
                                    poll as a compute reset
==================================  =======================================  ====================

5.2 Fabric reset
----------------

From the first ``hclk`` edge with ``ahb_hresetn`` low until it rises, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0, the slave takes no transfer, and the compute side keeps running on its working
copy. The request levels drop at the first edge, and an apply or snapshot that was pending is
dropped. Its acknowledge, if one comes, is ignored and completes no later request. APPLIED_SAMPLE
and the counter registers read 0 after a fabric reset. The handshakes return to idle within four
``hclk`` cycles after both resets have ended.

If an apply or a snapshot was pending at the first edge, a transfer whose address phase ends on one
of the next three ``hclk`` edges is held with wait states (``ahb_hreadyout`` low) and is taken on
the fourth edge after the first. The hold outlasts the ``clk`` cycles in which the compute side can
still load or copy for the dropped request, and the return of its acknowledge, so the next request
rises only after that acknowledge has fallen. With an apply pending, the configuration registers
return to their reset values at the end of the hold, so that the compute side never loads a cleared
or partly cleared configuration. Otherwise they return to their reset values at once.

A fabric reset clears only the two-cycle extension of STATUS.compute reset, and the bit keeps
showing its synchronizer's output (section 5.1). An APPLY or SNAPSHOT write that the reset cuts in
its data phase is never acted on, but it has already set its busy bit and counts as pending. The
state before the first fabric reset after power-up is not defined, and whether that reset finds an
apply or a snapshot pending is free. A transfer just after a first reset of fewer than four
``hclk`` cycles can therefore be held with wait states.

Releases 3.1 and 4.0 hold transfers only after a reset that finds an apply pending. In them, a
SNAPSHOT written in the first address phase after a one-cycle reset that found a snapshot pending
can complete with the counts of a copy edge before its own request rose, so that its counts can
miss events of the window between the two requests.

6 Ordering at shared resources
==============================

The outcome wherever two requests meet on one address or resource is listed below. Where it
depends on the alignment of ``clk`` and ``hclk``, the table gives both outcomes, and either is
correct.

========================================  =====================================================
Requests that meet                         Outcome
========================================  =====================================================
Write, then read of the same word          the read returns the written value
Read on the edge of a hardware update      a read whose address phase ends on the edge on which
                                           the hardware changes STATUS, APPLIED_SAMPLE or a
                                           counter register returns the value from before
                                           that edge
APPLY, then a configuration write          the write gets ERROR (busy is already set)
Configuration write, then APPLY            the apply loads the written value
SNAPSHOT, then counting events             a sample accepted on the take edge is in the copy
                                           (section 4.2)
Queue write and read in one cycle          both happen; the queue never reads a word not yet
                                           written
Queue full, new candidate                  the new candidate is dropped and counted
Queue full, candidate as a record leaves   the candidate is dropped and counted, and the room
                                           that the record makes serves only later candidates
``det_flag`` and a full queue              ``det_flag`` pulses regardless
Compute reset, sample handshake            ``s_axis_tready`` is 0 from the reset edge R, the
                                           third or fourth ``clk`` edge after ``rst_n`` falls
                                           (section 5.1); a sample taken on R is discarded
Compute reset, descriptor handshake        ``m_axis_tvalid`` is 0 from R on; a descriptor not
                                           taken on or before R is lost
Fabric reset, AHB transfer in data phase   the transfer is abandoned; no write takes effect
Compute reset, APPLY pending               dropped if not loaded before R, else completed or
                                           dropped by the clocks' alignment; software applies
                                           again (section 5.1)
Compute reset, APPLIED_SAMPLE              takes the apply sample of a completed apply; a
                                           dropped apply leaves it unchanged
Compute reset, SNAPSHOT pending            dropped if R is at or before the copy edge E, else
                                           completed with the counts of E or dropped by the
                                           clocks' alignment (section 5.1)
Compute reset, counter read                the counts of the last completed snapshot while
                                           counters valid is set and STATUS.compute reset is
                                           clear, else 0
Fabric reset, APPLY pending                dropped; the working copy is unchanged or wholly new
========================================  =====================================================
