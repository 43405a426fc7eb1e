===============================================================
Reset-check-3: the reset check ECO with the clock trunks held
===============================================================

Run reset-check-3 is release 1.1 as it stands: the same one-pin edit as run
reset-check-2 (record in ``reset-check-2.rst``), routed so that no net but the
two touched ones changes its wiring. It ran at commit a3d373e with
``make reset-check reset-check-views`` in the clone of the release check of
run release-2, whose release 1.0 database is rebuild-2's (final DEF equal to
rebuild-1's, md5 f3fcbe22), from 18:59 to 19:29 with no other run on the
machine (30 minutes, 26.3 GB at most).

Why reset-check-2 moved other wires
===================================

Run reset-check-2 let the router take up only the wires of the two touched
nets, but the wires of 105 nets then differed from the release's, byte for
byte (sign-off's frozen check counted 101 rerouted). 52 of them were clock
trunks: of the 57 nets that carry a non-default rule (the clock tree's
double-spacing rules, CTS_NDR_0 to CTS_NDR_24), 52 changed, spread over the
whole die. The router's first pass found 93 violations, which grew through
the whole pass (45 at 30%, 70 at 60%, 93 at the end), and 51 signal nets
besides the two touched ones changed while it cleared them. The clock wires moved the mean register arrival by 0.9 ps, and
setup lost 1.8 ps at SS and hold 1.3 ps at FF.

A trial on rebuild-1's database (identical to rebuild-2's, md5 4d4ccfcd), at
six threads in the development folder, then took the rules off every net for
the detailed route and put them back afterwards. The first pass found 9
violations, all on M4 and V4 where the new wires run, and the second pass
none (33 minutes at six threads, 23.2 GB). No signal net besides the two
touched ones changed, and all 57 trunks came back with the release's
segments and vias; only their encoding differed, because the router writes a net
without a rule with default-width segments where the release has the rule's
opcode (the rules' widths equal the layers' default widths, so the shapes
are the same). That points to the rules as the cause of the rework, and to
the signal nets moved in reset-check-2 as moved around the reworked trunks.

The route step
==============

``eco/reset_check.tcl`` now does, after the edit inside the incremental
global route:

#. takes the non-default rule off each of the 57 nets that has one, and
   runs the detailed router;
#. puts each rule back, and compares each trunk's geometry with the
   release's: segments and vias as the path iterator gives them, and the
   patches. A trunk whose geometry is unchanged gets the release's wire back,
   byte for byte, from a second copy of the release database; a trunk that the
   router moved would keep its new wire and be named in the log;
#. compares every net's wire with the release's, byte for byte, and writes the
   nets that differ to ``build/reset_check/rerouted_nets.txt``.

The geometry comparison was run once by hand on run reset-check-2's layout,
where it found 43 of the 57 trunks moved and 14 with the release's geometry
(the byte comparison alone finds 52 changed there). The script of that probe
is not kept.

Results
=======

::

    reset check ECO: moved _52067_/B (OR2x2_ASAP7_75t_SL) on net7886 to _03306_ (u_reset.stage\[2\]$_DFF_P_/QN)
    reset check ECO: wires taken up on 2 nets: net7886, _03306_
    reset check ECO: non-default rules taken off 57 nets for the detailed route
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    reset check ECO: rules put back on 57 nets; 57 kept the release's geometry and got its wire back, 0 were moved:
    reset check ECO: 2 nets have wires that differ from the release's: _03306_, net7886
    reset check ECO: routed; the netlist equals the proved one

The nine first-pass violations were three shorts, three end-of-line
keep-outs, one end-of-line and one spacing miss on M4 and one cut spacing
miss on V4. The detailed route took 15.7 minutes at 12 threads, against 46 in
reset-check-2. The final DEF differs from the release's in the two touched
nets only (349 lines). The edit, the synthesis of the patched RTL and the
proof of the edited netlist are those of reset-check-2, run again here.

