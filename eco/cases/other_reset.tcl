# The gate's reset input comes from reset stage 4, not stage 2.
# expect: no OR2 in the check register's D cones combines mac_stage[11] with reset stage 2
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set reset_input [[$block findInst _52067_] findITerm B]
$reset_input disconnect
$reset_input connect [[[$block findInst {u_reset.stage\[3\]$_DFF_P_}] findITerm QN] getNet]
write_db $::env(CASE_OUTPUT)
