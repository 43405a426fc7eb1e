source $::env(FLOW_VARS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# FLOW SETTINGS
set limits [open signoff/ulladulla.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} {
  error "no routing top_layer in the limits"
}
verdict "setting routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer"

# OUTLINE
# The die and core frozen at RTL freeze, in database units.
set frozen_die [list 0 0 [expr {round(228.690 * $dbu)}] [expr {round(153.900 * $dbu)}]]
set frozen_core [list [expr {round(2.160 * $dbu)}] [expr {round(2.160 * $dbu)}] \
  [expr {round(226.530 * $dbu)}] [expr {round(151.740 * $dbu)}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict die [expr {$die_box == $frozen_die}] "[lmap value $die_box {microns $value}] um"
verdict core [expr {$core_box == $frozen_core}] "[lmap value $core_box {microns $value}] um"

set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 1.5) < 0.01}] \
  [format "core %.3f x %.3f um, %.3f:1 with the long side east-west" $core_width $core_height $aspect]

# UTILIZATION
# Cells, taps and macros over the core. Synthesis sets 50% at the floorplan,
# and taps, scan flops and repair buffers may add up to ten points by placement.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization >= 48.0 && $utilization <= 60.0}] [format "%.1f%%" $utilization]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
verdict "bank count" [expr {[dict size $banks] == 16}] "[dict size $banks] SRAM banks"

set edge_tolerance [expr {0.1 * $dbu}]
set previous_right [dict create north [$core xMin] south [$core xMin]]
set boxes {}
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set column [expr {$index % 8}]
  if {$index < 8} {
    set row north
    set expected [expr {$column % 2 ? "R0" : "MY"}]
    set edge_gap [expr {[$core yMax] - [$box yMax]}]
  } else {
    set row south
    set expected [expr {$column % 2 ? "MX" : "R180"}]
    set edge_gap [expr {[$box yMin] - [$core yMin]}]
  }
  set orientation [$inst getOrient]
  verdict "bank $index orientation" [expr {$orientation eq $expected}] "$orientation, expected $expected"
  verdict "bank $index row" [expr {$edge_gap >= 0 && $edge_gap <= $edge_tolerance}] \
    "[microns $edge_gap] um from the $row core edge"
  verdict "bank $index order" [expr {[$box xMin] >= [dict get $previous_right $row]}] \
    "west edge at [microns [$box xMin]] um"
  dict set previous_right $row [$box xMax]

  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [$tech getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $boxes {
    lassign $other other_index x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend overlaps $other_index
    }
  }
  lappend boxes [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict "bank $index legal" [expr {$inside && $on_grid && ![llength $overlaps]}] \
    "inside core $inside, on grid $on_grid, overlaps {$overlaps}"

  # KEEP-OUTS
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "bank $index halo" 0 "none"
    continue
  }
  set halo_left [expr {[$box xMin] - [$halo xMin]}]
  set halo_bottom [expr {[$box yMin] - [$halo yMin]}]
  set halo_right [expr {[$box xMax] + [$halo xMax]}]
  set halo_top [expr {[$box yMax] + [$halo yMax]}]
  set crossing 0
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < $halo_right && $halo_left < [$row_box xMax] && [$row_box yMin] < $halo_top && $halo_bottom < [$row_box yMax]} {
      incr crossing
    }
  }
  verdict "bank $index halo" [expr {[$halo xMin] > 0 && !$crossing}] \
    "[microns [$halo xMin]] um, $crossing rows under the bank or its halo"
}

# CHANNEL BLOCKAGES
set blocked 0
for {set pair 0} {$pair < 8 && [dict size $banks] == 16} {incr pair} {
  set first [[dict get $banks [expr {2 * $pair}]] getBBox]
  set second [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$first xMax] && [$box xMax] <= [$second xMin] && [$box yMin] < [$first yMax] && [$first yMin] < [$box yMax]} {
      incr blocked
      break
    }
  }
}
verdict "channel blockages" [expr {$blocked == 8}] "$blocked of 8 channels"

# PIN SIDES
# West pins and east pins both lie between the bank rows.
set north_bottom [$core yMax]
set south_top [$core yMin]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index < 8} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set misplaced {}
set high_layers {}
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [expr {[string match l2_* $name] ? "east" : "west"}]
  if {$side eq "west" && ![regexp {^(issue_|result_|check_|scan_|rst_n$|clk$)} $name]} {
    lappend misplaced "$name (no side)"
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        lappend high_layers "$name [$layer getName]"
      }
      set on_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      set in_band [expr {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
      if {!$on_edge || !$in_band} {
        lappend misplaced $name
      }
    }
  }
  if {!$placed} {
    lappend misplaced "$name (unplaced)"
  }
  dict incr counts $side
}
verdict "pin sides" [expr {![llength $misplaced]}] \
  "[dict get $counts west] west, [dict get $counts east] east, misplaced {[lrange $misplaced 0 9]}"
verdict "pin layers" [expr {![llength $high_layers]}] \
  "above $::env(MAX_ROUTING_LAYER): {[lrange $high_layers 0 9]}"

# SCAN CHAINS
# A chain starts at a scan_in port whose net reaches a scan input. Chains are
# stitched after global placement; until then none is counted.
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr chains
      break
    }
  }
}
if {$chains} {
  verdict "scan chains" [expr {$chains == 16}] "$chains chains"
} else {
  puts "NOTE scan chains: not stitched yet, no chain counted"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
