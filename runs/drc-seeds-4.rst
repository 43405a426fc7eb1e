=====================================================================
DRC-seeds-4: the grade's layout where the ECO's router left markers
=====================================================================

The ECO stage of the 1000 MHz grade (run grade-1) ended its detailed route
with 182 markers by the router's own count (71 metal spacing, 57 shorts, 51
end-of-line, 3 cut), in the report ``build/grade_1000/reports/eco_drc.rpt``
(md5 6b01b75f). Sign-off's routing check passed the layout, and sign-off's
DRC judged only its default draw of 74 of the 368 windows (run
signoff-grade-1). Run drc-seeds-4 drew further windows of the grade's GDS
(run grade-1's ``build/grade_1000/final.gds``, md5 e9df6664; DEF md5
dcb47783), choosing the seeds by the windows that hold router markers:

::

    signoff run signoff/ulladulla_1000.toml --only drc --seed N -j 3 --out build/signoff/grade_drc_seedN
    $PYTHON_EXE scripts/drc_windows.py <drc folders> --markers build/grade_1000/reports/eco_drc.rpt

``scripts/drc_windows.py --markers`` places each router marker in its window
by the centre of its box, says which of those windows the draws judged, and
lists the deck's markers (judged or not) that lie within 50 nm of a router
marker, by rule. Seeds 11 to 30 were started, niced, beside the release check
of this release; which windows a seed draws shows in its window files before
the deck runs. Seeds 12, 14, 15, 16, 22 and 23 were kept for the marker
windows they add; the other fourteen were stopped once their windows were
written, before their deck finished. The kept draws ran to the end on a loaded
machine (times below include the wait).

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock markers (rules)
     - time
   * - default (run signoff-grade-1)
     - PASS
     - 0
     - n/a (16 rules)
     - n/a
   * - seed 12
     - PASS
     - 0
     - 23,120 (16)
     - 4,622 s
   * - seed 14
     - PASS
     - 0
     - 22,530 (16)
     - 4,541 s
   * - seed 15
     - PASS
     - 0
     - 21,917 (16)
     - 4,949 s
   * - seed 16
     - PASS
     - 0
     - 21,454 (15)
     - 4,590 s
   * - seed 22
     - PASS
     - 0
     - 21,436 (16)
     - 2,774 s
   * - seed 23
     - PASS
     - 0
     - 21,291 (15)
     - 2,754 s

The seven draws judged 191 distinct windows of the 368, and 41 of the 44
windows that hold router markers, with 176 of the 182 markers::

    all 191 distinct
    router markers 182 in 44 windows
    judged 41 windows with 176 markers: 1,7 2,2 3,6 3,7 4,5 4,6 5,5 5,7 5,8 5,9 5,10 5,11 5,12 6,5 6,6 6,7 6,11 7,5
      7,7 7,8 8,5 8,7 8,9 9,6 9,7 9,10 10,3 10,6 10,7 10,8 11,7 11,8 11,9 12,9 13,6 14,6 14,7 15,6 16,5 16,7 18,7
    not judged 6,15:2 7,15:2 9,3:2
    deck markers within 50 nm of a router marker: Lef58EolKeepOut / V5.M6.AUX.2: 3, Metal Spacing / M1.S.2: 1,
      Metal Spacing / V2.M3.AUX.2: 1, Metal Spacing / V4.M5.AUX.2: 4, Metal Spacing / V5.M6.AUX.2: 3,
      Short / V2.M3.AUX.2: 1, Short / V4.M5.AUX.2: 2, Short / V5.M6.AUX.2: 1

What this shows and what it does not:

* No draw found a judged marker. The deck's M2 and M3 rules (M2.* and M3.*),
  on whose layers 143 of the router's markers lie, gave no marker at all in
  any of the seven draws, judged or not; nor did any M4 or M6 rule within
  50 nm of the router's 30 markers on those layers.
* 16 of the router's markers have a deck marker within 50 nm, all of them in
  rules that sign-off does not judge because stock blocks break them
  everywhere (the via enclosure rules V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2
  and M1.S.2, with 21,000 to 23,000 such markers in every draw).
* Windows (6,15), (7,15) and (9,3), with 6 router markers, were in none of
  the 20 seeds' draws and stay unjudged; 177 windows of the die stay undrawn.
* The router's own count stays at 182; this run reads the GDS with the kit's
  deck and does not change the layout.
