source flow/setup.tcl
set release_db $::env(RELEASE_DB)
set step $::env(RESET_CHECK_STEP)
file mkdir $build/reports

# QUERIES
proc fail {message} {
  error "reset check ECO: $message"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The flop whose QN drives the net, through buffers only, or "".
proc source_flop {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        return ""
      }
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set input [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0]
    set net [$input getNet]
  }
}

# Every sequential input pin and output port that the net reaches through
# combinational cells, as "INSTANCE/PIN" or "port NAME".
proc sequential_fanout {start} {
  set ends {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# Every combinational cell in the fan-in of the net, up to flops and ports.
proc combinational_fanin {start} {
  set cells {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $cells]
}

# The flop of a register bit by its RTL name, such as u_reset.stage[1]. Yosys
# appends the cell kind after a dollar sign and the database escapes brackets.
proc find_flop {name} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {([string equal $plain $name] || [string first "$name\$" $plain] == 0) && [is_sequential $inst]} {
      set inst
    } else {
      continue
    }
  }]
  if {[llength $found] != 1} {
    fail "[llength $found] flops are named $name, expected one"
  }
  return [lindex $found 0]
}

# FINDING THE EDIT
# The check register's reset and its "no MAC at stage 11" term are mapped into
# one OR2 of the mac_stage[11] QN and a buffered QN of reset stage 2. Only that
# gate's reset input may move, to the stage-3 QN of the same polarity: moving
# its output net would drop the stage-11 term. The gate must reach the nine D
# inputs and nothing else.
proc find_edit {} {
  set block [ord::get_db_block]
  set check_flops [list [find_flop u_residue_check.check_error]]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend check_flops [find_flop "u_residue_check.check_code\[$bit\]"]
  }
  set d_pins [lsort [lmap flop $check_flops { string cat [$flop getName]/D }]]
  puts "reset check ECO: check register [llength $check_flops] flops: [join [lmap flop $check_flops {$flop getName}] {, }]"

  set stage_11 [find_flop {u_accumulator.mac_stage[11]}]
  set reset_2 [find_flop {u_reset.stage[1]}]
  set reset_3 [find_flop {u_reset.stage[2]}]

  set cone {}
  foreach flop $check_flops {
    set cone [concat $cone [combinational_fanin [[$flop findITerm D] getNet]]]
  }
  set cone [lsort -unique $cone]
  puts "reset check ECO: [llength $cone] combinational cells in the D cones"

  set candidates {}
  foreach inst $cone {
    if {![string match OR2x* [[$inst getMaster] getName]]} {
      continue
    }
    set from {}
    foreach pin {A B} {
      set net [[$inst findITerm $pin] getNet]
      dict set from $pin [expr {$net eq "NULL" ? "" : [source_flop $net]}]
    }
    foreach {stage_pin reset_pin} {A B B A} {
      if {[dict get $from $stage_pin] eq $stage_11 && [dict get $from $reset_pin] eq $reset_2} {
        lappend candidates [list $inst $reset_pin]
      }
    }
  }
  if {[llength $candidates] == 0} {
    fail "no OR2 in the check register's D cones combines mac_stage\[11\] with reset stage 2; the netlist needs spare cells, which this script does not place"
  }
  if {[llength $candidates] > 1} {
    fail "[llength $candidates] gates combine mac_stage\[11\] with reset stage 2: [join [lmap c $candidates {[lindex $c 0] getName}] {, }]"
  }
  lassign [lindex $candidates 0] gate pin

  set output [lindex [lmap iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0]
  set reached [sequential_fanout [$output getNet]]
  if {$reached ne $d_pins} {
    fail "[$gate getName] reaches [join $reached {, }], not only the check register's D inputs"
  }
  puts "reset check ECO: [$gate getName] ([[$gate getMaster] getName]) reaches only the [llength $d_pins] D inputs"

  set old_net [[$gate findITerm $pin] getNet]
  set new_net [[$reset_3 findITerm QN] getNet]
  if {$new_net eq "NULL"} {
    fail "[$reset_3 getName]/QN drives no net"
  }
  return [list $gate $pin $old_net $new_net]
}

proc describe_pin {gate pin} {
  return "[$gate getName]/$pin ([[$gate getMaster] getName]) on [[[$gate findITerm $pin] getNet] getName]"
}

