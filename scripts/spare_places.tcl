# The spare cells of a layout against those of a reference layout: every
# spare_* instance must exist in both, with the same master, place and
# orientation, so that a metal-only change drawn for one applies to the other.
#
#   SPARE_DB=<layout.odb> SPARE_REFERENCE=<reference.odb> \
#     openroad -no_init -no_splash -exit scripts/spare_places.tcl
foreach name {SPARE_DB SPARE_REFERENCE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "spare places: $name is not set or names no file"
  }
}

proc spares {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return $found
}

set layout [spares $::env(SPARE_DB)]
set reference [spares $::env(SPARE_REFERENCE)]
if {![dict size $reference]} {
  error "spare places: the reference has no spare cells"
}
set misses 0
dict for {name place} $reference {
  if {![dict exists $layout $name]} {
    puts "FAIL spare $name is missing"
    incr misses
  } elseif {[lrange [dict get $layout $name] 0 2] ne [lrange $place 0 2]} {
    puts "FAIL spare $name is [lrange [dict get $layout $name] 0 2], the reference has [lrange $place 0 2]"
    incr misses
  }
}
dict for {name place} $layout {
  if {![dict exists $reference $name]} {
    puts "FAIL spare $name is not in the reference"
    incr misses
  }
}
if {$misses} {
  error "spare places: $misses of [dict size $reference] spare cells differ"
}
puts "spare places: all [dict size $reference] spare cells as in the reference (master, place, orientation)"
