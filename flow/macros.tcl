source flow/setup.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "SRAM [$inst getName] is outside the bank generate block"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 16} {
  error "found [dict size $banks] SRAM banks, expected 16"
}
set banks [lsort -integer -stride 2 $banks]
set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# ROWS OF BANKS
# Pins sit on the SRAM's west edge in R0, read data in the lower 18 um. Each
# pair mirrors its first bank, so both pin edges face one channel, and the
# south row is turned over, so that read data faces the middle band.
set channel 12.0
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 3}]
if {$pair_gap < 0} {
  error "core is [format %.2f $core_width] um wide, the bank rows need [expr {4 * $pair_width}] um"
}
puts [format "MACROS bank %.3f x %.3f um, channel %.2f um, gap between pairs %.2f um" \
  $bank_width $bank_height $channel $pair_gap]

# The SRAM pins must land on M4 tracks. The row origin is moved toward the
# middle of the core by less than a track pitch until they do.
set tech [[ord::get_db] getTech]
set track_rows [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $track_rows 0]
set track_step [expr {[lindex $track_rows 1] - $track_origin}]
set pin_box [[$master findMTerm "rd_out\[0\]"] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set height_dbu [$master getHeight]
set north_limit [expr {[$core yMax] - $height_dbu + $pin_offset - $track_origin}]
set north_y [expr {$track_origin + int(floor($north_limit / double($track_step))) * $track_step - $pin_offset}]
set south_offset [expr {$height_dbu - $pin_offset}]
set south_limit [expr {[$core yMin] + $south_offset - $track_origin}]
set south_y [expr {$track_origin + int(ceil($south_limit / double($track_step))) * $track_step - $south_offset}]

dict for {index inst} $banks {
  set column [expr {$index % 8}]
  set x [expr {$core_left + ($column / 2) * ($pair_width + $pair_gap) + ($column % 2) * ($bank_width + $channel)}]
  if {$column == 7} {
    set x [expr {$core_right - $bank_width}]
  }
  if {$index < 8} {
    set y [expr {$north_y / double($dbu)}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
  } else {
    set y [expr {$south_y / double($dbu)}]
    set orientation [expr {$column % 2 ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# LEGALITY
# A bank must lie inside the core, on the manufacturing grid, within a track
# pitch of its core edge, and clear of every other bank.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  set edge_gap [expr {$index < 8 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$edge_gap > 0.1 * $dbu} {
    error "$name stands [expr {$edge_gap / double($dbu)}] um off its core edge"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "MACROS %-28s %-5s at (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# HALOS
# One micron of keep-out around each bank keeps cells off its pins and its
# edge. The rows under banks and halos are cut when the taps go in.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
dict for {index inst} $banks {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# CHANNEL BLOCKAGES
# The channel between the pin edges of a pair holds the bank registers and
# the hold buffers of its SRAM inputs. A partial blockage keeps other logic to
# half of it.
for {set pair 0} {$pair < 8} {incr pair} {
  set first [dict get $banks [expr {2 * $pair}]]
  set second [dict get $banks [expr {2 * $pair + 1}]]
  set left [expr {[[$first getBBox] xMax] + $halo_dbu}]
  set right [expr {[[$second getBBox] xMin] - $halo_dbu}]
  set bottom [[$first getBBox] yMin]
  set top [[$first getBBox] yMax]
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setMaxDensity 50
}

# TAPS
# Row pieces under 5 um wide, such as those between the backs of two pairs in a
# tight core, are dropped, since a cell there would sit between two end caps.
tapcell \
  -row_min_width 5 \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $build/macros.odb
