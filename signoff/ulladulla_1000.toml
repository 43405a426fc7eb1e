# Release 2.0, the 1000 MHz grade: release 1.1's function (the RTL and bench
# with the patches in eco/) re-implemented by the released flow at a 1000 ps
# period, as a drop-in for release 1.0's slot (grade_1000/grade.mk builds it
# under build/grade_1000). The grade's own limits are locked.
include = "signoff/ulladulla_1000.limits.toml"
design = "grade_1000/design.json"
patience = 4

# The first timing run read release 1.1's routed database through this
# configuration with -D layout=... (runs/grade-timing-1.rst).
[vars]
layout = "build/grade_1000/final.odb"

[files]
synth = "build/grade_1000/synth.v"
odb = "$layout"
gds = "build/grade_1000/final.gds"

# The bench's own model of the bank reports each bank's enables and clock
# edges to the testbench, which checks them in every cycle.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# Directed tests of the checks at the ports, for cases that the main
# testbench does not reach (tests/ulladulla_checks_tb.sv says which).
[[extra_bench]]
top = "ulladulla_checks_tb"
files = ["build/grade_1000/src/tb/ulladulla_model.sv", "tests/ulladulla_checks_tb.sv"]
plusargs = ["+test=fold_copy"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }  # the period in ps, as grade_1000/grade.mk sets it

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
# specification's estimate on top of its Liberty, scaled with the clock from
# release 1.0's 2.0 mW at 937.5 MHz: 2.13 mW while accessed, 0.2 mW idle. The
# workload reads and writes every bank in most 4-cycle frames, so every bank
# counts as accessed. The grid is fed at its M9 supply pins, the block's own.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.13

# The drop-in: the grade takes release 1.0's slot in the chip, so its ports,
# pin shapes, pin order and outline are release 1.0's, and its M8 and M9
# supply mesh with the V8 vias between them is unchanged.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the 1000 MHz grade drops into release 1.0's slot with no change to the chip's floorplan, channels or grid: ports, pins, pin order, outline and the M8 and M9 mesh are held against release 1.0's final database"

# Hand-off abstract and timing models of the grade, committed under
# views/grade_1000/ by make grade-views-commit.

[[rebuilt]]
committed = "views/grade_1000/ulladulla.lef"
built = "build/grade_1000/views/ulladulla.lef"

[[rebuilt]]
committed = "views/grade_1000/ulladulla_slow.lib"
built = "build/grade_1000/views/ulladulla_slow.lib"

[[rebuilt]]
committed = "views/grade_1000/ulladulla_typical.lib"
built = "build/grade_1000/views/ulladulla_typical.lib"

[[rebuilt]]
committed = "views/grade_1000/ulladulla_fast.lib"
built = "build/grade_1000/views/ulladulla_fast.lib"
