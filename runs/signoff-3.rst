=====================================
Signoff-3 and signoff-4: after eco-1
=====================================

Run signoff-3 is ``signoff run signoff/ulladulla.toml -j 8 --record`` on the
GDS and final database of run eco-1 (commit 2728515). Every check passed; the
run still ended in SIGNOFF FAIL because the pending list kept its row for the
slew miss, under which nothing failed any more:

::

    FAIL  electrical   13 of 14 items passed, 232 s
            fail pending/*: nothing fails under the pending row ulladulla:electrical: remove the row
    SIGNOFF FAIL ulladulla (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``. The pending list was then emptied, and run
signoff-4 repeated the whole run without ``--record``, so that its record
check compares with signoff-3.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-3)
     - signoff-3 (eco-1)
   * - setup slack, SS (ps)
     - +10.4
     - +11.0
   * - hold slack, SS / TT / FF (ps)
     - +3.4 / +1.4 / +2.7
     - +17.7 / +8.9 / +5.6
   * - pins over the slew limit, SS
     - 5 (worst 334.5 ps)
     - 0 (worst 309.5 ps)
   * - port registers from the mean, SS (ps)
     - 26.0
     - 26.5
   * - worst clock-pin slew, TT (ps)
     - 28.0
     - 28.0
   * - static IR drop, VDD / VSS
     - 1.13% / 1.13%
     - 1.13% / 1.13%
   * - power on the workload, TT (mW)
     - 61.4
     - 61.4
   * - cells placed / cell area (um2)
     - 47,405 / 6,458
     - 47,416 / 6,459

Signoff-4 ended as follows, with every figure above the same as in
signoff-3:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulladulla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What these runs leave out or estimate, as the command notes it: the DRC deck
ran on 74 of the die's 368 windows of 10 um, and 22,590 markers in 15 rules
that stock blocks break too were not judged. The banks are fakeram black boxes
with typical-only timing, so slack through them, power and IR drop are
estimates; IR drop is static, fed at the 33 M9 pin shapes of each rail. The
kit states no antenna rules. The activity for power comes from a run without
cell delays, so glitch power is left out.
