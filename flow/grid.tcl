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
add_pdn_stripe -grid core -layer M9 -width $vertical_width -pitch $vertical_pitch -offset $vertical_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $lower_cut_pitch

# sram pins
# M8 runs over the SRAMs alone: over the rows it would cover rails of the other net, which then could never
# reach M9 (PDN-0179). The rank table is too short for a pair of straps.
define_pdn_grid -macro -name sram -cells [join [lrange $macro_masters 0 2] |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $horizontal_width -pitch $horizontal_pitch -offset $horizontal_offset
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $lower_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $upper_cut_pitch
define_pdn_grid -macro -name table -cells [lindex $macro_masters 3] -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M9} -cut_pitch $lower_cut_pitch

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/grid_$net.rpt
}
write_db $results/grid.odb
