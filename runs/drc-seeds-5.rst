==============================================================
DRC-seeds-5: four more draws on the grade's layout
==============================================================

After run drc-seeds-4, 177 of the 368 DRC windows of the grade's layout and
three of the 44 windows that hold the ECO router's markers, (6,15), (7,15) and
(9,3) with two markers each, had not been judged. Run drc-seeds-5 looked for
seeds that reach them and drew the four seeds that add the most windows, on the
same GDS (run grade-1's ``build/grade_1000/final.gds``, md5 e9df6664; DEF md5
dcb47783)::

    signoff run signoff/ulladulla_1000.toml --only drc --seed N -j 2 --out build/signoff/grade_drc_seedN
    $PYTHON_EXE scripts/drc_windows.py <eleven drc folders> --markers build/grade_1000/reports/eco_drc.rpt

The router's report is the one of run release-5 (md5 6b01b75f, 182 markers).

Choosing the seeds
==================

Seeds 31 to 59 were started, niced, and each was stopped once its 74 window
files were written, before the deck ran. None of the 29 holds any of the three
marker windows, and neither did seeds 11 to 30 (run drc-seeds-4), so 49 seeds
in all missed them. The draw does not pick windows evenly. Over these 29 seeds
and the seven judged draws (36 in all), each window of rows 5 to 10, between
the two bank rows, came up 2 to 26 times (median 17), while 119 of the 184
windows of rows 0 to 3 and 12 to 15, over the banks, never came up. The three
windows lie over the banks, so further seeds are not a practical way to judge them.

Seeds 37, 38, 59 and 36 were drawn, chosen in that order for the windows that
each adds to those already judged (8, 6, 5 and 4).

Results
=======

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock markers (rules)
     - windows added
     - time
   * - seed 37
     - PASS
     - 0
     - 22,465 (15)
     - 8
     - 2,837 s
   * - seed 38
     - PASS
     - 0
     - 22,116 (17)
     - 6
     - 2,739 s
   * - seed 59
     - PASS
     - 0
     - 21,585 (17)
     - 5
     - 2,768 s
   * - seed 36
     - PASS
     - 0
     - 22,356 (16)
     - 4
     - 2,793 s

Each draw ran at two threads, niced, beside the release check of run
release-6. The stock markers are in the same rules as in the earlier draws
(GATE.S.1 among them in seeds 38 and 59, as in seed 15), and none is in an M2
or M3 rule.

::

    all 214 distinct
    router markers 182 in 44 windows
    judged 41 windows with 176 markers
    not judged 6,15:2 7,15:2 9,3:2

With eleven draws, 214 of the 368 windows are judged, with no judged marker
in any of them, and 154 stay undrawn. The four new draws added no window that
holds router markers, so the three windows over the banks, with six markers,
stay unjudged. The deck markers within 50 nm of a router marker are those of
run drc-seeds-4, all in rules that sign-off does not judge.
