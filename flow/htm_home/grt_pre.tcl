# Global route hook at the top, used as PRE_GLOBAL_ROUTE_TCL
#
# The router takes a layer that a macro obstructs below and that the top of the routing range
# bounds above as blocked over the macro: with M7 the top routing layer it counted no M7 over the
# banks (M7 resources 1,485,238 over the die, against 2,606,695 with M8 in the range; run top 10),
# so every wire between the spine and the north band had to cross a bank on a blocked layer. M8
# joins the range under a blockage over the whole die, so that it carries no signal, and M7 keeps
# its tracks over the banks. The detailed router stays within M2 to M7, and
# flow/htm_home/grt_post.tcl removes the blockage after global route.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::home_m8_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_global_routing_layer_adjustment $::env(HOME_GRT_BOTTOM)-M8 $::env(HOME_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(HOME_GRT_M7_ADJUSTMENT)
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-M8
set_routing_layers -clock $::env(HOME_GRT_CLOCK_LAYERS)

# The router dropped the tree's non-default rules net by net to lower congestion, rerouting
# each time (run top 7b); the clock nets take the default rule from the start.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 960 "M8 blocked over the die for global route; non-default rule taken off $ndr_nets clock nets"
