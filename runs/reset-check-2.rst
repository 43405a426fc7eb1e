=====================================================
Reset-check-2: the reset check ECO for release 1.1
=====================================================

Run reset-check-2 was the first build of release 1.1 (commit 5633ec0). Run
reset-check-3 (``reset-check-3.rst``) replaced it, with the clock trunks kept
in place; the edit, the proof and the verification below hold for both.

Release 1.0 cleared the check register with the early reset at edge R+2, the
edge at which the check of a result sampled at R+2 is loaded, so that result
reached the core without its check pulse. Release 1.1 gives the check register
reset stage 3. Run reset-check-2 made the change as a metal-only ECO on release
1.0's final database, in a fresh clone whose release 1.0 stages (run rebuild-2)
gave a DEF equal to run rebuild-1's (md5 f3fcbe22). It ran at commit f6e0bf4
with ``make reset-check`` and ``make reset-check-views``. Run reset-check-1
was the development of the routing step on rebuild-1's own database, and its
attempts are listed below.

The edit
========

The patched RTL (``eco/rtl.patch``) gives the register ``check_rst_n``, which
is ``u_reset.stage[2]``. Synthesised with the release's settings it is the
reference netlist for equivalence. In the release netlist the script
``eco/reset_check.tcl`` found the nine check flops by name, 676 combinational
cells in their D cones, and one OR2 whose inputs come from
``u_accumulator.mac_stage[11]`` and, through buffers, from
``u_reset.stage[1]``::

    reset check ECO: _52067_ (OR2x2_ASAP7_75t_SL) reaches only the 9 D inputs
    reset check ECO: moved _52067_/B (OR2x2_ASAP7_75t_SL) on net7886 to _03306_ (u_reset.stage\[2\]$_DFF_P_/QN)

The gate's output reaches the nine D inputs and nothing else, so the spare
cells were not needed. The netlists before and after differ in this one line::

    OR2x2_ASAP7_75t_SL _52067_ (.A(_00050_),
    -    .B(net7886),
    +    .B(_03306_),
         .Y(_22723_));

Sign-off's equivalence check proved the edited, unrouted netlist against the
patched RTL's netlist before routing (``make reset-check-proof``). Three bad
databases (``make reset-check-bad``) were each rejected: a tenth load on the
gate's output stops the edit step ("not only the check register's D
inputs"), a reset input from stage 4 leaves no gate to edit, and moving the
gate's output net instead (the wrong edit) fails equivalence on the nine check
registers.

Routing
=======

The route step repeats the edit inside an incremental global route, takes up
the wires of the two touched nets (net7886, which lost a load, and ``_03306_``,
which gained one) and runs the detailed router. The router checks the whole
die, so each of its first two passes took about 15 minutes at 12 threads and
25 GB. It went from 93 violations through 85, 85, 6 and 3 to 0 in seven
passes, 46 minutes in all

    [INFO DRT-0199]   Number of violations = 93.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill found no gap, since no cell moved, and the routed netlist equals the
proved one. Sign-off's frozen check (run signoff-reset-check-2) found no cell
added, removed, moved or resized and no change to ports, pins, pin order,
outline, base layers, clock tree cells or the M8 and M9 mesh, and counted
101 nets rerouted. Besides the two touched nets, the router moved the wires
of about 50 clock nets (the root, ``clk_regs`` and the trunks of the gated
clocks) and about 50 signal nets while it cleared its violations. The clock
wires moved the mean register arrival by 0.9 ps and the port registers'
distance from it from 33.3 to 34.5 ps. The table compares the sign-off of
release 1.0 in the same clone (run signoff-6) with that of the ECO

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0 (signoff-6)
     - 1.1 (signoff-reset-check-2)
     - change
   * - setup slack func SS (ps)
     - 8.0
     - 6.2
     - -1.8
   * - setup slack func TT (ps)
     - 112.9
     - 112.1
     - -0.8
   * - setup slack func FF (ps)
     - 163.0
     - 161.9
     - -1.1
   * - setup slack shift SS (ps)
     - 4,488.1
     - 4,488.2
     - 0
   * - hold slack func SS (ps)
     - 12.3
     - 12.2
     - -0.1
   * - hold slack func TT (ps)
     - 6.9
     - 6.9
     - 0
   * - hold slack func FF (ps)
     - 5.6
     - 4.3
     - -1.3
   * - hold slack shift FF (ps)
     - 5.6
     - 4.3
     - -1.3
   * - port skew (ps)
     - 33.3
     - 34.5
     - 1.2
   * - clock-pin slew (ps)
     - 28.8
     - 28.8
     - 0
   * - IR drop (%)
     - 1.144
     - 1.144
     - 0
   * - power TT (mW)
     - 61.7
     - 61.7
     - 0
   * - wire length (um)
     - 547,073
     - 547,082
     - 9
   * - vias
     - 534,279
     - 534,171
     - -108
   * - router violations
     - 0
     - 0
     - 0
   * - DRC judged markers
     - 0
     - 0
     - 0
   * - DRC stock markers
     - 22,811
     - 22,825
     - 14
   * - placed cells
     - 47,915
     - 47,915
     - 0
   * - cell area (um2)
     - 6,530.6
     - 6,530.6
     - 0
   * - worst data slew SS (ps)
     - 319.6
     - 319.6
     - 0
   * - worst data slew TT (ps)
     - 311.8
     - 311.8
     - 0
   * - worst data slew FF (ps)
     - 318.6
     - 318.6
     - 0

