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
     - +5.7
     - +12.3 / +6.9 / +5.6
     - 18 hold buffers, 441 nets rerouted (405 beside them), 0 violations
   * - sign-off (run signoff-5)
     - +8.0
     - +12.3 / +6.9 / +5.6
     - SIGNOFF PASS, 47,915 cells, 6,531 um2 of cells, 53.4% utilization

The ECO's hold decision now reads the typical corner as well (routed: SS
+9.8, TT +5.0, FF -0.1 ps), and its repair ran with all three loaded.

Sign-off and own checks
=======================

Run signoff-5 is ``make signoff SIGNOFF_FLAGS=--record`` in the clone, after
the views of this layout were committed (commit fa67090), so it rebuilt
nothing and ran the whole sign-off and then ``make checks``::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulladulla: 29 passed; not applicable: frozen, antenna, levels, faults, record

    SCAN CHAINS 16 chains, 4421 scan flops and 88 spare flops, lengths 276 to 277, ratio 1.004 (limit 1.10)
    SCAN SHIFT PASS
    FOUR STATE PASS
    VT SHARE PASS: SLVT 17.4% of 47915 cells (limit 28%)
    BUS PLAN written to doc/bus_plan.rst

The gate-level runs on the final netlist print ``FIGURE latency_cycles 12``,
``FIGURE issue_interval 4`` and ``FIGURE modmul_cycles 8200``, as on the RTL.
The DRC deck found no judged marker in the default draw of 74 windows, and
22,811 markers in 16 rules that stock blocks break too were not judged. Run
drc-seeds-1 judged four more draws.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1 (signoff-4)
     - rebuild-1 (signoff-5)
   * - setup slack, SS
     - +11.0 ps
     - +8.0 ps
   * - hold slack, SS / TT / FF
     - +17.7 / +8.9 / +5.6 ps
     - +12.3 / +6.9 / +5.6 ps
   * - port registers from the mean, window
     - 26.5 ps, 53.3 ps
     - 33.3 ps, 53.3 ps
   * - clock-pin slew, TT
     - 28.0 ps
     - 28.8 ps
   * - cells, cell area, utilization
     - 47,416, 6,459 um2, 53.2%
     - 47,915, 6,531 um2, 53.4%
   * - wire
     - 545,491 um
     - 547,073 um
   * - power at TT, banks' share
     - 61.4 mW, 41.6 mW
     - 61.7 mW, 41.6 mW
   * - IR drop per rail
     - 1.13%
     - 1.14%

Worst paths
===========

From sign-off's own reports of signoff-5 (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), tabulated by ``scripts/worst_paths.py``. The
dominant stage is the one with the largest delay on the data path.

.. list-table:: Setup, SS, mode func
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - dominant stage
   * - +8.0
     - ``issue_valid``
     - ``u_issue.multiplier_q[36]``
     - BUFx2 ``place5793`` (fanout 9), 78.7 ps
   * - +12.4
     - ``issue_valid``
     - ``u_issue.multiplier_q[6]``
     - BUFx6f ``place5797``, 72.6 ps
   * - +12.5
     - ``issue_valid``
     - ``u_issue.multiplier_q[8]``
     - BUFx6f ``place5797``, 72.6 ps
   * - +13.0
     - ``issue_valid``
     - ``u_issue.multiplier_q[4]``
     - BUFx6f ``place5797``, 72.6 ps
   * - +13.3
     - ``issue_valid``
     - ``u_issue.multiplier_q[2]``
     - BUFx6f ``place5797``, 72.6 ps

.. list-table:: Hold, FF, mode func
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - dominant stage
   * - +5.6
     - ``u_booth_array.multiplicand[173]``
     - ``u_accumulator.addend[239]``
     - clock to QN of the start flop, 28.5 ps
   * - +5.9
     - ``u_bank_control.l2_data_q[236]``
     - bank 7, ``wd_in``
     - OA21x2 of the write data select, 38.2 ps
   * - +5.9
     - ``u_booth_array.multiplicand[238]``
     - ``u_accumulator.addend[234]``
     - clock to QN of the start flop, 29.2 ps
   * - +6.0
     - ``u_booth_array.multiplicand[165]``
     - ``u_accumulator.addend[190]``
     - clock to QN of the start flop, 28.8 ps
   * - +6.0
     - ``u_booth_array.multiplicand[171]``
     - ``u_accumulator.addend[171]``
     - clock to QN of the start flop, 28.3 ps

What limits the setup margin is the west input budget, not a register path.
``issue_valid`` arrives 693.3 ps (65%) after the reference register's clock
(339.2 ps at SS), and its path to the multiplier register's load enable is
short: the input buffer, an AND2 that fans out to 22 loads (62 ps), the
BUFx2 above (79 ps), the NOR2 and AO21 of the enable, and a 31 ps hold
buffer that the zero minimum input delay calls for. The capture register
sits on the ungated register branch of the tree and is clocked at 284.5 ps,
55 ps before the reference, which costs the path as much as its largest
stage. The next register paths have about 20 ps more.

Four of the five hold paths are scan paths: the QN of a multiplicand flop
straight into the SI of its neighbour on the chain, an addend flop of the
accumulator, with no cell between them. Their margin is the start flop's
clock-to-output against the skew between the two clock branches, and the
ECO's hold margin of 5 ps sets it. The fifth is the L2 write data into bank
7 through its write data select.

Views
=====

``make views`` wrote the views of this layout in the clone, and ``make
views-commit``, ``make pin-table`` and ``make read-views`` renewed the
committed models and the model table (commit fa67090). The abstract LEF and
the pin table came out unchanged, since the outline and pins are fixed. Read
against the block's own slack at the budgets, the models overstate input
setup and hold slack by up to 25.3 and 23.4 ps at SS, and output hold slack
by up to 205.6 ps at SS and 122.0 ps at FF (``l2_request_*``), as the
integration notes describe.

Not checked
===========

* DRC judged 167 of the 368 windows over the five draws (run drc-seeds-1);
  the others were not checked.
* The banks are black boxes with typical-only views, so slack through them,
  power and IR drop are estimates.
