source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $results/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $results/reports
file mkdir $reports

# tiles
# The grid divides the bounding box evenly near the pitch. Tiles in the notch or under macros have no rows and
# no cells, so they get no group.
set pitch 34.0
set columns [expr {max(1, round($die_width / $pitch))}]
set tile_rows [expr {max(1, round($die_height / $pitch))}]
set tile_width [expr {$die_width / $columns}]
set tile_height [expr {$die_height / $tile_rows}]

proc tile_of {x y} {
  set column [expr {max(0, min($::columns - 1, int($x / $::tile_width)))}]
  set row [expr {max(0, min($::tile_rows - 1, int($y / $::tile_height)))}]
  return $column,$row
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]}
}

# cell area by tile and half tile
set cells {}
set cell_area 0.0
set lane_total 0.0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set tile [tile_of $x $y]
  set half [expr {$x >= ([lindex [split $tile ,] 0] + 0.5) * $tile_width}]
  lappend cells $x $y
  set cell_area [expr {$cell_area + $area}]
  foreach key [list $tile $tile,$half] {
    if {![info exists part_area($key)]} {
      set part_area($key) 0.0
      set part_x($key) 0.0
      set part_y($key) 0.0
    }
    set part_area($key) [expr {$part_area($key) + $area}]
    set part_x($key) [expr {$part_x($key) + $area * $x}]
    set part_y($key) [expr {$part_y($key) + $area * $y}]
  }
  if {[string match {u_ldpc_decoder.u_lane\[*} [plain_name $inst]]} {
    set lane_total [expr {$lane_total + $area}]
    if {![info exists lane_area($tile)]} {
      set lane_area($tile) 0.0
    }
    set lane_area($tile) [expr {$lane_area($tile) + $area}]
  }
}

# row area by tile
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {double([$box getDY]) / $dbu}]
  set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {max([$box xMin] / double($dbu), $column * $tile_width)}]
    set right [expr {min([$box xMax] / double($dbu), ($column + 1) * $tile_width)}]
    if {$right <= $left} continue
    set tile [tile_of [expr {($column + 0.5) * $tile_width}] $row_y]
    if {![info exists row_area($tile)]} {
      set row_area($tile) 0.0
    }
    set row_area($tile) [expr {$row_area($tile) + ($right - $left) * $height}]
  }
}

# group sites
# A tile whose rows are filled to at least 0.8 of the placement density is the dense logic, mostly the lane
# fabric, and gets a group in each half. Each group stands on the cell nearest to the centre of its part's cell
# area, so it always lies in placed logic.
set dense_density [expr {0.8 * $place_density}]
set least_area 5.0
set parts {}
set dense_tiles 0
set dense_parts 0
set dense_lane 0.0
foreach tile [lsort -dictionary [array names row_area]] {
  if {![info exists part_area($tile)] || $part_area($tile) < $least_area} continue
  if {$part_area($tile) / $row_area($tile) >= $dense_density} {
    incr dense_tiles
    if {[info exists lane_area($tile)]} {
      set dense_lane [expr {$dense_lane + $lane_area($tile)}]
    }
    foreach half {0 1} {
      if {[info exists part_area($tile,$half)]} {
        lappend parts $tile,$half
        incr dense_parts
      }
    }
  } else {
    lappend parts $tile
  }
}
foreach part $parts {
  set centre_x($part) [expr {$part_x($part) / $part_area($part)}]
  set centre_y($part) [expr {$part_y($part) / $part_area($part)}]
}
foreach {x y} $cells {
  set tile [tile_of $x $y]
  set part $tile
  if {![info exists centre_x($part)]} {
    set part $tile,[expr {$x >= ([lindex [split $tile ,] 0] + 0.5) * $tile_width}]
    if {![info exists centre_x($part)]} continue
  }
  set distance [expr {hypot($x - $centre_x($part), $y - $centre_y($part))}]
  if {![info exists nearest($part)] || $distance < [lindex $nearest($part) 0]} {
    set nearest($part) [list $distance $x $y]
  }
}
set sites {}
foreach part $parts {
  lappend sites [lrange $nearest($part) 1 2]
}

# reach
# Cells are taken on a 1 um grid. Where a cell still lies beyond the reach, typically in a sparse corner whose
# tile was too empty for a group, a group is added on the farthest cell until none is left. The reach keeps
# 4 um of the 40 um limit for the moves of later legalizations.
set reach 36.0
foreach {x y} $cells {
  set bins([expr {int($x)}],[expr {int($y)}]) [list $x $y]
}
# The clock tree stage puts a buffer at every port pin that still reaches logic, the scan ports among them, so
# the pins count as cells.
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set bins([expr {int($x)}],[expr {int($y)}]) [list $x $y]
  }
}
set points {}
foreach key [array names bins] {
  lappend points {*}$bins($key)
}
proc nearest_distances {points sites} {
  set distances {}
  foreach {x y} $points {
    set best Inf
    foreach site $sites {
      lassign $site site_x site_y
      set best [expr {min($best, hypot($x - $site_x, $y - $site_y))}]
    }
    lappend distances $best
  }
  return $distances
}
set distances [nearest_distances $points $sites]
set added 0
while {[set farthest [tcl::mathfunc::max {*}$distances]] > $reach} {
  set index [lsearch -exact -real $distances $farthest]
  set site [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]]
  lappend sites $site
  set distances [lmap distance $distances {x y} $points {
    expr {min($distance, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}
  }]
  incr added
}

