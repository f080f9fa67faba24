.. ============================================================================
.. 04_bench_mutants.rst
.. Run 04: testbench, coverage and mutants on the RTL
.. ============================================================================

==================================================
Run 04: testbench, coverage and mutants on the RTL
==================================================

The sign-off command's function checks were run on the RTL at commit bf4611b with the testbench at
341fa78 (``signoff run signoff/acq_bank.toml --only design,bench`` and ``--only
mutants,coverage``). Every one of the ten runs passes, in 15.6 s of simulation together.

==========================  ==================  ==================
Figure                      Testbench f7ca388   Testbench 341fa78
==========================  ==================  ==================
Bench runs passing          9 of 9              10 of 10
cycles_per_sample           32                  32
detect_latency_cycles       73                  73
Lines covered               over 90%            99.06%
Branches covered            over 90%            97.73%
Mutants caught, all         26 of 30            28 of 30
Mutants caught, control     17 of 20            17 of 20
==========================  ==================  ==================

Two survivors of the first draw were real gaps. In one, the CFAR's factor queue gave lag n the
factor loaded with sample n + 1. In the other, one noise-level bit of hypothesis 4 was stuck at 1.
The new run ``threshold`` builds one peak whose power exceeds its threshold by less than 8 noise
units, and applies a new factor straight after the peak's sample at full rate
(APPLIED_SAMPLE = 1301), so either fault hides the detection. Both mutants now fail with
``no det_flag for lag 1300``.

The other survivors change no output under any input that the specification allows. They are kept
as they are, and the reasons are these.

==========================================  =============================================================
Survivor                                    Reason it changes no output
==========================================  =============================================================
Slice 1 tap gate, test enable inverted      The gate is then open every cycle. The tap registers are still
                                            written on the same edges, and the extra edges rewrite values
                                            that the accumulator never reads.
Slice 4 fill counter, reset value bit 4     After a compute reset every hypothesis is disabled, and the
                                            apply that enables one always restarts it, which clears the
                                            counter before it is read.
Slice 1 busy term of the product stage      The product stage is busy only inside a frame, where another
                                            pipeline stage is always busy too, so the root gate enable is
                                            unchanged.
CFAR threshold sequencer, reset removed     A sequence under way ends by itself within 2H + 3 cycles, and
                                            the first lag after a reset comes at least 40 cycles after the
                                            release and reloads every register first.
Snapshot copy strobe, reset value 1         The first edge after release copies counters that are still
                                            0, which is their reset value, and no acknowledge is sent.
Slice 4 frame-valid flag held in reset      The slice's root clock stays closed until the apply that
                                            enables it, and the next frame start rewrites the flag.
==========================================  =============================================================

Coverage does not reach the CFAR's case where ``lag_done`` and a frame start meet with one lag in
flight, which needs a sample exactly 39 cycles after the previous one. That path of the factor queue
is untested and listed as a weakness.
