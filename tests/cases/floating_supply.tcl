# One standard cell cut off from VDD.
# expect: supply pins are unconnected
source flow/setup.tcl
read_db $::env(CASE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_parasitics
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supply_pins
