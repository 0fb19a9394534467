source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
set started [clock seconds]
read_db $results/placed.odb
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

# bottom pins clear of the grid
# Where an M9 strap crosses the bottom rail, the via stack down to M2 leaves an M5 pad at the die edge, which
# shorts any bottom pin that lies under the strap. Such pins move to the nearest free track beside the strap.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_layer [[ord::get_db_tech] findLayer $pin_vertical_layer]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die_bottom [[$block getDieArea] yMin]
set straps {}
for {set x $vertical_offset} {$x < [[$block getDieArea] xMax] / double($dbu)} {set x [expr {$x + $vertical_pitch}]} {
  lappend straps [expr {round(($x - $vertical_width / 2) * $dbu) - 2 * $pitch}] \
    [expr {round(($x + $vertical_width / 2) * $dbu) + 2 * $pitch}]
}
set taken {}
set crossing {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer || [$box yMin] != $die_bottom} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend taken $center
      foreach {left right} $straps {
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend crossing [list [$port getName] $center [$box getDX] [$box getDY]]
        }
      }
    }
  }
}
foreach entry $crossing {
  lassign $entry name center width length
  set best ""
  set index [lsearch -sorted -integer -bisect $tracks $center]
  for {set step 0} {$best eq "" && $step < 1000} {incr step} {
    foreach track [list [lindex $tracks [expr {$index - $step}]] [lindex $tracks [expr {$index + 1 + $step}]]] {
      if {$track eq "" || $best ne ""} continue
      set free 1
      foreach {left right} $straps {
        if {$track + $width / 2 > $left && $track - $width / 2 < $right} {
          set free 0
        }
      }
      foreach other $taken {
        if {abs($other - $track) < 2 * $pitch} {
          set free 0
        }
      }
      if {$free} {
        set best $track
      }
    }
  }
  set taken [lreplace $taken [lsearch $taken $center] [lsearch $taken $center]]
  lappend taken $best
  place_pin -pin_name $name -layer $pin_vertical_layer -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]] \
    -location [list [expr {double($best) / $dbu}] [expr {double($die_bottom + $length / 2) / $dbu}]]
}
note_summary pins "[llength $crossing] bottom pins moved off the strap columns"

# port buffers
# Every port that switches must meet a buffer of its own, not the logic. Ports whose net reaches any other cell
# get one at the pin. The clock ports get their trees, and scan_en already drives a buffer tree.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk axi_clk}} continue
  set direct 0
  foreach term [$net getITerms] {
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  # the port keeps a net of its own name, so that a netlist written from the layout has no second driver on it
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set port_net_name [$net getName]
  $net rename port_buffer_net_$buffered
  set outer [odb::dbNet_create $block $port_net_name]
  $port connect $outer
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin] - [$port_buffer getWidth], 0)}] [expr {max([$box yMin] - [$port_buffer getHeight], 0)}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
# Repairs would take these buffers out again where a path is short, as on the reset inputs.
set_dont_touch [get_cells port_buffer_*]
global_connect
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

# repair at both corners
# The constraints hold scan_en at 0, so repairs would leave its buffer tree alone, but its slews must still meet
# the library's limit. Its case analysis is lifted while the limits are repaired, and slews and loads keep a
# tenth of their limits in hand for the routed wires.
unset_case_analysis [get_ports scan_en]
set limit_margin 10
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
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
note_summary cts "cells [cell_count], runtime [expr {[clock seconds] - $started}] s"

write_db $results/cts.odb
