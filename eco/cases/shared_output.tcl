# The gate's output also reaches a flop outside the check register.
# expect: not only the check register's D inputs
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set gate_output [[[$block findInst _52067_] findITerm Y] getNet]
set victim [$block findInst {u_reset.stage\[6\]$_DFF_P_}]
set data [$victim findITerm D]
$data disconnect
$data connect $gate_output
write_db $::env(CASE_OUTPUT)
