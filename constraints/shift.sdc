set period 10000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROL
# Shift is held on only where this mode is timed on its own (signoff sets
# SIGNOFF_MODE). The flow leaves scan_enable free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_enable]
}

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
