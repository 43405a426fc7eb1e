source $::env(FLOW_VARS)
set build $::env(FLOW_BUILD)
set design $::env(DESIGN_NAME)

# LIBERTY
source $::env(PLATFORM_TCL)
# The ECO stage also loads the typical corner (FLOW_CORNERS), which sign-off
# times as well. Its cell views sit beside the slow ones, and the SRAM has one
# view for all corners.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib_file
}
if {"typical" in $flow_corners} {
  foreach lib_file $::env(SLOW_LIB_FILES) {
    set typical_file [string map {_SS_ _TT_} $lib_file]
    if {![file exists $typical_file]} {
      error "no typical view beside $lib_file"
    }
    read_liberty -corner typical $typical_file
  }
}

# An unmatched name in the SDC only warns in OpenSTA. The flow turns every such
# warning, and every query that comes back empty, into an error while the SDC is read.
proc read_constraints {sdc_file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
  foreach getter $getters {
    rename ::$getter ::strict_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::strict_GETTER {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "SDC: GETTER $args matches nothing"
      }
      return $found
    }]
  }
  rename ::sta::sta_warn ::sta::strict_sta_warn
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "SDC: $message"
    }
    ::sta::strict_sta_warn $id $message
  }

  set failed [catch {read_sdc $sdc_file} message]

  foreach getter $getters {
    rename ::$getter {}
    rename ::strict_$getter ::$getter
  }
  rename ::sta::sta_warn {}
  rename ::sta::strict_sta_warn ::sta::sta_warn
  if {$failed} {
    error "reading $sdc_file: $message"
  }
}

# Every instance must reach both supplies, repair buffers included.
proc check_supply_pins {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are unconnected"
  }
}

# Endpoints without a constraint fail the stage.
proc check_constrained {report_file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report_file
  set channel [open $report_file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked logic, see $report_file"
  }
}

proc report_stage_timing {stage} {
  set report $::build/reports/$stage.timing.txt
  file mkdir [file dirname $report]
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
  puts [exec cat $report]
}

# PARASITICS
# M8 and M9 carry only the supply mesh. The platform leaves them without resistance,
# which stops the power grid analysis, so they get the extraction rules' values.
proc set_parasitics {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# STAGE DATABASES
proc read_stage {stage} {
  read_db $::build/$stage.odb
  set_dont_use $::env(DONT_USE_CELLS)
  set_parasitics
}

# LEGALIZATION
# The detailed placer reads a partial blockage as a full one and would evict the
# bank registers from the channels between bank pairs. Those blockages are set
# aside while it runs and put back after.
proc legalize {stage} {
  set block [ord::get_db_block]
  set partial {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
      set box [$blockage getBBox]
      lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
      odb::dbBlockage_destroy $blockage
    }
  }
  if {[catch {
    detailed_placement
    check_placement -verbose -report_file_name $::build/reports/$stage.check_placement.txt
  } message]} {
    write_db $::build/${stage}_failed.odb
    error "detailed placement failed, see $::build/${stage}_failed.odb: $message"
  }
  foreach blockage $partial {
    lassign $blockage x0 y0 x1 y1 density
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  }
}
