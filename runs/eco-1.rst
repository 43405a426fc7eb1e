=====================================
ECO-1: slew repair on route-3
=====================================

Run eco-1 is the ECO stage at commit 2728515 on the routed database of run
route-3, with its SPEF from the separate extraction session. The stage now
repairs when a slew or capacitance limit is missed, not only when a slack is
negative:

::

    ECO setup 20.2 ps, hold 2.7 ps, 5 slew and capacitance misses: repairing
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    ECO 11 cells added or resized, 22 nets rerouted
    ECO 16 scan chains traced, order and inversions unchanged

The nine hold buffers come from the stage's 5 ps hold margin, not from
negative slack. The unchanged cells were locked while the eleven new ones were
legalised (4.2 um of displacement in all). The detailed router then took
34 min with 12 threads, because it reruns its iterations over the whole block
(violations 182, 114, 1, 0).

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - route-3
     - eco-1
   * - setup WNS, slow (ps)
     - +20.2
     - +20.1
   * - hold WNS, slow / fast (ps)
     - +3.4 / +2.7
     - +17.7 / +5.6
   * - pins over the slew limit
     - 5
     - 0
   * - port registers from the mean, slow (ps)
     - 26.0
     - 26.5

The GDS stream split 3,362 end segments. Sign-off on this layout is run
signoff-3.
