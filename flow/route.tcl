source flow/backend.tcl
read_stage cts
set ::clock_tree_built 1
read_flow_constraints
source $::env(FASTROUTE_TCL)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# An overflow stops the stage here with the congestion report, before any
# repair moves cells on a route that cannot be kept.
set congestion $build/reports/congestion.rpt
pin_access
if {[catch {
  global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
} message]} {
  write_db $build/route_failed.odb
  error "global route overflowed, see $congestion and $build/route_failed.odb: $message"
}
estimate_parasitics -global_routing
report_summary groute

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
legalize groute_design
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
legalize groute_timing
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_summary grt
report_clock_tree grt

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected to
# find nothing. A finding is repaired all the same.
if {[check_antennas -report_file $build/reports/grt_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement
}

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1
if {[check_antennas -report_file $build/reports/drt_antennas.txt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

write_db $build/route_unfilled.odb

# FILL
# The partial blockages over the bank channels only guide placement. Left in
# place, they keep fill out of the channels and make check_placement read the
# channel cells as off their rows, so they go before fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $build/reports/route.check_placement.txt
global_connect
check_supply_pins

write_db $build/routed.odb
write_guides $build/routed.guide
