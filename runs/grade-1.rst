===========================================================
Grade-1: the 1000 MHz grade from synthesis to the GDS
===========================================================

Run grade-1 built the 1000 MHz grade (release 2.0) with the released flow and
the grade's settings (``grade_1000/grade.mk``), from release 1.1's patched
sources under ``build/grade_1000/src`` to the final database and GDS under
``build/grade_1000``, on release 1.0's floorplan. Every stage ran at 12
threads, beside DRC draws, a CI run and, for its last hour, a sign-off run of
the first ECO's layout.

::

    make grade-stage-cts      # synthesis to the clock tree
    make grade-stage-final    # routing, ECO, extraction, GDS

Settings against release 1.0's
==============================

Each is set once in ``grade_1000/grade.mk`` with its reason; the released
flow's defaults are release 1.0's, which rebuilds unchanged (below).

* ``CLOCK_PERIOD_PS = 1000``: synthesis (the log reads "Setting clock period
  to 1000"), the functional SDC and the integration tables.
* ``CTS_GATE_TARGETS``: useful skew at four clock gates, from run
  grade-timing-1's table by path class: booth stage 1 +40 ps (its inputs
  from the write tracker failed by 51.4 ps, its outputs had +253.7 ps),
  booth operands +25, L2 request data +15 and accumulator addend +10 ps,
  with ``CTS_TRIM_ROUNDS = 6`` (the released three rounds reach about
  +20 ps). The tree stage reached +35.3, +15.0, +10.2 and -4.0 ps (each group
  stops within 15 ps of its target). The L2 request data gate
  (``u_bank_control.u_l2_data_gate``) clocks only ``l2_data_q``, the 256
  registers of ``l2_request_data``, so its +15 ps relieves no failing path.
  The class that was meant, ``rotation_start`` to the ``l2_response_data``
  registers (-16.3 ps), is on the ungated clock and got no skew; repair
  closed it, and it is the grade's worst setup path at sign-off (+17.4 ps,
  run signoff-grade-1).
* ``SPARE_PLACES_DB``: the 484 spare cells fixed at release 1.0's places. A
  first placement, with the spares legalized on their own, put 282 of them
  elsewhere (``scripts/spare_places.tcl``, which failed on it); that run was
  stopped in its global route and placement restarted from the spare stage.

No RTL change was made: no path class called for one.

Stages
======

Setup at the slow corner and hold at each corner loaded, from the flow's
stage reports (``build/grade_1000/reports``); before the tree the clocks are
ideal.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - synthesis
     - n/a
     - n/a
     - 42,196 cells (release 1.0: 42,196), 5,554.8 um2, 25.5% SLVT
   * - placement
     - +69.7 (issue_valid to the multiplier register)
     - n/a
     - 17,571 um2 with the banks, 52%; the stage summary's -128.7 ps is the
       scan enable's setup, which the back end leaves untimed and sign-off
       holds constant
   * - tree, before repair
     - -37.7
     - -47.8 (FF)
     - port registers within 24.4 ps of the mean
   * - tree, after repair
     - +7.5 (issue_valid to ``u_issue.command_q[3]``)
     - +16.8 (SS), +10.0 (FF)
     - 17,978 um2, 54%
   * - global route
     - -13.3, then +6.1 after repair
     - +19.5 (SS), +9.7 (FF)
     - no overflow; 627,115 um of wire
   * - detailed route
     - +17.4
     - +16.5 (SS), +9.2 (TT), -4.4 (FF)
     - 0 markers after 60 minutes; five slew or capacitance misses
   * - ECO
     - +17.4
     - +16.5 (SS), +9.6 (TT), +5.1 (FF)
     - 10 cells added or resized, 155 nets rerouted; see below

The ECO and its leftover markers
================================

The ECO stage repaired hold at FF and the five electrical misses (two slew
buffers, eight hold buffers), took up 155 nets (136 beside the new cells) and
routed them, retrying once on a pin without access (DRT-1231, ``net9177``).
The detailed router then ended with 182 markers by its own count (71 metal
spacing, 57 shorts, 51 end-of-line, 3 cut), nearly all on M2 beside the clock
gates' outputs and the trunks under them, which carry the tree's
double-spacing rule; the count stayed at 182 through the last 58 of its 64
passes. Release 1.0's ECO route had ended at 0.

Two fixes were tried, each a rerun of the ECO stage from the routed database:

* the rules taken off every net only after that route, the 77 signal nets
  named in the markers taken up and the route run again in the same session:
  470, 193, 188, then 182 for 61 passes;
* the rules taken off from the start of the ECO's route (as release 1.1's ECO
  does): 305, 131, 129, 128, then 126 for 61 passes.

Neither cleared the router's count, and both were dropped: ``flow/eco.tcl``
is release 1.0's again. Sign-off judges routing with the router's checker
run afresh on the technology LEF's rules, holding non-default-rule nets to the
LEF's spacing; on the first ECO's layout it passed::

    PASS  routing      6 of 6 items passed, 423 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

so the grade keeps the first ECO's layout, which the committed flow rebuilds
(the reruns changed only the ECO script, now restored; the database, DEF,
SPEF and GDS are the first ECO's). The router's own 182 markers are listed as
a weakness; whether the DRC deck judges the layout clean is for sign-off's
draw (run signoff-grade-1).

Sign-off of that layout before the views were written (run grade-preview-1,
every check but routing, DRC, LVS, antenna, the function checks and the views)
passed 19 of 19 checks: setup +17.4 ps at SS, hold +5.1 ps at FF, power
65.5 mW, IR drop 1.19%.

Release 1.0 after the changes
=============================

With the period variable, the useful skew and spare settings and their
defaults, release 1.0 was rebuilt from its netlist in ``build/p10`` through
the clock tree: synthesis (md5 6fa92c2e) and the floorplan, macro, pin, grid,
scan, global placement, spare, stitch and tree databases are byte-equal to
run rebuild-1's. ``flow/route.tcl`` and ``flow/eco.tcl`` are release 1.0's, so its routed and
final databases follow; they were not rebuilt in this run.
