source $::env(FLOW_DIR)/settings.tcl

# libraries at all three corners
# The shared timing set-up reads the slow and fast corners only, and a session takes no new corner once a library
# is read, so the corners are defined here through the flow's own list.
set corners {slow typical fast}
source $::env(FLOW_DIR)/corners.tcl

read_def $::env(TIMING_DEF)
set block [ord::get_db_block]

# parasitics
# A given SPEF serves every corner, since the platform has one set of extraction rules. A routed layout is read
# from the SPEF of flow/extract.tcl, and a placed one gets estimates from its placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  set parasitics "spef"
} elseif {$routed} {
  error "$::env(TIMING_DEF) is routed: give its extraction by flow/extract.tcl as TIMING_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# constraints
# The port budgets count from the mean clock arrival only when clock_tree_built is set before they are read.
set clock_tree_built 1
foreach port {clk axi_clk} {
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 64} {
    set clock_tree_built 0
  }
}
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(SKEW_TSV) w]
puts $report "# parasitics $parasitics, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $report [join {kind name corner count least most mean extra} \t]
puts $report [join [list period clk - - - - [get_property [get_clocks clk] period] -] \t]
if {!$clock_tree_built} {
  close $report
  exit
}

# latency of every rising-edge register, midway between its early and late arrival
# Macros are left out, since their clock pins end the tree at a different insertion delay.
set latency {}
foreach clock {clk axi_clk} {
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      dict set latency $corner $clock [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
  }
}

# insertion delay of each tree
foreach corner $corners {
  foreach clock {clk axi_clk} {
    set values [dict values [dict get $latency $corner $clock]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [join [list tree $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] \
                          [tcl::mathfunc::max {*}$values] [format %.3f $mean] -] \t]
  }
}

# registers on paths between the trees, with the capture latency less the launch latency
foreach corner $corners {
  foreach {launch capture} {clk axi_clk axi_clk clk} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                    -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set from [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      set to [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {![dict exists $latency $corner $launch $from] || ![dict exists $latency $corner $capture $to]} continue
      set skew [expr {[dict get $latency $corner $capture $to] - [dict get $latency $corner $launch $from]}]
      incr count
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $from $to]
      }
    }
    if {$worst eq ""} {
      puts $report [join [list crossing $launch>$capture $corner 0 - - - -] \t]
    } else {
      lassign $worst skew from to
      puts $report [join [list crossing $launch>$capture $corner $count - - [format %.3f $skew] "$from>$to"] \t]
    }
  }
}

# least setup and hold slack between the trees
# These bound the phase error that the two clock ports can take, since the constraints time the crossings with
# both clocks edge-aligned at the ports.
foreach corner $corners {
  foreach {launch capture} {clk axi_clk axi_clk clk} {
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                   -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [join [list $check $launch>$capture $corner 0 - - - -] \t]
        continue
      }
      set path [lindex $paths 0]
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      puts $report [join [list $check $launch>$capture $corner 1 [format %.3f [get_property $path slack]] - - \
                            "$from>$to"] \t]
    }
  }
}
close $report
