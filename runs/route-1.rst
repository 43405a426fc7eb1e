===========================================
Clock tree and routing: stopped at the fill
===========================================

Run route-1 took the placed database of run place-2 through scan stitching,
the clock tree and routing with the back-end stages (``flow/scan_stitch.tcl``,
``flow/cts.tcl``, ``flow/route.tcl``), with 8 threads for the router.

Scan stitching made sixteen chains of 276 and 277 flops (4,421 in all, ratio
1.004). The clock tree and its repair gave, at the slow corner with both
corners loaded:

::

    cts      setup slow  WNS     6.13 ps  TNS       0.00 ps
    cts      hold  slow  WNS    14.52 ps  TNS       0.00 ps
    cts      hold  fast  WNS     9.79 ps  TNS       0.00 ps
    cts      slow  registers  4421  latency mean  340.8  min  319.9  max  367.0 ps
             port registers  712 within  23.7 ps of the mean
    cts      slow  SRAM clock pins 16  latency min  306.9  max  365.5 ps
    cts      clock-pin slew at most 41.3 ps over both corners (bank[13].u_memory.sram/clk)

The bank clock buffers keep the SRAM clock pins on the register tree, within
the latency range of the flops, and under the 60 ps clock-pin slew.

Global routing ended with no overflow on any layer (usage 23% over M2 to M7,
626,309 um of wire). After it, setup was +1.5 ps and hold at the fast corner
-14.5 ps before the post-route repair. Detailed routing then took about 1 h 35
min; the router's violations fell 14,263, 2,047, 1,462 over the first three
iterations and reached 0, and the antenna check found no violation.

The stage then stopped after the fill cells went in:

::

    [WARNING DPL-0004] Placed in rows check failed (4141).
    [ERROR DPL-0033] detailed placement checks failed.
    Error: route.tcl, 61 DPL-0033

Diagnosis: the partial placement blockages over the eight bank channels were
still in the database. They only guide placement, but ``check_placement``
reads a cell under a partial blockage as off its row, and fill is kept out of
them. The routed database was not saved before the check, so the routing was
lost with the stage.

Fix: ``route.tcl`` now writes the unfilled routed database first, and removes
the channel blockages before the fill. The rerun (route-2) was still in
detailed routing when this record was written. Not checked in this run: timing
after routing, the GDS and every sign-off check of the layout.
