set chain_count 16
set max_ratio 1.10

foreach name {CHAINS_DB CHAINS_FILE} {
  if {![info exists ::env($name)]} {
    error "scan chains: $name is not set"
  }
}
if {![file readable $::env(CHAINS_FILE)]} {
  error "scan chains: cannot read $::env(CHAINS_FILE)"
}

proc balance {lengths} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest < 1} {
    return [list $shortest $longest Inf]
  }
  return [list $shortest $longest [expr {double($longest) / $shortest}]]
}

proc plain {name} {
  string map {\\ ""} $name
}

# CHAIN TABLE
set channel [open $::env(CHAINS_FILE)]
set line_number 0
set table {}
set order {}
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^flop (\d+) (\d+) (\S+)\s*$} $line -> chain position name]} {
    if {$position != ([dict exists $order $chain] ? [llength [dict get $order $chain]] : 0)} {
      close $channel
      error "scan chains: $::env(CHAINS_FILE) line $line_number lists position $position of chain $chain out of order"
    }
    dict lappend order $chain [plain $name]
    continue
  }
  if {![regexp {^chain (\d+) length (\d+) inversions (\d+) first (\S+) last (\S+)\s*$} $line \
      -> chain length inversions first last]} {
    close $channel
    error "scan chains: $::env(CHAINS_FILE) line $line_number is neither 'chain N length L inversions I first FLOP last FLOP' nor 'flop N POSITION FLOP'"
  }
  if {[dict exists $table $chain]} {
    close $channel
    error "scan chains: $::env(CHAINS_FILE) lists chain $chain twice"
  }
  dict set table $chain [list $length $inversions [plain $first] [plain $last]]
}
close $channel

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $table $chain]} {
    error "scan chains: $::env(CHAINS_FILE) has no chain $chain"
  }
}
if {[dict size $table] != $chain_count} {
  error "scan chains: $::env(CHAINS_FILE) lists [dict size $table] chains, not $chain_count"
}
dict for {chain names} $order {
  if {![dict exists $table $chain] || [llength $names] != [lindex [dict get $table $chain] 0]} {
    error "scan chains: $::env(CHAINS_FILE) lists [llength $names] flops for chain $chain, not its length"
  }
}
lassign [balance [lmap {chain entry} $table {lindex $entry 0}]] shortest longest ratio
if {$ratio > $max_ratio} {
  error [format "scan chains: %s gives lengths %d to %d, a ratio of %.3f over %.2f" \
    $::env(CHAINS_FILE) $shortest $longest $ratio $max_ratio]
}

# TRACE
if {![file readable $::env(CHAINS_DB)]} {
  error "scan chains: cannot read $::env(CHAINS_DB)"
}
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

# Spare flops are placed for later metal-only changes and stay off the chains.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
if {[dict size $scan_flops] == 0} {
  error "scan chains: $::env(CHAINS_DB) has no scan flop"
}

# Buffers and inverters may sit between two flops of a chain (hold repair).
# The search follows them, and counts the inverters.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# Returns every scan input and scan_out port that the net reaches, with the
# number of inverters passed on the way.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inverted]
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set step [expr {[string match INV* [$master getName]] ? 1 : 0}]
          lappend found {*}[scan_loads [$output getNet] [expr {$inverted + $step}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

set failures {}
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end_name "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end_name] eq "NULL"} {
    error "scan chains: port scan_in\[$chain\] or $end_name is missing"
  }
  set net [$start getNet]
  set flops {}
  set inversions 0
  set ending ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind name inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set ending $name
      break
    }
    if {[dict get $scan_flops $name] > 0} {
      set ending "a loop at $name"
      break
    }
    dict incr scan_flops $name
    lappend flops $name
    incr inversions
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    set ending "an unconnected pin after [llength $flops] flops"
  }
  if {$ending ne $end_name} {
    lappend failures "chain $chain from scan_in\[$chain\] ends at $ending, not $end_name"
  }
  dict set traced $chain [list [llength $flops] $inversions [plain [lindex $flops 0]] [plain [lindex $flops end]]]
  dict set traced_order $chain [lmap name $flops {plain $name}]
  puts [format "SCAN CHAINS chain %2d length %4d inversions %4d first %s last %s" $chain {*}[dict get $traced $chain]]
}

# COVERAGE
set missing [dict keys [dict filter $scan_flops value 0]]
if {[llength $missing]} {
  lappend failures "[llength $missing] of [dict size $scan_flops] scan flops are on no chain, for example [lrange $missing 0 2]"
}

# BALANCE
lassign [balance [lmap {chain entry} $traced {lindex $entry 0}]] shortest longest ratio
puts [format "SCAN CHAINS %d chains, %d scan flops and %d spare flops, lengths %d to %d, ratio %.3f (limit %.2f)" \
  $chain_count [dict size $scan_flops] $spare_flops $shortest $longest $ratio $max_ratio]
if {$ratio > $max_ratio} {
  lappend failures [format "lengths %d to %d give a ratio of %.3f" $shortest $longest $ratio]
}

# TABLE AGAINST DATABASE
# The scan shift simulation takes lengths and inversions from the table, so
# the table must describe the database exactly.
dict for {chain entry} $table {
  if {$entry ne [dict get $traced $chain]} {
    lappend failures "chain $chain is recorded as '$entry' but traced as '[dict get $traced $chain]'"
  } elseif {[dict exists $order $chain]} {
    set listed [dict get $order $chain]
    set found [dict get $traced_order $chain]
    for {set position 0} {$position < [llength $listed]} {incr position} {
      if {[lindex $listed $position] ne [lindex $found $position]} {
        lappend failures "chain $chain has [lindex $found $position] at position $position, where the table lists [lindex $listed $position]"
        break
      }
    }
  }
}

foreach failure $failures {
  puts "SCAN CHAINS FAIL: $failure"
}
if {[llength $failures]} {
  error "scan chains: [llength $failures] failures"
}
puts "SCAN CHAINS PASS"
