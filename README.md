# Ulladulla-MAC

Ulladulla-MAC is the checked large-integer multiply-accumulate unit of a mainframe core. Each instruction computes
`{high, low} = A * b + C + k`: a 256-bit multiplicand window and a 256-bit addend window from sixteen 256x64 SRAM banks,
a 64-bit multiplier from the core and a 64-bit carry from one of eight checked carry registers. The low 256 bits go back
to the banks and the high 64 bits to the carry register and the core. Residues modulo 7 and 15 check every result, carry
register and fold. The block is flat in ASAP7, clocked at 937.5 MHz, with a 64 x 64 radix-4 Booth array that takes one
limb per cycle, so dependent instructions issue every 4 cycles and a 4,096-bit Montgomery multiply takes 8,200 cycles.

![placed block](runs/placed.png)

Placed block (run place-2): banks in grey along the north and south edges, cells in light grey, flops coloured by unit
(red issue decoder, orange bank controller and L2 port, blue Booth array, green accumulator, purple residue check, brown
carry registers).

## Targets and results

The design is **not signed off**. It has been placed, scan-stitched and clock-tree synthesised; the first routing run
reached 0 router violations but stopped at the fill check before saving (run route-1), so no routed layout, GDS or
whole sign-off run exists yet.

| target | limit | measured | run (commit) |
| --- | --- | --- | --- |
| clock, setup at SS with OCV | 1066.6 ps, slack >= 0 | +53.8 ps after placement (ideal clocks), +6.1 ps after the clock tree | place-2 (58985ac), route-1 |
| hold at SS and FF | slack >= 0 | +14.5 ps at SS, +9.8 ps at FF after the clock tree | route-1, open until routed |
| latency, issue to carry | at most 12 cycles | 12 | bench `+test=latency` (cd357fb) |
| dependent issue interval | at most 4 cycles | 4 | bench `+test=dependent` (cd357fb) |
| 4,096-bit Montgomery multiply | at most 8,250 cycles | 8,200 | bench `+test=workload` (cd357fb) |
| size | about 50,000 cells (estimate) | 42,196 after synthesis | synth-1 (58985ac) |
| SLVT share | at most 28% of cells | 25.5% after synthesis, 17.8% after the clock tree | synth-1 (58985ac), route-1 |
| floorplan | 1.5:1, 50% starting utilization | core 224.37 x 149.58 um, 50.0% | place-2 (58985ac) |
| sixteen SRAM banks | 11,235 to 11,236.7 um2 | 11,235.8 um2 | place-2 (58985ac) |
| static IR drop | within 3% per rail | not measured | open |
| scan | sixteen chains within 10% | sixteen chains of 276 and 277 flops | route-1 |
| gate-level simulation | every bench run, four starts | passes on the synthesized netlist; final netlist not built | gatesim-1 |
| sign-off | SIGNOFF PASS at both corners | not run on a layout | open |

Run records are in [runs/](runs/runs.rst); route-1 ran the back-end stages before their fill fix. Open items stand in
`signoff/pending`. The RTL is not frozen yet: the routed run may still call for RTL changes.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the testbench with coverage and mutants under sign-off, the formal proof of one
limb's array and compression sum, the flow through placement with the floorplan check and its bad cases, and
`signoff run --early` on the placed database. It needs the installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, SBY with Z3, Verilator and Python 3.

The block is flat, so flat timing across a hierarchy does not apply.

## Building

`make place` runs synthesis and the project's own stages through placement under `build/flow/`. `make final` continues
through scan stitching, the clock tree, routing and the ECO stage to `final.odb` and `final.gds`, and `make views`
writes the hand-off views (abstract LEF, Liberty for the slow and fast corners, netlist, SPEF and the SDC of each mode).
`make signoff` rebuilds all of it from a clean checkout, runs the whole sign-off and then the project's own checks
(`make checks`: scan shift through every chain, four-state reset, chain balance, SLVT share and the bus plan). None of
these has yet completed on a routed layout.

## Documents

- [Specification](doc/specification.rst): function, formats, memory map, pipeline, checks, floorplan and clocking.
- [Interface](doc/interface.rst): ports, registers and port timing, and the outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Bus plan](doc/bus_plan.rst): every bus of 64 bits or more, generated from the placed database for now.
