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
    if {[string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]]
        || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
