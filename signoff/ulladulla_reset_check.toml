# Release 1.1, the reset check ECO: a metal-only change on release 1.0's final
# database (eco/reset_check.mk, eco/reset_check.tcl). The same locked limits as
# release 1.0; the RTL and bench are release 1.0's with the patches in eco/,
# applied under build/reset_check/src.
include = "signoff/ulladulla.limits.toml"
design = "eco/design.json"
patience = 4

# The ECO's proof before routing runs this configuration with
# -D layout=build/reset_check/edited.odb (make reset-check-proof).
[vars]
layout = "build/reset_check/final.odb"

[files]
synth = "build/reset_check/synth.v"
odb = "$layout"
gds = "build/reset_check/final.gds"

# The bench's own model of the bank reports each bank's enables and clock
# edges to the testbench, which checks them in every cycle.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# Directed tests of the checks at the ports, for cases that the main
# testbench does not reach (tests/ulladulla_checks_tb.sv says which).
[[extra_bench]]
top = "ulladulla_checks_tb"
files = ["build/reset_check/src/tb/ulladulla_model.sv", "tests/ulladulla_checks_tb.sv"]
plusargs = ["+test=fold_copy"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1066.6" }  # the period in ps, as make's default

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops replace plain ones after floorplan and chains are stitched after
# global placement, so the RTL has the scan ports with outputs tied low.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["result_status[2]", "result_status[3]"]
reason = "status codes run 0 to 2; the port keeps the plan's four bits, whose top two stay 0"

# The SRAM view has no power tables worth the name, so each bank carries the
# specification's estimate on top of its Liberty: 2.0 mW while accessed, 0.2 mW
# idle. The workload (one Montgomery multiply) reads and writes every bank in
# most 4-cycle frames, so every bank counts as accessed. The grid is fed at its
# M9 supply pins, the block's own.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.0

# A metal-only change: the ECO moves one pin and reroutes the nets it touches.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.1 is a metal-only ECO on release 1.0's routed database: cells, their places, the clock tree, the pins and the outline stay, and the M8 and M9 supply mesh with its vias is not touched"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patched bench on release 1.0's check reset must fail.
[[fault]]
patch = "eco/faults/early_check_reset.patch"
fails = "bench:run/test=reset"

# Hand-off abstract and timing models of release 1.1, committed under
# views/reset_check/ by make reset-check-views-commit.

[[rebuilt]]
committed = "views/reset_check/ulladulla.lef"
built = "build/reset_check/views/ulladulla.lef"

[[rebuilt]]
committed = "views/reset_check/ulladulla_slow.lib"
built = "build/reset_check/views/ulladulla_slow.lib"

[[rebuilt]]
committed = "views/reset_check/ulladulla_typical.lib"
built = "build/reset_check/views/ulladulla_typical.lib"

[[rebuilt]]
committed = "views/reset_check/ulladulla_fast.lib"
built = "build/reset_check/views/ulladulla_fast.lib"
