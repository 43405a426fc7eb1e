source flow/setup.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $design
set_dont_use $::env(DONT_USE_CELLS)
read_constraints constraints/func.sdc

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is fixed at RTL freeze, so later netlists keep it. Synth-1's
# cells and the banks at 50% and 1.5:1, in whole row pairs, gave this core.
set core_width 224.370
set core_height 149.580
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# FIGURES
set core_area [expr {$core_width * $core_height}]
set figures [list \
  "cell area (um2)" [format %.1f $cell_area] \
  "SRAM area (um2)" [format %.1f $macro_area] \
  "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
  "core area (um2)" [format %.1f $core_area] \
  "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
  "die area (um2)" [format %.1f [expr {$die_width * $die_height}]] \
  "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
foreach {name value} $figures {
  puts $report [format "FLOORPLAN %-16s %s" $name $value]
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/floorplan.odb
