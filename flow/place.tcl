source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $results/scan_swap.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/place.tcl]} {
  source $::env(FLOW_HOOKS)/place.tcl
}

# port buffers
source $::env(FLOW_DIR)/port_buffers.tcl
# The scan ports join the chains when they are stitched, and scan_en gets its buffer tree there.
buffer_ports_kept {clk axi_clk scan_en scan_in* scan_out*}

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal rows
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
write_db $results/global_place.odb
