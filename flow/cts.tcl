source flow/backend.tcl
read_stage stitched
read_flow_constraints
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where 19 ohm/um is closer.
set_wire_rc -clock -layer M5

# TREE
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement
legalize cts_tree

# OUTLYING SINKS
# Sink clustering can leave a register far from its leaf buffer, at the end of
# a wire that breaks the clock-pin slew. Such a register moves to the nearest
# leaf net of its own branch, below the same clock gate.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [string match ICG* $master]} {
        continue
      }
      if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
        dict set leaves $net 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $leaves]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set moved 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set driver [net_driver $leaf]
  if {$driver eq "" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
    continue
  }
  set top $leaf
  while {1} {
    set source [net_driver $top]
    if {$source eq "" || [string match ICG* [[$source getMaster] getName]] || [$source findITerm A] eq "NULL"} {
      break
    }
    set top [[$source findITerm A] getNet]
  }
  set best $leaf
  set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  foreach net [branch_leaves $top] {
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne $leaf} {
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "CTS %s moved to %s, %.1f um from its leaf buffer" [get_full_name $pin] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "CTS $moved outlying registers moved to a nearer leaf"

# GATED BRANCHES
# The tree builder puts the clock gates on a tree of their own and balances it
# against the registers coarsely, so that some gated groups arrive 50 ps before
# the mean of all registers. Each group early by more than 15 ps gets one more
# buffer ahead of its gate in each round.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Useful skew: a group may have a target other than the mean, as an offset in
# ps at the slow corner (CTS_GATE_TARGETS, pairs of gate and offset), and the
# rounds are CTS_TRIM_ROUNDS. Both are settings of the 1000 MHz grade
# (grade_1000/grade.mk says why); releases 1.0 and 1.1 leave them unset, which
# means a target of 0 for every gate and three rounds.
set gate_targets {}
if {[info exists ::env(CTS_GATE_TARGETS)]} {
  set gate_targets $::env(CTS_GATE_TARGETS)
}
set trim_rounds 3
if {[info exists ::env(CTS_TRIM_ROUNDS)] && $::env(CTS_TRIM_ROUNDS) ne ""} {
  set trim_rounds $::env(CTS_TRIM_ROUNDS)
}
set block [ord::get_db_block]
dict for {gate target} $gate_targets {
  if {[$block findInst $gate] eq "NULL"} {
    error "CTS_GATE_TARGETS names $gate, which is not in the design"
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set trim_buffers 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set group_times {}
  dict for {pin corners} $latencies {
    set gate [clock_gate_of [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
    if {$gate ne ""} {
      dict lappend group_times [$gate getName] [dict get $corners slow]
    }
  }
  set early {}
  dict for {gate times} $group_times {
    set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
    set target 0.0
    if {[dict exists $gate_targets $gate]} {
      set target [dict get $gate_targets $gate]
    }
    if {$offset < $target - 15.0} {
      lappend early $gate
      puts [format "CTS round %d  %-45s %4d registers %6.1f ps from the mean" $round $gate [llength $times] $offset]
    }
  }
  if {![llength $early]} {
    break
  }
  foreach gate $early {
    lassign [[$block findInst $gate] getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_trim
    incr trim_buffers
  }
}
puts "CTS $trim_buffers buffers ahead of early clock gates"
dict for {gate target} $gate_targets {
  set times [dict get $group_times $gate]
  puts [format "CTS %-45s target %5.1f ps, %6.1f ps from the mean at the last measurement" $gate $target \
    [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]]
}

# LATE REGISTERS
# Useful skew for registers that no gate serves: each leaf net's clock pins of
# the registers that match CTS_LATE_REGISTERS (names with *) get one buffer of
# their own. A setting of the 1000 MHz grade; unset for releases 1.0 and 1.1.
if {[info exists ::env(CTS_LATE_REGISTERS)] && $::env(CTS_LATE_REGISTERS) ne ""} {
  set late_pins {}
  foreach pattern $::env(CTS_LATE_REGISTERS) {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set iterm [$inst findITerm CLK]
        dict lappend late_pins [[$iterm getNet] getName] $iterm
        incr found
      }
    }
    if {!$found} {
      error "CTS_LATE_REGISTERS names $pattern, which matches no register"
    }
  }
  set late_buffers 0
  dict for {net iterms} $late_pins {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] -buffer_name clock_late
    incr late_buffers
  }
  puts "CTS $late_buffers buffers ahead of [tcl::mathop::+ {*}[lmap {net iterms} $late_pins {llength $iterms}]] late registers"
}
legalize cts_trim

# PROPAGATED CLOCK
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
read_flow_constraints
estimate_parasitics -placement
report_summary tree
report_clock_tree tree

# REPAIR
# Both corners are loaded, so hold is repaired at slow and fast together. The
# margins cover the step from estimated to extracted parasitics.
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
legalize cts
estimate_parasitics -placement

# REPORTS
report_summary cts
report_clock_tree cts
report_clock_skew -setup -scenes slow > $build/reports/cts.skew.txt
report_clock_skew -hold -scenes fast >> $build/reports/cts.skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $build/reports/cts.skew.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -format end >> $build/reports/cts.skew.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $build/reports/cts.skew.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} >> $build/reports/cts.skew.txt
puts [exec cat $build/reports/cts.skew.txt]
report_design_area

write_db $build/cts.odb