Sign-off of the ECO with ``--record`` (run signoff-reset-check-3,
``make reset-check-signoff SIGNOFF_FLAGS=--record`` at b6901ea, which added
the views) gave SIGNOFF PASS with 31 checks passed, frozen and goals among
them: no cell added, removed, moved or resized, and 2 nets rerouted (101 in
reset-check-2). The table compares it with the sign-off of release 1.0 in the
same clone (run signoff-6)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0 (signoff-6)
     - 1.1 (signoff-reset-check-3)
     - change
   * - setup slack func SS (ps)
     - 8.0
     - 8.1
     - 0.1
   * - setup slack func TT (ps)
     - 112.9
     - 112.8
     - -0.2
   * - setup slack func FF (ps)
     - 163.0
     - 163.2
     - 0.2
   * - setup slack shift SS (ps)
     - 4,488.1
     - 4,488.1
     - 0
   * - hold slack func SS (ps)
     - 12.3
     - 12.3
     - 0
   * - hold slack func TT (ps)
     - 6.9
     - 6.9
     - 0
   * - hold slack func FF (ps)
     - 5.6
     - 5.6
     - 0
   * - hold slack shift FF (ps)
     - 5.6
     - 5.6
     - 0
   * - port skew (ps)
     - 33.3
     - 33.2
     - 0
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
     - 547,088
     - 15
   * - vias
     - 534,279
     - 534,302
     - 23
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
     - 22,811
     - 0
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

Every timing, slew, drop and power figure is within 0.2 of release 1.0's;
the wiring grew by 15 um and 23 vias. Against run reset-check-2, setup
at SS is back from +6.2 to +8.1 ps and hold at FF from +4.3 to +5.6 ps, and
the port registers are 33.2 ps from the mean arrival again (34.5 in
reset-check-2). The worst paths were not compared one by one.

The SPEF of the view sessions gives 543 of 48,622 nets a total capacitance
different from release 1.0's: the two touched nets (``_03306_`` with ten times
its former capacitance) and neighbours of their new wires, whose coupling changed.
The clock port's net is one of them (12.38 to 12.37 fF at SS), so most arcs
of the timing models differ from release 1.0's by a fraction of a
picosecond. The pins and the abstract LEF are release 1.0's.

Verification
============

Run signoff-reset-check-3 repeated the checks of function on the ECO: the
patched bench passed its 13 runs on the patched RTL and, in gate-level
simulation, on the ECO's final netlist from three random start states and
from all ones (20 items); the fault entry that plants release 1.0's reset in
the patched copy was caught by ``+test=reset`` ("expected 1 10"); the mutant
draws caught 30 of 30 and 20 of 20; coverage was 100% of lines and branches;
and the final netlist was proved equivalent to the patched RTL's synthesis.
The project's checks and the three bad cases passed on the layout
(runs/release-3.rst).

DRC
===

Sign-off's DRC check runs the flow's KLayout deck on a draw of 74 of the
die's 368 windows of 10 um. Besides the default draw of run
signoff-reset-check-3, run drc-seeds-2 judged four more draws of the ECO's
GDS, each in a run of its own::

    signoff run signoff/ulladulla_reset_check.toml --only drc --seed N -j 3 --out build/signoff/rc3_drc_seedN    (N = 2, 3, 4, 5)

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock markers (16 rules)
     - time
   * - default (run signoff-reset-check-3)
     - PASS
     - 0
     - 22,811
     - part of the whole run
   * - seed 2
     - PASS
     - 0
     - 21,962
     - 1,614 s
   * - seed 3
     - PASS
     - 0
     - 22,677
     - 1,642 s
   * - seed 4
     - PASS
     - 0
     - 22,692
     - 1,561 s
   * - seed 5
     - PASS
     - 0
     - 22,412
     - 1,556 s

The five draws judged 167 distinct windows. Seeds 2 to 5 drew the same
windows as on release 1.0 (run drc-seeds-1, compared window by window), and
each draw found the same stock markers as there, as the layouts are the same
outside the two nets. ``scripts/drc_windows.py`` placed the judged
windows again and listed the windows that the new wires of the two nets
cross, from the ECO's DEF::

    $PYTHON_EXE scripts/drc_windows.py <the five drc folders> --def build/reset_check/final.def --nets _03306_,net7886
    nets _03306_,net7886 cross 12 windows: 3,7 3,8 4,5 4,6 4,7 4,8 5,5 5,7 6,5 6,6 7,5 8,5
    judged 10 by ...
    not judged 4,5 8,5

Ten of the twelve windows that hold the new wires were judged, with no
marker; windows (4,5) and (8,5), on the route of net7886, were not. The
script counts a window from the end points of each path segment and gives
an error for a net that the DEF does not hold (tried with a wrong name) or a
folder without window files.
