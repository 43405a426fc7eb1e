set period 10000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROL
# scan_enable stays free here, so that its fall one shift cycle before the
# capture edge is timed to every SE pin, clock gate and bank enable. The
# functional paths are then timed at this period too.

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
