# Run as yosys -c. Writes one behavioural model for every cell of the
# slow-corner Liberty files that the flow maps to.

source $::env(FLOW_VARS)
set output $::env(MODELS_OUTPUT)

set count 0
foreach lib_file $::env(SLOW_LIB_FILES) {
  if {[string match *fakeram* [file tail $lib_file]]} {
    continue
  }
  if {![file readable $lib_file]} {
    error "cell models: cannot read $lib_file"
  }
  yosys read_liberty -ignore_miss_func $lib_file
  incr count
}
if {$count == 0} {
  error "cell models: SLOW_LIB_FILES names no standard cell library"
}

# Liberty gives clock gates a statetable, which read_liberty skips. Their
# models are written by hand in clock_gate_cells.v.
yosys write_verilog -noattr $output
puts "cell models: $count libraries written to $output"
