======================================================================
DRC-seeds-3: the two windows of release 1.1's new wires left undrawn
======================================================================

The five DRC draws on release 1.1 (run signoff-reset-check-3 and run
drc-seeds-2, seeds 2 to 5) judged 10 of the 12 windows that the new wiring of
``net7886`` and ``_03306_`` crosses; windows (4,5) and (8,5) were in none of
them. Run drc-seeds-3 drew further seeds on release 1.1's GDS, in the clone of
release check release-4 (commit 545c4b9, whose ``build/reset_check/final.gds``
is run reset-check-3's layout, DEF md5 47a9c4c2):

::

    signoff run signoff/ulladulla_reset_check.toml --only drc --seed N -j 3 --out build/signoff/drc_rc_seedN

Which windows a seed draws shows in sign-off's window files before the deck
runs. Seeds 6, 7 and 8 were started, their window files located with
``scripts/drc_windows.py --def ... --nets net7886,_03306_``, and seed 6, which
drew neither window, was stopped there (a run of seed 9 was stopped before its
windows were written). Seed 7 draws (8,5) and seed 8 draws (4,5); both ran to
the end, niced, beside the grade's layout build.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - windows (distinct)
     - judged markers
     - stock markers (rules)
     - time
   * - seed 7
     - PASS
     - 74 (74), with (8,5)
     - 0
     - 23,263 (17)
     - 1,774 s
   * - seed 8
     - PASS
     - 74 (73), with (4,5)
     - 0
     - 21,835 (16)
     - 1,575 s

With the five earlier draws, the seven draws on release 1.1 judged 183 distinct
windows of the 368, and all 12 windows that the new wires cross::

    all 183 distinct
    nets net7886,_03306_ cross 12 windows: 3,7 3,8 4,5 4,6 4,7 4,8 5,5 5,7 6,5 6,6 7,5 8,5
    judged 12 by ... 4,5:.../drc_rc_seed8/drc ... 8,5:.../drc_rc_seed7/drc
    not judged none

No draw found a judged marker. The stock markers fall in the sixteen rules of
the earlier draws, and in seed 7 also in GATE.S.1 (11 markers), which sign-off
counts among the rules that stock blocks break; none was judged. 185 windows
of the die remain undrawn on release 1.1.
