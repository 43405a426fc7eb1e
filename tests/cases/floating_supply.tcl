# One standard cell cut off from VDD.
# expect: supply pins are unconnected
source flow/setup.tcl
read_stage placed
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supply_pins
