source flow/backend.tcl
read_stage placed

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# SCAN FLOPS
# Spare flops stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "found $flop_count scan flops for $chain_count chains"
}

# CHAIN ORDER
# The flops are cut into bands of equal count from north to south, and the
# north band takes the highest chain, as the pins do on the west edge. Each
# chain runs east along the upper half of its band and back west along the
# lower half, so that both of its ends lie near the west pins.
set flops [lsort -integer -decreasing -index 2 $flops]
set base_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]
set chains {}
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set length [expr {$base_length + ($band < $longer_chains)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set eastward [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order {}
  foreach flop [concat $eastward $westward] {
    lappend order [lindex $flop 0]
  }
  dict set chains [expr {$chain_count - 1 - $band}] $order
}

# PORT DRIVERS
# The RTL ties scan_out low through a buffer. A buffer, inverter or tie that
# loses its last load goes, and so do those behind it.
proc remove_unloaded {inst} {
  if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      remove_unloaded $driver
    }
  }
}

# STITCHING
# SDFH has QN alone, so each flop's QN feeds the next SI as it is and every
# flop inverts the shifted bit.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  set net [$scan_in getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [$scan_out getBBox]
  $buffer setLocation $core_left [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Repair buffers that served an SI pin alone now drive nothing. Spare
# gates drive nothing too, and stay.
set unloaded {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend unloaded [$inst getName]
      }
    }
  }
}
foreach name $unloaded {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    remove_unloaded $inst
  }
}
puts "SCAN [llength $unloaded] unloaded buffers removed"

# CHAIN CHECK
# Each chain is traced again from its scan_in port through the database.
set traced {}
dict for {chain order} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $traced [$inst getName]]} {
      error "chain $chain passes [$inst getName] twice"
    }
    dict set traced [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$length != [llength $order] || [[$buffer findITerm A] getNet] ne $net} {
    error "chain $chain traces $length flops of [llength $order] and does not reach scan_out\[$chain\]"
  }
}
if {[dict size $traced] != $flop_count} {
  error "the chains hold [dict size $traced] of $flop_count scan flops"
}

global_connect
check_supply_pins
legalize stitch

# CHAIN FILE
# One line for each chain, then its flops from scan_in to scan_out, by their
# names in the database. Every flop inverts, so the inversion count equals the
# length.
set lengths [lmap {chain order} $chains {llength $order}]
set file_name $build/scan_chains.txt
set channel [open $file_name w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set length [llength $order]
  puts $channel "chain $chain length $length inversions $length first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  set position 0
  foreach inst $order {
    puts $channel "flop $chain $position [$inst getName]"
    incr position
  }
}
close $channel
puts "SCAN $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, see $file_name"

# CHAIN WIRE
# Half-perimeter length of each chain's hops, ports included.
set total 0.0
dict for {chain order} $chains {
  set points {}
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend points [list [$box xMin] [$box yMin]]
  foreach inst $order {
    lappend points [$inst getLocation]
  }
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend points [list [$box xMin] [$box yMin]]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  set total [expr {$total + $length / double($dbu)}]
  puts [format "SCAN chain %2d  %3d flops  %7.1f um" $chain [llength $order] [expr {$length / double($dbu)}]]
}
puts [format "SCAN chain wire %.0f um in all" $total]

# TIMING
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_summary stitch

write_db $build/stitched.odb
