# Ulladulla-MAC

Ulladulla-MAC is the checked large-integer multiply-accumulate unit of a mainframe core. Each instruction computes
`{high, low} = A * b + C + k`: a 256-bit multiplicand window and a 256-bit addend window from sixteen 256x64 SRAM banks,
a 64-bit multiplier from the core and a 64-bit carry from one of eight checked carry registers. The low 256 bits go back
to the banks and the high 64 bits to the carry register and the core. Residues modulo 7 and 15 check every result, carry
register and fold. The block is flat in ASAP7, clocked at 937.5 MHz, with a 64 x 64 radix-4 Booth array that takes one
limb per cycle, so dependent instructions issue every 4 cycles and a 4,096-bit Montgomery multiply takes 8,200 cycles.

The current release of the 937.5 MHz grade is 1.1: release 1.0's layout with one pin moved by a metal-only ECO, so
that a result delivered as a reset starts still gets its check pulse (section Release 1.1 below). Release 2.0 is the
1000 MHz grade: release 1.1's function re-implemented at a 1000 ps period as a drop-in for release 1.0's slot (section
Release 2.0 below).

![layout](runs/layout.png)

Release layout (run rebuild-1): banks in dark grey along the north and south edges, cells in light grey, flops coloured
by unit (red issue decoder, orange bank controller and L2 port, blue Booth array, green accumulator, purple residue
check, brown carry registers), spare cells in black.

## Targets and results

The table gives release 1.1's figures. Run signoff-reset-check-3, the whole sign-off of the ECO's GDS in the clone of
the release check, ended in **SIGNOFF PASS**, and the project's own checks passed on the same layout. Release 1.0's
figure stands beside it where the ECO moved it (runs signoff-5 and signoff-6 gave the same figures). The DRC deck judged sign-off's default
draw of 74 of the die's 368 windows of 10 um and four more draws, 167 windows in all, on release 1.1 and found no
judged marker (runs signoff-reset-check-3 and drc-seeds-2); the draws of seeds 2 to 5 were the same windows
as on release 1.0 (run drc-seeds-1). About 22,000 markers a draw in 16 rules that stock blocks break too were not
judged. The banks are fakeram black boxes with typical-only timing, so slack through them, power and IR drop are
estimates.

| target | limit | release 1.1 | run | release 1.0 |
| --- | --- | --- | --- | --- |
| clock, setup at SS with OCV | 1066.6 ps, slack >= 0 | +8.1 ps | signoff-reset-check-3 | +8.0 ps |
| hold at SS and FF | slack >= 0 | +12.3 ps at SS, +5.6 ps at FF (+6.9 ps at TT) | signoff-reset-check-3 | |
| `scan_enable` in mode `shift` | setup at SS and hold at SS and FF, slack >= 0 | setup +4,296.2 ps at SS, hold +21.6 ps at FF (+67.9 ps at SS) | release-7 | +4,296.2 ps, +21.5 ps (+68.0 ps) |
| port registers | within sign-off's skew window | 33.2 ps from the mean arrival (window 53.3 ps) | signoff-reset-check-3 | 33.3 ps |
| clock-pin slew | at most 60 ps at TT | 28.8 ps | signoff-reset-check-3 | |
| slew and capacitance | Liberty limits, every corner | none over (worst slew 319.6 ps at SS, limit 320 ps) | signoff-reset-check-3 | |
| latency, issue to carry | at most 12 cycles | 12, also on the final netlist | signoff-reset-check-3 (bench, gatesim) | |
| dependent issue interval | at most 4 cycles | 4, also on the final netlist | signoff-reset-check-3 (bench, gatesim) | |
| 4,096-bit Montgomery multiply | at most 8,250 cycles | 8,200, also on the final netlist | signoff-reset-check-3 (bench, gatesim) | |
| check of every delivered result | a pulse one edge after each result, also around a reset | the result sampled at R+2 has its pulse at R+3 | signoff-reset-check-3 (bench, gatesim) | lost |
| size | about 50,000 cells (estimate) | 42,196 after synthesis, 47,915 placed (484 of them spare cells) | signoff-reset-check-3 | |
| SLVT share | at most 28% of cells | 17.4% | signoff-reset-check-3 (`make reset-check-checks`) | |
| floorplan | 1.5:1, 50% starting utilization, outline fixed at RTL freeze | die 228.690 x 153.900 um (35,195.4 um2, the locked goal), core 224.37 x 149.58 um, 53.4% final | signoff-reset-check-3 | |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0, with 2 nets rerouted (the two on the moved pin) | signoff-reset-check-3 (frozen) | |
| sixteen SRAM banks | 11,235 to 11,236.7 um2 | 11,235.8 um2 | signoff-reset-check-3 | |
| static IR drop | within 3% per rail | 1.14% on VDD and on VSS (estimate, SRAM power from the specification) | signoff-reset-check-3 | |
| scan | sixteen chains within 10% | 16 chains of 276 and 277 flops (ratio 1.004), flushed through the final netlist | signoff-reset-check-3 (`make reset-check-checks`) | |
| DRC and LVS | no class beyond a stock block's | 0 judged markers on 167 of 368 windows, LVS clean | signoff-reset-check-3, drc-seeds-2 | 0 on 167 windows |
| sign-off | SIGNOFF PASS at both corners | SIGNOFF PASS; `--release` passed too | signoff-reset-check-3, release-3 | signoff-5, release-1 |

