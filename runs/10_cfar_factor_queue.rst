.. ============================================================================
.. 10_cfar_factor_queue.rst
.. Run 10: the CFAR factor queue at a lag's results edge
.. ============================================================================

=====================================================
Run 10: the CFAR factor queue at a lag's results edge
=====================================================

The CFAR queues the working threshold factor at every frame start and hands the oldest entry to
the threshold when a lag's results are taken. A frame starts on the edge after its sample is
accepted, and the results of that sample's lag are taken 40 edges after the acceptance
(specification, section 4.3). A sample accepted exactly 39 edges after the previous one therefore
starts its frame in the cycle in which the previous lag takes its factor, with that one lag in
flight. The queue must then take the new factor in its first slot. Run 04 listed this path as
untested, because every run keeps samples 32 edges apart or pauses them at random.

1 The new run
=============

The run ``test=factor_queue`` enables hypothesis 2 alone, with a step of 0, and places six peaks of
one parity at lags 1060 to 1310, 50 lags apart. About three samples in four are accepted 39 edges
after the previous one and the rest 32 to 47 edges after it, and every peak sample is accepted 39
edges after its predecessor. The factor starts at 0xFFFF, and an APPLY that lands on each peak
sample changes it, alternately to 0x0800 and back to 0xFFFF. APPLIED_SAMPLE must read the peak's
lag. Before the run the reference model is run on the stimulus twice, and every peak must be a
candidate under 0x0800 and none under 0xFFFF. The verdict on each peak therefore depends on whether
it takes its own factor or that of the sample before it. Flags, descriptors and counters are compared with the reference model as in every
other run.

The testbench fails the run when a peak sample is not accepted exactly 39 edges after the previous
sample, and prints how many samples were. The sign-off's design check refuses a testbench that
reaches inside the design (``bench/inside``), so the internal signals were counted once with a
probe bound outside the repository. It counted the cycles with the CFAR's ``lag_done`` and frame
start both high and ``factor_count`` at 1.

==========================  ========================  ==================
Run                         Samples 39 edges after    Probe count
==========================  ========================  ==================
factor_queue, seed 1        1053 of 1379              1053
factor_queue, seeds 2 to 5  1042 to 1074              equal to the bench
each of the other ten runs  not counted               0
==========================  ========================  ==================

The probe lines at the first peak show the case (sample 1059 accepted at edge 41535, sample 1060
at edge 41574, factor 0xFFFF before the APPLY and 0x0800 after it)::

    edge 41574: accepted 1 frame_start 0 lag_done 0 lag_count 1058 count 1 working ffff slot0 ffff slot1 ffff
    edge 41575: accepted 0 frame_start 1 lag_done 1 lag_count 1059 count 1 working 0800 slot0 ffff slot1 ffff
    edge 41576: accepted 0 frame_start 0 lag_done 0 lag_count 1059 count 1 working 0800 slot0 0800 slot1 0800

With the spacing set to 40 edges in a copy of the testbench, the run fails with
``peak sample 1060 accepted 40 edges after the previous one`` and the same line for the other five
peaks.

2 Mutants
=========

Two mutants of the queue were simulated from a copy of the RTL, each with the RTL's own file list
and the simulator as the Makefile's check targets call it. The first takes the second slot when the
two events meet::

    -            if (frame_start & (factor_count == 2'd1)) begin
    +            if (frame_start & (factor_count == 2'd2)) begin

The second loses the frame start when the two events meet::

    -            factor_count <= factor_count + 2'(frame_start) - 2'(lag_done);
    +            factor_count <= factor_count + 2'(frame_start & ~lag_done) - 2'(lag_done);

Both fail the new run and pass the other ten. The first mutant reports::

    MISMATCH epoch 0: det_flag for lag 1060 (sample at cycle 41574) expected in cycles 41614 to 41665, next pulse at 43607
    MISMATCH epoch 0: descriptor 0 (lag 1110 h 2 shift 2 timing 0 frequency 0 level 109) is not among the expected ones in order

The second reports the same two lines, and ``DETECTIONS 4, expected 3``.

3 Figures
=========

The figures below come from the sign-off command on the RTL at 33240b7, without and with the new
run. The simulation time is that of ``signoff run signoff/acq_bank.toml --only bench -j 4``, and
coverage that of ``--only coverage -j 4`` with ten runs and ``--only bench,coverage -j 4`` with
eleven. The simulation time varies with the load of the machine (18.8 s in the second command).

==========================  ==================  ==================
Figure                      Ten runs            Eleven runs
==========================  ==================  ==================
Bench runs passing          10 of 10            11 of 11
Simulation, all runs        13.7 s              17.4 s
Lines covered               99.064% (741/748)   99.332% (743/748)
Branches covered            97.727% (301/308)   98.052% (302/308)
==========================  ==================  ==================

The new run simulates 399 us in 1.3 s. The branch it adds is the one that run 04 left out::

    rtl/acq_cfar.sv:165  acq_cfar  if  if (frame_start & (factor_count == 2'd1)) begin

The sign-off's drawn mutants and the netlist runs were not repeated with the new run.
