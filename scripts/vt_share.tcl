set slvt_limit_pct 28.0

if {![info exists ::env(VT_INPUT)] || ![file readable $::env(VT_INPUT)]} {
  error "vt share: VT_INPUT is not set or cannot be read"
}
set input $::env(VT_INPUT)

# DESIGN
# A database is read as it is. A netlist is linked against the flow's LEFs.
if {[file extension $input] eq ".odb"} {
  read_db $input
} elseif {[file extension $input] eq ".v"} {
  source $::env(FLOW_VARS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN_NAME)
} else {
  error "vt share: $input is neither a database (.odb) nor a netlist (.v)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "vt share: $input holds no design"
}

# COUNT
# Macros, fill, decap and taps are left out, as in the placed cell count.
set counts {R 0 L 0 SL 0}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr excluded $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    error "vt share: [$inst getName] is a [$master getName], of no known threshold flavour"
  }
  dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "vt share: $input has no standard cell"
}

# REPORT
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavor]
  puts [format "VT SHARE %-4s %7d cells  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
dict for {type count} $excluded {
  puts [format "VT SHARE left out: %d %s" $count $type]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "vt share: SLVT is %.1f%% of %d cells, over the limit of %.0f%%" $slvt_pct $total $slvt_limit_pct]
}
puts [format "VT SHARE PASS: SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt_pct $total $slvt_limit_pct]
