# scan chains in clock-leaf order
# The chains are stitched by location before the tree exists, so neighbours often sit on different leaves or
# gated branches, and their shift paths then need hold buffers. Once the tree is built each chain keeps its
# flops, ends and lockup latch, and its other flops are put in order of the leaf net that clocks them.

proc scan_input_pin {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm D]
}

proc scan_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# the next element of a chain on a net, through any buffers that repair put in the way
proc scan_next {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $inst
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set found [scan_next [scan_output_net $inst]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  while {[set inst [scan_next $net]] ne ""} {
    lappend members $inst
    set net [scan_output_net $inst]
  }
  return $members
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {members} {
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# a reset synchronizer's first stage, whose output may feed its second stage alone
proc synchronizer_first {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the net one level up the tree from a leaf
proc parent_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          return [[$pin getNet] getName]
        }
      }
    }
  }
  return [$net getName]
}

# order table for scripts/scan_order.py
# Ends, the lockup latch and its neighbours keep their places, and a synchronizer's second stage stays
# behind its first.
proc write_order_table {file chains} {
  set dbu [[ord::get_db_block] getDefUnits]
  set table [open $file w]
  set chain 0
  foreach members $chains {
    set fixed [list 0 [expr {[llength $members] - 1}]]
    set index 0
    foreach inst $members {
      if {[string match scan_lockup_* [$inst getName]]} {
        lappend fixed [expr {$index - 1}] $index [expr {$index + 1}]
      }
      incr index
    }
    set glued 0
    set index 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set leaf [leaf_of $inst]
      set parent [parent_of $inst]
      set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_min_rise]
      puts $table [join [list $chain [expr {$index in $fixed}] $glued [$inst getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $leaf $parent $arrival] \t]
      set glued [expr {![string match scan_lockup_* [$inst getName]] && [synchronizer_first $inst]}]
      incr index
    }
    incr chain
  }
  close $table
}

proc scan_length {members} {
  set length 0
  set dbu [[ord::get_db_block] getDefUnits]
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [[lindex $members $index] getLocation] x1 y1
    lassign [[lindex $members [expr {$index - 1}]] getLocation] x0 y0
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  return $length
}

# rewiring
# Buffers that only drove scan inputs are left without loads and go.
proc restitch_chain {old new} {
  set block [ord::get_db_block]
  set previous [lindex $old 0]
  set moved 0
  for {set index 1} {$index < [llength $new]} {incr index} {
    set inst [lindex $new $index]
    if {$inst eq [lindex $old $index] && [lindex $new [expr {$index - 1}]] eq [lindex $old [expr {$index - 1}]]} continue
    set pin [scan_input_pin $inst]
    set net [$pin getNet]
    $pin disconnect
    $pin connect [scan_output_net [lindex $new [expr {$index - 1}]]]
    incr moved
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUFx* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
  return $moved
}

set old_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend old_chains [scan_chain $chain]
}
write_order_table $results/scan_order.tsv $old_chains
exec python3 $::env(FLOW_DIR)/../scripts/scan_order.py $results/scan_order.tsv $results/scan_order_new.tsv
set order_file [open $results/scan_order_new.tsv]
while {[gets $order_file line] >= 0} {
  lassign [split $line \t] chain name
  lappend new_order($chain) [[ord::get_db_block] findInst $name]
}
close $order_file
set new_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend new_chains $new_order($chain)
}

set scan_report [open $results/scan_order.rpt w]
set leaf_changes_before 0
set leaf_changes_after 0
set length_before 0
set length_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set old [lindex $old_chains $chain]
  set new [lindex $new_chains $chain]
  if {[llength $new] != [llength $old] || [llength [lsort -unique $new]] != [llength $old]} {
    error "chain $chain: the new order has [llength $new] elements, not [llength $old]"
  }
  set before [leaf_changes $old]
  set after [leaf_changes $new]
  set length_before [expr {$length_before + [scan_length $old]}]
  set length_after [expr {$length_after + [scan_length $new]}]
  set moved [restitch_chain $old $new]
  set check [scan_chain $chain]
  if {$check ne $new} {
    error "chain $chain: the rewired chain does not follow the new order"
  }
  incr leaf_changes_before $before
  incr leaf_changes_after $after
  puts $scan_report [format "chain %d: %d elements, leaf changes %d before, %d after, %d scan inputs moved" \
    $chain [llength $new] $before $after $moved]
}
puts $scan_report "leaf changes: $leaf_changes_before before, $leaf_changes_after after"
puts $scan_report [format "scan wire (distance between neighbours): %.0f um before, %.0f um after" $length_before $length_after]
close $scan_report
