source $::env(FLOW_DIR)/settings.tcl
set corner $::env(MODEL_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_verilog $::env(MODEL_NETLIST)
link_design $design
read_spef -corner $corner $::env(MODEL_SPEF)

# constraints of the views
# The port delays are set afresh below. The set_max_delay bound on the resets ignores the clock latency, which a
# timing model cannot hold, so the model gives those ports their register check against the clock instead. The
# bound is dropped here too, so both sides time the same check.
set file [open $::env(MODEL_SDC)]
set lines [split [read $file] \n]
close $file
set sdc [file rootname $::env(MODEL_TSV)].sdc
set file [open $sdc w]
set dropped 0
set derates {early 1.0 late 1.0}
foreach line $lines {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_max_delay)\s} $line]} {
    incr dropped
  } else {
    puts $file $line
  }
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side factor]} {
    dict set derates $side $factor
  }
}
close $file
if {$dropped == 0} {
  error "$::env(MODEL_SDC) sets no port delay"
}
set ::clock_tree_built 1
read_sdc $sdc

# The requirements at the ports leave the clock uncertainty to the integrator's constraints, as the model does.
set_clock_uncertainty 0 [all_clocks]

# boundary conditions
set slew $::env(MODEL_SLEW)
set load $::env(MODEL_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set data_inputs [all_inputs -no_clocks]
set out [open $::env(MODEL_TSV).part w]
puts $out "condition\tinput_slew\t$slew"
puts $out "condition\toutput_load\t$load"
# A top times the model's delay arcs under its own cell derates, so the check applies the global ones of these
# constraints to them. The model's setup and hold figures hold the derates already.
puts $out "condition\tcell_derate_early\t[dict get $derates early]"
puts $out "condition\tcell_derate_late\t[dict get $derates late]"
foreach port [all_inputs] {
  set kind [expr {$port in $data_inputs ? "input" : "clock"}]
  puts $out "port\t[get_full_name $port]\t$kind"
}
foreach port [all_outputs] {
  puts $out "port\t[get_full_name $port]\toutput"
}

# worst path of a query
proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args] {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# requirements and clock-to-output, one clock at a time
# Each port gets a delay of 0 from the clock's edge at its source pin, so setup is the period less the slack,
# hold the negative slack, and clock-to-output the arrival at the output.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $data_inputs {
    foreach edge {rise fall} {
      set end [worst_end -${edge}_from $port -to $clock -path_delay max]
      if {$end ne {}} {
        puts $out "arc\t[get_full_name $port]\t$name\tsetup\t$edge\t[expr {$period - [get_property $end slack]}]"
      }
      set end [worst_end -${edge}_from $port -to $clock -path_delay min]
      if {$end ne {}} {
        puts $out "arc\t[get_full_name $port]\t$name\thold\t$edge\t[expr {-[get_property $end slack]}]"
      }
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set end [worst_end -from $clock -${edge}_to $port -path_delay max]
      if {$end ne {}} {
        puts $out "arc\t[get_full_name $port]\t$name\toutput_max\t$edge\t[get_property $end arrival]"
      }
      set end [worst_end -from $clock -${edge}_to $port -path_delay min]
      if {$end ne {}} {
        puts $out "arc\t[get_full_name $port]\t$name\toutput_min\t$edge\t[get_property $end arrival]"
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}
close $out
file rename -force $::env(MODEL_TSV).part $::env(MODEL_TSV)
