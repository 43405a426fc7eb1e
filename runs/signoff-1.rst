==========================================
Signoff-1: first whole sign-off run
==========================================

Run signoff-1 is ``signoff run signoff/ulladulla.toml -j 8 --record`` on the
GDS and final database of run route-2, in both modes and at the SS, TT and FF
corners. It took 22 min and ended in SIGNOFF FAIL. It also wrote the first
``runs/signoff.csv``.

Function, timing, clocks, power and the grid passed:

::

    setup/func/SS 0.010321 ns (at least 0), u_bank_control.rotation_start[0]$_DFF_P_/QN to u_bank_control.l2_response_data[25]$_DFF_P_/D
    hold/func/TT 0.000945 ns (at least 0), u_booth_array.multiplicand[88]$_DFF_P_/QN to u_accumulator.addend[88]$_DFF_P_/SI
    port_skew/func/SS/clk 0.022838 ns (at most 0.05333) ... 0 of 712 port registers over
    slew/func/TT 29.2 ps (at most 60) ... 0 of 4421 pins over
    drop/VDD 0.88757 % (at most 3), 6.21 mV
    total 61.42 mW on the run test=workload, mode func, corner TT
    final/test=workload passes from seed1, seed2, seed3, ones
    registers 4437 of 4437 registers' next states proved equal to the synthesised netlist

Most of the other failures were rows of the pending list under which nothing
failed any more (gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, antenna, power, ir, corners, parasitics, slack, clocks, goals, record).
The real misses were these:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - fix for the next run
   * - routing
     - 4,083 corner-spacing faults on M3, 15,576 minimum-area faults on M2 and
       about 2,300 more on M2 to M6, where the router had ended with 0
     - the ECO stage extracted the routed database in its own session before
       writing it, and extraction drops the router's patches (sign-off's note:
       "no wire has a patch")
     - extraction of the routed database in a session of its own
       (``flow/extract.tcl``); the ECO stage reads that SPEF
   * - drc
     - 19,293 V1.M2.EN.2, 1,957 M3.S.6, 250 M2.S.6, 23 V1.S.3, 2 M2.S.2 and 2
       M4.S.2 markers
     - the same lost patches
     - as above
   * - drc
     - 138 M6.W.2 (M6 wider than 640 nm across its direction) and 20
       V7.M7.EN.1 markers, 5.4 um apart along the M8 straps
     - the M5 to M8 via stack of the grid: its M6 landing was 1.54 um tall,
       and its 21 rows of V7 cuts ran past the 20 rows of its M7 landing
     - the stack is held to five rows (``add_pdn_connect -max_rows 5``): M6
       landing 0.37 um, V6 and V7 rows aligned
   * - drc, lvs
     - 7 short pieces of M2 in the database are missing from the GDS
     - wires that end in a short segment with its own extension, such as
       ``( 118560 * ) ( 118557 * 0 )``; OpenROAD keeps the segment before it
       with its default extension, and KLayout draws the DEF path with
       extensions at its ends only
     - ``scripts/def_paths.py`` writes each such end segment as a path of its
       own before streaming; on route-2's DEF it split 414 segments, and
       ``signoff run --only lvs`` on that GDS then found no missing shape
   * - electrical
     - 6 ports meet logic with no buffer, such as ``l2_request_valid`` and
       ``l2_request_address[0]``
     - the placement stage had no port buffering; most inputs reached a flop
       or a hold buffer by chance
     - ``buffer_ports -inputs`` before repair in ``flow/place.tcl`` (365
       buffers)
   * - mutants
     - passed (30 of 30, 19 of 20); the survivor is the addend read enable
       stuck at 1
     - extra bank reads that reach no port
     - none in the design; it stays listed

The DRC ran on 74 of the die's 368 windows, and 26,559 markers in 17 rules
that stock blocks break too were not judged. The SRAM timing and power rest on
the fakeram model, so slack through the banks, power and IR drop are
estimates.

These fixes go into run route-3, which is rebuilt from the grid stage.
