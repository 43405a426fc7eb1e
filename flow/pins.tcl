source flow/setup.tcl
read_stage macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# MIDDLE BAND
# Pins stay between the bank rows, where their wires reach the logic without
# crossing an SRAM.
set north_bottom [$die yMax]
set south_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set band_margin [expr {round(2.0 * $dbu)}]
set band_bottom [expr {$south_top + $band_margin}]
set band_top [expr {$north_bottom - $band_margin}]
puts [format "PINS middle band %.3f to %.3f um" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Bus bits in order from the most significant, which goes north.
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -decreasing -dictionary $names]
}

# Spread the pins evenly from north to south over the band, alternating M4 and
# M6, each on a track of its layer.
proc place_edge {side names} {
  global block tech dbu die band_bottom band_top
  set layers {M4 M6}
  set count [llength $names]
  set step [expr {($band_top - $band_bottom) / double($count)}]
  set length [expr {round(0.5 * $dbu)}]
  for {set position 0} {$position < $count} {incr position} {
    set layer_name [lindex $layers [expr {$position % 2}]]
    set layer [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set target [expr {$band_top - ($position + 0.5) * $step}]
    set y [expr {$origin + round(($target - $origin) / double($pitch)) * $pitch}]
    set width [$layer getWidth]
    set x [expr {$side eq "west" ? [$die xMin] + $length / 2 : [$die xMax] - $length / 2}]
    place_pin -pin_name [lindex $names $position] -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
  }
}

# WEST EDGE
# Results and checks go north of the clock, issue and scan south of it.
set west [concat \
  [port_bits result_carry*] [port_bits result_status*] [port_bits result_valid] \
  [port_bits check_error] [port_bits check_code*] \
  [port_bits issue_ready] [port_bits issue_valid] [port_bits issue_command*]]
lappend west clk rst_n
set west [concat $west \
  [port_bits issue_multiplier*] \
  [port_bits scan_enable] [port_bits scan_in*] [port_bits scan_out*]]
place_edge west $west

# EAST EDGE
# Request and response bits of one index sit side by side, so that each
# 64-bit lane of the L2 port enters the core at one height.
set east [concat \
  [port_bits l2_request_valid] [port_bits l2_request_ready] [port_bits l2_request_write] \
  [port_bits l2_request_address*] [port_bits l2_response_valid]]
foreach request [port_bits l2_request_data*] response [port_bits l2_response_data*] {
  lappend east $request $response
}
place_edge east $east

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no place on an edge"
  }
}
puts "PINS [llength $west] west, [llength $east] east"

write_db $build/pins.odb
