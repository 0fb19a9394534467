source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $results/stitched.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
file mkdir $reports

# constraints and supplies
check_setup -verbose > $reports/check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# timing by clock
set summary [open $reports/timing_summary.rpt w]
foreach clock {clk axi_clk} {
  with_output_to_variable ends {
    report_checks -path_delay max -path_group $clock -group_path_count 1000000 -format end
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $ends \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts $summary [format "%-8s setup WNS %8.1f ps  TNS %12.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

# cells and threshold mix
set block [ord::get_db_block]
set counts {cells 0 slvt 0 flops 0 macros 0}
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getName] eq $tap_master} continue
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
}
set report [open $reports/cells.rpt w]
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report

# congestion
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set regions 0
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr regions
    }
  }
  close $congestion
}
set summary [open $reports/timing_summary.rpt a]
puts $summary "global route: $regions congested regions"
close $summary
