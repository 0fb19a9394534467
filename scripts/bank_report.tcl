source [file join [file dirname [info script]] timing_setup.tcl]

proc cells_like {pattern} {
  return [get_cells -quiet -regexp $pattern]
}

proc pins_named {cells pattern} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cells] {
    set name [get_full_name $pin]
    if {[string match $pattern [string range $name [expr {[string last / $name] + 1}] end]]} {
      lappend found $pin
    }
  }
  return $found
}

proc slack_of {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc endpoints_reached {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
               -group_path_count 1000000 -endpoint_path_count 1]
  set ends {}
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

# The wire of a path is the routed length of each of its nets, or before routing the Manhattan distance
# from each driver to the next pin. A net counts with all of its branches.
proc path_wire {path} {
  global block
  set dbu [$block getDefUnits]
  set total 0.0
  set previous ""
  foreach point [get_property $path points] {
    set term [sta::sta_to_db_pin [get_property $point pin]]
    if {$previous ne "" && [$term getNet] ne "NULL" && [$term getNet] eq [$previous getNet]} {
      set wire [[$term getNet] getWire]
      if {$wire ne "NULL"} {
        set total [expr {$total + double([$wire getLength]) / $dbu}]
      } else {
        lassign [$previous getAvgXY] ok x0 y0
        lassign [$term getAvgXY] ok x1 y1
        set total [expr {$total + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      }
    }
    set previous $term
  }
  return $total
}

proc worst_path {from to} {
  return [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1] 0]
}

# Each bit of a bus runs from its register along its worst path to the macro or the shifter on one side, and
# along the worst path from the far side into its register on the other.
proc bus_wire {registers near far direction} {
  set lengths {}
  foreach cell $registers {
    if {$direction eq "read"} {
      set first [worst_path $near [pins_named $cell D]]
      set second [worst_path $cell $far]
    } else {
      set first [worst_path $far [pins_named $cell D]]
      set second [worst_path $cell $near]
    }
    if {$first ne "" && $second ne ""} {
      lappend lengths [expr {[path_wire $first] + [path_wire $second]}]
    }
  }
  return $lengths
}

# A register holds its value where a clock gate drives its clock, through clock buffers only, or where its
# output has a path back to its own input.
proc can_hold {cell} {
  set term [[sta::sta_to_db_inst $cell] findITerm CLK]
  while {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set driver NULL
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set term [[$driver getInst] findITerm A]
  }
  set paths [find_timing_paths -from $cell -to [pins_named $cell D] -path_delay max -scenes slow -group_path_count 1]
  return [expr {[llength $paths] > 0}]
}

proc centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] ok term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

proc cell_centre {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc macro_distance {macro pattern centre} {
  global block
  set terms {}
  foreach pin [pins_named $macro $pattern] {
    lappend terms [sta::sta_to_db_pin $pin]
  }
  if {[llength $terms] == 0} {
    return [list 0 none]
  }
  lassign [centre $terms] pin_x pin_y
  lassign $centre x y
  return [list [llength $terms] [format %.1f [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double([$block getDefUnits])}]]]
}

# stages common to all banks
set lane_inputs [cells_like {u_ldpc_decoder\.u_lane\[\d+\]\.u_core\.lane_input_q.*}]
set lane_input_pins [pins_named $lane_inputs D]
if {[llength $lane_input_pins] == 0} {
  error "no lane input registers found"
}
set lane_outputs [cells_like {u_ldpc_decoder\.u_lane\[\d+\]\.u_core\.lane_output_q.*}]
set inverse [cells_like {u_ldpc_decoder\.inverse_q.*}]
set inverse_pins [pins_named $inverse D]
if {[llength $inverse] == 0} {
  error "no inverse shifter registers found"
}
set lane_centre [cell_centre $lane_inputs]
set inverse_centre [cell_centre $inverse]

set report [open $::env(BANK_TSV) w]
puts $report "# written by scripts/bank_report.tcl from [file tail $::env(TIMING_DEF)] and [file tail $::env(SDC_FILE)]"
puts $report "# parasitics $parasitics, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}],\
  wires [expr {$routed ? "routed" : "placed Manhattan"}]"
puts $report [join {bank path hop from_count to_count reached setup_slow setup_fast hold_slow hold_fast wire_um} \t]
foreach bank {0 1 2 3 4 5 6 7} {
  set prefix "u_ldpc_decoder\\.u_bank\\\[$bank\\\]\\."
  set address [cells_like "${prefix}bank_address_q.*"]
  set read_data [cells_like "${prefix}bank_read_data_q.*"]
  set write_data [cells_like "${prefix}bank_write_data_q.*"]
  set macro [cells_like "${prefix}u_memory\\.u_macro"]
  set address_pins [pins_named $macro {addr_in*}]
  set write_pins [pins_named $macro {wd_in*}]
  set read_pins [pins_named $read_data D]
  set write_data_pins [pins_named $write_data D]

  set hops [list \
    read address $address $address_pins \
    read memory $macro $read_pins \
    read shift $read_data $lane_input_pins \
    write inverse_fine $lane_outputs $inverse_pins \
    write inverse_coarse $inverse $write_data_pins \
    write memory $write_data $write_pins]
  foreach {path hop from to} $hops {
    set row [list $bank $path $hop [llength $from] [llength $to]]
    if {[llength $from] == 0 || [llength $to] == 0} {
      lappend row 0 none none none none none
    } else {
      lappend row [endpoints_reached $from $to]
      foreach delay {max min} {
        foreach corner {slow fast} {
          lappend row [slack_of $from $to $delay $corner]
        }
      }
      lappend row -
    }
    puts $report [join $row \t]
  }

  # the read and write registers must be able to hold a column for a cycle
  foreach {path cells} [list read $read_data write $write_data] {
    set holding 0
    foreach cell $cells {
      incr holding [can_hold $cell]
    }
    puts $report [join [list $bank $path holding [llength $cells] [llength $cells] $holding - - - - -] \t]
  }

  # routed bus to the shifter, per bit
  foreach {path registers near far} [list read $read_data $macro $lane_input_pins write $write_data $write_pins $inverse] {
    set lengths [bus_wire $registers $near $far $path]
    set longest none
    set mean none
    if {[llength $lengths] > 0} {
      set longest [format %.1f [tcl::mathfunc::max {*}$lengths]]
      set mean [format %.1f [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
    }
    foreach {hop value} [list bus_longest $longest bus_mean $mean] {
      puts $report [join [list $bank $path $hop [llength $registers] [llength $registers] [llength $lengths] - - - - $value] \t]
    }
  }

  # distance from the macro's pins to the shifter registers it talks to
  foreach {path pattern centre count} [list read {rd_out*} $lane_centre [llength $lane_inputs] \
                                            write {wd_in*} $inverse_centre [llength $inverse]] {
    lassign [macro_distance $macro $pattern $centre] pins distance
    puts $report [join [list $bank $path distance $pins $count - - - - - $distance] \t]
  }
}
close $report
