source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/hold.tcl
set started [clock seconds]
read_db $results/spares.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
  source $::env(FLOW_HOOKS)/cts.tcl
}
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# port buffers
# scan ports joined the logic at stitching, after the placement stage buffered the others
source $::env(FLOW_DIR)/port_buffers.tcl
set buffered [buffer_ports_kept {clk axi_clk}]
detailed_placement
note_summary pins "$buffered ports given a buffer of their own"

# clock trees
# The SRAM clock pins stay on the gated nets of their wrappers, so the tree builder balances each macro with the
# registers through its clock gate and drives the gated net itself.
clock_tree_synthesis {*}$tree_options

# axi tree balanced to the core tree
# The AXI tree has a hundredth of the sinks and comes out far earlier than the core tree. A chain of buffers at
# its port delays it to the core tree's mean arrival, so paths between the domains need no hold buffers.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set axi_net [get_nets -of_objects [get_ports axi_clk]]
set axi_pin [lindex [[[ord::get_db_block] findBTerm axi_clk] getBPins] 0]
set pin_box [lindex [$axi_pin getBoxes] 0]
set chain_location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 2.0}]]
set chain_cell BUFx4_ASAP7_75t_L
set axi_start [mean_clock_arrival axi_clk slow]
set axi_arrival $axi_start
set chain_step 15.0
set chain_length 0
while {$core_arrival - $axi_arrival > $chain_step / 2 && $chain_length < 40} {
  insert_buffer -buffer_cell $chain_cell -net $axi_net -location $chain_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr chain_length
  estimate_parasitics -placement
  set axi_arrival [mean_clock_arrival axi_clk slow]
  set chain_step [expr {($axi_arrival - $axi_start) / $chain_length}]
}
note_summary tree [format "axi chain %d cells, mean arrival clk %.1f axi_clk %.1f ps (slow)" \
  $chain_length $core_arrival $axi_arrival]
detailed_placement

# constraints against the built tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/tree_latency.rpt
report_clock_skew -digits 1 > $reports/tree_skew.rpt
timing_summary tree
set offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend offsets [expr {[clock_arrival [get_pins [$inst getName]/clk] slow] - $core_arrival}]
  }
}
note_summary tree [format "SRAM clock pins %.1f to %.1f ps from the register mean (slow)" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
note_summary tree "cells [cell_count], tree [expr {[clock seconds] - $started}] s"

# spare flops on the tree
set spare_arrivals [lmap pin [get_pins spare_g*_flop_*/CLK] {clock_arrival $pin slow}]
note_summary tree [format "spare flops %d, clock arrival %.1f to %.1f ps (slow)" [llength $spare_arrivals] \
  [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]

write_db $results/tree.odb

# scan order by leaf
source $::env(FLOW_DIR)/scan_order.tcl
note_summary tree "scan order: leaf changes $leaf_changes_before before, $leaf_changes_after after"

# repair at both corners
# The constraints hold scan_en at 0, so repairs would leave its buffer tree alone, but its slews must still meet
# the library's limit. Its case analysis is lifted while the limits are repaired, and slews and loads keep a
# tenth of their limits in hand for the routed wires.
unset_case_analysis [get_ports scan_en]
set limit_margin 10
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold 10
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.rpt
timing_summary cts
lassign [buffer_tree [get_nets -of_objects [get_ports scan_en]]] buffers fanout
note_summary cts "scan_en tree $buffers buffers, largest fanout $fanout"
note_summary cts "cells [cell_count], area [format %.1f [cell_area]] um2, runtime [expr {[clock seconds] - $started}] s"
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
note_summary cts "spare cells [llength $spares], of them [llength [lsearch -all -glob $spares spare_g*_flop_*]] flops"

write_db $results/cts.odb
