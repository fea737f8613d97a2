# Route registers above their columns, used as PRE_GLOBAL_PLACE_SKIP_IO_TCL
#
# Each bank's route registers (g_dispatch[b]) take the ports' two entries, which run to all
# eight columns, and drive the bank's request pins in the spine between the bank rows. Left to
# the placer they all went to the middle of the north band (runs top 29 and 30), and their
# 16 x 77 outputs then crowded down the channel between banks 5 and 6 (364 global-route
# overflows in run top 30). An inclusive region per column made the global placer diverge
# (GPL-0304). So each column's cells are set here, before global placement, in a strip at the
# foot of the north band over the bank's request pins (bank x + 8 um to + 68 um, the pins at
# + 19.5 to + 53 um), and held FIRM while the placer places the rest around them.
# flow/htm_home/dispatch_release.tcl makes them PLACED again after global placement, so that
# timing repair and detailed placement may still size and legalize them.
#
# Each column's copies of the table state (g_column[c], top level) and of the register block's
# array bus (u_reg_core.g_column[c]) drive the pins of banks c and c + 4 alone. They are set the
# same way, in the eight lowest rows of the band from 70 um to 116 um right of the column's left
# edge, over the retiring (+ 37.6 to + 75 um), array_addr (+ 61 to + 73 um) and array_wdata
# (+ 85 to + 93 um) pins, so that their drops cross the top row's bank straight down.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]

# The band starts above the top row of banks
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htm_bank"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
if {$band_bottom == 0} {
  utl::error FLW 960 "no htm_bank instance found"
}

# Rows of the band, lowest first, 2 um above the banks (the rows' halo)
set band_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $band_bottom + round(2.0 * $dbu)} {
    lappend band_rows [list $row_y $row]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]
if {[llength $band_rows] < 16} {
  utl::error FLW 961 "only [llength $band_rows] rows above the banks"
}

# Sets cells in rows row_first to row_last of the band, from x_min to x_max (DBU), in name
# order, leaving a cell's width free after each for the buffers and gates that repair adds.
proc home_set_strip {cells x_min x_max row_first row_last what} {
  upvar 1 band_rows band_rows
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  set row_index $row_first
  set x $x_min
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_max} {
      incr row_index
      set x $x_min
    }
    if {$row_index > $row_last} {
      utl::error FLW 964 "$what does not fit its strip of rows $row_first to $row_last"
    }
    lassign [lindex $band_rows $row_index] row_y row
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x
    set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
  return [llength $cells]
}

# Cells whose names start with one of the prefixes
proc home_cells_named {block prefixes} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set placed 0
for {set column 0} {$column < 8} {incr column} {
  set bank [$block findInst u_bank$column]
  if {$bank eq "NULL"} {
    utl::error FLW 962 "no instance u_bank$column"
  }
  set cells [home_cells_named $block [list "g_dispatch\\\[$column\\\].u_dispatch."]]
  if {[llength $cells] == 0} {
    utl::error FLW 963 "no cells under g_dispatch\[$column\]"
  }
  # The top row's banks (4 to 7) take the lowest eight rows, the bottom row's the eight above them.
  set x_min [expr {[[$bank getBBox] xMin] + round(8.0 * $dbu)}]
  set x_max [expr {[[$bank getBBox] xMin] + round(68.0 * $dbu)}]
  set row_first [expr {$column >= 4 ? 0 : 8}]
  incr placed [home_set_strip $cells $x_min $x_max $row_first [expr {$row_first + 7}] "g_dispatch\[$column\]"]
}
utl::info FLW 965 "$placed route-register cells set above their columns and held FIRM for global placement"

set copies 0
for {set column 0} {$column < 4} {incr column} {
  set bank [$block findInst u_bank$column]
  set cells [home_cells_named $block [list "g_column\\\[$column\\\]." "u_reg_core.g_column\\\[$column\\\]."]]
  if {[llength $cells] == 0} {
    utl::error FLW 968 "no cells under g_column\[$column\] or u_reg_core.g_column\[$column\]"
  }
  set x_min [expr {[[$bank getBBox] xMin] + round(70.0 * $dbu)}]
  set x_max [expr {[[$bank getBBox] xMin] + round(116.0 * $dbu)}]
  incr copies [home_set_strip $cells $x_min $x_max 0 7 "column copies g_column\[$column\]"]
}
utl::info FLW 969 "$copies column-copy cells set above their columns and held FIRM for global placement"