Power on the Montgomery workload is 61.7 mW at TT, 41.6 mW of it the banks' estimate (runs signoff-5 and
signoff-reset-check-3). In release 1.0 the setup margin
is set by the west input budget: `issue_valid` arrives 65% of the period after the mean clock arrival and reaches the
multiplier register's load enable through a fanout of 22, while that register is clocked 55 ps before the mean
(runs/rebuild-1.rst quotes the five worst setup and hold paths). The ECO stage decides and repairs hold over SS, TT and
FF, so every corner that sign-off checks is seen in the flow first. Run records are in [runs/](runs/runs.rst).

The block is flat, so flat timing across a hierarchy does not apply.

## Release 2.0: the 1000 MHz grade

![grade layout](runs/grade_1000.png)

The 1000 MHz grade (run grade-1): the same colours as above; release 1.0's outline, pins, bank places, mesh and spare
cell places.

Release 2.0 is commit ef2db3e, the layout of run grade-1 and its views. It is release 1.1's function (`rtl/` and
`tb/` with the patches in `eco/`, no RTL change of its own) built by the released flow at a 1000 ps period, for chips
whose memory nest runs at 1000 MHz (DDR5-8000). It drops into release 1.0's slot: sign-off's frozen check holds its
ports, pins, pin order, outline and the M8, M9 and V8 mesh to release 1.0's final database, and the 484 spare cells
stand at release 1.0's places (`make grade-checks`). Its configuration is `signoff/ulladulla_1000.toml` with the
locked limits `signoff/ulladulla_1000.limits.toml`, its design description `grade_1000/design.json` (1.0 ns, which
also clocks the bench and the power workload) and its build `grade_1000/grade.mk`, under `build/grade_1000`.

Run signoff-grade-1, the whole sign-off of the grade's layout and views with `--record`, ended in **SIGNOFF PASS**
(30 checks passed) at 1000 ps, and the project's own checks passed on the same layout (`make grade-checks`; records in
[runs/grade-1.rst](runs/grade-1.rst) and [runs/signoff-grade-1.rst](runs/signoff-grade-1.rst)). The banks are fakeram
black boxes, so slack through them, power and IR drop are estimates, as in release 1.0.

