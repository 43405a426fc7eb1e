# The functional SDC without the check report budget.
# expect: check_setup found unconstrained
source flow/setup.tcl
read_db $::env(CASE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_parasitics
set sdc_file [file rootname $::env(CASE_OUTPUT)].sdc
set channel [open $sdc_file w]
foreach line [split [exec cat constraints/func.sdc] \n] {
  if {![string match "*check_\\**" $line]} {
    puts $channel $line
  }
}
close $channel
read_constraints $sdc_file
check_constrained [file rootname $::env(CASE_OUTPUT)].check_setup.txt
