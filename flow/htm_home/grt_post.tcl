# Global route hook at the top, used as POST_GLOBAL_ROUTE_TCL
#
# Slew and hold are repaired on the global routes' parasitics. On run top 17 the placement's
# estimate left 2,968 pins over the 320 ps slew limit once the routed wires were extracted
# (up to 1.6 ns, on long nets between placement buffers), and hold at FF fell from +14.7 ps
# after the tree to -40.3 ps (scan hops in the response arrival stages). Setup is left to the
# RTL. The changed nets are routed again incrementally, still under the M8 blockage.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOME_GRT_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# The M8 blockage of flow/htm_home/grt_pre.tcl leaves the database once the guides exist, and
# the routing range goes back to the flow's, which the detailed router reads from the
# database: with M8 left in the range, it put 9 um of wire on M8 in run top 17, above the
# specification's top routing layer.
odb::dbObstruction_destroy $::home_m8_blockage
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-$::env(HOME_GRT_TOP)
utl::info FLW 961 "M8 blockage removed after global route; signal layers $::env(HOME_GRT_BOTTOM) to $::env(HOME_GRT_TOP)"
