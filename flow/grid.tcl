source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $results/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M7 runs under each M9 strap. A stack from M2 straight to M9 would leave M7 pads as wide as the strap, over
# M7's 0.64 um width limit.
add_pdn_stripe -grid core -layer M7 -width $under_width -pitch $vertical_pitch -offset $vertical_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $vertical_width -pitch $vertical_pitch -offset $vertical_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $lower_cut_pitch
add_pdn_connect -grid core -layers {M7 M9} -cut_pitch $upper_cut_pitch

# sram pins
# The M7 straps cross every SRAM's M4 supply pins. M8 carries no straps, since a via stack from M7 to M9 would
# land on an M8 strap of its own net and double the cuts there.
define_pdn_grid -macro -name sram -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $lower_cut_pitch

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/grid_$net.rpt
}
write_db $results/grid.odb
