source flow/backend.tcl
read_stage routed
set ::clock_tree_built 1
read_flow_constraints
source $::env(FASTROUTE_TCL)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. The SPEF is read once for each
# corner (the typical one too, which sign-off times), since a single read leaves the fast corner's hold a few ps off. The
# routed SPEF comes from its own session, because extraction here would drop
# the router's patches before the database is written.
proc read_extracted {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $build/routed.spef
report_summary routed
report_clock_tree routed

# ECO DECISION
set setup_slack [sta::worst_slack -scene slow -max]
set hold_slack [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene typical -min], [sta::worst_slack -scene fast -min])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
  puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and capacitance misses: repairing" \
    $setup_slack $hold_slack $electrical]

  # Only new and resized cells may move, so that the rest of the routing holds.
  set block [ord::get_db_block]
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 5 -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize eco
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net that touches a new or resized cell are taken up,
  # so that the router does not keep a stale path to a moved pin.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }

  # The router can stop (DRT-1231) on an untouched pin next to a new cell,
  # whose old wire has no access point left. The short nets of the cells
  # within a micron of a new or resized cell are taken up as well.
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set changed_boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbour_nets 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach changed_box $changed_boxes {
      lassign $changed_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        set near 1
        break
      }
    }
    if {!$near || [regexp {^(clkbuf|clkload|delaybuf|clock_)} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 4 && [[$iterm getMTerm] getName] ne "CLK"} {
        dict set nets [$net getName] $net
        incr neighbour_nets
      }
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO [llength $changed] cells added or resized, [dict size $nets] nets rerouted ($neighbour_nets beside them)"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  # Should the router still stop on a pin without access, that pin's net is
  # taken up too and the route is run again. The pin is read from this
  # stage's log, which the make recipe writes.
  set attempt 1
  while {[catch {
    detailed_route \
      -output_drc $build/reports/eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]} {
    set channel [open $build/logs/eco.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || $attempt >= 3 || ![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed on $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO attempt $attempt: [$net getName] taken up, its pin $pin had no access point"
      }
    }
    incr attempt
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose -report_file_name $build/reports/eco.check_placement.txt
  global_connect
  check_supply_pins
} else {
  puts [format "ECO setup %.1f ps, hold %.1f ps, no slew or capacitance miss: nothing to repair" \
    $setup_slack $hold_slack]
}

# CHAIN CHECK
# Hold repair puts buffers on the scan paths. Each chain is traced again
# through buffers and inverters, and must keep the order and the inversion
# count that the stitch stage wrote.
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list [$inst getName] $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
# Instance names keep their backslashes, so lines are split on spaces and not
# read as Tcl lists.
set channel [open $build/scan_chains.txt]
set expected {}
set chains {}
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    chain {dict set expected [lindex $fields 1] [lindex $fields 5]}
    flop {dict lappend chains [lindex $fields 1] [lindex $fields 3]}
  }
}
close $channel
dict for {chain flops} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  foreach flop $flops {
    set next [lsearch -exact -inline -index 0 [scan_successors $net] $flop]
    if {$next eq ""} {
      error "chain $chain no longer reaches $flop"
    }
    incr inversions [expr {[lindex $next 1] + 1}]
    set net [[[$block findInst $flop] findITerm QN] getNet]
  }
  set port [lsearch -exact -inline -index 0 [scan_successors $net] "scan_out\[$chain\]"]
  if {$port eq ""} {
    error "chain $chain no longer reaches scan_out\[$chain\]"
  }
  incr inversions [lindex $port 1]
  if {$inversions != [dict get $expected $chain]} {
    error "chain $chain inverts $inversions times, scan_chains.txt says [dict get $expected $chain]"
  }
}
puts "ECO [dict size $chains] scan chains traced, order and inversions unchanged"

# FINAL DATABASE
# The database and the DEF are written before the closing extraction, which
# drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_extracted $build/final.spef
report_summary final
report_clock_tree final
set report $build/reports/final.paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes typical -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
report_design_area
