# Every port that switches must meet a buffer of its own, not the logic, and gets one at the pin. The clock ports
# get their trees, and inputs that the RTL leaves unread have no cell to buffer.
proc buffer_ports_kept {skipped} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index [llength [get_cells -quiet port_buffer_*]]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    if {[lsearch -exact [lmap pattern $skipped {string match $pattern $name}] 1] >= 0} continue
    # a port that already meets a buffer of synthesis or repair gets one of its own all the same
    set terms [$net getITerms]
    if {[llength $terms] == 0} continue
    if {[llength $terms] == 1 && [string match port_buffer_* [[[lindex $terms 0] getInst] getName]]} continue

    # the port keeps a net of its own name, so that a netlist written from the layout has no second driver on it
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
    set port_net_name [$net getName]
    $net rename port_buffer_net_$index
    set outer [odb::dbNet_create $block $port_net_name]
    $port connect $outer
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {max([$box xMin] - [$port_buffer getWidth], 0)}] [expr {max([$box yMin] - [$port_buffer getHeight], 0)}]
    $buffer setPlacementStatus PLACED
    incr index
    incr buffered
  }

  # repairs would take these buffers out again where a path is short, as on the reset inputs
  set_dont_touch [get_cells -quiet port_buffer_*]
  keep_port_nets
  global_connect
  return $buffered
}

# The net between a port and its buffer is kept from every repair, so that hold delay goes behind the buffer. A
# hold repair once put delay cells on six sample inputs ahead of their buffers.
proc keep_port_nets {} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match port_buffer_* [[[lindex $terms 0] getInst] getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}
