# Ulladulla-MAC

Ulladulla-MAC is the checked large-integer multiply-accumulate unit of a mainframe core. Each instruction computes
`{high, low} = A * b + C + k`: a 256-bit multiplicand window and a 256-bit addend window from sixteen 256x64 SRAM banks,
a 64-bit multiplier from the core and a 64-bit carry from one of eight checked carry registers. The low 256 bits go back
to the banks and the high 64 bits to the carry register and the core. Residues modulo 7 and 15 check every result, carry
register and fold. The block is flat in ASAP7, clocked at 937.5 MHz, with a 64 x 64 radix-4 Booth array that takes one
limb per cycle, so dependent instructions issue every 4 cycles and a 4,096-bit Montgomery multiply takes 8,200 cycles.

![layout](runs/layout.png)

Release layout (run rebuild-1): banks in dark grey along the north and south edges, cells in light grey, flops coloured
by unit (red issue decoder, orange bank controller and L2 port, blue Booth array, green accumulator, purple residue
check, brown carry registers), spare cells in black.

## Targets and results

Run signoff-5, the whole sign-off on the GDS of run rebuild-1 (a clean rebuild from a fresh clone with the outline
fixed at RTL freeze and 484 spare cells), ended in **SIGNOFF PASS**, and the project's own checks (`make checks`) passed
on the same layout. The DRC deck judged 167 of the die's 368 windows of 10 um over sign-off's default draw and four more
(run drc-seeds-1) and found no judged marker; about 22,000 markers a draw in 16 rules that stock blocks break too were
not judged. The banks are fakeram black boxes with typical-only timing, so slack through them, power and IR drop are
estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS with OCV | 1066.6 ps, slack >= 0 | +8.0 ps | signoff-5 |
| hold at SS and FF | slack >= 0 | +12.3 ps at SS, +5.6 ps at FF (+6.9 ps at TT) | signoff-5 |
| port registers | within sign-off's skew window | 33.3 ps from the mean arrival (window 53.3 ps) | signoff-5 |
| clock-pin slew | at most 60 ps at TT | 28.8 ps | signoff-5 |
| slew and capacitance | Liberty limits, every corner | none over (worst slew 319.6 ps at SS, limit 320 ps) | signoff-5 |
| latency, issue to carry | at most 12 cycles | 12, also on the final netlist | signoff-5 (bench, gatesim) |
| dependent issue interval | at most 4 cycles | 4, also on the final netlist | signoff-5 (bench, gatesim) |
| 4,096-bit Montgomery multiply | at most 8,250 cycles | 8,200, also on the final netlist | signoff-5 (bench, gatesim) |
| size | about 50,000 cells (estimate) | 42,196 after synthesis, 47,915 placed (484 of them spare cells) | synth-1, signoff-5 |
| SLVT share | at most 28% of cells | 17.4% | rebuild-1 (`make checks`) |
| floorplan | 1.5:1, 50% starting utilization, outline fixed at RTL freeze | die 228.690 x 153.900 um (35,195.4 um2, the locked goal), core 224.37 x 149.58 um, 53.4% final | signoff-5 |
| sixteen SRAM banks | 11,235 to 11,236.7 um2 | 11,235.8 um2 | signoff-5 |
| static IR drop | within 3% per rail | 1.14% on VDD and on VSS (estimate, SRAM power from the specification) | signoff-5 |
| scan | sixteen chains within 10% | 16 chains of 276 and 277 flops (ratio 1.004), flushed through the final netlist | rebuild-1 (`make checks`) |
| DRC and LVS | no class beyond a stock block's | 0 judged markers on 167 of 368 windows, LVS clean | signoff-5, drc-seeds-1 |
| sign-off | SIGNOFF PASS at both corners | SIGNOFF PASS; `--release` passed too | signoff-5, release-1 |

Power on the Montgomery workload is 61.7 mW at TT, 41.6 mW of it the banks' estimate (run signoff-5). The setup margin
is set by the west input budget: `issue_valid` arrives 65% of the period after the mean clock arrival and reaches the
multiplier register's load enable through a fanout of 22, while that register is clocked 55 ps before the mean
(runs/rebuild-1.rst quotes the five worst setup and hold paths). The ECO stage decides and repairs hold over SS, TT and
FF, so every corner that sign-off checks is seen in the flow first. Run records are in [runs/](runs/runs.rst).

The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit 2a032c5: the layout of run rebuild-1 and its views, signed off by run signoff-5 and checked by
run release-1, `signoff run signoff/ulladulla.toml --release`, which passed with nothing open (SIGNOFF PASS, 30 checks passed, the record within 2% of signoff-5). The layout stages ran from a fresh
clone at commits da094b8 to 570657b, and the commits after 570657b change no input of the layout (the views were
written from it, then the sign-off record, records and documents). Every figure in the table above comes from those
runs.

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

To rebuild the release from a fresh clone with the installed tools: `make signoff` (about three and a half hours), or `make final`
and then `make views`. The views land in `build/flow/views/`, and the committed abstract LEF and timing models are in
`views/`.

## RTL freeze

The RTL is frozen at commit 58985ac: `rtl/`, `design.json` and the clock and port plan as every run since synth-1
used them. No run since has called for an RTL change. After freeze, an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it (die 228.690 x 153.900 um, core 224.370 x 149.580 um, see the
specification's floorplan section), and the floorplan check in CI fails on any other outline.

The testbench checks every bank's chip and write enable at the SRAM pins in every cycle, so the addend read enable
stuck at 1, the one survivor of the first mutant run, is now caught. Of two further draws (seeds 2 and 3), five
survivors stay: two change only the write data of a bank that is not writing, one removes half of a residue check that
only a double fault reaches, and two reload a value from operands that are held at the time (runs/mutants-2.rst). No
test at the ports can see them, and the design is unchanged.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the testbench with coverage and mutants under sign-off, the formal proof of one
limb's array and compression sum, the flow through global placement with the floorplan check and its bad cases, the
bad cases of the own checks, and `signoff run --early` on the globally placed database. It needs the installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, SBY with Z3,
Verilator, Icarus Verilog and Python 3. On a clean clone with an empty HOME and the machine to itself it took 16.6 minutes
(runs/ci-1.rst).

## Building

`make place` runs synthesis and the project's own stages through placement under `build/flow/`: floorplan with the
fixed outline, banks, pins, power grid, scan flops, global placement, and the spare cells with legalization. `make final`
continues through scan stitching, the clock tree, routing and the ECO stage to `final.odb` and `final.gds`. Every stage
runs at 12 threads, so a stage repeats exactly. `make signoff` rebuilds all of it from a clean checkout, writes the
hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release` are passed on) and then the
project's own checks (`make checks`: scan shift through every chain, four-state reset, chain balance, SLVT share and
the bus plan). It took about three and a half hours on this machine (run rebuild-1 and signoff-5).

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
  the chip team.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Bus plan](doc/bus_plan.rst): every bus of 64 bits or more, generated from the routed database by `make bus-plan`.
- [Runs](runs/runs.rst): a row and a record for each run that decided something.

The installed packages are the ones the requirements name; none had to be replaced.
