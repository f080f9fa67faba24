.. ============================================================================
.. 30_staging_words.rst
.. Run 30: staging words with fixed roles
.. ============================================================================

=======================================
Run 30: staging words with fixed roles
=======================================

Run 29 left the release 2.0 RTL at 31,584 cells when synthesized at 6.25 ns, 84 over the size
target, with the excess in the fast forms of the slices' arithmetic. This run takes cells out of a
part of the slice that no clock period touches: the selector that feeds the SRAM's write data
(commit 767a8f3).

1 Cause
=======

Each parity of a slice had two 64-bit staging words whose roles swapped at every word start: word
{parity, W bit 0} took the samples of word W while the other held W-1. The slot-0 write of word
W-2 therefore read the word through a 64-bit 4:1 selector on the frame's parity and word bit, and
the operands had a second 4:1 selector of their own (the two cannot share one, review table R20).
A trial synthesis at 6.25 ns with the write data taken through a 2:1 selector, not a design, gave
698 cells fewer.

2 Change
========

Each parity now has a partial word, which takes every sample, and a complete word. The slot-0
write that sends W-2 to the SRAM moves the partial word, which then holds the finished W-1, into
the complete word at the same edge. The write data is the complete word of the frame's parity,
through a 2:1 selector, and the complete word loads whole, with no lane selector. The operands read
word {parity, 1} as the partial word W and {parity, 0} as the complete word W-1, so the frame
sequencer sends the role in place of the word bit and no longer needs ``frame_word_odd``. The
function and every port's timing are unchanged.

The census at 6.25 ns (``make census CLK_PERIOD=6.25``) gives, by unit:

==========================  ===============  ===============  =============
Unit                        Before           After            Clock gates
==========================  ===============  ===============  =============
Filter slice (each of 6)    3,353 to 3,365   3,203 to 3,241   83 to 51
CFAR detector               4,159            4,101            48
Frame sequencer             494              496              11 to 10
Other units                 8,240            8,213            \-
Total                       33,049           32,186           726 to 533
==========================  ===============  ===============  =============

Corrected: the row of other units read 5,439 and 5,436, which the totals contradict. The census,
repeated at 6.25 ns on the RTL of fff9453 and 767a8f3, gives the same totals and rows as above.
Its other units (sample input, reset synchronizer, code store, derotator, queue, estimator,
crossing, AHB-Lite registers and top level) sum to 8,240 and 8,213, the totals less the six slices
(20,156 and 19,376 cells), the CFAR and the frame sequencer.

The flat synthesis at 6.25 ns gives 30,716 cells, 868 fewer, with 6,948 flip-flops, 99.8% of them
behind clock gates, and 580,457 um2 of cells. The slices lose their 32 lane gates of the four
swapping words. The partial word's lanes now load through a hold path under the parity's own gate,
which clocks 64 flip-flops once every 64 cycles in an active slice.

3 Cover
=======

* The locked testbench passes at 7.35 ns and at 6.25 ns (``signoff run --only design,bench`` with
  each grade's configuration): 16 of 16 items, latency 73 cycles.
* ``make trace-compare`` against 9915652, the design commit of release 2.0: all 12 runs identical
  at every clock edge, ports and the slices' lag bundle (1.0 to 1.1 million lines a run).
* ``make xcheck`` (four-state reset check, RTL and netlist) and ``make gap-mutants`` (7 of 7
  killed) pass.
* No equivalence proof of the slice against its release 2.0 form was made, because the staging
  registers do not line up: four swapping words became two partial and two complete words.
* The directed run of a sample accepted one cycle after a frame's end (R20) was not yet in the
  bench at this commit (run 31).
