source flow/setup.tcl
read_db $build/$::env(EXTRACT_STAGE).odb

# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$::env(EXTRACT_STAGE).spef
