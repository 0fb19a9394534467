source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set views $results/views
file mkdir $views

# parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# timing model
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# netlist, constraints and abstract once, from the typical session
if {$corner eq "typical"} {
  write_verilog -remove_cells [list $tap_master FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL] $views/$design.v
  write_sdc $views/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
