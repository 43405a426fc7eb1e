=====================================
Route-2: the whole back end to GDS
=====================================

Run route-2 is ``make final`` at commit 3d2a8d9, from the synthesized netlist of
run synth-1 through the floorplan, grid, placement (run place-3), scan
stitching, the clock tree, routing, the ECO stage and the GDS, with 12 threads.
It took 1 h 33 min. Sign-off on its GDS is run signoff-1.

Two changes came before it. The M5 to M8 via stack of the grid got a cut
pitch of 78 nm, since the default arrays put the M6 to M7 cuts 34 nm apart
against a 45 nm rule. The ECO stage's scan chain check read the chain file as
Tcl lists, which dropped the backslashes of the instance names, and kept two
records under one key; it now traces all 16 chains, and it fails when two
flops of a chain are swapped in the file.

Placement (place-3) repeated place-2's figures: WNS +53.8 ps on the
scan_enable tree, 17,423 um2 with the banks (52%). The clock tree repeated
route-1's. Global routing had no overflow (23% usage, 626,400 um). Detailed
routing took 58 min, and its violations fell as follows over the iterations:

::

    13884  2029  1213  44  6  6  0

Timing from the flow's own extraction (slow corner for setup, both corners for
hold, 5% derates):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS slow / fast (ps)
     - port registers from the mean, slow (ps)
     - clock-pin slew (ps)
   * - after the tree
     - +6.1
     - +14.5 / +9.8
     - 23.7
     - 41.3
   * - after global-route repair
     - +13.4
     - +15.6 / +9.4
     - 25.9
     - 44.9
   * - routed, extracted
     - +10.3
     - +2.8 / +1.3
     - 22.8
     - 41.7

Both slacks were positive after routing, so the ECO stage repaired nothing:

::

    ECO setup 10.3 ps, hold 1.3 ps: nothing to repair
    ECO 16 scan chains traced, order and inversions unchanged

The final block has 47,244 cells (92,727 fill cells and 5,892 taps not
counted), 6,446 um2 of cell area and 548,209 um of wire on M2 to M7. The GDS
streamed with the fakeram cell empty, as the platform allows. ``make views``
and ``make checks`` then passed: 16 chains of 276 and 277 flops flushed
through the final netlist, no control output unknown after reset, SLVT 17.6%
of 47,244 cells, and the bus plan rewritten from the routed database.

What the sign-off run found on this layout, and the fixes, are in run
signoff-1.
