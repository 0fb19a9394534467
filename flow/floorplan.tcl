source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# metal revision ties
# The netlist carries no attributes, so the kept ties of ID[7:0] are marked again here. Without it the first
# repair merged five of the eight into neighbouring ties of the same value.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match {u_control_registers.g_revision*.u_tie} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  error "found $revision_ties metal revision ties, expected 8"
}

# outline
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is the one frozen with the RTL; the synthesized netlist only measures its utilization.
set width $die_width
set height $die_height
set notch_x $notch_left
set notch_y $notch_bottom
set row_pair [expr {2 * $row_height}]
foreach {name value step} [list height $height $row_pair notch_y $notch_y $row_height width $width $site_width notch_x $notch_x $site_width] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "frozen $name $value um is not a multiple of $step um"
  }
}
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
# The long arm loses its top row, whose rail would lie on the notch's edge and be cut from the grid.
set core [lreplace $outline 5 7 [expr {$notch_y - $row_height}] $notch_x [expr {$notch_y - $row_height}]]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set report [open $results/outline.rpt w]
puts $report [format "cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
puts $report [format "core area %.1f um2" $l_area]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report

# macros by kind
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}
proc put_macro {name x y orientation} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set samples [macros_of $sample_master]
set checks [macros_of $bank_master $check_pattern]
set banks [lmap name [macros_of $bank_master] {expr {$name in $checks ? [continue] : $name}}]
set buffers [macros_of $buffer_master]
set tables [macros_of $table_master]
foreach {kind list count} [list sample $samples 3 bank $banks 8 check $checks 4 buffer $buffers 4 table $tables 1] {
  if {[llength $list] != $count} {
    error "found [llength $list] $kind macros, expected $count"
  }
}

# sample store
lassign [macro_size $sample_master] sample_width sample_height
set x [expr {$notch_x - $input_strip - $sample_width}]
foreach name $samples {
  put_macro $name $x [expr {$height - $sample_height}] R0
  set x [expr {$x - $pin_channel - $sample_width}]
}
set sample_left [expr {$x + $sample_width}]

# posterior banks
lassign [macro_size $bank_master] bank_width bank_height
set bank_pitch [expr {$bank_width + $pin_channel}]
set core_half [expr {$width - $notch_x - 4 * $bank_pitch}]
foreach i {0 1 2 3} left [lrange $banks 0 3] right [lrange $banks 4 7] {
  put_macro $left [expr {$notch_x - $core_half - ($i + 1) * $bank_pitch}] $row_gap MY
  put_macro $right [expr {$notch_x + $core_half + $pin_channel + $i * $bank_pitch}] $row_gap R0
}

# lane buffers
lassign [macro_size $buffer_master] buffer_width buffer_height
# The two columns stand back to back with a gap, since their widths are off the site grid and abutting edges
# would leave a sliver of 14 nm between their obstructions.
foreach name $buffers column {0 1 0 1} row {0 0 1 1} {
  set x [expr {$column ? ceil(($notch_x + $column_gap / 2) / $site_width) * $site_width : $notch_x - $column_gap / 2 - $buffer_width}]
  put_macro $name $x [expr {$row_gap + $row * ($buffer_height + $stack_gap)}] [lindex {R0 MY} $column]
}

# check store
set x [expr {$sample_left - $pin_channel - $row_gap - $bank_pitch}]
foreach name $checks {
  put_macro $name $x [expr {2 * $row_gap + $bank_height}] MY
  set x [expr {$x - $bank_pitch}]
}

# rank table
lassign [macro_size $table_master] table_width table_height
put_macro [lindex $tables 0] [expr {$x + $bank_pitch}] [expr {$height - $table_height}] R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pin channels
# The space in front of each macro's pins is blocked and loses its rows, which keeps cells out and lets the
# taps end the rows outside it.
set channel [expr {round($pin_channel * $dbu)}]
set step [expr {round($site_width * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set left [expr {[$box xMin] - $channel}]
    set right [$box xMin]
  } else {
    set left [$box xMax]
    set right [expr {[$box xMax] + $channel}]
  }
  odb::dbBlockage_create $block [expr {max($left, 0)}] [$box yMin] $right [$box yMax]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
    if {[$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set end [$bounds xMax]
    odb::dbRow_destroy $row
    set count [expr {($left - $x) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_a $site $x $y $orient HORIZONTAL $count $step
    }
    set start [expr {$x + int(ceil(double($right - $x) / $step)) * $step}]
    set count [expr {($end - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_b $site $start $y $orient HORIZONTAL $count $step
    }
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_gap

# pins
# Every signal pin keeps its place in the released abstract, read from flow/pins.tsv, so that a change of the
# netlist moves none of them.
set pin_table [open $::env(FLOW_DIR)/pins.tsv]
set frozen {}
while {[gets $pin_table line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name layer x y pin_x pin_y
  place_pin -pin_name $name -layer $layer -pin_size [list $pin_x $pin_y] -location [list $x $y]
  lappend frozen $name
}
close $pin_table
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $frozen} {
    error "port [$port getName] has no place in flow/pins.tsv"
  }
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
