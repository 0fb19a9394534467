# worst and total slack of one clock's endpoints, in ps
proc slack_of {corner clock side} {
  with_output_to_variable ends {
    report_checks -path_delay $side -corner $corner -path_group $clock -group_path_count 1000000 -slack_max 0 \
      -format end
  }
  set worst ""
  set total 0.0
  foreach line [split $ends \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      set total [expr {$total + $slack}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    with_output_to_variable ends {
      report_checks -path_delay $side -corner $corner -path_group $clock -group_path_count 1 -format end
    }
    regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $ends -> worst
  }
  if {$worst eq ""} {
    error "no $side path of $clock at the $corner corner"
  }
  list $worst $total
}

# one line for each corner and clock, appended to the run summary
proc timing_summary {stage} {
  set summary [open $::results/summary.txt a]
  foreach corner $::corners {
    foreach clock {clk axi_clk} {
      lassign [slack_of $corner $clock max] setup_worst setup_total
      lassign [slack_of $corner $clock min] hold_worst hold_total
      set line [format "%-10s %-5s %-8s setup WNS %8.1f TNS %11.1f   hold WNS %7.1f TNS %10.1f" \
        $stage $corner $clock $setup_worst $setup_total $hold_worst $hold_total]
      puts $summary $line
      puts $line
    }
  }
  close $summary
}

proc note_summary {stage text} {
  set summary [open $::results/summary.txt a]
  puts $summary [format "%-10s %s" $stage $text]
  puts "$stage $text"
  close $summary
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# mean of the early and late arrival of a rising clock at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# buffers and inverters in the tree that drives a net, and the largest fanout in it
proc buffer_tree {net} {
  set buffers 0
  set fanout 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
        incr buffers
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  list $buffers $fanout
}

# markers in a report of the detailed router
proc marker_count {file} {
  set count 0
  if {[file exists $file]} {
    set markers [open $file]
    while {[gets $markers line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $markers
  }
  return $count
}

# regions over the adjusted capacity in a congestion report of the global router
proc congested_regions {file} {
  set regions 0
  if {[file exists $file]} {
    set congestion [open $file]
    while {[gets $congestion line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr regions
      }
    }
    close $congestion
  }
  return $regions
}

# ports other than the clocks whose net reaches a cell that is not a buffer
proc bare_ports {} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk axi_clk}} continue
    foreach term [$net getITerms] {
      if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
        lappend bare [$port getName]
        break
      }
    }
  }
  return $bare
}

# area of the standard cells, taps and fillers aside, in um2
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double($area) / $dbu / $dbu}
}
