# Rows and tap cells under a hard placement blockage, used as POST_TAPCELL_TCL
#
# The channels that flow/htm_home/macros.tcl closes hold no cell, so their rows go, and with
# them the tap cells that the tap step put there. A row left without taps fails the tap check,
# and a tap under a hard blockage fails the placement check.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
    lappend hard [$blockage getBBox]
  }
}
proc inside {box areas} {
  foreach area $areas {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside [$inst getBBox] $hard]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set doomed {}
foreach row [$block getRows] {
  if {[inside [$row getBBox] $hard]} {
    lappend doomed $row
  }
}
foreach row $doomed {
  odb::dbRow_destroy $row
}
set rows [llength $doomed]
utl::info FLW 934 "$rows rows and $taps tap cells under hard blockages removed"
