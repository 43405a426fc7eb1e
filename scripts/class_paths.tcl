# The worst setup path of each failing path class, with its clock paths, from
# the layout and slow-corner parasitics of a sign-off run (its out folder in
# CLASS_OUT), read with the functional SDC at CLOCK_PERIOD_PS. The Liberty
# files are those that sign-off's own session read, taken from its script.
#
#   CLASS_OUT=build/signoff/NAME CLOCK_PERIOD_PS=1000 SIGNOFF_MODE=func \
#     openroad -no_init -no_splash -exit scripts/class_paths.tcl
set out $::env(CLASS_OUT)
set script $out/timing/func/SS/sta.tcl
if {![file exists $script]} {
  error "no sign-off timing script at $script"
}
set channel [open $script]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs]} {
  error "no Liberty list in $script"
}
foreach lib [subst $libs] {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc worst {title args} {
  puts "CLASS $title"
  report_checks -path_delay max {*}$args -format full_clock_expanded -fields {slew capacitance fanout}
}
worst "input to register" -from [all_inputs] -to [all_registers -data_pins]
worst "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]
worst "register to output" -from [all_registers -clock_pins] -to [all_outputs]
worst "bank to register" -from [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == output"]
worst "register to bank" -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == input"]
foreach {title from to} {
  "rotation select to L2 response" u_bank_control.rotation_start* u_bank_control.l2_response_data*
  "rotation select to booth operands" u_bank_control.rotation_start* u_booth_array.multiplicand*
  "write tracker to residue check" u_issue.tracker_* u_residue_check.*
  "rotation select to accumulator addend" u_bank_control.rotation_start* u_accumulator.addend*
} {
  worst $title -from [get_cells $from] -to [get_cells $to]
}
