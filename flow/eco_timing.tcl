source $::env(FLOW_DIR)/settings.tcl
set corners [list $::env(TIMING_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/port_budgets.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing.tcl]} {
  source $::env(FLOW_HOOKS)/timing.tcl
}

# One corner a session, and the parasitics ahead of the constraints, as sign-off times. The port budgets refer
# to the register whose clock arrival lies nearest the mean, and that register is chosen when the constraints
# are read: with both corners loaded it was another one, and the sample inputs' hold read 12.9 ps at the fast
# corner where sign-off read 11.0 (run 10). The second read brings the port loads into the reduced models.
read_spef $results/final.spef
read_sdc $::env(SDC_FILE)
read_spef $results/final.spef
set reports $results/reports
set corner [lindex $corners 0]

# final timing of the ECO stage
timing_summary eco
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/final_setup.rpt
} else {
  report_checks -path_delay min -group_path_count 5 > $reports/final_hold.rpt
}

write_port_slacks $reports/final_ports_$corner.tsv $corners

# shift paths too
unset_case_analysis [get_ports scan_en]
timing_summary scan

# slew and capacitance limits on the extraction
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
set_case_analysis 0 [get_ports scan_en]
set limit_misses [regexp -all {\(VIOLATED\)} $limits]
note_summary eco "$corner corner, slew and capacitance violations on the extraction: $limit_misses"
if {$limit_misses > 0} {
  puts $limits
  error "$limit_misses slew or capacitance violations on the final extraction at the $corner corner"
}
