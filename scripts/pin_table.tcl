foreach name {PIN_DB PIN_LEF PIN_CHAINS PIN_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "pin table: $name is not set"
  }
  if {$name ne "PIN_OUTPUT" && ![file readable $::env($name)]} {
    error "pin table: cannot read $::env($name)"
  }
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "pin table: the die does not start at the origin"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc grouped {value} {
  regsub {^(-?\d+)(\d{3})} $value {\1,\2} value
  return $value
}

proc edge_of {box} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $::width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $::height} { return north }
  return inside
}

source scripts/rst_table.tcl

# SIGNAL PINS
# Each port has one shape. Positions are the shape's centre along its edge.
set groups {}
set signal_count {}
set signal_along {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin table: [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge eq "inside"} {
    error "pin table: [$bterm getName] is not on an edge"
  }
  set layer [[$box getTechLayer] getName]
  set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  regsub {\[[0-9]+\]$} [$bterm getName] {} group
  dict lappend groups $group [list $edge $layer $along [string tolower [$bterm getIoType]]]
  dict incr signal_count $edge,$layer
  dict lappend signal_along $edge,$layer $along
}

# SUPPLY PINS
# Every supply shape that reaches an edge is a place where the chip grid can
# join. The full M9 straps reach both the north and the south edge.
set mesh {}
set supply_along {}
set supply_count {}
set whole_straps {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach edge {west east south north} test [list \
        [expr {[$box xMin] == 0}] [expr {[$box xMax] == $width}] \
        [expr {[$box yMin] == 0}] [expr {[$box yMax] == $height}]] {
        if {!$test} {
          continue
        }
        set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        dict set supply_along $edge,$layer,$net_name,$along 1
      }
      if {([$box xMin] == 0 && [$box xMax] == $width) || ([$box yMin] == 0 && [$box yMax] == $height)} {
        dict set whole_straps $layer,$net_name 1
      }
    }
  }

  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      if {$layer eq "M8"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set size [expr {[$shape yMax] - [$shape yMin]}]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set size [expr {[$shape xMax] - [$shape xMin]}]
      }
      dict set mesh $layer,$net_name,$centre $size
    }
  }
}
dict for {key value} $supply_along {
  lassign [split $key ,] edge layer
  dict incr supply_count $edge,$layer
}

# BLOCKAGES
# What the abstract shows the chip, read back from the LEF itself.
read_lef $::env(PIN_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "pin table: $::env(PIN_LEF) has no macro [$block getName]"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  error "pin table: the abstract's size differs from the die"
}
set obstructions {}
foreach box [$master getObstructions] {
  set area "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  dict lappend obstructions $area [[$box getTechLayer] getName]
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin]]
  }
}
set banks [lsort -dictionary -index 0 $banks]

# SCAN CHAINS
# The list counts the inversions along each chain, one for every SDFH flop, and
# escapes the brackets in flop names.
set chains {}
set channel [open $::env(PIN_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "chain"} {
    lassign $line - chain - length - inversions - first - last
    lappend chains [list $chain $length $inversions [string map {\\ {}} $first] [string map {\\ {}} $last]]
  }
}
close $channel
if {![llength $chains]} {
  error "pin table: $::env(PIN_CHAINS) lists no chain"
}

# TABLES
set channel [open $::env(PIN_OUTPUT) w]
puts $channel ".. Generated by make pin-table from the final database, the abstract LEF and the scan chain list (scripts/pin_table.tcl). Do not edit."
puts $channel ""

set area [expr {$width / double($dbu) * $height / double($dbu)}]
set macro_count {}
foreach bank $banks {
  dict incr macro_count [lindex $bank 1]
}
set macros [join [lmap {name count} $macro_count {string cat "$count $name"}] ", "]
table $channel "Outline" {item value} [list \
  [list "die outline" "[um $width] x [um $height] um ([grouped [format %.1f $area]] um2)"] \
  [list "origin" "lower-left corner of the die at (0, 0)"] \
  [list "core area" "([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um"] \
  [list "hard macros" "$macros"]]

