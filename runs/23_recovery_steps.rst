.. ============================================================================
.. 23_recovery_steps.rst
.. Run 23: area and power recovery at the same function
.. ============================================================================

=====================================================
Run 23: area and power recovery at the same function
=====================================================

Seven RTL changes took the flat synthesis of release 1.1's function from 36,729 to 30,902 cells
and its synthesis power at full load from 28.94 to 19.07 mW. Each change keeps every output of
the block, at every clock edge, equal to that of commit 849180a. Run 22 gives the census that
chose them.

1 Cover
=======

Most changes do not keep their unit's registers in line with the release 1.1 form: pipeline
stages go, results are taken in other cycles, and clears become flags. Unit equivalence proofs were
tried where the registers come close, once each in a scratch build whose job files are not
committed. The code store's loaded flag (step 5) was proved equal to its earlier form from reset
(exit 0). The derotator's shared adder, moved rounding and quarter-wave table were proved equal from
reset (exit 0), and a mutant of the rounding failed that proof (exit 1), but the final derotator with
its flags ended without an answer twice, after about 12 and 15 minutes (exit 2), so step 6 rests
on the cover below. The cover of every step is the following:

* The locked testbench, all twelve runs (``signoff run --only design,bench``).
* The port trace check (``make trace-compare``, ``tests/trace/``): the testbench is built once
  with the RTL of 849180a and once with the working RTL, a probe bound to ``acq_bank`` writes every
  port at every edge of ``clk`` and ``hclk``, and all twelve traces must be identical.
  ``make trace-compare-fails`` shows it failing on two broken copies, one of which the testbench
  alone passes.
* The sign-off's mutants, coverage, gate-level and equivalence checks on the frozen netlist, in the
  clean-checkout run (run 26).

The trace check compares simulations, not every input sequence. Its twelve runs keep
``scan_en`` low, and the simulator starts every register at zero, so X values are left to the
four-state check (``make xcheck``).

2 Steps
=======

Cells are those of the flat synthesis (``make synth``). Unit figures are census cells (run 22's
method, hierarchy kept). Power is the synthesis power of ``make power``, without clock tree or
wires, at full load and as the two-of-six share.

======  =======  ========================================================  ========  ==============
Step    Commit   Change                                                    Cells     Power, 2 of 6
======  =======  ========================================================  ========  ==============
0       849180a  release 1.1's function                                    36,729    28.94 mW, 38.6%
1       fc241f9  slice: products and tree in one cycle, one squarer        34,340    19.61 mW, 41.2%
2       31f2927  code store: upper word from the previous selection,       33,508    19.45 mW, 41.0%
                 binary pointer
3       5308ead  CFAR: threshold register, three record shifters,          32,917    \-
                 stepped neighbour tests
4       03bf971  CFAR threshold steps idle for unarmed hypotheses,         32,952    \-
                 idle counter still during frames
5       4467e7b  code store: loaded flag for the working copy's reset      32,237    \-
6       21a6b54  derotator: one phase adder, quarter-wave table, flags     31,666    \-
7       1fcefd8  slice: products and tree as one sum                       30,902    19.07 mW, 39.6%
======  =======  ========================================================  ========  ==============

Per unit, from the census at 849180a to the census at the freeze:

=========================  ==============  ============  ============  ===========
Unit                       Cells           Flops         Full (mW)     2 of 6 (mW)
=========================  ==============  ============  ============  ===========
Filter slice (each)        3,899, 3,340    730, 585      4.22, 2.62    4.17, 2.58
CFAR detector              4,703, 4,133    718, 679      0.96, 0.80    0.90, 0.59
Derotator                  2,321, 1,755    365, 356      0.32, 0.30    0.14, 0.14
Code store                 2,219, 1,292    643, 631      1.55, 1.47    0.88, 0.80
Frame sequencer            498, 497        119, 119      0.54, 0.47    0.54, 0.47
Census total               38,314, 32,927  7,879, 6,949  28.94, 19.07  11.17, 7.55
=========================  ==============  ============  ============  ===========

2.1 Filter slice
----------------

* Step 1. The adder tree's product and partial-sum stages (96 and 32 flip-flops) go, and the
  products and the tree share the cycle after the operand register. The correlation is then done
  two cycles earlier, and the lag's power is written five cycles before the CFAR takes it at
  ``lag_done``, which the frame sequencer still raises in frame cycle 39, so the latency stays 73
  cycles. One squarer takes the in-phase part when the correlation is done and the held 14-bit
  quadrature part in the next cycle, beside the power adder. The accumulators keep their one-cycle
  loop of a clear gate and an adder. Census: slice 3,899 to 3,394 cells, 730 to 585 flip-flops.