# Moves the pin and returns the touched nets.
proc apply_edit {} {
  lassign [find_edit] gate pin old_net new_net
  set before [describe_pin $gate $pin]
  set iterm [$gate findITerm $pin]
  $iterm disconnect
  $iterm connect $new_net
  puts "reset check ECO: moved $before to [[$iterm getNet] getName] ([[[driver_of $new_net] getInst] getName]/QN)"
  return [list $old_net $new_net]
}

# Every instance's master and place, for the proof that nothing else changed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $state]
}

# A wire as its opcodes and data, the form in which the database keeps it.
proc wire_code {wire} {
  set values {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend values [$wire getOpcode $index] [$wire getData $index]
  }
  return $values
}

# A wire's geometry: its segments and vias as the path iterator gives them,
# with the widths of the net's rule, and the deltas of its patches (opcode 14,
# WOP_RECT, with three operands after it). Sorted, so that the order in which
# the router wrote the paths does not count.
proc wire_geometry {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend shapes [list patch {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    }
  }
  return [lsort $shapes]
}

proc write_edited_netlist {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

# EDIT
# The edit step writes the edited database and netlist unrouted, for the proof
# against the patched RTL. The route step makes the same edit again on the
# release database inside an incremental global route, and its netlist must
# equal the proved one.
read_db $release_db
set cells_before [cell_state]

if {$step eq "edit"} {
  set touched [apply_edit]
  if {[cell_state] ne $cells_before} {
    fail "the edit changed a cell"
  }
  set channel [open $build/touched_nets.txt w]
  puts $channel [join [lmap net $touched {$net getName}] \n]
  close $channel
  write_db $build/edited.odb
  write_edited_netlist $build/edited.v
  exit
}

if {$step ne "route"} {
  fail "RESET_CHECK_STEP is $step, expected edit or route"
}

# ROUTE
# Only the two touched nets lose their wires. The router still checks every
# net and may move a neighbour's wire to clear a violation.
#
# The router also reworks every net that has a non-default rule, here the 57
# trunks of the clock tree, wherever they lie: with the rules in place it
# changed the wires of 52 of them (run reset-check-2), which moved the clock
# arrivals. The rules are therefore taken off for the detailed route, so that
# the trunks are routed like any other net that the router finds clean, and
# put back afterwards. Their wires then come back without the rule's opcodes,
# so each trunk whose geometry the router left as it was gets the release's
# wire back, byte for byte; a trunk that the router did move keeps its new
# wire and is named in the log.
set release [odb::dbDatabase_create]
odb::read_db $release $release_db
set release_block [[$release getChip] getBlock]
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental
set touched [apply_edit]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "reset check ECO: wires taken up on [llength $touched] nets: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt

set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "reset check ECO: non-default rules taken off [dict size $rules] nets for the detailed route"
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set moved {}
dict for {name rule} $rules {
  set net [$block findNet $name]
  $net setNonDefaultRule $rule
  set release_wire [[$release_block findNet $name] getWire]
  if {[wire_geometry [$net getWire]] eq [wire_geometry $release_wire]} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $release_wire
  } else {
    lappend moved $name
  }
}
puts "reset check ECO: rules put back on [dict size $rules] nets; [expr {[dict size $rules] - [llength $moved]}] kept the release's geometry and got its wire back, [llength $moved] were moved: [join $moved {, }]"

# The nets whose wires differ from the release's, byte for byte.
set rerouted {}
foreach net [$block getNets] {
  set release_net [$release_block findNet [$net getName]]
  set wire [$net getWire]
  set release_wire [$release_net getWire]
  if {($wire eq "NULL") != ($release_wire eq "NULL")} {
    lappend rerouted [$net getName]
  } elseif {$wire ne "NULL" && [wire_code $wire] ne [wire_code $release_wire]} {
    lappend rerouted [$net getName]
  }
}
set channel [open $build/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "reset check ECO: [llength $rerouted] nets have wires that differ from the release's: [join [lsort $rerouted] {, }]"

# Nothing moved, so fill finds no new gap; it runs to show that.
set count [llength [[ord::get_db_block] getInsts]]
filler_placement $::env(FILL_CELLS)
if {[llength [[ord::get_db_block] getInsts]] != $count || [cell_state] ne $cells_before} {
  fail "fill or routing changed a cell"
}
global_connect
check_supply_pins

write_db $build/final.odb
write_def $build/final.def
write_edited_netlist $build/final.v
if {[exec cat $build/final.v] ne [exec cat $build/edited.v]} {
  fail "the routed netlist differs from the proved one ($build/final.v, $build/edited.v)"
}
puts "reset check ECO: routed; the netlist equals the proved one"
