.. ============================================================================
.. 39_density_check.rst
.. Run 39: the sign-off's density check on release 3.1
.. ============================================================================

======================================================
Run 39: the sign-off's density check on release 3.1
======================================================

Up to release 3.1 the block's density figures came from ``make density``, which ran
``scripts/metal_density.py``, a measurement of the GDS against the PDK's density rule values. The
integration notes, the release notes and the README said that the sign-off command does not check
density. It does: the drc check runs the PDK's own density deck when a configuration sets
``[decks] density = true``. The project's configurations leave that key out, so every sign-off so
far printed ``note: density was not checked``.

The block carries no fill and no TopMetal2, which the chip adds over the whole die, so release 3.0
and 3.1 cannot meet the deck's minimum densities. Their configurations stay as they are, and with
them their recorded verdicts. ``signoff/acq_bank_eco2_density.toml`` (commit c1886a2) includes
release 3.1's 136 MHz configuration and sets density on. It was run on release 3.1's layout, the
GDS and DEF of main's build (MD5 adcae50f32adda24cfa9b63d8831fcc4 and
b38708fc739d831da6174138f6386e48), copied into this work tree's build folder::

   signoff run signoff/acq_bank_eco2_density.toml --only drc -j 4 --out build/signoff/eco2_density

1 Verdict
=========

The drc check ran the kit's main and extra rules with the density deck, in 2,234 s, and failed on
the density deck's global minima alone::

   FAIL  drc          3 of 11 items passed, 2232 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1475.28, 368.55) in acq_bank
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1475.28, 368.55) in acq_bank
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1475.28, 368.55) in acq_bank
           ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1475.28, 368.55) in acq_bank
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1475.28, 368.55) in acq_bank
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL acq_bank_eco2-density (not signed off): 0 passed; failed: drc; ...

The three items that passed are the GDS against the database (wires and cells) and the deck run
itself. The main and extra rules found nothing, as in run 37, so the eight markers are the whole
count. The verdict is recorded as it stands and is not listed in ``signoff/pending``, since this
configuration signs nothing off.

2 Figures
=========

The density deck's report (``drc/density.log``) gives the global figures below, over the
prBoundary's 2,174,857.78 um2. The density script's report on the same GDS is given beside them.

==========  ================  ================  ========  ========  ==========================
Layer       Script            Density deck      Minimum   Maximum   Deck's verdict
==========  ================  ================  ========  ========  ==========================
Activ       32.09%            32.09%            35%       55%       AFil.g fails
GatPoly     21.51%            21.51%            15%       \-        passes
Metal1      25.56%            25.56%            35%       60%       M1.j fails
Metal2      11.06%            11.06%            35%       60%       M2.j fails
Metal3      13.60%            13.60%            35%       60%       M3.j fails
Metal4      11.49%            11.49%            35%       60%       M4.j fails
Metal5      12.93%            12.93%            35%       60%       M5.j fails
TopMetal1   5.39%             5.39%             25%       70%       TM1.c fails
TopMetal2   not measured      0.00%             25%       70%       TM2.c fails
Windows     9.02% to 33.37%   none checked      25%       65, 75%   no window fits
==========  ================  ================  ========  ========  ==========================

Lines of the deck's report::

   Activ      Density % = 32.09%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.51%  [Min = 15.00%]
   Metal2     Density % = 11.06%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 262.87 seconds

3 What the check covers
=======================

The density deck checks the global minimum and maximum of Activ, GatPoly, Metal1 to Metal5,
TopMetal1, TopMetal2 and LBE, the minimum and maximum in 800 um windows stepped by 400 um for
Activ and Metal1 to Metal5, and the slits of metal plates wider than 35 um. It counts drawing,
filler and mask shapes less slits, as the script did, and the SRAMs' own shapes with the rest.

The window rules keep only windows that lie wholly inside the die (``select_inside`` on the die's
box in the deck's ``with_density_backup``). The block is 737.10 um high, so no 800 um window fits,
and the window rules check nothing on it. The script clipped its windows to the die instead and
found Metal2 and Metal4 down to 9.34% and 9.02%, against 25%. Those windows can only be judged on
the chip, with the block's neighbours and the fill in place. The deck also leaves its sanity and
pre-check markers off, which the command does not switch on.

4 Changes
=========

* ``scripts/metal_density.py``, the ``density`` target and its uses in ``signoff-checks`` and
  ``eco2-handoff`` are removed, so the project no longer restates the kit's rules.
* The integration notes, section 5.1, give the deck's figures with this run's number, and say that
  the command checks density when a configuration asks for it and that the window rules check
  nothing on the block alone. The README and the release notes of release 1.0 no longer say that
  the command does not check density.

5 Not done or not checked
=========================

* Release 3.0's GDS was not run with density on. The ECO changed four nets in metal, so its
  figures can differ from release 3.1's only in Metal2 to Metal4, and only slightly.
* The 160 MHz configuration was not run: it shares the GDS, so the deck's result would be the same.
* The window densities are not checked by any run now. The chip's fill step must meet them.
