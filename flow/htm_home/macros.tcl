# Bank placement, used as MACRO_PLACEMENT_TCL
#
# Banks u_bank0 to u_bank3 form the bottom row (R0) and u_bank4 to u_bank7 the top row (MX),
# west to east, so column c holds banks c and c + 4. Both rows face the spine between them with
# their pins, and each column's two banks share one stretch of it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# The east column stands one channel short of the core's east edge, so that its spine has a
# vertical channel on both sides like the middle columns. Flush with the edge, the spine's east
# end could be reached only from the west, and it overflowed (run top 14). place_macro moves a
# bank by up to half an M5 track to put its pins on track, hence the further 0.1 um.
set channel $::env(HOME_CHANNEL)
set east [expr {$core_x1 - $channel - 0.1}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htm_bank"} {
    continue
  }
  if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
    utl::error FLW 931 "bank instance [$inst getName] is not named u_bank0 to u_bank7"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 932 "expected banks u_bank0 to u_bank7, found [lsort [dict keys $banks]]"
}

# The east column ends on the core's east edge and the bottom row on its south edge.
dict for {index inst} $banks {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set column [expr {$index % 4}]
  set x [expr {$east - (4 - $column) * $width - (3 - $column) * $channel}]
  if {$index < 4} {
    set y $core_y0
    set orientation R0
  } else {
    set y [expr {$core_y0 + $height + $channel}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep-outs in the channels. Run top 7b put 12,000 cells into the vertical channels between the
# columns and 10,900 into the spine, against 1,900 in the west band: every horizontal wire from
# a channel has to run along the spine, and its global route overflowed by 453,549 at grid
# cells over the banks. The vertical channels take no cells (hard blockages, whose rows and tap
# cells flow/htm_home/taps.tcl removes). The spine, which every bank's pins face, is left to
# legalization and repair (a soft blockage). With the spine open (run top 11) placed setup was
# -238.6 ps against -522.0 ps (run top 10), but 6,281 cells crowded the spine and a short global
# route with M7 open over the banks overflowed by 253,805, against 20,378 for run top 10. A
# partial blockage at 30% density stopped detailed placement (run top 9).
set columns [lsort -unique -integer [lmap inst [dict values $banks] {[$inst getBBox] xMin}]]
set bottom [lindex [lsort -integer [lmap inst [dict values $banks] {[$inst getBBox] yMin}]] 0]
set top [lindex [lsort -integer [lmap inst [dict values $banks] {[$inst getBBox] yMax}]] end]
set width [[[dict get $banks 0] getMaster] getWidth]
set height [[[dict get $banks 0] getMaster] getHeight]
set spine_y0 [expr {$bottom + $height}]
set spine_y1 [expr {$top - $height}]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set x0 [expr {$left + $width}]
  odb::dbBlockage_create $block $x0 $bottom $right $spine_y0
  odb::dbBlockage_create $block $x0 $spine_y1 $right $top
}
set x0 [expr {[lindex $columns end] + $width}]
odb::dbBlockage_create $block $x0 $bottom [[$block getCoreArea] xMax] $spine_y0
odb::dbBlockage_create $block $x0 $spine_y1 [[$block getCoreArea] xMax] $top
set spine [odb::dbBlockage_create $block [lindex $columns 0] $spine_y0 [[$block getCoreArea] xMax] $spine_y1]
$spine setSoft

# The west band beside the banks is soft too. In run top 13 the placer put the first column's
# request routing there, next to the west end of the spine, and its wires to the banks then ran
# along the spine, whose horizontal tracks overflowed. Above the banks the same logic drops to
# the spine on M7.
set core [$block getCoreArea]
set west [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[lindex $columns 0] - 2 * $dbu}] $top]
$west setSoft
utl::info FLW 933 "keep-outs: vertical channels and the east channel closed, the spine and the west band beside the banks soft"