Setup lost 1.8 ps at SS and hold 1.3 ps at FF. Both stay positive, and every
other figure is within 0.1 of release 1.0's except the port skew above. The
worst paths were not compared one by one.
This is the cost that the review's fifth finding warned of. Holding the other
nets as special wiring, its remedy, was tried (below) and left DRC misses that
the router does not see, so the small loss stands and is listed as open.
Holding only the clock nets was not tried.

Verification
============

* Equivalence of the edited netlist before routing, and of the final netlist
  against the patched RTL's synthesis in sign-off: passed.
* The patched bench (``eco/tb.patch``) keeps the check pulse due at R+3 and
  adds a section to ``+test=reset`` that makes each check bit fail alone at
  R = A+10. It passed all ten runs on the patched RTL and, in sign-off's
  gate-level simulation, on the ECO's final netlist. Sign-off's fault entry
  plants release 1.0's reset in the patched copy, and the bench fails it::

      caught by bench:run/test=reset: BENCH FAIL check_error 0 check_code 00, expected 1 10 (cycle 4071)

* Mutants on the patched RTL: 30 of 30 and 20 of 20 caught, coverage 100% of
  lines and branches. In release 1.1 the check register's reset cannot be
  seen at the ports, because the early reset clears ``mac_stage`` at R+2 and
  the register's own else branch then clears it at R+3. A mutant that removes
  the reset or delays it further would survive any test at the ports. None
  was drawn here.
* The project's checks on the ECO's layout passed: chains of 276 and 277
  flops (ratio 1.004), scan shift through every chain, four-state reset, SLVT
  17.4% and the bus plan.
* Not checked: DRC beyond sign-off's default draw of 74 windows, dynamic IR
  drop, and a gate-level run of the first reset after a random power-up, where
  release 1.1 may show one meaningless pulse at R+3 that release 1.0 did not
  (the interface leaves the outputs undefined until the first reset has
  acted).

The picture shows the two touched nets in red, the cells on them in black.

.. image:: reset_check.png

.. image:: reset_check_zoom.png

Attempts in run reset-check-1
-----------------------------

The router checks every net of the die even when two nets have lost their
wires. The first attempt took 15 minutes and 25 GB at 12 threads for the first
pass alone, with 93 violations to clear. It was stopped in the second pass,
because the release rebuild beside it needed the same memory.

Every other net was then held as special wiring, a copy of its wire that the
router must route around. That took three fixes: the held nets' guides from the
release had to go (DRT-0218, "Guide is not connected to design"), pin access had
to run off (signal 11 in ``updateDbAccessPoints``), and the held wires had to be
detached while the router ran, since its write-back took the wires of special
nets. The two nets were then routed in about four minutes with no router
violation, only those two nets rerouted, and the same timing as the release.
Sign-off (run signoff-reset-check-1) failed it all the same, on one marker::

    fail rules/Corner_Spacing/M3: 1 ... _20600_ and net7886 at 46.827 68.911 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (46.83, 68.91)

The router does not judge end-of-line and corner rules between a new wire and
special wiring. Routing the two nets at double spacing on M1 to M7 did not
converge (six violations after eight passes). At double spacing on M3 to M7 it
converged, and sign-off's routing check found end-of-line misses on M4 against
another held net (net7881 at 82.55, 57.28 um). Leaving the 1,505 nets within a
micron of the new global routes regular gave 136 violations between them and
the held copies that did not clear, and 497 once the DEF's RECT patches were
added to the copies. None of these cleared the cause, so the ECO keeps the
router's own incremental mode, whose moves of other wires are counted by the
frozen check and judged by the timing comparison below.
