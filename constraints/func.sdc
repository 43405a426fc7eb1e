# The functional period in ps comes from make's CLOCK_PERIOD_PS (1066.6 for
# releases 1.0 and 1.1, 1000 for the 1000 MHz grade); sign-off's modes set it
# as a variable of the mode.
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "func.sdc: CLOCK_PERIOD_PS is not set"
}
set period $::env(CLOCK_PERIOD_PS)

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROL
# Shift is held off only where this mode is timed on its own (signoff sets
# SIGNOFF_MODE). The flow leaves scan_enable free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE, RESULT AND RESET
set west_inputs [get_ports -filter "direction == input" {issue_* rst_n}]
set west_outputs [get_ports -filter "direction == output" {issue_* result_*}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# CHECK REPORT
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports check_*]
set_output_delay {*}$outside -min 0 [get_ports check_*]

# L2 PORT
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# SCAN
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
