source $::env(FLOW_DIR)/settings.tcl
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/notch.tcl
set started [clock seconds]
set base $::env(PATCH_BASE_ODB)
set patch_file $::env(PATCH_FILE)
read_db $base
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/metal_change.tcl]} {
  source $::env(FLOW_HOOKS)/metal_change.tcl
}
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# patch lines
# Each line is checked against the database and against the lines before it, and nothing is changed until the
# whole patch has passed, so a refused patch leaves no half-made edit behind.
set errors {}
set edits {}
set spares {}
set new_nets {}
set pin_net [dict create]
set touched [dict create]

proc refuse {number text} {
  lappend ::errors [expr {$number eq "" ? "$::patch_file: $text" : "$::patch_file:$number: $text"}]
}

proc patch_pin {number token} {
  if {![regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
    refuse $number "$token is not INSTANCE/PIN"
    return NULL
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number "no instance $inst_name"
    return NULL
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    return NULL
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $number "$token is a supply pin"
    return NULL
  }
  return $iterm
}

# the net of a pin as the lines so far leave it
proc current_net {iterm} {
  if {[dict exists $::pin_net $iterm]} {
    return [dict get $::pin_net $iterm]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set counts {spare 1 new 1 disconnect 1 connect 2 reroute 1}
set file [open $patch_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} continue
  set arguments [lrange $words 1 end]
  set keyword [lindex $words 0]
  if {![dict exists $counts $keyword]} {
    refuse $number "unknown line '[string trim $line]', expected spare, new, disconnect, connect or reroute"
    continue
  }
  if {[llength $arguments] != [dict get $counts $keyword]} {
    refuse $number "$keyword takes [dict get $counts $keyword] name(s), found [llength $arguments]"
    continue
  }
  switch $keyword {
    spare {
      set name [lindex $arguments 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        refuse $number "no instance $name"
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          refuse $number "$name is no spare: [pin_name $iterm] drives [$net getName]"
        }
      }
      lappend spares [$inst getName]
    }
    new {
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        refuse $number "net $name exists already"
      } else {
        lappend new_nets $name
        dict set touched $name 1
        lappend edits [list new $name]
      }
    }
    disconnect {
      set iterm [patch_pin $number [lindex $arguments 0]]
      if {$iterm eq "NULL"} continue
      set net [current_net $iterm]
      if {$net eq ""} {
        refuse $number "[pin_name $iterm] is not connected"
        continue
      }
      dict set pin_net $iterm ""
      dict set touched $net 1
      lappend edits [list disconnect $iterm]
    }
    connect {
      lassign $arguments pin net
      set iterm [patch_pin $number $pin]
      if {$iterm eq "NULL"} continue
      set target [$block findNet $net]
      if {$target eq "NULL" && $net ni $new_nets} {
        refuse $number "no net $net"
        continue
      }
      if {$target ne "NULL"} {
        if {[$target isSpecial] || [$target getSigType] in {POWER GROUND}} {
          refuse $number "$net is a supply net"
          continue
        }
        set net [$target getName]
      }
      set old [current_net $iterm]
      if {$old ne ""} {
        refuse $number "[pin_name $iterm] is still on net $old: disconnect it first"
        continue
      }
      dict set pin_net $iterm $net
      dict set touched $net 1
      lappend edits [list connect $iterm $net]
    }
    reroute {
      set name [lindex $arguments 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        refuse $number "no net $name"
      } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        refuse $number "$name is a supply net"
      } else {
        dict set touched [$net getName] 1
      }
    }
  }
}
close $file
if {![dict size $touched] && ![llength $errors]} {
  refuse "" "no change"
}

# every changed net keeps one driver
# A driver is an output pin or an input port. A net that keeps loads without a driver, or that gains a second
# driver, is refused.
foreach net [dict keys $touched] {
  set pins {}
  set ports 0
  set found [$block findNet $net]
  if {$found ne "NULL"} {
    foreach iterm [$found getITerms] {
      lappend pins $iterm
    }
    foreach bterm [$found getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr ports
      }
    }
  }
  dict for {iterm pin_target} $pin_net {
    if {$pin_target eq $net && $iterm ni $pins} {
      lappend pins $iterm
    }
  }
  set drivers $ports
  set loads 0
  foreach iterm $pins {
    if {[current_net $iterm] ne $net} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    refuse "" "net $net would have $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    refuse "" "net $net would keep $loads load(s) without a driver"
  }
}
if {[llength $errors]} {
  foreach text $errors {
    puts "error: $text"
  }
  puts "metal change: patch refused, [llength $errors] error(s)"
  exit 1
}