| target | limit | release 2.0 | run |
| --- | --- | --- | --- |
| clock, setup at SS with OCV | 1000 ps, slack >= 0 | +17.4 ps | signoff-grade-1 |
| hold at SS and FF | slack >= 0 | +16.5 ps at SS, +5.1 ps at FF (+9.6 ps at TT) | signoff-grade-1 |
| `scan_enable` in mode `shift` | setup at SS and hold at SS and FF, slack >= 0 | setup +4,164.6 ps at SS, hold +22.8 ps at FF (+51.8 ps at SS) | release-7 |
| port registers | within sign-off's skew window | 29.7 ps from the mean arrival (window 50 ps) | signoff-grade-1 |
| clock-pin slew | at most 60 ps at TT | 28.5 ps | signoff-grade-1 |
| slew and capacitance | Liberty limits, every corner | none over (worst slew 313.4 ps at SS, limit 320 ps) | signoff-grade-1 |
| latency, issue to carry | at most 12 cycles | 12, also on the final netlist | signoff-grade-1 (bench, gatesim) |
| dependent issue interval | at most 4 cycles | 4, also on the final netlist | signoff-grade-1 (bench, gatesim) |
| 4,096-bit Montgomery multiply | at most 8,250 cycles | 8,200 (8.2 us), also on the final netlist | signoff-grade-1 (bench, gatesim) |
| size | about 50,000 cells (estimate) | 42,196 after synthesis, 48,743 placed (484 of them spare cells) | signoff-grade-1 |
| SLVT share | at most 28% of cells | 17.1% | grade-1 (`make grade-checks`) |
| drop-in | release 1.0's outline, pins, pin order, supply pins and M8/M9 mesh | held against release 1.0's final database (frozen: ports, pins, pin order, outline, M8, M9, V8); abstract LEF equal to release 1.0's; 484 spare cells at release 1.0's places | signoff-grade-1, grade-1 |
| sixteen SRAM banks | 11,235 to 11,236.7 um2 | 11,235.8 um2 | signoff-grade-1 |
| static IR drop | within 3% per rail | 1.14% on VDD, 1.19% on VSS (estimate); 1.81% (12.65 mV) left to the chip grid | signoff-grade-1 |
| power on the workload at TT | reported | 65.5 mW (93.6 mA at 0.70 V), 44.2 mW of it the banks (Liberty and the 2.13 mW estimate) | signoff-grade-1 |
| scan | sixteen chains within 10% | 16 chains of 276 and 277 flops (ratio 1.004), flushed through the final netlist | grade-1 (`make grade-checks`) |
| DRC and LVS | no class beyond a stock block's | 0 judged markers on the default draw of 74 of 368 windows and on ten more (214 windows in all), LVS clean (metal traced to the cells' pins) | signoff-grade-1, drc-seeds-4, drc-seeds-5 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; `--release` passed too (31) | signoff-grade-1, release-grade-1, release-6 |

The way there. The first run timed release 1.1's routed layout at 1000 ps (run grade-timing-1): -51.4 ps at SS, 206
endpoints, nearly all booth stage 1 registers reached from the write tracker through the hazard and launch select,
with their capture branch 65 ps early while every path out of booth stage 1 had +253.7 ps; the rotation select's chain
of placement buffers and the `issue_valid` enable failed by 16 to 18 and 15 ps. The grade's settings, each in
`grade_1000/grade.mk` with its reason, are the period (`CLOCK_PERIOD_PS = 1000`, one make variable that feeds
synthesis, the functional SDC and the integration tables), useful skew at four clock gates (booth stage 1 +40 ps,
booth operands +25, L2 request data +15, accumulator addend +10, reached by trim buffers ahead of the gates) and the
spare cells fixed at release 1.0's places. The L2 request data gate clocks only the 256 registers of
`l2_request_data`, so its +15 ps relieves no failing path: the path that was meant, from the rotation select to the
`l2_response_data` registers (-16.3 ps in run grade-timing-1), is on the ungated clock; repair closed it, and it is
release 2.0's worst setup path (+17.4 ps, run signoff-grade-1). Repair at 1000 ps did the rest; no path called for an
RTL change, so the mutant draws and equivalence of release 1.1 stand for the grade's RTL. The detailed router of the
ECO stage left 182 markers beside the clock trunks' double-spacing rule; two reruns that took the rules off did not
clear its count and were dropped, so the ECO stage is release 1.0's (runs/grade-1.rst).

