source flow/setup.tcl

# TIMING SUMMARY
# Setup is judged at the slow corner, hold at every corner loaded.
proc report_summary {stage} {
  set report $::build/reports/$stage.summary.txt
  set channel [open $report w]
  puts $channel [format "%-8s setup slow  WNS %8.2f ps  TNS %10.2f ps" $stage \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
  foreach corner $::flow_corners {
    puts $channel [format "%-8s hold  %-7s WNS %8.2f ps  TNS %10.2f ps" $stage $corner \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $channel
  puts [exec cat $report]
}

# CLOCK TREE FIGURES
# Register arrivals are measured as the port budgets count them (SRAMs and clock
# gates are no sinks), with the distance of each port register from their mean.
# Clock-pin slew is read at every register, SRAM and clock gate.
proc report_clock_tree {stage} {
  lassign [::clock_arrival::measure clk] name latencies means
  if {![dict size $means]} {
    error "clock clk is not propagated"
  }
  set inputs [get_ports -filter "direction == input" {issue_* l2_* rst_n scan_in*}]
  set port_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
  }

  set report $::build/reports/$stage.clock.txt
  set channel [open $report w]
  dict for {corner mean} $means {
    set times {}
    set port_offset 0.0
    set port_count 0
    dict for {pin corners} $latencies {
      set time [dict get $corners $corner]
      lappend times $time
      if {[dict exists $port_pins [get_full_name [$pin instance]]]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
        incr port_count
      }
    }
    puts $channel [format "%-8s %-5s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f ps  port registers %4d within %5.1f ps of the mean" \
      $stage $corner [llength $times] [expr {$mean * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
      $port_count [expr {$port_offset * 1e12}]]
    set sram_times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend sram_times [dict get $arrival clk $corner]
    }
    puts $channel [format "%-8s %-5s SRAM clock pins %2d  latency min %6.1f  max %6.1f ps" $stage $corner [llength $sram_times] \
      [expr {[tcl::mathfunc::min {*}$sram_times] * 1e12}] [expr {[tcl::mathfunc::max {*}$sram_times] * 1e12}]]
  }

  set clock_pins [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "%-8s clock-pin slew at most %.1f ps over the corners loaded (%s)" $stage $worst $worst_pin]
  close $channel
  puts [exec cat $report]
}

# FLOW CONSTRAINTS
# Signoff holds scan_enable low in func and times it only in shift, which
# gives it 5 ns. Its setup at the functional period is left out of the flow, so
# that repair does not rebuild the enable tree for paths that func never times.
# Hold on the scan paths stays, since scan_enable is free here.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  set_false_path -setup -from [get_ports scan_enable]
}
