read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_TSV) w]

proc um {value} {
  global scale
  return [format %.3f [expr {$value / $scale}]]
}

set die [$block getDieArea]
puts $out "die\t-\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[$master isSequential]} {
    set kind flop
  }
  puts $out "$kind\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "port\t[$bterm getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
  }
}

# MARKED NETS
# With LAYOUT_NETS (a file of net names), the wires of those nets and the cells
# on them are listed as well, for a picture of an ECO.
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) ne ""} {
  set channel [open $::env(LAYOUT_NETS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $::env(LAYOUT_DB)"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net $name has no wire"
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set box [odb::dbWirePathShape_shape_get $path_shape]
        if {![$box isVia]} {
          puts $out "wire\t$name\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
        }
      }
    }
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      puts $out "marked\t[[$iterm getInst] getName]\t[um [$cell xMin]]\t[um [$cell yMin]]\t[um [$cell xMax]]\t[um [$cell yMax]]"
    }
  }
}
close $out
