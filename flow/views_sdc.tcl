source flow/setup.tcl
file mkdir $build/views
read_db $build/final.odb
set_parasitics

# The constraints are written with the port delays resolved against this
# layout's clock tree, and with the mode's own case analysis.
set ::clock_tree_built 1
read_constraints constraints/$::env(SIGNOFF_MODE).sdc
write_sdc -no_timestamp $build/views/$::env(SIGNOFF_MODE).sdc
