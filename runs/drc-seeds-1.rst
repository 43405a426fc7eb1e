==================================
DRC-seeds-1: four more DRC windows
==================================

Sign-off's DRC check runs the flow's KLayout deck on a draw of the die's
windows: 74 of the 368 windows of 10 um (a fifth). Run signoff-5 judged its
default draw on the GDS of run rebuild-1. Run drc-seeds-1 is four further
draws on the same GDS, each in a run of its own:

::

    signoff run signoff/ulladulla.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN    (N = 2, 3, 4, 5)

These are review runs of the installed command, recorded as they came and not
configured. The windows that each draw judged were located again from the
window files that sign-off writes (``scripts/drc_windows.py``, which places each
window by the median centre of its layers on sign-off's 23 by 16 grid).

Results
=======

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - windows (distinct)
     - judged markers
     - stock markers (rules)
     - time
   * - default (run signoff-5)
     - PASS
     - 74 (74)
     - 0
     - 22,811 (16)
     - part of the whole run
   * - seed 2
     - PASS
     - 74 (74)
     - 0
     - 21,962 (16)
     - 2,285 s
   * - seed 3
     - PASS
     - 74 (73)
     - 0
     - 22,677 (16)
     - 2,292 s
   * - seed 4
     - PASS
     - 74 (74)
     - 0
     - 22,692 (16)
     - 2,208 s
   * - seed 5
     - PASS
     - 74 (74)
     - 0
     - 22,412 (16)
     - 2,304 s

Each run ended with the same three items::

    PASS  drc          3 of 3 items passed, 2285 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
            note: 21962 markers lie in 16 rules that stock blocks break too, and are not judged

The four seed draws judged 157 distinct windows, and with the default draw
167 of the 368 (45%). In the draw of seed 3 two window files were placed on
one grid position, so the count may be low by a window or so. No draw found a
judged marker, so no class needed a fix. The GDS held every wire, via, pin and
cell of the database in every run.

The stock markers fall in sixteen rules, the fifteen of run signoff-4 (via
AUX rules on V2, V4, V5 and V7, M1, M4 and M5 spacing, LIG, V0, V1 and
GATE.ACTIVE spacing) and LIG.LISD.S.7 (750 markers over the five draws),
which sign-off counts among the rules that stock blocks break. Over the five
draws the largest are V4.M5.AUX.2 (47,379), V2.M3.AUX.2 (22,704) and
V5.M6.AUX.2 (11,660). They were not judged.

The other 201 windows were not checked.
