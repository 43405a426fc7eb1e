# Bank 1 moved 20 um west, onto bank 0.
# expect: FAIL bank 1 legal
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^bank\\?\[1\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 20000}] [$box yMin]
  }
}
write_db $::env(CASE_OUTPUT)
