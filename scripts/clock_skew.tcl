source [file join [file dirname [info script]] timing_setup.tcl]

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
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      dict set latency $corner $clock [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
  }
}

# each tree
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    set values [dict values [dict get $latency $corner $clock]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [join [list tree $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] \
                          [tcl::mathfunc::max {*}$values] [format %.3f $mean] -] \t]
  }
}

# registers on paths between the trees, with the capture latency less the launch latency
foreach corner {slow fast} {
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
close $report
