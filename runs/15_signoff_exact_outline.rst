.. ============================================================================
.. 15_signoff_exact_outline.rst
.. Run 15: make signoff on the exact outline, balanced tree
.. ============================================================================

========================================================
Run 15: make signoff on the exact outline, balanced tree
========================================================

``make signoff`` was run in a fresh clone of commit cea46e3, the exact-outline layout of run 11
with the balanced clock tree, to find what failed on the new outline before the clock structure
was decided. The rebuilt routed DEF was identical to run 11's. The run was stopped after 93 minutes,
once the trunk had been selected (run 13), while only the longest of the kit's DRC decks was still
running. It gave no verdict.

Of the 32 checks that had ended, 31 passed and one failed:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 812 s
         fail input_delay/shift: scan_en: [0, 3] ns as written at slow_1p08V_125C (min at most 0, max at least 10)

The per-mode scan budgets of commit 81beebf named ``scan_*`` and so covered ``scan_en`` too, whose
constraints give it 3 ns in shift to leave room for its tree inside the 7.35 ns crossing bound. The
configuration now gives ``scan_in`` and ``scan_out`` 10 ns in shift and 1 ns in func, and
``scan_en`` its own 3 ns in shift (commit 1f6d927). The early run in CI had failed the same way,
and passed its sdc check, 23 of 23, after the change.

The DRC decks that had ended (front, back, and five of the six extra decks) reported no violation.
LVS passed 10 of 10 items, and the project's own checks in the same run passed, including the
abstract check of the new abstract stage.

A second clean run of commit 1f6d927 on the same layout was stopped when the trunk was selected.
The 23 checks that had ended by then had passed, ``sdc`` (23 of 23) among them.
