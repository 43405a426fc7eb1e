# The M4 to M5 vias over bank 5 removed, so its VDD pins reach no strap.
# expect: Check connectivity failed on VDD
source flow/setup.tcl
read_db $::env(CASE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_parasitics
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^bank\\?\[5\\?\]} [$inst getName]]} {
    set bank [$inst getBBox]
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [$sbox xMin] < [$bank xMin] || [$sbox xMax] > [$bank xMax]
        || [$sbox yMin] < [$bank yMin] || [$sbox yMax] > [$bank yMax]} {
      continue
    }
    set layer [[$sbox getBlockVia] getBottomLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M4"} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "removed $removed vias"
check_power_grid -net VDD
