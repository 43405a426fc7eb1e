=========================================
Rebuild-1: fixed outline and spare cells
=========================================

Run rebuild-1 took the design from a fresh checkout through every stage to the
GDS with the changes that the first signed-off layout (run eco-1) called for:
the outline fixed at the figures of synth-1, a spare-cell stage after global
placement, the typical corner in the ECO stage's hold decision, and every stage
at 12 threads. Synthesis gave the same netlist as before (md5 6fa92c2e). The
stages ran in a clone at commit da094b8, and the run was resumed three times
after the failures below, each fixed in its own commit. The whole sign-off on
its GDS is run signoff-5.

Failures on the way
===================

Scan stitching stopped on the first spare gate::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_3_1_bufx2
    Error: scan_stitch.tcl, 136 ODB-0362

The sweep that removes repair buffers left unloaded by stitching took the
spare buffers and inverters, whose outputs are open by design. Cells marked
dont_touch are now skipped (commit 9178f43).

The clock tree stage stopped in its timing summary::

    [ERROR STA-0104] 3.2544665573563947e-10 is not the name of a scene.
    Error: cts.tcl, 162 STA-0104

The new list of loaded corners was named ``corners``, which the stage's own
loop over clock arrivals overwrote. It is now ``flow_corners`` (commit
0077e69). The rename changes nothing in the earlier stages, so their
databases were kept.

The ECO stage stopped in detailed routing, 28 minutes in::

    [ERROR DRT-1231] Pin u_booth_array.multiplicand\[215\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 91 DRT-1231

Hold repair had put 18 buffers on scan and SRAM enable paths. The pin lies
beside one of them on a net the ECO had not touched, and the router found no
access for the old wire. The ECO now also takes up the short nets of cells
within 1 um of each new or resized cell, and should the router still stop on
such a pin, it takes up that pin's net and routes again (commit 570657b).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, SS / TT / FF (ps)
     - note
   * - placed (estimates, ideal clock)
     - +53.8
     - -8.5 (worst corner)
     - 484 spare cells in 44 groups, 52% utilization
   * - clock tree, after repair
     - +3.0
     - +20.8 / n/a / +9.9
     - 4,509 registers on the tree, the 88 spare flops among them
   * - global route
     - +17.4
     - +24.0 / n/a / +8.7
     - no overflow on M2 to M7 (M2 35.4% used)
   * - detailed route, extracted
     - +6.0
     - +9.8 / +5.0 / -0.1
     - 0 violations, 547,047 um of wire, 534,147 vias
   * - final (ECO)
     - FINAL_SETUP
     - FINAL_HOLD
     - FINAL_NOTE
