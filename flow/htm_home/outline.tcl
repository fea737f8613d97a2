# Top outline from the bank abstract, used as PRE_FLOORPLAN_TCL

set bank [[ord::get_db] findMaster htm_bank]
if {$bank eq "NULL"} {
  utl::error FLW 921 "no htm_bank master: the bank abstract is not loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# Two rows of four banks with HOME_CHANNEL between columns, east of the last column, and as the
# spine between the rows.
# 11.88 um is a whole number of sites and of rows, and within the 12 um channel limit.
set channel $::env(HOME_CHANNEL)
set array_width [expr {4 * $bank_width + 4 * $channel}]
set array_height [expr {2 * $bank_height + $channel}]

# The height adds the north band; the width follows from the 2:1 outline, and what is left west
# of the banks is the west band. The banks sit on the core's south and east edges.
set edge $::env(HOME_EDGE)
set die_height [expr {$array_height + $::env(HOME_NORTH_BAND) + 2 * $edge}]
set die_width [expr {2 * $die_height}]
set west_band [expr {$die_width - $array_width - 2 * $edge}]
if {$west_band < 10.0} {
  utl::error FLW 922 "west band of [format %.2f $west_band] um is too narrow for the register block"
}

# Round the core to the placement site (0.054 x 0.270 um) so the bank rows land on whole sites.
set site_width 0.054
set row_height 0.270
set core_x1 [expr {$edge + round(($die_width - 2 * $edge) / $site_width) * $site_width}]
set core_y1 [expr {$edge + round(($die_height - 2 * $edge) / $row_height) * $row_height}]
set die_width [expr {$core_x1 + $edge}]
set die_height [expr {$core_y1 + $edge}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge $edge $core_x1 $core_y1]
utl::info FLW 923 [format "bank %.2f x %.2f um, die %.2f x %.2f um, west band %.2f um, north band %.2f um" \
  $bank_width $bank_height $die_width $die_height $west_band $::env(HOME_NORTH_BAND)]