Since run release-7 (runs/release-7.rst) mode `shift` times `scan_enable`, which no mode timed before: its paths to
the 4,421 scan flops, the 39 clock gates and the banks' enables are checked at 10 ns at SS, TT and FF. That run rebuilt
all three layouts with `make signoff SIGNOFF_FLAGS=--record` in a fresh clone (their final DEFs as before) and signed
each off again: SIGNOFF PASS for release 1.0 (29 passed), release 1.1 (31) and the grade (30), with the
figures of `scan_enable` in the tables above and in the integration notes, section Scan. No layout needed an ECO.

Release 1.0 and 1.1 stay as they were. The release check of release 2.0 (run release-6, runs/release-6.rst) ran
`make signoff SIGNOFF_FLAGS=--record` as one command in a fresh clone at 83b5f20 with `build/` linked to an empty
folder, in 6 h 5 min with exit status 0: release 1.0's final DEF came out equal to run rebuild-1's (md5 f3fcbe22) and
release 1.1's to run reset-check-3's (md5 47a9c4c2), both signed off again (SIGNOFF PASS, 29 and 31 passed) with their
views equal to the committed ones, and `make checks` passed on both. The grade came out equal to run grade-1's layout
(DEF md5 dcb47783), signed off again (SIGNOFF PASS, 30 passed, setup +17.4 ps, hold +5.1 ps) and passed `make
grade-checks`. `signoff run signoff/ulladulla_1000.toml --release` then passed with nothing open on that build (31
passed, record 17 of 17). An earlier release check (run release-5) had needed three invocations, since two faults of
the side-by-side order showed in it and were fixed (6ec89a3 and 3be19ab).

Open in release 2.0, and stated in the documents:

- The ECO's detailed router ended with 182 markers by its own count, beside the clock trunks' double-spacing rule
  under the clock gates, and two reruns (the rules taken off after or before the route) did not clear its count. Sign-off's
  routing check, which holds non-default-rule nets to the LEF's spacing, found none, and the layout is the first ECO's
  (runs/grade-1.rst). Seven DRC draws judged 41 of the 44 windows that hold the router's markers (176 of the 182):
  the kit's deck gave no M2 or M3 marker there, judged or not (run drc-seeds-4).
- DRC of the grade was judged on eleven draws, 214 of the 368 windows (runs signoff-grade-1, drc-seeds-4 and
  drc-seeds-5); 154 windows stay undrawn. Three of them, over the banks, hold 6 of the router's markers, and none of
  49 further seeds' draws would have reached them, since the draw rarely picks a window over the banks.
- The open items of release 1.0 stand for the grade: black-box banks with typical-only timing and estimated power and
  IR drop, nominal timing models, surviving mutants that no port test can see.

