foreach name {BUS_DB BUS_OUTPUT FLOW_VARS FLOW_BUILD} {
  if {![info exists ::env($name)]} {
    error "bus plan: $name is not set"
  }
}
if {![file readable $::env(BUS_DB)]} {
  error "bus plan: cannot read $::env(BUS_DB)"
}
set spef ""
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  set spef $::env(BUS_SPEF)
  if {![file readable $spef]} {
    error "bus plan: cannot read $spef"
  }
}

# BUSES
# Each bus is a list of segments, a source station and a sink station each.
# A station is a kind (port, register, macro or net), a label and patterns.
set plan {
  "multiplier and Booth digits" {
    {port "west pins" issue_multiplier*}
    {register "issue register" u_issue.multiplier_q*}
    {register "issue register" u_issue.multiplier_q*}
    {register "launch record" u_issue.launch*}
    {register "launch record" u_issue.launch*}
    {register "digit registers" u_booth_array.digits*}
    {register "digit registers" u_booth_array.digits*}
    {register "array stage 1" u_booth_array.stage_1*}
  }
  "bank read data" {
    {macro "SRAM banks" bank*.u_memory.sram}
    {register "operand registers" u_booth_array.multiplicand* u_accumulator.addend* u_bank_control.l2_response_data*}
  }
  "operand" {
    {net "rotation network output" operand_data*}
    {register "operand registers" u_booth_array.multiplicand* u_accumulator.addend* u_bank_control.l2_response_data*}
  }
  "carry-save product" {
    {register "array output register" u_booth_array.product_sum* u_booth_array.product_carry*}
    {register "accumulator registers" u_accumulator.*}
  }
  "result limbs and top" {
    {register "result and high registers" u_accumulator.result_limb*.limb_value* u_accumulator.high_part*}
    {macro "SRAM banks" bank*.u_memory.sram}
  }
  "L2 request data" {
    {port "east pins" l2_request_data*}
    {register "L2 register" u_bank_control.l2_data_q*}
    {register "L2 register" u_bank_control.l2_data_q*}
    {macro "SRAM banks" bank*.u_memory.sram}
  }
  "L2 response data" {
    {register "L2 read register" u_bank_control.l2_response_data*}
    {port "east pins" l2_response_data*}
  }
  "carry and result" {
    {register "high register" u_accumulator.high_part*}
    {register "carry registers" u_carry_registers.*}
    {register "high register" u_accumulator.high_part*}
    {register "result register" u_accumulator.result_carry*}
    {register "result register" u_accumulator.result_carry*}
    {port "west pins" result_carry*}
  }
}

