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

write_db $build/global.odb
