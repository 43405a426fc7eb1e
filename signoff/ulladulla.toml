include = "signoff/ulladulla.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The bench's own model of the bank reports each bank's enables and clock
# edges to the testbench, which checks them in every cycle.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1066.6" }  # the period in ps, as make's default

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Directed tests of the checks at the ports, for cases that the main
# testbench does not reach (tests/ulladulla_checks_tb.sv says which).
[[extra_bench]]
top = "ulladulla_checks_tb"
files = ["tb/ulladulla_model.sv", "tests/ulladulla_checks_tb.sv"]
plusargs = ["+test=fold_copy"]

# The second copy of the fold bit written as an OR in place of the XOR must
# fail the checks bench's test=fold_copy (the main testbench passes with it).
# The bench is run by make checks-bench: a failing run of an extra bench is an
# error in coverage and mutants, and this check counts only a pass turned fail.
[[fault]]
patch = "tests/faults/fold_copy_or.patch"
command = "make checks-bench"
says = "BENCH FAIL check_error 0 check_code 00, expected 1 81"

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

# Hand-off abstract and timing models, committed under views/ by make views-commit.
[[rebuilt]]
committed = "views/ulladulla.lef"
built = "build/flow/views/ulladulla.lef"

[[rebuilt]]
committed = "views/ulladulla_slow.lib"
built = "build/flow/views/ulladulla_slow.lib"

[[rebuilt]]
committed = "views/ulladulla_typical.lib"
built = "build/flow/views/ulladulla_typical.lib"

[[rebuilt]]
committed = "views/ulladulla_fast.lib"
built = "build/flow/views/ulladulla_fast.lib"
