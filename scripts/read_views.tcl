foreach name {READ_DIR FLOW_VARS FLOW_BUILD} {
  if {![info exists ::env($name)]} {
    error "read views: $name is not set"
  }
}
source $::env(FLOW_VARS)
set views $::env(READ_DIR)
set design $::env(DESIGN_NAME)
set corners {slow typical fast}
set work $::env(FLOW_BUILD)/read_views
file mkdir $work

# LEF
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "read views: $views/$design.lef has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "READ LEF %s: %s, class %s, %.3f x %.3f um, %d pins, %d obstruction shapes" \
  $views/$design.lef $design [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]

# PINS BY EDGE AND LAYER
# A supply strap that reaches an edge counts once there, however many shapes
# it has.
set shapes {}
set signals {}
foreach mterm [$master getMTerms] {
  set use [string tolower [$mterm getSigType]]
  if {$use ni {power ground}} {
    lappend signals $mterm
    set use signal
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      foreach edge {west east south north} touches [list \
        [expr {[$box xMin] == 0}] [expr {[$box xMax] == $width}] \
        [expr {[$box yMin] == 0}] [expr {[$box yMax] == $height}]] {
        if {$touches} {
          set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
          dict set shapes "$edge $layer $use [$mterm getName] $along" 1
        }
      }
    }
  }
}
set counts {}
foreach key [dict keys $shapes] {
  dict incr counts [lrange $key 0 2]
}
foreach key [lsort [dict keys $counts]] {
  lassign $key edge layer use
  puts [format "READ PINS %-5s %-3s %-7s %4d" $edge $layer $use [dict get $counts $key]]
}

# LIBERTY
define_corners {*}$corners
foreach corner $corners {
  set model $views/${design}_$corner.lib
  read_liberty -corner $corner $model
  set cell [get_lib_cells ${design}_$corner/$design]
  set bits 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      incr bits
    }
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "READ LIBERTY $model: cell $design, $bits pins,\
    [join [lmap {role count} $roles {string cat "$count $role"}] {, }]"
}

# STAND-IN TOP
# A chip that holds nothing but the block, with a top port on every signal pin.
set buses {}
foreach mterm $signals {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set known [expr {[dict exists $buses $base width] ? [dict get $buses $base width] : 0}]
    dict set buses $base direction $direction
    dict set buses $base width [expr {max($index + 1, $known)}]
  } else {
    dict set buses $name direction $direction
  }
}
set channel [open $work/stand_in.v w]
puts $channel "module stand_in ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
  set range [expr {[dict exists $entry width] ? "\[[expr {[dict get $entry width] - 1}]:0\] " : ""}]
  puts $channel "  [dict get $entry direction] $range$base;"
}
puts $channel "  $design block ([join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/stand_in.v
link_design stand_in
puts "READ STAND-IN linked: [llength [get_cells *]] instance of [get_full_name [get_lib_cells -of_objects [get_cells block]]],\
  [llength [get_ports *]] ports"

# TIMING
# The clock edge is sharp at the block's pin and propagated, so every figure
# counts from the clk pin and holds the block's own tree (an ideal clock takes
# the tree out). Ports have no driver and no load, as when the model was
# written, and the zero external delays only make every path a checked one.
set period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