# DESIGN AND PARASITICS
source flow/setup.tcl
read_db $::env(BUS_DB)
set_parasitics
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Once the clock tree is built (clk drives buffers), its arrivals count.
set clock_tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_tree 1
  }
}
if {$clock_tree} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Only setup at SS is reported, so the SPEF is the slow corner's.
if {$spef ne ""} {
  read_spef -corner slow $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "bus plan: no annotation report after reading $spef"
  }

  # Drivers of nets without loads (unused scan ports before stitching) need
  # no parasitics. Every other driver must be in the SPEF.
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend unannotated $name
        break
      }
    }
  }
  if {[llength $unannotated]} {
    error "bus plan: $spef leaves [llength $unannotated] loaded drivers without parasitics, for example [lrange $unannotated 0 2]"
  }
  set parasitics "the parasitics of $spef"
} elseif {$routed} {
  error "bus plan: [file tail $::env(BUS_DB)] is routed, so its SPEF must be given (BUS_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement-estimated parasitics and half-perimeter net lengths"
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can find only once the tree has parasitics, so they are
# read again.
if {$clock_tree} {
  read_constraints constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# STATIONS
proc station_objects {station} {
  set kind [lindex $station 0]
  set objects {}
  foreach pattern [lrange $station 2 end] {
    switch $kind {
      port {set found [get_ports -quiet $pattern]}
      register {set found [get_cells -quiet $pattern]}
      macro {set found [get_cells -quiet $pattern]}
      net {set found [get_nets -quiet $pattern]}
      default {error "bus plan: unknown station kind $kind"}
    }
    if {![llength $found]} {
      error "bus plan: $kind pattern $pattern matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc station_text {station} {
  set patterns [join [lmap pattern [lrange $station 2 end] {string cat `` $pattern ``}] ", "]
  return "[lindex $station 1] ($patterns, [llength [station_objects $station]])"
}

# WIRES
# A bit is the source pin's net, with every net behind buffers and inverters
# on it, because repair may split one long wire into several nets.
proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc bit_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[bit_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Length in database units and routing layers of one net. An unrouted net
# gets the half perimeter of its pins.
proc net_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [list [expr {[$box dx] + [$box dy]}] {}]
  }
  set length 0
  set layers {}
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [list $length [dict keys $layers]]
}

# Sink pins are the data inputs, so that a stitched scan chain or the clock
# does not count as a path into the station.
proc sink_pins {station} {
  set kind [lindex $station 0]
  set objects [station_objects $station]
  if {$kind eq "port"} {
    return $objects
  }
  set pins {}
  foreach pin [get_pins -of_objects $objects -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {$kind eq "register" && $pin_name eq "D"} {
      lappend pins $pin
    } elseif {$kind eq "macro" && $pin_name ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Source nets of a segment, one a bit. Register and port sources count only
# where they reach the sink, since a station can feed several buses.
proc source_nets {source sink} {
  set kind [lindex $source 0]
  set objects [station_objects $source]
  if {$kind eq "net"} {
    return [lmap net $objects {sta::sta_to_db_net $net}]
  }
  set reached {}
  foreach object [get_fanin -to [sink_pins $sink] -startpoints_only -flat] {
    dict set reached [get_full_name $object] 1
  }
  set nets {}
  foreach object $objects {
    if {$kind eq "port"} {
      if {[dict exists $reached [get_full_name $object]]} {
        lappend nets [[sta::sta_to_db_port $object] getNet]
      }
      continue
    }
    set reaches 0
    foreach pin [get_pins -of_objects $object] {
      if {[dict exists $reached [get_full_name $pin]]} {
        set reaches 1
        break
      }
    }
    if {!$reaches} {
      continue
    }
    foreach iterm [[sta::sta_to_db_inst $object] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc timing_objects {station} {
  set kind [lindex $station 0]
  set objects [station_objects $station]
  if {$kind eq "net"} {
    return [list -through $objects]
  }
  return [list -from $objects]
}

# SEGMENTS
set rows {}
dict for {bus segments} $plan {
  foreach {source sink} $segments {
    set nets [source_nets $source $sink]
    if {![llength $nets]} {
      error "bus plan: $bus: no source of '$source' reaches '$sink'"
    }

    set lengths {}
    set layers {}
    foreach net $nets {
      set length 0
      foreach part [bit_nets $net] {
        lassign [net_wiring $part] part_length part_layers
        incr length $part_length
        foreach layer $part_layers {
          dict set layers $layer 1
        }
      }
      lappend lengths [expr {double($length) / $dbu}]
    }
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]

    set sink_objects [station_objects $sink]
    if {[lindex $sink 0] ne "port"} {
      set sink_objects [sink_pins $sink]
    }
    set ends [find_timing_paths {*}[timing_objects $source] -to $sink_objects \
      -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "bus plan: $bus: no timed path from '$source' to '$sink'"
    }
    set end [lindex $ends 0]
    set slack_ps [expr {[$end slack] * 1e12}]
    set endpoint [get_full_name [[$end path] pin]]

    set layer_text [join [lsort -dictionary [dict keys $layers]] ", "]
    if {$layer_text eq ""} {
      set layer_text "not routed"
    }
    lappend rows [list $bus [station_text $source] [station_text $sink] [llength $nets] \
      [tcl::mathfunc::min {*}$lengths] $mean [tcl::mathfunc::max {*}$lengths] $layer_text $slack_ps $endpoint]

    puts [format "BUS %-28s %-50s %4d bits %7.1f %7.1f %7.1f um  %-12s %8.1f ps" $bus \
      "[lindex $source 1] > [lindex $sink 1]" [llength $nets] {*}[lrange [lindex $rows end] 4 6] $layer_text $slack_ps]
  }

  # A station that is both a source and a sink lies along the bus. The others
  # are its endpoints.
  set sources [lmap {source sink} $segments {set source}]
  set sinks [lmap {source sink} $segments {set sink}]
  set endpoints {}
  set stations {}
  foreach station [concat $sources $sinks] {
    set text [station_text $station]
    if {$station in $sources && $station in $sinks} {
      if {$text ni $stations} {
        lappend stations $text
      }
    } elseif {$text ni $endpoints} {
      lappend endpoints $text
    }
  }
  dict set bus_stations $bus [list $endpoints $stations]
}

# DOCUMENT
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  join $lines "\n"
}

set commit unknown
catch {set commit [exec git rev-parse --short HEAD]}
catch {
  if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " (with uncommitted changes)"
  }
}

set channel [open $::env(BUS_OUTPUT) w]
puts $channel "Bus plan"
puts $channel "========"
puts $channel ""
puts $channel [wrap "This file is generated by scripts/bus_plan.tcl from $::env(BUS_DB) at\
  commit $commit, with $parasitics. It is rewritten by make bus-plan and not edited by hand."]
puts $channel ""
puts $channel [wrap "Each bus of 64 bits or more is listed by its segments, from one station\
  (port, register stage or SRAM bank) to the next. A bit is the net that leaves the source,\
  with every net behind buffers and inverters on it. The slack is that of the worst setup\
  path of the segment at the slow corner (SS, 0.63 V, 100 C)."]
dict for {bus entry} $bus_stations {
  lassign $entry endpoints stations
  puts $channel ""
  puts $channel $bus
  puts $channel [string repeat - [string length $bus]]
  puts $channel ""
  puts $channel "* Endpoints: [join $endpoints {, }]."
  if {[llength $stations]} {
    puts $channel "* Stations: [join $stations {, }]."
  } else {
    puts $channel "* Stations: none (one cycle)."
  }
  puts $channel ""
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  puts $channel "   * - from"
  puts $channel "     - to"
  puts $channel "     - bits"
  puts $channel "     - length min / mean / max (um)"
  puts $channel "     - layers"
  puts $channel "     - worst slack (ps)"
  puts $channel "     - worst endpoint"
  foreach row $rows {
    lassign $row row_bus from to bits shortest mean longest layers slack endpoint
    if {$row_bus ne $bus} {
      continue
    }
    puts $channel "   * - $from"
    puts $channel "     - $to"
    puts $channel "     - $bits"
    puts $channel [format "     - %.1f / %.1f / %.1f" $shortest $mean $longest]
    puts $channel "     - $layers"
    puts $channel [format "     - %.1f" $slack]
    puts $channel "     - ``$endpoint``"
  }
}
close $channel
puts "BUS PLAN written to $::env(BUS_OUTPUT)"