set rows {}
foreach edge {west east north south} {
  foreach layer {M4 M6 M8 M9} {
    set signals [expr {[dict exists $signal_count $edge,$layer] ? [dict get $signal_count $edge,$layer] : 0}]
    set supplies [expr {[dict exists $supply_count $edge,$layer] ? [dict get $supply_count $edge,$layer] : 0}]
    if {!$signals && !$supplies} {
      continue
    }
    set band ""
    if {$signals} {
      set positions [lsort -integer [dict get $signal_along $edge,$layer]]
      set band "[um [lindex $positions 0]] to [um [lindex $positions end]]"
    }
    lappend rows [list $edge $layer $signals $supplies $band]
  }
}
table $channel "Pins by edge and layer" {edge layer "signal pins" "supply shapes" "signal band (um)"} $rows

set rows {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set entries [dict get $groups $group]
  set edges [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set layers [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set positions [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set direction [lsort -unique [lmap entry $entries {lindex $entry 3}]]
  set step ""
  if {[llength $positions] > 1} {
    set steps {}
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
      lappend steps [expr {$high - $low}]
    }
    set step [um [tcl::mathfunc::min {*}$steps]]
  }
  lappend rows [list "``$group``" $direction [llength $entries] [join $edges ", "] [join $layers ", "] \
    [um [lindex $positions 0]] [um [lindex $positions end]] $step]
}
table $channel "Signal ports" {port dir bits edge layers "from (um)" "to (um)" "closest step (um)"} $rows

set rows {}
foreach layer {M8 M9} {
  foreach net_name {VDD VSS} {
    set keys [dict keys $mesh $layer,$net_name,*]
    set centres [lsort -integer [lmap key $keys {lindex [split $key ,] 2}]]
    set sizes [lsort -unique [lmap key $keys {dict get $mesh $key}]]
    set pitches [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]]
    set edges {}
    foreach edge {west east north south} {
      if {[dict size [dict filter $supply_along key $edge,$layer,$net_name,*]]} {
        lappend edges $edge
      }
    }
    set direction [expr {$layer eq "M8" ? "horizontal (centres in y)" : "vertical (centres in x)"}]
    if {![llength $edges]} {
      set pins "none"
    } elseif {[dict exists $whole_straps $layer,$net_name]} {
      set pins "whole straps, reaching [join $edges { and }]"
    } else {
      set pins "edge tabs at [join $edges { and }]"
    }
    lappend rows [list $layer $net_name $direction [llength $centres] [join [lmap size $sizes {um $size}] ", "] \
      [join [lmap pitch $pitches {um $pitch}] ", "] "[um [lindex $centres 0]] to [um [lindex $centres end]]" $pins]
  }
}
table $channel "Supply mesh and pins" {layer net direction straps "width (um)" "pitch (um)" "centres (um)" pins} $rows

set rows {}
dict for {area layers} $obstructions {
  lappend rows [list [join $layers ", "] $area]
}
table $channel "Obstructions in the abstract" {layers "area (um)"} $rows

set rows {}
foreach bank $banks {
  lassign $bank name master orient x y
  lappend rows [list "``[string map {\\ {}} $name]``" $master $orient "([um $x], [um $y])"]
}
table $channel "Banks" {instance cell orientation "lower-left corner (um)"} $rows

set rows {}
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain length inversions first last
  lappend rows [list $chain "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" $length \
    [expr {$inversions % 2 ? "inverted" : "as shifted in"}] "``$first``" "``$last``"]
}
table $channel "Scan chains" {chain input output flops "scan_out shows" "first flop" "last flop"} $rows
close $channel

puts "PIN TABLE [llength [dict keys $groups]] port groups, [dict size $mesh] supply straps, [llength $banks] banks,\
  [llength $chains] chains, written to $::env(PIN_OUTPUT)"