* Step 7. A negated sample is taken as its inverse plus one, and the sixteen plus-ones join the sum
  as single bits, so that products and tree form one multi-operand adder. The flat synthesis
  gained 764 cells and 0.33 ns of worst slack from it, the census only 100 cells a slice (3,440 to
  3,340), since the kept borders hold the tree apart from its neighbours.

2.2 Code store
--------------

* Step 2. The window pointer steps down by one word at every edge of a frame, also across frames,
  and rests on word 30 between frames, where every apply comes. The upper word of the 32-bit pair
  is therefore the word selected one step earlier, held in a 16-bit register, and an apply loads
  that register with word 31 of the new code. The one-hot pointer becomes a 5-bit index. Census:
  code store 2,219 to 1,886 cells.
* Step 5. The working copy reads as zeros from compute reset to the first apply through one flag,
  so its 512 flip-flops need no clear gate. Census: code store 1,886 to 1,289 cells.

2.3 CFAR detector
-----------------

* Step 3. The high multiply step adds the low product into its own sum, so the product register
  holds the threshold and the threshold and low-product registers go. The record's later and upper
  fields load one cycle after the first three, when the detection queue writes the second word,
  so three shifters serve five fields. The neighbour tests run one hypothesis a cycle after the
  window shift, through the record's selectors, which are idle then, and the record shift of each
  hypothesis is found in the same steps. Census: CFAR 4,703 to 4,109 cells, 718 to 677 flip-flops.
* Step 4. The threshold steps of a hypothesis whose newest lag is not armed leave the operand,
  product and power registers still. That lag enters the centre without a peak, so its stale
  compare result is never read. This step cuts power that two of six pays as fully as full load.
  Census: CFAR 4,109 to 4,140 cells, for two flags and the enables; synthesis power of the CFAR at
  two of six 0.90 mW at 849180a and 0.59 mW at the freeze, steps 3 and 4 together.

2.4 Derotator and frame sequencer
---------------------------------

* Step 6. One 24-bit adder serves the six phase accumulators through a phase and a step selector,
  since at most one hypothesis is stepped a cycle. A cleared accumulator and the step copy after
  reset read as zero through flags. The cosine and sine table holds the first quadrant and turns it
  by the phase's top two bits, which gives the same entries. Rounding and saturation move into the
  product cycle, so the product register holds the 8-bit sample instead of two 12-bit sums, and
  the output stage only passes it on. Census: derotator 2,321 to 1,753 cells, 365 to 356
  flip-flops.
* Step 4. The idle counter stands still while a frame runs and takes up the frame's 32 cycles at
  its end, which gives the same idle flag with its seven flip-flops clocked only between frames.

3 Tried and dropped
===================

* One staging-word selector for the SRAM write and the operands. In frame cycle 0 the operands
  take no staged lane when frames follow each other, so the write could borrow the selector. The
  testbench and the trace check passed it, but a sample accepted one cycle after a frame's end
  puts the late merged cycle of the old frame into frame cycle 0 of the new one, where both need a
  word of the staging registers. It was dropped, and the testbench's lack of such a gap is listed
  in the review table (R20).
* One selector per parity, shared by the write and the operands. Consecutive frames alternate in
  parity, so the two never meet, but the four 64-bit 2:1 selectors came to 55 cells more than the
  two 4:1 selectors.
* The tap products straight from the SRAM output, without the read register and the operand
  register (98 flip-flops a slice). The SRAM's clock-to-output at the slow corner is 5.15 ns, and
  the synthesis missed the clock by 3.48 ns with 151 cells more a slice.
* In the CFAR, the three threshold steps through one operand register (462 cells more in the flat
  synthesis), and the removal of ``lag_factor`` and the joining of the split later-lag compares
  (under 50 cells each).

4 Two of six
============

A first layout of step 2's RTL at a trial outline gave 25.71 mW of routed standard-cell power at
full load and 45.7% at two of six, over the limit of 45%: the slices had lost a third of their
power and the shared logic almost none. A second, with step 3, gave 25.59 mW and 44.3%. Steps 4 to 6
were chosen to cut shared power, which two of six pays in full: the CFAR's idle threshold steps
(0.90 to 0.59 mW at two of six in synthesis), the idle counter, and the derotator's adders. Run 25
gives the routed figures of the freeze.
