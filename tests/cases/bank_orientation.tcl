# Bank 3 turned to MX, as if it belonged to the south row.
# expect: FAIL bank 3 orientation
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^bank\\?\[3\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
write_db $::env(CASE_OUTPUT)