Build it with `make grade` (release 1.0's tree-stage database first, for the spare places, and its final database
before the grade's route), `make grade-views` and `make grade-signoff`; `make signoff` builds and signs off release
1.0, release 1.1 and the grade.

## Release 1.1

![rerouted nets](runs/reset_check_zoom.png)

The two nets on the moved pin in release 1.1 (run reset-check-3), in red, with the cells on them in black. They are
the only nets whose wiring differs from release 1.0.

Release 1.1 is commit b6901ea, the layout of run reset-check-3 (at a3d373e) and its views. It changes one thing against
release 1.0: the check register (`check_error` and `check_code`) takes reset stage 3 in place of the early reset.
Release 1.0 cleared the register with the early reset at edge R+2, the edge at which the check of a result sampled at
R+2 is loaded, so a result whose check failed could reach the core with no report. In release 1.1 every delivered
result has its check pulse one edge after it, also around a reset, no pulse comes at R+4 or later, and every output is
still 0 after a reset of legal length. Results, bank writes and the L2 drain around a reset are unchanged
(Ulladulla-MAC interface, section Reset in mid-transfer).

The change is a metal-only ECO on release 1.0's final database. `eco/rtl.patch` and `eco/tb.patch` are applied to
copies of `rtl/` and `tb/` under `build/reset_check/src`, and the patched RTL is synthesised as the reference netlist
for equivalence. `eco/reset_check.tcl` finds the OR2 that combines the stage-11 term with the reset in the check
register's D cones, stops unless it reaches only the nine D inputs and takes its reset from stage 2, moves that one
input to the stage-3 flop, has sign-off prove the edited netlist against the patched RTL, and then reroutes the two
touched nets. The detailed router reworks every net that carries a non-default rule, here the 57 trunks of the clock
tree, so the script takes the rules off for the detailed route, puts them back, and gives each trunk whose geometry
the router left unchanged its release wire back. In run reset-check-3 all 57 kept their geometry, and only the two
touched nets differ from release 1.0. No cell was added, removed, moved or resized, and sign-off's frozen check
(`signoff/ulladulla_reset_check.toml`) holds ports, pins, pin order, outline, base layers, clock tree and the M8 and M9
mesh to release 1.0's database. Setup and hold slack are within 0.2 ps of release 1.0's, and slew, IR drop and power
are unchanged. The record is
[runs/reset-check-3.rst](runs/reset-check-3.rst).

A first build of release 1.1 (commit 5633ec0, run reset-check-2) left the rules on. The router then changed the wiring
of 101 nets, 52 of them trunks, which cost 1.8 ps of setup at SS and 1.3 ps of hold at FF. Holding the other nets as
special wiring, the remedy that the review named, left end-of-line and corner misses that the router does not see,
so it was not used. Commit b6901ea replaces that build's views; the RTL, the bench and the edit are the same
([runs/reset-check-2.rst](runs/reset-check-2.rst)).

The release check ran in the clone of the release check of 1.0, where release 1.0 had been rebuilt to run rebuild-1's
DEF and signed off with `--record` (runs rebuild-2 and signoff-6; runs/release-3.rst). The ECO was built there from an
empty `build/reset_check` (run reset-check-3, 30 minutes), its sign-off with `--record` gave SIGNOFF PASS with 31
checks passed (run signoff-reset-check-3), `make reset-check-checks` passed on its layout with the three bad cases
rejected, and `signoff run signoff/ulladulla_reset_check.toml --release` passed with nothing open (run release-3).
`make signoff SIGNOFF_FLAGS=--record` then ran as one command in a fresh clone at 545c4b9 with `build/` linked to an
empty folder (run release-4, runs/release-4.rst): release 1.0 came out with run rebuild-1's DEF and release 1.1 with run
reset-check-3's, both sign-offs passed with the recorded figures unchanged, and both layouts' checks and the bad cases
passed. The patched testbench fails on release 1.0's check reset (sign-off's fault entry) and passes on the
patched RTL and the ECO's netlist, the mutant draws caught 30 of 30 and 20 of 20, and the edited netlist was proved
equal to the patched RTL before routing.

Open in release 1.1, and stated in the documents:

- The check register's reset can no longer be seen at the ports (the early reset already clears its input), so a
  mutant that removes it would survive any test at the ports.
- DRC of the ECO's layout was judged on 183 of the 368 windows over seven draws (runs signoff-reset-check-3,
  drc-seeds-2 and drc-seeds-3), with no judged marker; all twelve windows that the new wires cross were drawn.
- After a random power-up, release 1.1 may show one meaningless check pulse at R+3 of the first reset, while `rst_n`
  is still low; the interface leaves the outputs undefined until the first reset has acted. Sign-off's gate-level
  runs start from three random states and from all ones and find every output 0 from the release edge Q on; the
  cycles inside that first reset are not checked.
- The open items of release 1.0 below stand for 1.1 too.

Build it with `make reset-check`, which starts from `build/flow/final.odb` and writes only under `build/reset_check/`,
and `make reset-check-views`, which writes the views into `build/reset_check/views/`. The abstract LEF and the timing
models of release 1.1 are committed in `views/reset_check/`. `make signoff` builds and signs off release 1.0, then
release 1.1 and then the 1000 MHz grade. Release 1.0 stays buildable: `rtl/`, `flow/` and its configuration are unchanged, and `make final` rebuilds
it exactly.

## Release 1.0

Release 1.0 is commit 2a032c5: the layout of run rebuild-1 and its views, signed off by run signoff-5 and checked by
run release-1, `signoff run signoff/ulladulla.toml --release`, which passed with nothing open (SIGNOFF PASS, 30 checks passed, the record within 2% of signoff-5). The layout stages ran from a fresh
clone at commits da094b8 to 570657b, and the commits after 570657b change no input of the layout (the views were
written from it, then the sign-off record, records and documents). The release 1.0 column of the table above comes
from those runs.

