source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set views $results/views
file mkdir $views

# parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef

# timing model
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# netlist, constraints and abstract once, from the typical session
if {$corner eq "typical"} {
  write_verilog -remove_cells [list $tap_master FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL] $views/$design.v
  write_sdc $views/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# abstract cut to the outline
# The abstract blocks the whole bounding box on every layer. Its obstructions are cut to the L-shaped outline, so
# the notch is left free for the neighbouring block. The PDK defines no overlap layer for the outline itself.
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set points [[$block getDieAreaPolygon] getPoints]
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set outline {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [list [expr {double($left) / $dbu}] [expr {double($low) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  set file [open $views/$design.lef]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set file [open $views/$design.lef w]
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      foreach piece $outline {
        lassign $piece left bottom right top
        set cut [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
          puts $file [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$cut]
        }
      }
    } else {
      puts $file $line
    }
  }
  close $file
}
