# Tap cells under a hard placement blockage, used as POST_TAPCELL_TCL
#
# The tap step fills every row, the channels closed by flow/htm_home/macros.tcl too, and a
# cell under a hard blockage fails the placement check. Those channels hold no other cell,
# so their taps go.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
    lappend hard [$blockage getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $hard {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 934 "$removed tap cells under hard blockages removed"
