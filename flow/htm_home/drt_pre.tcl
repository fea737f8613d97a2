# Detailed route hook at the top, used as PRE_DETAIL_ROUTE_TCL
#
# The bank's abstract obstructs M1 to M6 only from 1.08 um inside its west and east edges and
# 0.469 um inside the edge away from its pins. The router used those strips, and its shapes
# there reached into the obstruction (21 shorts on M6 in run top 15), so the strips are
# obstructed too. The pins lie on the other edge, which the abstract already covers.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {round(1.08 * $dbu)}]
set end [expr {round(0.469 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htm_bank"} {
    continue
  }
  set box [$inst getBBox]
  set strips [list \
    [list [$box xMin] [$box yMin] [expr {[$box xMin] + $side}] [$box yMax]] \
    [list [expr {[$box xMax] - $side}] [$box yMin] [$box xMax] [$box yMax]]]
  if {[$inst getOrient] eq "R0"} {
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $end}]]
  } else {
    lappend strips [list [$box xMin] [expr {[$box yMax] - $end}] [$box xMax] [$box yMax]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    foreach strip $strips {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
      incr count
    }
  }
}
utl::info FLW 962 "$count obstructions over the banks' edge strips on M1 to M6"
