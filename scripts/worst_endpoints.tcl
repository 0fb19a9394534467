source $::env(FLOW_DIR)/settings.tcl
set corner $::env(ENDPOINT_CORNER)
set out $::env(ENDPOINT_OUT)

# libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Sign-off times with its own copies of the sequential libraries, whose clock gate arcs carry no condition.
# The copies are read where LIBERTY_COPIES points to them, so that the slacks agree with its reports.
set copies 0
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    if {$::env(LIBERTY_COPIES) ne "" && [file exists $::env(LIBERTY_COPIES)$library]} {
      set library $::env(LIBERTY_COPIES)$library
      incr copies
    }
    read_liberty $library
  }
}
if {$::env(LIBERTY_COPIES) ne "" && $copies == 0} {
  error "no library copies under $::env(LIBERTY_COPIES)"
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# routed netlist and parasitics
read_verilog $::env(ENDPOINT_NETLIST)
link_design $design
read_spef $::env(ENDPOINT_SPEF)

# constraints
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing.tcl]} {
  source $::env(FLOW_HOOKS)/timing.tcl
}

# The constraints ask for clock arrivals, after which the timer keeps each net's reduced model. Reading the
# parasitics again brings the port loads into those models, as sign-off does.
read_spef $::env(ENDPOINT_SPEF)

proc is_macro {cell} {
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  return [string match BLOCK* [$master getType]]
}

# clock latency at the capturing pin, without the period
proc capture_latency {path} {
  if {[$path target_clk] eq "NULL"} {
    return -
  }
  return [format %.4f [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e12}]]
}

# The launching edge is the last clock arrival ahead of the start's output, which is the falling one for the
# lockup latches. A port gives its own arrival and no latency.
proc launch {path delay} {
  set start [get_property $path startpoint]
  set output [get_property [lindex [get_property $path points] 0] arrival]
  if {[get_property $start is_port]} {
    return [list $output -]
  }
  set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter is_clock] 0]
  set launch ""
  foreach edge {rise fall} {
    set arrival [get_property $clock_pin arrival_${delay}_$edge]
    if {[string is double -strict $arrival] && $arrival <= $output && ($launch eq "" || $arrival > $launch)} {
      set launch $arrival
      set latency [expr {$arrival - [[$path source_clk] time $edge] * 1e12}]
    }
  }
  if {$launch eq ""} {
    error "no clock arrival at [get_full_name $clock_pin] ahead of [get_full_name $start]"
  }
  return [list [format %.4f $launch] [format %.4f $latency]]
}

# ten worst endpoints of each path group
set table [open $out.paths.tsv w]
puts $table "# written by scripts/worst_endpoints.tcl from [file tail $::env(ENDPOINT_NETLIST)],\
  [file tail $::env(ENDPOINT_SPEF)] and [file tail $::env(SDC_FILE)] at $corner"
foreach {delay check} {max setup min hold} {
  puts $table [join [list worst $check [format %.4f [worst_slack -$delay]]] \t]
  set rank 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    puts $table [join [list path $check $rank [$path path_group_name] [format %.4f [get_property $path slack]] \
      {*}[launch $path $delay] [capture_latency $path] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]] \t]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set master port
        set macro 0
      } else {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set macro [is_macro $cell]
      }
      puts $table [join [list point $check $rank [get_full_name $pin] $master [get_property $pin direction] \
        [format %.4f [get_property $point arrival]] $macro] \t]
    }
  }
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out.$check.rpt
}
close $table
