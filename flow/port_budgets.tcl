# port groups of the constraints, in the order of the interface
set port_groups {
  sample_in      in   {smp_valid smp_data[*] smp_last}
  sample_ready   out  {smp_ready}
  decoded_ready  in   {dec_ready}
  decoded_out    out  {dec_valid dec_data[*] dec_last dec_fail}
  axi_in         in   {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}
  axi_out        out  {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                       s_axi_rdata[*] s_axi_rresp[*] irq}
  scan_in        in   {scan_in[*]}
  scan_out       out  {scan_out[*]}
  reset          in   {rst_n axi_rst_n}
}

# worst slack of the paths from or to a port group, in ps; "-" where no path is timed
proc port_group_slack {ports direction side corner} {
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner $through [get_ports $ports] -group_path_count 1 -format end
  }
  if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return -
}

# one line a group, corner and side, scan_en free so that the scan ports count too
proc write_port_slacks {file corners} {
  set out [open $file w]
  puts $out "group\tcorner\tsetup_ps\thold_ps"
  unset_case_analysis [get_ports scan_en]
  foreach {group direction ports} $::port_groups {
    foreach corner $corners {
      puts $out [join [list $group $corner [port_group_slack $ports $direction max $corner] \
        [port_group_slack $ports $direction min $corner]] \t]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  close $out
}

# Port budgets with several corners loaded
# The constraints refer each budget to the register nearest the mean clock arrival, and with both corners loaded
# that is the register nearest both means, whose arrival lay 18 ps from the slow mean on run 12. A session of one
# corner, as sign-off times, takes the register nearest that corner's mean. With budgets_per_corner, the repair session
# refers every -max budget to the register that a slow session takes, and every -min budget to the one that a fast
# session takes, so that setup at the slow corner and hold at the fast corner read as they do there.
proc nearest_register {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    error "no $clock register arrival at the $corner corner"
  }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

proc budgets_per_corner {late_corner early_corner} {
  set ::budget_corners [list $late_corner $early_corner]
  array unset ::budget_reference
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::budget_$command
    proc ::$command {args} [format {split_budget %s $args} $command]
  }
}

proc split_budget {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [::budget_$command {*}$arguments]
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {![info exists ::budget_reference($clock)]} {
    lassign $::budget_corners late early
    set ::budget_reference($clock) [list [nearest_register $clock $late] [nearest_register $clock $early]]
    puts "budgets of $clock: -max from [get_full_name [lindex $::budget_reference($clock) 0]] ($late),\
      -min from [get_full_name [lindex $::budget_reference($clock) 1]] ($early)"
  }
  lassign $::budget_reference($clock) late_pin early_pin
  set arguments [lreplace $arguments $at [expr {$at + 1}]]
  set sides [lsearch -all -inline -regexp $arguments {^-(max|min)$}]
  set arguments [lsearch -all -inline -not -regexp $arguments {^-(max|min|add_delay)$}]

  # The timer applies a -min budget to late paths too, and a -max one to early paths. That is harmless where the
  # -max budget is the larger by more than the two registers' spread, but a budget of one value for both sides
  # (the resets, whose hold is false) keeps the slow corner's register alone.
  if {![llength $sides]} {
    return [::budget_$command -reference_pin $late_pin {*}$arguments]
  }
  # -add_delay keeps the -max budget of another reference pin beside the -min one
  foreach side $sides {
    set pin [expr {$side eq "-max" ? $late_pin : $early_pin}]
    ::budget_$command -reference_pin $pin $side -add_delay {*}$arguments
  }
}
