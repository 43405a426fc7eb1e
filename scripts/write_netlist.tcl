foreach name {NETLIST_DB NETLIST_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "netlist: $name is not set"
  }
}
if {![file readable $::env(NETLIST_DB)]} {
  error "netlist: cannot read $::env(NETLIST_DB)"
}
read_db $::env(NETLIST_DB)

# Taps, fill and decap have no function and no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