# revision partners
# Each revision tie gets a spare tie of the other value abutting it in its row, so a metal-only change sets the
# bit by moving its net from one tie to the other. Where the row has no room beside the tie, the tie moves to
# the nearest gap that holds both. The pair is fixed so that no later legalization pulls it apart.
proc row_gaps {y skipped} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {$inst eq $skipped} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y} continue
    set start [$box xMin]
    foreach interval $taken {
      lassign $interval low high
      if {$high <= $start || $low >= [$box xMax]} continue
      if {$low > $start} {
        lappend gaps [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} {
      lappend gaps [list $start [$box xMax]]
    }
  }
  return $gaps
}

set revision_ties {}
set kept {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control_registers\.g_revision\[(\d+)\]\.g_(low|high)\.u_tie$} [plain_name $inst] -> bit value]} {
    lappend revision_ties [list $bit $value $inst]
    lappend kept [$inst getName]
  }
}
set revision_bits 8
if {[llength $revision_ties] != $revision_bits} {
  error "found [llength $revision_ties] revision ties, expected $revision_bits"
}
set flavour _ASAP7_75t_L
set partners {}
set moved_ties 0
foreach entry [lsort -integer -index 0 $revision_ties] {
  lassign $entry bit value tie
  set other [dict get {low high high low} $value]
  set master [$db findMaster [dict get {high TIEHIx1 low TIELOx1} $other]$flavour]
  set name spare_revision_${bit}_$other
  set box [$tie getBBox]
  set tie_x [$box xMin]
  set tie_width [$box getDX]
  set width [$master getWidth]
  set best {}
  foreach gap [row_gaps [$box yMin] $tie] {
    lassign $gap low high
    if {$high - $low < $tie_width + $width} continue
    set right [expr {max($low, min($tie_x, $high - $tie_width - $width))}]
    set left [expr {max($low + $width, min($tie_x, $high - $tie_width))}]
    foreach {place partner_x} [list $right [expr {$right + $tie_width}] $left [expr {$left - $width}]] {
      set cost [expr {abs($place - $tie_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $place $partner_x]
      }
    }
  }
  if {$best eq ""} {
    error "no room in the row of [plain_name $tie] for it and its partner"
  }
  lassign $best cost place partner_x
  if {$cost > 0} {
    $tie setLocation $place [$box yMin]
    incr moved_ties
  }
  set partner [odb::dbInst_create $block $master $name]
  $partner setOrient [$tie getOrient]
  $partner setLocation $partner_x [$box yMin]
  $tie setPlacementStatus LOCKED
  $partner setPlacementStatus LOCKED
  lappend partners [list $name [plain_name $tie]]
  lappend kept $name
}

# free row space
# Every other cell is locked while the spares are legalized, so each spare needs a gap of its own width. No
# spare leaves a gap of one site beside it, which the legalizer may count as illegal.
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] / $row_step * $row_step}]} {$y < [$box yMax]} {incr y $row_step} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set orients([$box yMin]) [$row getOrient]
}
proc free_gaps {y} {
  global gaps taken segments
  if {[info exists gaps($y)]} {
    return $gaps($y)
  }
  set intervals [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
  set free {}
  foreach segment [lsort -integer -index 0 $segments($y)] {
    lassign $segment start end
    foreach interval $intervals {
      lassign $interval low high
      if {$high <= $start || $low >= $end} continue
      if {$low > $start} {
        lappend free [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $end} {
      lappend free [list $start $end]
    }
  }
  set gaps($y) $free
}

# nearest fitting gap to a point, by Manhattan distance of the cell centre
proc take_gap {x y width window} {
  global gaps site_step row_step
  set aim [expr {$x - $width / 2}]
  set best {}
  set first [expr {max(0, ($y - $window) / $row_step * $row_step)}]
  for {set row $first} {$row <= $y + $window} {incr row $row_step} {
    if {![info exists ::segments($row)]} continue
    set dy [expr {abs($row + $row_step / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set index 0
    foreach gap [free_gaps $row] {
      lassign $gap low high
      set room [expr {$high - $low}]
      if {$room == $width || $room >= $width + 2 * $site_step} {
        set candidates [list $low [expr {$high - $width}]]
        set snapped [expr {$low + round(double($aim - $low) / $site_step) * $site_step}]
        foreach place [list $snapped [expr {$low + 2 * $site_step}] [expr {$high - $width - 2 * $site_step}]] {
          set place [expr {max($low, min($high - $width, $place))}]
          lappend candidates $place
        }
        foreach place $candidates {
          set left [expr {$place - $low}]
          set right [expr {$high - $place - $width}]
          if {$left == $site_step || $right == $site_step || $left < 0 || $right < 0} continue
          set cost [expr {abs($place - $aim) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $index $place]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost row index place
  lassign [lindex $gaps($row) $index] low high
  set pieces {}
  if {$place > $low} {
    lappend pieces [list $low $place]
  }
  if {$place + $width < $high} {
    lappend pieces [list [expr {$place + $width}] $high]
  }
  set gaps($row) [lreplace $gaps($row) $index $index {*}$pieces]
  list $place $row
}

# groups
# Every input of a group is tied low by its own tie cell, and every output stays open. The flops take the
# core clock's root net, so the tree builder balances them with the other registers; a tied clock would leave
# them unclocked registers in the timing reports. The widest cells take the nearest gaps first.
set recipe {inv INVx2 4 buf BUFx4 4 nand2 NAND2x1 4 nor2 NOR2x1 4 aoi22 AOI22x1 2 oai22 OAI22x1 2 xor2 XOR2x1 1
  xnor2 XNOR2x1 1 flop SDFHx1 2 tiehi TIEHIx1 1 tielo TIELOx1 1 input_tie TIELOx1 1}
set recipe_cells {}
foreach {role cell count} $recipe {
  set master [$db findMaster $cell$flavour]
  if {$master eq "NULL"} {
    error "no cell $cell$flavour in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend recipe_cells [list $role $index $master [$master getWidth]]
  }
}
set recipe_cells [lsort -integer -decreasing -index 3 $recipe_cells]
set clock_net [[$block findBTerm clk] getNet]
set window [expr {round(20.0 * $dbu)}]
set flops {}
set group 0
foreach site $sites {
  incr group
  set prefix [format spare_g%03d $group]
  set inputs [odb::dbNet_create $block ${prefix}_inputs]
  lassign $site x y
  foreach member $recipe_cells {
    lassign $member role index master width
    set name ${prefix}_${role}_$index
    set found [take_gap [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $window]
    if {$found eq ""} {
      error "no room for $name within 20 um of its site"
    }
    lassign $found place row
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orients($row)
    $inst setLocation $place $row
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {$role eq "flop" && $pin eq "CLK"} {
        $term connect $clock_net
      } elseif {[$term isInputSignal]} {
        $term connect $inputs
      } elseif {$role eq "input_tie" && [$term isOutputSignal]} {
        $term connect $inputs
      }
    }
    if {$role eq "flop"} {
      lappend flops $name
    } else {
      lappend kept $name
    }
  }
}
set groups $group

global_connect

# legal sites for the spares alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getLocation]
  }
}
detailed_placement
set moved 0
foreach {inst location} $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "legalizing the spares moved $moved other cells"
}
check_placement

# Spare gates and ties are never resized or removed. The flops stay free, since the tree builder stops on a
# register under dont_touch.
set_dont_touch [get_cells $kept]

# group centres and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts [list [list [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spare_area 0.0
set types {}
set spread 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "$name lies in a macro's halo or in the notch"
    }
  }
  if {[regexp {^spare_g(\d+)_} $name -> number]} {
    dict incr types [[$inst getMaster] getName]
    set number [scan $number %d]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [lindex $sites [expr {$number - 1}]] site_x site_y
    set spread [expr {max($spread, hypot($x - $site_x, $y - $site_y))}]
    lappend members($number) $x $y
  }
}
set centres {}
for {set group 1} {$group <= $groups} {incr group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $members($group) {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $members($group)] / 2}]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set distances [nearest_distances $points $centres]
set farthest [tcl::mathfunc::max {*}$distances]
set index [lsearch -exact -real $distances $farthest]
set farthest_cell [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]]

# report
set report [open $reports/spares.rpt w]
puts $report [format "groups %d on a grid of %d x %d tiles of %.2f x %.2f um" \
  $groups $columns $tile_rows $tile_width $tile_height]
puts $report [format "  %d in %d dense tiles, whose rows are filled to %.0f%% or more and hold %.0f%% of the lane cells' area" \
  $dense_parts $dense_tiles [expr {100 * $dense_density}] [expr {$lane_total > 0 ? 100 * $dense_lane / $lane_total : 0}]]
puts $report [format "  %d in the other tiles, %d added for reach" [expr {$groups - $added - $dense_parts}] $added]
puts $report "group cells by type:"
foreach master [lsort [dict keys $types]] {
  puts $report [format "  %-22s %5d" $master [dict get $types $master]]
}
puts $report [format "  flops on the clk root net %d" [llength $flops]]
puts $report [format "revision partners %d, %d ties moved to make room:" [llength $partners] $moved_ties]
foreach entry $partners {
  puts $report "  [lindex $entry 0] beside [lindex $entry 1]"
}
puts $report [format "spare area %.1f um2, %.2f%% of the standard-cell area of %.1f um2" \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts $report [format "largest distance from a standard cell or port pin to its nearest group centre %.1f um" $farthest]
puts $report [format "  at %.1f %.1f, with cells taken on a 1 um grid" {*}$farthest_cell]
puts $report [format "largest distance of a spare from its group site %.1f um" $spread]
close $report

write_db $results/spares.odb
