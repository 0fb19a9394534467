source $::env(FLOW_DIR)/settings.tcl
set corners [list $::env(TIMING_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/port_budgets.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing.tcl]} {
  source $::env(FLOW_HOOKS)/timing.tcl
}

# port slacks of one corner, timed as the final timing times
read_spef $::env(TIMING_SPEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(TIMING_SPEF)
write_port_slacks $::env(PORTS_TSV) $corners
