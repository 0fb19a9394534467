source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/hold.tcl
set started [clock seconds]
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/groute.tcl]} {
  source $::env(FLOW_HOOKS)/groute.tcl
}
set reports $results/reports
file mkdir $reports

# global route
# A quarter of each layer's tracks is held back for the detailed router, which needs them for pin access.
set_global_routing_layer_adjustment $signal_layers 0.25
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
note_summary groute "congested regions [congested_regions $reports/congestion.rpt], route [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/groute_setup_before.rpt
timing_summary global

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set limit_margin 10
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/groute_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
set_case_analysis 0 [get_ports scan_en]
timing_summary groute
note_summary groute "cells [cell_count], congested regions [congested_regions $reports/congestion_repaired.rpt], runtime [expr {[clock seconds] - $started}] s"

write_db $results/groute.odb