proc worst {values pick} {
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

proc pins {count} {
  return [expr {$count == 1 ? "1 pin" : "$count pins"}]
}

set groups {issue_* result_* check_* l2_request_* l2_response_* scan_* rst_n}
set model {}
set trees {}
foreach corner $corners {
  # The clock tree path arcs have no timing query of their own, so their values
  # are read from the Liberty text.
  set channel [open $views/${design}_$corner.lib]
  set text [read $channel]
  close $channel
  foreach {match side rise fall} [regexp -all -inline \
    {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $text] {
    dict set trees $corner $side [format "%.1f / %.1f" $rise $fall]
  }
  puts "READ MODEL $corner clock tree path at clk (rise / fall): min [dict get $trees $corner min] ps,\
    max [dict get $trees $corner max] ps"

  foreach group $groups {
    set inputs [get_ports -quiet $group -filter "direction == input"]
    set outputs [get_ports -quiet $group -filter "direction == output"]
    set line [format "READ MODEL %-7s %-14s" $corner $group]
    foreach delay {max min} check {setup hold} {
      if {[llength $inputs]} {
        set ends [find_timing_paths -from $inputs -path_delay $delay -scenes $corner \
          -group_path_count 10000 -endpoint_path_count 1]
        set value [worst [lmap end $ends {expr {[$end margin] * 1e12}}] max]
        dict set model $corner $group $check $value
        append line "  $check $value ps ([pins [llength $ends]])"
      }
    }
    foreach delay {max min} {
      if {[llength $outputs]} {
        set ends [find_timing_paths -to $outputs -path_delay $delay -scenes $corner \
          -group_path_count 10000 -endpoint_path_count 1]
        set value [worst [lmap end $ends {expr {[$end data_arrival_time] * 1e12}}] $delay]
        dict set model $corner $group clock_to_output_$delay $value
        append line "  clock to output $delay $value ps ([pins [llength $ends]])"
      }
    }
    puts $line
  }
}

# UNTIMED PINS
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set ends [expr {[get_property $port direction] eq "input" ? \
    [find_timing_paths -from $port -path_delay max] : [find_timing_paths -to $port -path_delay max]}]
  if {![llength $ends]} {
    lappend untimed $name
  }
}
puts "READ UNTIMED [llength $untimed] ports without an arc: [join $untimed { }]"

# AGAINST THE BLOCK
# The slack that a chip would find through the model if it drove and sampled
# each port exactly at the budget of the functional SDC, next to the block's
# own slack there. Both count from the same reference register, whose late
# latency OpenSTA takes for the setup side of a port and its early one for hold.
set budgets {issue_* 0.65 result_* 0.65 rst_n 0.65 check_* 0.50 l2_request_* 0.45 l2_response_* 0.45 scan_* 0.50}
set setup_uncertainty 32.0
set hold_uncertainty 8.0
set compared {}
if {[info exists ::env(READ_REPORTS)]} {
  set block {}
  foreach corner $corners {
    set file $::env(READ_REPORTS)/${design}_$corner.figures.txt
    if {![file readable $file]} {
      error "read views: cannot read $file"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line figure_corner group key value
      dict set block $figure_corner $group $key $value
    }
    close $channel
  }

  foreach corner $corners {
    set early [dict get $block $corner clock reference_early]
    set late [dict get $block $corner clock reference_late]
    foreach group $groups {
      set budget [expr {[dict get $budgets $group] * $period}]
      set found [dict get $model $corner $group]
      set own [dict get $block $corner $group]
      set pairs {}
      if {[dict exists $found setup]} {
        lappend pairs input_setup [expr {$period - $setup_uncertainty - [dict get $found setup] - ($late + $budget)}]
        lappend pairs input_hold [expr {$early - $hold_uncertainty - [dict get $found hold]}]
      }
      if {[dict exists $found clock_to_output_max]} {
        lappend pairs output_setup [expr {$period + $late - $setup_uncertainty - $budget - [dict get $found clock_to_output_max]}]
        lappend pairs output_hold [expr {[dict get $found clock_to_output_min] - $early - $hold_uncertainty}]
      }
      set line [format "READ AGAINST BLOCK %-7s %-14s" $corner $group]
      foreach {key through} $pairs {
        set actual [dict get $own ${key}_slack]
        dict set compared $corner $group $key [list [format %.1f $through] $actual]
        append line [format "  %s slack %.1f through the model, %.1f in the block" [string map {_ " "} $key] $through $actual]
      }
      puts $line
    }
  }
}

# TABLES FOR THE INTEGRATION NOTES
source scripts/rst_table.tcl

if {[info exists ::env(READ_TABLE)]} {
  set channel [open $::env(READ_TABLE) w]
  puts $channel ".. Generated by make read-views from the committed LEF and Liberty models and the figures of the corner sessions (scripts/read_views.tcl). Do not edit."
  puts $channel ""

  set rows {}
  foreach corner $corners {
    foreach group $groups {
      set row [list $corner "``$group``"]
      foreach key {setup hold clock_to_output_max clock_to_output_min} {
        lappend row [expr {[dict exists $model $corner $group $key] ? [dict get $model $corner $group $key] : ""}]
      }
      lappend rows $row
    }
  }
  table $channel "Timing model at the clk pin" \
    {corner ports "setup (ps)" "hold (ps)" "clock to output, max (ps)" "clock to output, min (ps)"} $rows

  set rows {}
  foreach corner $corners {
    lappend rows [list $corner [dict get $trees $corner min] [dict get $trees $corner max]]
  }
  table $channel "Clock tree path in the model" {corner "min, rise / fall (ps)" "max, rise / fall (ps)"} $rows

  if {[dict size $compared]} {
    set rows {}
    foreach corner $corners {
      set clock [dict get $block $corner clock]
      lappend rows [list $corner \
        "[dict get $clock register_mean] ([dict get $clock register_min] to [dict get $clock register_max])" \
        "[dict get $clock bank_min] to [dict get $clock bank_max]" \
        "[dict get $clock reference_early] / [dict get $clock reference_late]"]
    }
    table $channel "Clock latency in the block from a sharp edge at the clk pin" \
      {corner "registers, mean (min to max) (ps)" "bank clock pins (ps)" "reference register, early / late (ps)"} $rows

    set rows {}
    foreach corner $corners {
      foreach group $groups {
        set row [list $corner "``$group``"]
        foreach key {input_setup input_hold output_setup output_hold} {
          if {[dict exists $compared $corner $group $key]} {
            lassign [dict get $compared $corner $group $key] through actual
            lappend row "$through / $actual"
          } else {
            lappend row ""
          }
        }
        lappend rows $row
      }
    }
    table $channel "Slack at the budgets, through the model / in the block" \
      {corner ports "input setup (ps)" "input hold (ps)" "output setup (ps)" "output hold (ps)"} $rows
  }
  close $channel
  puts "READ TABLE written to $::env(READ_TABLE)"
}