Closed in this release: the outline is fixed and checked, 484 spare cells are placed for metal-only changes, the
testbench checks every bank's enables at the SRAM pins, three mutant draws were run, the ECO stage sees every corner
that sign-off checks, the hand-off views include the typical corner and are held to every rebuild, and the integration
notes are written.

Open, and stated in the documents:

- DRC was judged on 167 of the 368 windows; the other 201 were not checked.
- The banks are black boxes with typical-only timing and the specification's power estimate, so slack through them,
  power and IR drop are estimates. The IR drop is static.
- Five mutants of the draws of seeds 2 and 3 survive, none of them visible at the ports (runs/mutants-2.rst).
- The timing models are nominal: the writer drops the 5% derates and gives each output one clock-to-output table, so
  they overstate slack at the interfaces; the integration notes give the margins the chip must keep.
- The worst data slew is 319.6 ps at SS against the 320 ps limit.

To rebuild the release from a fresh clone with the installed tools: `make final` and then `make views` (`make signoff`
goes on to sign off both releases). The views land in `build/flow/views/`, and the committed abstract LEF and timing models are in
`views/`.

## RTL freeze

The RTL is frozen at commit 58985ac: `rtl/`, `design.json` and the clock and port plan as every run since synth-1
used them. No run since has called for an RTL change. After freeze, an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it (die 228.690 x 153.900 um, core 224.370 x 149.580 um, see the
specification's floorplan section), and the floorplan check in CI fails on any other outline.

Release 1.1's one RTL change, the check register's reset, was made for the lost check pulse around a reset. It is
kept as a patch in `eco/` on top of the frozen `rtl/`, so that release 1.0 still rebuilds from `rtl/` as it was.

The testbench checks every bank's chip and write enable at the SRAM pins in every cycle, so the addend read enable
stuck at 1, the one survivor of the first mutant run, is now caught. Of two further draws (seeds 2 and 3), five
survivors stay: two change only the write data of a bank that is not writing, one removes half of a residue check that
only a double fault reaches, and two reload a value from operands that are held at the time (runs/mutants-2.rst). No
test at the ports can see them, and the design is unchanged.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the testbench and the checks bench with coverage and mutants under sign-off,
the lock, design and testbench checks of release 1.1's configuration on the patched copy of the RTL and testbench, the lock and design
checks of the 1000 MHz grade's configuration (and its bench and mutants, should the grade get RTL patches of its
own), the formal proof of one
limb's array and compression sum, the flow through global placement with the floorplan check and its bad cases, the
bad cases of the own checks, `signoff run --early` on the globally placed database, and, when all of these have passed,
sign-off's planted faults of release 1.0's configuration (`make function-faults`). It needs the installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, SBY with Z3,
Verilator, Icarus Verilog and Python 3, and `patch` and `make` from Debian's packages, which `.ci/run` installs.
The layout build also needs KLayout and `flock` (Debian's util-linux), which the machine has.
The checks bench, `tests/ulladulla_checks_tb.sv`, holds directed tests at the ports for cases that the main testbench
(`tb/`, the specification's) does not reach; each test checks that its operands give the case it is named for.
Sign-off runs it in coverage and mutants, not in its bench and gate-level checks, and it does not count at a
release; all three configurations name it, and CI runs it through release 1.0's. Its one test, `+test=fold_copy`, plants the fold bit's copy fault (injection bit 4)
on MACs with fold whose carry out of the top is 1, and on one whose carry is 0, in all four contexts. `make
checks-bench` runs it on the RTL by itself, for the planted fault `tests/faults/fold_copy_or.patch` (the second copy
written as an OR in place of the XOR), which every run of the main testbench passes and this test fails (run
fold-copy-1).

On a clean clone with an empty HOME and the machine to itself it took 12.9 minutes (runs/ci-2.rst), 23.5 minutes
at release 1.1 beside a layout build (runs/ci-3.rst), and 25.5 minutes with the grade's part beside the grade's ECO
and a sign-off run (runs/ci-4.rst), 17.4 minutes with the grade's part on a quiet machine (runs/ci-5.rst), and
31.9 minutes niced beside the grade's detailed route (runs/ci-6.rst), and 11.1 minutes on a quiet machine with
the checks bench (runs/fold-copy-1.rst).

## Building

`make place` runs synthesis and the project's own stages through placement under `build/flow/`: floorplan with the
fixed outline, banks, pins, power grid, scan flops, global placement, and the spare cells with legalization. `make final`
continues through scan stitching, the clock tree, routing and the ECO stage to `final.odb` and `final.gds`. Every stage
runs at 12 threads, so a stage repeats exactly. `make signoff` rebuilds all of it from a clean checkout, writes the
hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release` are passed on) and then the
project's own checks (`make checks`: scan shift through every chain, four-state reset, chain balance, SLVT share and
the bus plan), and then does the same for release 1.1 (`make reset-check-signoff`, which also runs the ECO's bad
cases) and for the 1000 MHz grade (`make grade-signoff`, which also checks the spare places and the floorplan). It
builds release 1.0 and the grade side by side in three steps: release 1.0 to its clock tree beside the grade to global
placement; release 1.0's route and ECO beside the grade's spare cells, chains and tree; then release 1.0's and 1.1's
views, sign-off and checks in turn beside the grade's route, ECO, views and sign-off. A detailed route or ECO of a
whole layout takes 24 to 27 GB, so each takes one lock (`HEAVY` in the Makefile, by flock) and two never run at once,
whatever else runs on the machine. In run release-7 (a fresh clone, one command, runs/release-7.rst) `make signoff`
took 5 h 40 min on the 15-core machine, with only a short early run and one niced timing run beside it. In run
release-6 it took 6 h 5 min, with four niced DRC draws beside its first two steps: release 1.0 reached its
GDS in 2 h 38 min, and in step 3 release 1.1's ECO route waited 38 minutes and the grade's ECO 23 minutes on the lock.
In run release-5 (three invocations) release 1.0 reached its GDS in 2 h 12 min, and the grade's route, ECO and GDS
took 2 h 12 min with nothing beside them but a CI run. Before release 2.0, with release 1.0 and 1.1 only, `make signoff` took 3 h 33 min as one command in a fresh
clone on the 15-core machine (run release-4), with
other runs beside it for its first half hour: 2 h 15 min to release 1.0's GDS and views, 22 minutes for its sign-off
and checks, 32 for the ECO and its views and 23 for the ECO's sign-off, checks and bad cases. It needs about 27 GB of
memory, for detailed routing.

`make views` writes the hand-off views from the final database into `build/flow/views/`: the GDS (with the fakeram
banks as empty cells, to be replaced by the memory views at chip level), the abstract LEF, Liberty models at SS, TT and
FF (each written in a session of its own corner, in the functional mode with the port budgets), the scan-inserted
netlist, the SPEF of each corner, the SDC of each mode and the chain order. `make views-commit` copies the LEF and the
models to `views/`, where sign-off holds them equal to every rebuild. `make read-views` opens them in a stand-in top.

## Documents

- [Specification](doc/specification.rst): function, formats, memory map, pipeline, bank enables, checks, floorplan,
  clocking, spare cells and power.
- [Interface](doc/interface.rst): ports, registers and port timing, and the outcome where requests meet.
- [Integration notes](doc/integration.rst): outline, pins, power, clock, reset, scan, memories and timing model for
  the chip team, with the 1000 MHz grade's budgets, current, drop and models in a section of their own.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Bus plan](doc/bus_plan.rst): every bus of 64 bits or more, generated from the routed database by `make bus-plan`;
  [the 1000 MHz grade's](doc/bus_plan_1000.rst) by `make grade-checks`, at 1000 ps.
- [Runs](runs/runs.rst): a row and a record for each run that decided something. The reset check ECO of release 1.1
  is in [runs/reset-check-3.rst](runs/reset-check-3.rst) and its release check in
  [runs/release-3.rst](runs/release-3.rst).

The installed packages are the ones the requirements name; none had to be replaced.
