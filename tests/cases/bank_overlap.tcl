# Bank 1 moved onto bank 0.
# expect: FAIL bank 1 legal
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^bank\\?\[0\\?\]} [$inst getName]]} {
    set location [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^bank\\?\[1\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
  }
}
write_db $::env(CASE_OUTPUT)
