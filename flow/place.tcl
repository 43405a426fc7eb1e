source flow/setup.tcl
read_stage scan
read_constraints constraints/func.sdc
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
check_constrained $build/reports/check_setup.txt

# Repair builds buffer trees only for nets over a fanout limit. Without one it
# strings a long chain of buffers along a net such as scan_enable (4,400 loads).
# The limit serves the flow alone and stays out of the SDC.
set_max_fanout 32 [current_design]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPAIR
# Every input port drives one buffer, so that the block presents one known pin
# load at its edge. Scan inputs have no loads until the chains are stitched and
# stay unbuffered.
estimate_parasitics -placement
buffer_ports -inputs
repair_design
global_connect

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
