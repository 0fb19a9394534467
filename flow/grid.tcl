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
# M7 straps sit between the M9 columns and take the rails' current up to the M8 mesh. A stack from M2 straight
# to M8 would leave M7 pads as wide as the M8 strap, over M7's width limit of 0.64 um.
add_pdn_stripe -grid core -layer M7 -width $under_width -pitch $vertical_pitch -offset $under_offset -extend_to_boundary
# The M8 straps are placed so that a VSS strap overlaps the bottom edge of the ranker's SRAM by 0.6 um and a VDD
# strap lies along its top edge, so that the SRAM's own M7 straps of both nets land on M8.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] eq $small_master} {
    set small_bottom [expr {[[$instance getBBox] yMin] / double($dbu)}]
  }
}
set horizontal_offset [expr {fmod($small_bottom + 0.6 - $horizontal_width / 2, $horizontal_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $horizontal_width -pitch $horizontal_pitch -offset $horizontal_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $vertical_width -pitch $vertical_pitch -offset $vertical_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $lower_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# sram pins
define_pdn_grid -macro -name sram -cells [join [lsearch -all -inline -not $macro_masters $small_master] |] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $lower_cut_pitch

# small sram
# The ranker's SRAM has only eight supply pins a net, and the IR analysis draws its current from the middle of
# them. M7 straps of its own, VSS and VDD alternating every 1.6 um from 0.8 um either side of its centre, keep
# that current off long runs of M4 and take it straight to the M8 straps.
set small_middle [expr {[[[ord::get_db] findMaster $small_master] getWidth] / 2.0 / $dbu}]
define_pdn_grid -macro -name small -cells $small_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid small -layer M7 -width $under_width -spacing [expr {1.6 - $under_width}] -pitch 3.2 \
  -offset [expr {fmod($small_middle - 0.8, 3.2)}]
add_pdn_connect -grid small -layers {M4 M7} -cut_pitch $lower_cut_pitch
add_pdn_connect -grid small -layers {M7 M8} -cut_pitch $upper_cut_pitch

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/grid_$net.rpt
}
write_db $results/grid.odb
