source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/notch.tcl
set started [clock seconds]
read_db $results/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/droute.tcl]} {
  source $::env(FLOW_HOOKS)/droute.tcl
}
set reports $results/reports
file mkdir $reports

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
# While the router runs, the die is its bounding box and the notch a blockage that asks no spacing in a band
# around each port end, and the outline is put back afterwards. With the polygon die the router would mark every
# port that ends on the notch's edge as a short to it.
set notch [block_notch]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt {*}$route_options
restore_notch $notch
set markers [marker_count $reports/route_drc.rpt]
note_summary droute "router markers $markers, route [expr {[clock seconds] - $started}] s"

# antennas
set antennas [check_antennas -report_file $reports/antenna.rpt]
note_summary droute "antenna violations $antennas"

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/route_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
set_case_analysis 0 [get_ports scan_en]
timing_summary droute
note_summary droute "cells [cell_count], runtime [expr {[clock seconds] - $started}] s"
