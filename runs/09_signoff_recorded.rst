.. ============================================================================
.. 09_signoff_recorded.rst
.. Run 09: sign-off with the recorded figures
.. ============================================================================

==========================================
Run 09: sign-off with the recorded figures
==========================================

The whole sign-off command was run again on the build of run 08, after the recorded figures and
the open items were committed (b903d8c), in a checkout beside the specification lock. Nothing in
the layout changed, so the GDS is the one whose DRC passed in run 08.

By the time of landing, 27 checks had passed and 2 were not applicable (frozen, rebuilt), among them
lock, which run 08 could not judge. The kit's DRC decks were still running, as they take about 76
minutes, and goals, faults, levels and record come after them. The run was ended when the session
was landed, so it gave no verdict, and the block is not signed off.

=====================================  ===========================================
Check group                            State at landing
=====================================  ===========================================
lock, design, size, structure          pass
bench, coverage, mutants, gatesim      pass
equiv, rtl, crossings                  pass
placement, macros, grid, antenna       pass
routing, parasitics, corners           pass
slack, clocks, electrical              pass
sdc, constrained, exceptions           pass
power, ir, lvs                         pass
drc                                    running (passed on the same GDS in run 08)
goals, faults, levels, record          not reached
=====================================  ===========================================

The next ``make signoff`` is expected to give the first verdict with every check judged.
