foreach name {FLOW_VARS MODELS_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "cell models: $name is not set"
  }
}
source $::env(FLOW_VARS)

# LIBERTY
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

# MODELS
# read_liberty skips the clock gates, whose Liberty has a statetable. Their
# models are written by hand in clock_gate_cells.v.
yosys write_verilog -noattr $::env(MODELS_OUTPUT)
puts "cell models: $count libraries written to $::env(MODELS_OUTPUT)"
