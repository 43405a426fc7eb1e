set period 1066.6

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
