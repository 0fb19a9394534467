source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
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
proc congested_regions {file} {
  set regions 0
  if {[file exists $file]} {
    set congestion [open $file]
    while {[gets $congestion line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr regions
      }
    }
    close $congestion
  }
  return $regions
}
note_summary groute "congested regions [congested_regions $reports/congestion.rpt], route [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/groute_setup_before.rpt
timing_summary routed

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
timing_summary groute
note_summary groute "cells [cell_count], congested regions [congested_regions $reports/congestion_repaired.rpt], runtime [expr {[clock seconds] - $started}] s"

write_db $results/groute.odb
