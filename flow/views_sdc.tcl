source flow/setup.tcl
set views $::env(VIEW_DIR)
set mode $::env(SIGNOFF_MODE)
file mkdir $views
read_db $build/final.odb
set_parasitics
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}

# The port delays are written against the register nearest the mean clock
# arrival of this layout at every corner loaded, with the mode's own case analysis.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views/$mode.sdc
