# notch as blockages
proc block_notch {} {
  set block [ord::get_db_block]
  set outline [$block getDieAreaPolygon]
  set box [$outline getEnclosingRect]
  set points [$outline getPoints]
  set notch_x [lindex [lsort -integer -unique [lmap point $points {lindex $point 0}]] 1]
  set notch_y [lindex [lsort -integer -unique [lmap point $points {lindex $point 1}]] 1]
  set notch_width [expr {[$box xMax] - $notch_x}]

  # port ends by layer
  set bands [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape xMax] != $notch_x || [$shape yMin] < $notch_y} continue
        set layer [$shape getTechLayer]
        set spacing [$layer getSpacing $notch_width 0]
        dict lappend bands [$layer getName] [list [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]
      }
    }
  }

  # blockages
  set obstructions {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set bottom $notch_y
    if {[dict exists $bands [$layer getName]]} {
      foreach band [lsort -integer -index 0 [dict get $bands [$layer getName]]] {
        lassign $band low high
        if {$low > $bottom} {
          lappend obstructions [odb::dbObstruction_create $block $layer $notch_x $bottom [$box xMax] $low]
        }
        set open [odb::dbObstruction_create $block $layer $notch_x $low [$box xMax] $high]
        $open setMinSpacing 0
        lappend obstructions $open
        set bottom $high
      }
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $notch_x $bottom [$box xMax] [$box yMax]]
  }
  $block setDieArea $box
  list $outline $obstructions
}

# outline back
proc restore_notch {saved} {
  lassign $saved outline obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  [ord::get_db_block] setDieArea $outline
}