# state before the change
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  lsort $shapes
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shapes $net]
}
set cells_before [cell_places]
set checked [clock seconds]

# edits
# Kept cells and nets (dont_touch) refuse new connections, so the flag is lifted for the edit and set again.
set kept {}
foreach edit $edits {
  if {[lindex $edit 0] ne "new"} {
    set inst [[lindex $edit 1] getInst]
    if {[$inst isDoNotTouch] && $inst ni $kept} {
      lappend kept $inst
    }
  }
}
foreach net [dict keys $touched] {
  set found [$block findNet $net]
  if {$found ne "NULL" && [$found isDoNotTouch] && $found ni $kept} {
    lappend kept $found
  }
}
foreach object $kept {
  $object setDoNotTouch 0
}

global_route -start_incremental
foreach edit $edits {
  lassign $edit kind object net
  switch $kind {
    new {
      odb::dbNet_create $block $object
    }
    disconnect {
      $object disconnect
    }
    connect {
      $object connect [$block findNet $net]
    }
  }
}

# Every changed net loses its whole wire, so the router draws it afresh from its pins.
foreach net [dict keys $touched] {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
foreach object $kept {
  $object setDoNotTouch 1
}

# detailed route
# The top layer stays at M7: lowering it on a routed database stops at the old guides. The notch is handled as in
# flow/droute.tcl.
set routing [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
set notch [block_notch]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/metal_change_drc.rpt {*}$route_options
restore_notch $notch
set routed [clock seconds]
set markers [marker_count $reports/metal_change_drc.rpt]
set antennas [check_antennas -report_file $reports/metal_change_antenna.rpt]

# cells against the base
set cells_after [cell_places]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# wires against the base
set rewired {}
set others {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_shapes $net]} continue
  lappend rewired $name
  if {![dict exists $touched $name]} {
    lappend others $name
  }
}
set changes [open $reports/metal_change_wires.txt w]
foreach name [lsort $rewired] {
  puts $changes [format "%-7s %s" [expr {[dict exists $touched $name] ? "patch" : "router"}] $name]
}
close $changes

# Only a change of metal is written: a database whose cells differ from the base is refused.
set cell_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
if {!$cell_changes} {
  check_placement
  write_db $results/final.odb
  write_def $results/final.def
}

# report
set finished [clock seconds]
set lines [list \
  "base                         $base" \
  "patch                        $patch_file" \
  "spares used                  [llength $spares] [lsort $spares]" \
  "cells added                  [llength $added] [lrange [lsort $added] 0 9]" \
  "cells removed                [llength $removed] [lrange [lsort $removed] 0 9]" \
  "cells resized                [llength $resized] [lrange [lsort $resized] 0 9]" \
  "cells moved                  [llength $moved] [lrange [lsort $moved] 0 9]" \
  "nets changed by the patch    [dict size $touched]"]
foreach name [lsort [dict keys $touched]] {
  lappend lines "  $name"
}
lappend lines "nets whose wires differ      [llength $rewired]\
  ([expr {[llength $rewired] - [llength $others]}] of the patch, [llength $others] others)"
foreach name [lrange [lsort $others] 0 19] {
  lappend lines "  $name"
}
if {[llength $others] > 20} {
  lappend lines "  and [expr {[llength $others] - 20}] more in reports/metal_change_wires.txt"
}
lappend lines \
  "router markers               $markers" \
  "antenna violations           $antennas" \
  "run time                     [expr {$finished - $started}] s (reading and checks [expr {$checked - $started}] s,\
  detailed route [expr {$routed - $routing}] s)"
set report [open $results/metal_change.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$cell_changes} {
  puts "error: the change touched $cell_changes cell(s), so no database was written"
  exit 1
}
if {$markers} {
  puts "error: $markers router marker(s) left, see $reports/metal_change_drc.rpt"
  exit 1
}
