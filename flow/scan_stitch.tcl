source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $results/global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a pin, through buffers and clock gates
proc clock_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flop that a net feeds on its D pin, directly or through buffers and inverters
proc flop_behind {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [llength [$inst getITerms]] > 4} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [flop_behind [$out getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# synchronizer pairs
set follows {}
foreach port {rst_n axi_rst_n} {
  set first [flop_behind [[$block findBTerm $port] getNet]]
  if {$first eq ""} {
    error "no synchronizer behind $port"
  }
  set second [flop_behind [[$first findITerm QN] getNet]]
  if {$second eq ""} {
    error "no second stage behind [$first getName]"
  }
  dict set follows [$first getName] [$second getName]
}
set seconds [dict values $follows]

# flops by domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $seconds} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni {clk axi_clk}} {
    error "[$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $domain $x $y]
}
set total [expr {[llength $flops] + [llength $seconds]}]

# chains by location
# The die is cut into one band a chain, each band with the same number of flops. A chain runs out along the
# lower half of its band and back along the upper half, so both of its ends lie at the left edge, and its
# axi_clk flops come last, behind one lockup latch.
set by_height [lsort -integer -index 3 $flops]
set per_chain [expr {double([llength $by_height]) / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set half [expr {[llength $band] / 2}]
  set out [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set order {}
  foreach domain {clk axi_clk} {
    foreach flop [concat $out $back] {
      if {[lindex $flop 1] eq $domain} {
        lappend order [lindex $flop 0]
        if {[dict exists $follows [lindex $flop 0]]} {
          lappend order [dict get $follows [lindex $flop 0]]
        }
      }
    }
  }
  lappend chains $order
}

# stitching
set lockup [$db findMaster $lockup_master]
set report [open $results/scan_chains.rpt w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  foreach name $order {
    set inst [$block findInst $name]
    set domain [clock_source [$inst findITerm CLK]]
    if {$previous ne "" && $domain ne [clock_source [$previous findITerm CLK]]} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${name}_qn]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  foreach term [$tied getITerms] {
    if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$term getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $port connect $net
  puts $report "chain $chain: [llength $order] flops, first [lindex $order 0], last [lindex $order end]"
}
puts $report "flops in chains: $total"
puts $report "lockup latches: $latches"
close $report
global_connect

# the scan inputs load every flop output, so slews are mended again before the cells are legalized
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results/stitched.odb
write_def $results/stitched.def
write_verilog -remove_cells $tap_master $results/stitched.v
