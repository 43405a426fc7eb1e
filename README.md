# Ulladulla-MAC

Ulladulla-MAC is the checked large-integer multiply-accumulate unit of a mainframe core. Each instruction computes
`{high, low} = A * b + C + k`: a 256-bit multiplicand window and a 256-bit addend window from sixteen 256x64 SRAM banks,
a 64-bit multiplier from the core and a 64-bit carry from one of eight checked carry registers. The low 256 bits go back
to the banks and the high 64 bits to the carry register and the core. Residues modulo 7 and 15 check every result, carry
register and fold. The block is flat in ASAP7, clocked at 937.5 MHz, with a 64 x 64 radix-4 Booth array that takes one
limb per cycle, so dependent instructions issue every 4 cycles and a 4,096-bit Montgomery multiply takes 8,200 cycles.

![layout](runs/layout.png)

Final layout (run eco-1): banks in dark grey along the north and south edges, cells in light grey, flops coloured by
unit (red issue decoder, orange bank controller and L2 port, blue Booth array, green accumulator, purple residue check,
brown carry registers).

## Targets and results

Run signoff-4, the whole sign-off on the GDS of run eco-1 with an empty pending list, ended in **SIGNOFF PASS**, and
the project's own checks (`make checks`) passed on the same layout. The DRC deck ran on 74 of the die's 368 windows of
10 um, as sign-off draws them, and 22,590 markers in 15 rules that stock blocks break too were not judged. The banks
are fakeram black boxes with typical-only timing, so slack through them, power and IR drop are estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS with OCV | 1066.6 ps, slack >= 0 | +11.0 ps | signoff-3 |
| hold at SS and FF | slack >= 0 | +17.7 ps at SS, +5.6 ps at FF (+8.9 ps at TT) | signoff-3 |
| port registers | within sign-off's skew window | 26.5 ps from the mean arrival (window 53.3 ps) | signoff-3 |
| clock-pin slew | at most 60 ps at TT | 28.0 ps | signoff-3 |
| slew and capacitance | Liberty limits, every corner | none over (worst slew 309.5 ps at SS, limit 320 ps) | signoff-3 |
| latency, issue to carry | at most 12 cycles | 12, also on the final netlist | signoff-3 (bench, gatesim) |
| dependent issue interval | at most 4 cycles | 4, also on the final netlist | signoff-3 (bench, gatesim) |
| 4,096-bit Montgomery multiply | at most 8,250 cycles | 8,200, also on the final netlist | signoff-3 (bench, gatesim) |
| size | about 50,000 cells (estimate) | 42,196 after synthesis, 47,416 placed | synth-1, signoff-3 |
| SLVT share | at most 28% of cells | 17.6% | eco-1 (`make checks`) |
| floorplan | 1.5:1, 50% starting utilization | core 224.37 x 149.58 um, 50.0% at the floorplan, 53.2% final | signoff-3 |
| sixteen SRAM banks | 11,235 to 11,236.7 um2 | 11,235.8 um2 | signoff-3 |
| static IR drop | within 3% per rail | 1.13% on VDD and on VSS (estimate, SRAM power from the specification) | signoff-3 |
| scan | sixteen chains within 10% | 16 chains of 276 and 277 flops, flushed through the final netlist | eco-1 (`make checks`) |
| DRC and LVS | no class beyond a stock block's | 0 judged markers on 74 of 368 windows, LVS clean | signoff-3 |
| sign-off | SIGNOFF PASS at both corners | SIGNOFF PASS | signoff-4 |

Power on the Montgomery workload is 61.4 mW at TT, 41.6 mW of it the banks' estimate (run signoff-3). The die outline
is 228.690 x 153.900 um (35,195.4 um2). The flow's own stages time only the slow and fast corners, so the typical
corner's hold margin (+8.9 ps) is seen at sign-off alone. Run records are in [runs/](runs/runs.rst).

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit 58985ac: `rtl/`, `design.json` and the clock and port plan as every run since synth-1
used them. The sign-off runs called for no RTL change. After freeze, an RTL change needs a reason from a
report, a review or a failing test. Coverage (90% of lines and branches) runs in CI from freeze on and stands at 100%.

One mutant survives: the addend read enable of the bank controller stuck at 1 (`rtl/bank_controller.sv`, line 161). It
adds bank reads whose data no port uses, so no test at the ports can see it; sign-off's rule for unused RAM reads did
not settle it. The mutant bars pass (30 of 30, 19 of 20).

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the testbench with coverage and mutants under sign-off, the formal proof of one
limb's array and compression sum, the flow through placement with the floorplan check and its bad cases, and
`signoff run --early` on the placed database. It needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, SBY with Z3, Verilator and Python 3.

## Building

`make place` runs synthesis and the project's own stages through placement under `build/flow/`. `make final` continues
through scan stitching, the clock tree, routing and the ECO stage to `final.odb` and `final.gds`, and `make views`
writes the hand-off views (abstract LEF, Liberty for the slow and fast corners, netlist, SPEF and the SDC of each mode).
`make signoff` rebuilds all of it from a clean checkout, runs the whole sign-off and then the project's own checks
(`make checks`: scan shift through every chain, four-state reset, chain balance, SLVT share and the bus plan). Runs
route-2, route-3 and eco-1 went through these stages to the GDS, the views and the own checks; signoff-1 to signoff-4
are the whole sign-off runs on their layouts.

The hand-off views land in `build/flow/views/`: `ulladulla.lef`, `ulladulla_slow.lib` and `ulladulla_fast.lib` (each
written in a session of its own corner, with the port budgets of the functional mode), `ulladulla.v` (the
scan-inserted netlist), the SPEF of each corner and `func.sdc` and `shift.sdc`. The GDS is `build/flow/final.gds`, in
which the fakeram banks are empty cells to be replaced by the memory views at chip level.

## Documents

- [Specification](doc/specification.rst): function, formats, memory map, pipeline, checks, floorplan and clocking.
- [Interface](doc/interface.rst): ports, registers and port timing, and the outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Bus plan](doc/bus_plan.rst): every bus of 64 bits or more, generated from the routed database by `make bus-plan`.
