# Global route hook at the top, used as PRE_GLOBAL_ROUTE_TCL
#
# Long wires and slew are repaired here, on the placement's estimate, so that the repair on the
# global routes (flow/htm_home/grt_post.tcl) only has the nets left that the routes lengthen. On
# run top 20's tree database the estimate showed 14 pins over the slew limit (u_bank4/in_line up
# to 606 ps) and 1,259 nets with a bounding box over 150 um, and repair_design on the global
# routes had to buffer them one by one, rerouting after each, which did not end (run top 20).
# With a maximum wire length of 150 um the repair took 22 s on that database and added 1,246
# buffers.
source flow/htm_home/onto_rows.tcl
# The routed bank's obstructions, where they reach further than those of the abstract that the
# floorplan read, and the M6 keep-out at the banks' edges (flow/htm_home/bank_obstructions.tcl),
# so that the global router's guides keep out of what the detailed router may not use.
source flow/htm_home/bank_obstructions.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Flow-only exception, written into the stage's SDC for the later stages: setup to the banks'
# scan_in pins. The flow times the functional and shift paths together at the functional clock
# (flow/htm_home/flow.sdc leaves scan_en free). In the functional mode a bank's scan_in can
# change no register, since the bank's scan flops load it only while scan_en is 1; the
# functional constraints make the same exception (constraints/htm_home/func_bank_scan.sdc,
# proven by 'make check-scan-in'). In shift the path runs at the 10 ns shift clock, which the
# shift mode's sign-off times. On run top 21's first attempt these 550 um paths from the head flops
# at the west edge were the worst setup endpoints (-253.3 ps before global route) and setup
# repair spent its passes on them. Their hold check stays, so that shift hold is repaired.
set_false_path -setup -to [get_pins u_bank*/scan_in*]

# Legalization after a repair, then the slack on the placement's estimate
proc home_legalize_and_report {id when} {
  home_move_onto_rows
  detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
  check_placement
  estimate_parasitics -placement
  utl::info FLW $id [format "before global route, %s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" $when \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}

estimate_parasitics -placement
repair_design -max_wire_length $::env(HOME_GRT_MAX_WIRE_LENGTH) -slew_margin $::env(HOME_GRT_SLEW_MARGIN) -verbose
home_move_onto_rows
detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
# Legalization moves the buffers that the repair put over a bank out to the nearest channel or
# band, which lengthens their nets again; a second round repairs those.
estimate_parasitics -placement
repair_design -max_wire_length $::env(HOME_GRT_MAX_WIRE_LENGTH) -slew_margin $::env(HOME_GRT_SLEW_MARGIN) -verbose
home_legalize_and_report 983 "after the long-wire repair"

# Setup and hold on the placement's estimate, so that the repair on the global routes has only
# what the routes change (on run top 20's tree database, without the scan_in paths, setup repair
# took the worst slack from -253 ps to -82 ps in its first 100 moves). The buffers that the
# repairs add are legalized as above.
repair_timing -setup -setup_margin $::env(HOME_GRT_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOME_GRT_HOLD_MARGIN) -verbose
home_legalize_and_report 986 "after setup and hold repair"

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
source flow/htm_home/grt_layers.tcl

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
