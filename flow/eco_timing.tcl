source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing.tcl]} {
  source $::env(FLOW_HOOKS)/timing.tcl
}
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
set reports $results/reports

# final timing of the ECO stage
timing_summary eco
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/final_hold.rpt

# shift paths too
unset_case_analysis [get_ports scan_en]
timing_summary scan

# slew and capacitance limits on the extraction
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
set_case_analysis 0 [get_ports scan_en]
set limit_misses [regexp -all {\(VIOLATED\)} $limits]
note_summary eco "slew and capacitance violations on the extraction: $limit_misses"
if {$limit_misses > 0} {
  puts $limits
  error "$limit_misses slew or capacitance violations on the final extraction"
}
