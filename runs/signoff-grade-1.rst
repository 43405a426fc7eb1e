====================================================
Signoff-grade-1: the 1000 MHz grade's whole sign-off
====================================================

Run signoff-grade-1 is the whole sign-off of the 1000 MHz grade's layout (run
grade-1, the first ECO's database; ``build/grade_1000``), its views and its
patched RTL and bench, with the grade's configuration and locked limits, at
commit ef2db3e with the documents of this release uncommitted:

::

    signoff run signoff/ulladulla_1000.toml -j 8 --record

It ran from 05:20 to 05:49 (29 minutes) beside the project's own checks on
the same layout, and ended::

    SIGNOFF PASS ulladulla_1000: 30 passed; not applicable: antenna, levels, faults, record
    figures: bench_issue_interval=4 bench_latency_cycles=12 bench_modmul_cycles=8200 synth_cells=42196
    die_area_um2=35195 core_area_um2=33561 cell_area_um2=6598.4 wire_length_um=5.4983e+05 power_mw=65.525
    period_ns=1 setup_slack_ns=0.01736 hold_slack_ns=0.00506 timed_endpoints=20800 exceptions=2 excepted_endpoints=0

The record check wrote the grade's 15 main figures to ``runs/signoff.csv``
(rows ``ulladulla_1000``), with nothing to compare them with yet.

Figures
=======

* Setup at SS +17.4 ps, at TT +101.8 ps, at FF +142.1 ps; hold +16.5, +9.6 and
  +5.1 ps at SS, TT and FF (36 of 36 slack items).
* Port registers 29.7 ps from the mean arrival at SS (window 50 ps), 23.4 at
  TT, 20.3 at FF; worst clock-pin slew 28.5 ps at TT.
* No slew or capacitance over the limits; worst data slew 313.4 ps at SS
  (limit 320 ps) at ``u_booth_array.stage_1[334]``'s scan enable.
* Power 65.5 mW on the workload at TT with the clock at 1 ns (the power check
  confirms that the workload runs ``clk`` at 1 ns and the mode is signed off
  at 1 ns); 44.2 mW of it the banks, of which 34.1 mW is the 2.13 mW estimate.
  IR drop 1.14% on VDD and 1.19% (8.35 mV) on VSS.
* Frozen against release 1.0's final database: ports, pins, pin order,
  outline and the M8, M9 and V8 layers, 0 changes each.
* Bench 13 of 13, coverage, mutants 30 of 30 and 20 of 20, gate-level
  simulation from three random starts and all ones on the synthesized and
  final netlists, equivalence and RTL comparison passed.
* Routing passed (the router's checker afresh, non-default-rule nets held to
  the LEF's spacing); LVS passed (metal and vias traced to the cells' pins);
  DRC passed on the default draw of 74 of the 368 windows, 0 judged markers,
  22,638 markers in 16 rules that stock blocks break too, not judged.
* The four committed views equal the rebuilt ones.

Five worst paths
================

From sign-off's reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), reduced by ``scripts/worst_paths.py``::

    setup at SS
       17.4 ps  u_bank_control.rotation_start[0] -> u_bank_control.l2_response_data[170]  largest stage 123.9 ps at _40176_/Y (AO21x1)
       20.8 ps  u_carry_registers.other_value[14] -> bank[0] (wd_in)                         largest stage 107.9 ps at the flop's QN
       22.6 ps  issue_valid -> u_issue.command_q[3]                                           largest stage 53.5 ps at place6526/Y (BUFx3)
       23.3 ps  issue_valid -> u_issue.command_q[27]                                          largest stage 85.7 ps at _48452_/Y (AND3x1)
       23.3 ps  issue_valid -> u_issue.multiplier_q[4]                                        largest stage 59.4 ps at place6534/Y (BUFx2)
    hold at FF
        5.1 ps  u_bank_control.bank_enable[0] -> u_booth_array.stage_1[486]
        5.8 ps  u_carry_registers.entry[440] -> u_carry_registers.entry[390]
        6.4 ps  u_carry_registers.entry[463] -> u_carry_registers.entry[534]
        6.4 ps  u_carry_registers.own_value[34] -> u_accumulator.frame_sum[72]
        6.4 ps  u_issue.tracker_window[4] -> u_issue.tracker_window[14]

Against run grade-timing-1's classes: the booth stage 1 class, -51.4 ps on
release 1.1's layout, no longer appears among the worst (the first register
path into booth stage 1 has +30.1 ps in the preview of this layout); the
rotation select into the L2 response register, -16.3 ps there, is now the
worst path at +17.4 ps; the ``issue_valid`` enable, -15.2 ps there, has
+22.6 ps.

Project checks on the same layout
=================================

``make grade-checks`` (the floorplan check's line on the legalized placement,
run after the target was corrected): scan chains 16 of 276 to 277 flops, ratio
1.004, PASS; scan shift PASS; four-state reset PASS; SLVT 17.1% of 48,743
cells, PASS; bus plan written to ``doc/bus_plan_1000.rst``; floorplan checks
passed on ``build/grade_1000/placed.odb``; all 484 spare cells at release
1.0's places, and the globally placed database, which has none, rejected.
