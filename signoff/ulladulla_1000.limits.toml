# The 1000 MHz grade: release 1.1's function, outline and pins at a 1000 ps
# period (DDR5-8000's I/O clock over four). Every other bar is the same.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# PORTS

[[timing.port]]
name = ["issue_*", "result_*", "rst_n", "clk"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["check_*"]
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_latency_cycles"         # issue to carry, no contention
max = 12

[[goal]]
figure = "bench_issue_interval"         # dependent instructions
max = 4

[[goal]]
figure = "bench_modmul_cycles"          # one 4,096-bit Montgomery multiply
max = 8250

[[goal]]
figure = "macro_area_um2"               # sixteen fakeram_256x64 banks
min = 11235.0
max = 11236.7

[[goal]]
figure = "die_area_um2"                 # release 1.0's outline, 228.690 x 153.900 um (drop-in)
min = 35195.3
max = 35195.5
