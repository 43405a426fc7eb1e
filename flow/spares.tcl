source flow/setup.tcl
read_stage global
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# LOGIC BAND
# The band between the north and south bank rows, from core edge to core edge,
# less a strip at the west and east edges that the pin buffers occupy.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [expr {([$core yMin] + [$core yMax]) / 2}]} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
if {$band_top - $band_bottom < 20 * $dbu} {
  error "spares: no logic band between the bank rows"
}
set edge_strip [expr {round(8.0 * $dbu)}]
set band_left [expr {[$core xMin] + $edge_strip}]
set band_right [expr {[$core xMax] - $edge_strip}]

# GROUP CONTENTS
# ASAP7 has no two-input multiplexer, so AO22 stands in for it. Gate inputs
# share one tie cell and flop inputs another, to keep each tie's load small.
set flavor L
set gates {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1}
set flops {SDFHx1 SDFHx1}
set tie TIELOx1
proc master {name} {
  set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavor]
  if {$found eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$::flavor"
  }
  return $found
}

# GRID
# Eleven columns and four rows of groups, about 1% of the cells.
set columns 11
set rows 4
set step_x [expr {($band_right - $band_left) / $columns}]
set step_y [expr {($band_top - $band_bottom) / $rows}]

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: the clk port has no net"
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}

set spare_gates {}
set spare_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group "spare_${row}_${column}"
    set x [expr {round($band_left + ($column + 0.5) * $step_x)}]
    set y [expr {round($band_bottom + ($row + 0.5) * $step_y)}]

    # Cells are laid side by side from the grid point, and legalization
    # moves them onto free sites nearby.
    set gate_tie [odb::dbInst_create $block [master $tie] ${group}_tie_gates]
    set flop_tie [odb::dbInst_create $block [master $tie] ${group}_tie_flops]
    set gate_net [odb::dbNet_create $block ${group}_low_gates]
    set flop_net [odb::dbNet_create $block ${group}_low_flops]
    [$gate_tie findITerm L] connect $gate_net
    [$flop_tie findITerm L] connect $flop_net
    set members [list $gate_tie $flop_tie]

    set index 0
    foreach name $gates {
      set inst [odb::dbInst_create $block [master $name] ${group}_[string tolower $name]]
      tie_inputs $inst $gate_net
      lappend members $inst
    }
    foreach name $flops {
      set inst [odb::dbInst_create $block [master $name] ${group}_flop_$index]
      [$inst findITerm CLK] connect $clock_net
      tie_inputs $inst $flop_net
      lappend members $inst
      incr index
    }

    set offset 0
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      incr spare_count
      if {![string match *_flop_* [$inst getName]]} {
        lappend spare_gates [$inst getName]
      }
    }
  }
}

# PLACES OF A REFERENCE LAYOUT
# A layout that must take the same metal-only changes as another puts every
# spare cell where the reference layout has it and fixes it there, so that
# legalization moves the other cells instead (SPARE_PLACES_DB, a setting of
# the 1000 MHz grade; releases 1.0 and 1.1 leave it unset).
if {[info exists ::env(SPARE_PLACES_DB)] && $::env(SPARE_PLACES_DB) ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(SPARE_PLACES_DB)
  set reference_block [[$reference_db getChip] getBlock]
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set twin [$reference_block findInst $name]
    if {$twin eq "NULL" || [[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
      error "spares: $name has no twin of the same master in $::env(SPARE_PLACES_DB)"
    }
    lassign [$twin getLocation] twin_x twin_y
    $inst setOrient [$twin getOrient]
    $inst setLocation $twin_x $twin_y
    $inst setPlacementStatus FIRM
    incr placed
  }
  set reference_count 0
  foreach inst [$reference_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr reference_count
    }
  }
  if {$placed != $reference_count} {
    error "spares: $placed spare cells here, $reference_count in $::env(SPARE_PLACES_DB)"
  }
  odb::dbDatabase_destroy $reference_db
  puts "SPARES $placed cells fixed at the places of $::env(SPARE_PLACES_DB)"
}

# MARKING
# Repair and the tree builder leave the gates and ties alone. The flops stay
# free, because the tree builder stops on a clock sink it may not touch.
# global_connect skips cells marked so, so the supplies are joined first.
global_connect
set_dont_touch [get_cells $spare_gates]
puts [format "SPARES %d cells in %d groups, band %.3f to %.3f um" $spare_count [expr {$rows * $columns}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# DETAILED PLACEMENT
legalize place
check_supply_pins
estimate_parasitics -placement

# TIMING
write_db $build/placed.odb
report_stage_timing place
set sram_cells [get_cells -filter "ref_name == fakeram_256x64" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set functional_inputs [get_ports -filter "direction == input" {issue_* l2_* rst_n}]
set registers [all_registers -clock_pins]
set classes [list \
  "input to register" [list -from $functional_inputs -to [all_registers -data_pins]] \
  "register to output" [list -from $registers -to [all_outputs]] \
  "register to register" [list -from $registers -to [all_registers -data_pins]] \
  "register to SRAM" [list -from $registers -to $sram_inputs] \
  "SRAM to register" [list -from $sram_cells] \
  "scan enable" [list -from [get_ports scan_enable]] \
]
set summary $build/reports/place.classes.txt
set detail $build/reports/place.paths.txt
file delete $summary $detail
foreach {class arguments} $classes {
  set channel [open $summary a]
  puts $channel "CLASS $class"
  close $channel
  report_checks {*}$arguments -path_delay max -scenes slow -group_path_count 3 -format summary >> $summary
  report_checks {*}$arguments -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $detail
}
puts [exec cat $summary]
report_design_area
