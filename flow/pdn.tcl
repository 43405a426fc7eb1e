source flow/setup.tcl
read_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps that also cross the banks, and an M8/M9 mesh that
# carries the block's supply pins. The M5 to M8 vias stack through the signal
# layers M6 and M7 at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 gets a cut pitch of 78 nm, since the default arrays
# put the M6 to M7 cuts 34 nm apart and the kit's V6 spacing wants 45. It is
# held to five rows, so that its M6 landing stays under the 640 nm width limit
# of M6 across its routing direction and the V7 cuts are enclosed at both ends.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 5

# Default via arrays between M8 and M9 break the kit's spacing, hence the pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The SRAM supply pins are M4 stripes across the macro, reached from the M5
# straps that pass over it.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/power_grid_$net.txt
}
check_supply_pins

write_db $build/pdn.odb
