# The functional SDC with a load on a misspelt bus.
# expect: SDC: port 'result_carri*' not found
source flow/setup.tcl
read_db $::env(CASE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_parasitics
set sdc_file [file rootname $::env(CASE_OUTPUT)].sdc
set channel [open $sdc_file w]
puts $channel [exec cat constraints/func.sdc]
puts $channel {set_load 8 [get_ports result_carri*]}
close $channel
read_constraints $sdc_file
