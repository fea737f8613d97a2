# Global route hook at the top, used as POST_GLOBAL_ROUTE_TCL
#
# Clock slew, design rules, setup and hold are repaired on the global routes' parasitics, and
# the changed nets are routed again incrementally, still under the M8 blockage. On run top 17
# the placement's estimate left 2,968 pins over the 320 ps slew limit once the routed wires
# were extracted (up to 1.6 ns, on long nets between placement buffers), hold at FF fell from
# +14.7 ps after the tree to -40.3 ps, and 38 clock pins were over the clock-slew limit.
# Each round repairs first and then legalizes inside an incremental route, as the flow's own
# repair does. On global-route parasitics every new repeater has the router route its nets
# again, and in run top 20 repair_design spent more than 20 minutes on its last 3,322 nets,
# inside an incremental route and outside one alike. Long wires are therefore repaired before
# global route on the placement's estimate (flow/htm_home/grt_pre.tcl), and the repairs here
# work on a snapshot of the global routes' parasitics (below).

# Clock nets of the top's registers whose pins are over the threshold at the slow corner
proc home_slow_clock_nets {threshold} {
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $threshold} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $nets
}

# Clock pins: 60 ps at the typical corner is the specification's limit; at the slow corner it
# is taken as 80 ps. A net over it gets clock buffers at the middle of its loads, one for each
# half of them along the wider side when it has four or more.
proc home_buffer_clock_net {net index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    lappend points [list $load [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set count [llength $points]
  set groups [expr {$count >= 4 ? [list [lrange $points 0 [expr {$count / 2 - 1}]] [lrange $points [expr {$count / 2}] end]] : [list $points]}]
  set part 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $::env(HOME_GRT_CLOCK_BUFFER) -net $net \
      -load_pins [lmap point $group {lindex $point 0}] -location [list $x $y] \
      -buffer_name clock_slew_buffer_${index}_$part -net_name clock_slew_net_${index}_$part
    incr part
  }
}

source flow/htm_home/onto_rows.tcl

# The global routes before any repair, kept so that the repairs below can be run again from
# them without routing again (the routing itself takes about an hour at the top). A session
# that starts from that database sets HOME_GRT_RESUMED and does not write it again.
if {![info exists ::env(HOME_GRT_RESUMED)]} {
  write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
}

estimate_parasitics -global_routing
utl::info FLW 984 [format "global routes before repair: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_1_grt_slew_before_repair.rpt

# The repairs work on a snapshot of the global routes' parasitics. Repairing on the live
# global-route parasitics has the router route each changed net at once, and every such reroute
# runs FastRoute's congestion bookkeeping over the whole grid: in run top 21 repair_design made
# about one repeater in 4 s that way, and its setup repair would have followed with a miss of
# -444 ps (stack samples: makeRepeater, ensureWireParasitic, updateDirtyRoutes, FastRouteCore::run).
# The global routes' parasitics are written as SPEF and read back for each corner under the
# placement's estimator, so that the nets the repairs do not touch keep their routed RC.
#
# The nets that a round makes or changes are estimated from the placement until the round's
# incremental route, which routes them round the banks again: in run top 21 one round left
# setup at -349.1 ps and 485 pins over the slew limit on the new global routes (up to 2.1 ns on
# bank inputs). Each further round repairs those on their own global routes.
set index 0
for {set round 1} {$round <= $::env(HOME_GRT_REPAIR_ROUNDS)} {incr round} {
  set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate_$round.spef
  estimate_parasitics -global_routing -spef_file $grt_spef
  estimate_parasitics -placement
  # The estimator writes one file a corner, named after it.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
  }
  utl::info FLW 988 [format "round $round, global-route parasitics read back: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]

  global_route -start_incremental
  set slow_nets [home_slow_clock_nets $::env(HOME_GRT_CLOCK_SLEW)]
  foreach net [dict keys $slow_nets] {
    home_buffer_clock_net $net $index
    incr index
  }
  utl::info FLW 981 "round $round: $index clock nets over $::env(HOME_GRT_CLOCK_SLEW) ps at slow, each given clock buffers"
  repair_design -verbose
  home_move_onto_rows
  detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)

  # Setup and hold were repaired before global route on the placement's estimate, with the
  # margins HOME_GRT_SETUP_MARGIN and HOME_GRT_HOLD_MARGIN (flow/htm_home/grt_pre.tcl). Here what
  # the global routes change is repaired: setup to 0 and hold to HOME_GRT_ROUTE_HOLD_MARGIN.
  # Buffer removal is left out: it merges a buffer's two nets, and the global router stops when
  # one of them was made in this round and has no route yet (GRT-0013 on net50460 in run top
  # 22's first round).
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(HOME_GRT_ROUTE_HOLD_MARGIN) -verbose
  home_move_onto_rows
  detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
  check_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt

  estimate_parasitics -global_routing
  set slow_nets [home_slow_clock_nets $::env(HOME_GRT_CLOCK_SLEW)]
  utl::info FLW 982 "after repair round $round: setup WNS [format %.1f [worst_slack -corner slow -max]] ps at slow, hold WNS [format %.1f [worst_slack -corner fast -min]] ps at fast, [dict size $slow_nets] clock nets over the slew threshold"
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_1_grt_slew_after_repair_$round.rpt
}

# The M8 blockage of flow/htm_home/grt_pre.tcl leaves the database once the guides exist, and
# the routing range goes back to the flow's, which the detailed router reads from the
# database: with M8 left in the range, it put 9 um of wire on M8 in run top 17, above the
# specification's top routing layer.
set m8_blockages {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer M8]} {
    lappend m8_blockages $obstruction
  }
}
foreach obstruction $m8_blockages {
  odb::dbObstruction_destroy $obstruction
}
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-$::env(HOME_GRT_TOP)
utl::info FLW 961 "M8 blockage removed after global route; signal layers $::env(HOME_GRT_BOTTOM) to $::env(HOME_GRT_TOP)"
