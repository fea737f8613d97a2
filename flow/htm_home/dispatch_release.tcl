# Route registers released after global placement, used as POST_GLOBAL_PLACE_TCL
#
# flow/htm_home/dispatch_place.tcl held them and the column copies (g_column[c] and
# u_reg_core.g_column[c]) FIRM above their columns through global placement.
# Made PLACED again, they can be sized by timing repair and legalized by detailed placement,
# which keeps them near the strips (its displacement limit is far larger than the strips' size).

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string first "g_dispatch\\\[" $name] == 0 || [string first "g_column\\\[" $name] == 0
       || [string first "u_reg_core.g_column\\\[" $name] == 0) && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  utl::error FLW 966 "no FIRM route-register or column-copy cells to release"
}
utl::info FLW 967 "$released route-register and column-copy cells released for repair and detailed placement"
