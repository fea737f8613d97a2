# Cells off the rows moved onto the nearest row, ahead of detailed placement at the top
#
# The resizer puts repeaters along a net's Steiner tree, and at the top most of that tree runs
# over the banks and the vertical channels, where there are no rows. Detailed placement then
# searches outward from each such cell, up to 60 um to the spine or a band, and with 1,612
# repeaters from the long-wire repair it had not finished after 13 minutes (run top 21). Each
# cell whose origin lies over a bank (with its halo) or under a hard blockage is moved here to
# the nearest point of the nearest row, so that detailed placement only legalizes locally.
proc home_move_onto_rows {} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set off 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set off 1
        break
      }
    }
    if {!$off} {
      continue
    }
    set width [$master getWidth]
    set best ""
    set best_distance -1
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 - $width ? $x - ($x1 - $width) : 0)}]
      set dy [expr {abs($y - $y0)}]
      if {$best_distance < 0 || $dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $row
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x0 y0 x1 y1
    $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] $y0
    incr moved
  }
  utl::info FLW 985 "$moved cells moved from over the banks and channels onto the nearest row"
  return $moved
}
