# The wrong edit: the gate's loads move to the stage-3 QN, which drops the
# stage-11 term. The proof against the patched RTL must fail.
# expect: equiv
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set gate_output [[[$block findInst _52067_] findITerm Y] getNet]
set reset_3 [[[$block findInst {u_reset.stage\[2\]$_DFF_P_}] findITerm QN] getNet]
foreach iterm [$gate_output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $reset_3
  }
}
write_db $::env(CASE_OUTPUT)
