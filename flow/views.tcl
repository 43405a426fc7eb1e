source $::env(FLOW_VARS)
set build $::env(FLOW_BUILD)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast
# model takes the slow clock-to-output and hides hold at the next level.
source $::env(PLATFORM_TCL)
set lib_files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $build/final.odb
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the
# driving cells of the SDC are skipped while it is read for the model.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# TIMING MODEL
# The model carries the tree's latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 > $views/${design}_$corner.check.txt

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
