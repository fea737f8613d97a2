# Routing ECO of the top on the routed database, run by 'make eco-route-home' after the Vt-swap
# ECO (make eco-home) and before finishing
#
# The Vt swaps of the ECO stage keep every wire, and what they cannot mend needs new cells and
# new wires. Run top 25's sign-off (from the ECO stage's database) found:
# - 425 pins over the 320 ps slew limit at SS on 293 nets, each 27 to 65 fF of wire between
#   pins 90 to 150 um apart, most of them driven by BUFx12f and BUFx16f repeaters or by the
#   banks' outputs: the far end's slew is the wire's RC on routes that take M2 and M3 round the
#   banks, which a stronger driver or a faster Vt does not shorten. The repair before global
#   route judges such a net on the placement's estimate, which has it well within the limit,
#   and buffers none of them (run top 25's three rounds on the global routes: 117 misses,
#   none buffered). Here each net whose far pins are over ECO_SLEW_TARGET on the extracted
#   wires gets a repeater half way between its driver and those pins, which halves each wire.
# - setup -43.7 ps on 11 endpoints at SS: the ECO stage reads the stage's constraints, whose
#   port budgets count from the reference register chosen at global route; the constraints are
#   read again here on the extracted wires, as sign-off reads them, and setup is repaired with
#   every move of the resizer.
# - 5 markers of the detailed router (4 at one place on M2, one M6 spacing to a bank keep-out):
#   the nets in the router's report are routed again.
# The changed nets lose their wires, the global router routes them incrementally and the
# detailed router routes what has no wire, keeping every other route.
#
# Reads 5_6_eco.odb and .sdc (the ECO stage's result) with the ECO stage's extraction of the
# same wires (5_4_eco.spef) and the router's report (reports/5_route_drc.rpt); writes
# 5_route.odb and 5_route.sdc, which the finishing steps read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_6_eco.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc report_slack {when} {
  utl::info FLW 940 [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" $when \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# New and changed nets are estimated from the placement; the others keep their extracted RC.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_slack "extracted, stage constraints"
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "extracted, constraints read again"

# Unrouted nets would be routed from scratch, so every net must have guides or a wire.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 941 "the routed database has no global-route guides"
}

# cells as they stand: master, location, orientation and placement status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
source flow/htm_home/grt_layers.tcl
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-$::env(HOME_GRT_TOP)
global_route -start_incremental

# Slew: pins over the target on the extracted wires, by net
proc pin_xy {pin} {
  global dbu
  set iterm NULL
  catch {set iterm [sta::sta_to_db_pin $pin]}
  if {$iterm eq "NULL" || $iterm eq ""} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set slew_file $::env(REPORTS_DIR)/5_7_eco_route_slew_before.rpt
report_check_types -max_slew -violators > $slew_file
set_max_transition 320 [current_design]
set channel [open $slew_file]
set far [dict create]
set misses 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr misses
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::warn FLW 942 "slew miss on $pin_name, which is not a cell pin, left as it is"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "output"} {
    # the driver's own slew: every load is far
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      dict set far [get_full_name $net] [get_full_name $load] 1
    }
  } else {
    dict set far [get_full_name $net] $pin_name 1
  }
}
close $channel
utl::info FLW 943 "[dict size $far] nets with $misses pins over $::env(ECO_SLEW_TARGET) ps at slow on the extracted wires"

# Where a repeater may stand: on the rows, outside the banks with a halo of 3 um and outside the
# hard blockages over the channels. Run top 26's first ECO put each repeater at the middle of its
# net and moved the 518 that fell over a bank or a channel onto the nearest row: those far from
# the net's path made it longer, and sign-off's estimate after finishing read inputs of such
# repeaters at up to 1.16 ns, with setup at -136.5 ps. A repeater now takes the point nearest the
# middle, on the straight line from driver to far pins (a quarter to three quarters of the way)
# or at the middle of either L-shaped route between them, that lies on the rows; a net with no
# such point is left as it is.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 3}] [expr {[$box yMin] / double($dbu) - 3}] \
      [expr {[$box xMax] / double($dbu) + 3}] [expr {[$box yMax] / double($dbu) + 3}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc on_rows {x y} {
  lassign $::core_box x0 y0 x1 y1
  if {$x < $x0 + 2 || $x > $x1 - 2 || $y < $y0 + 2 || $y > $y1 - 2} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
proc repeater_point {dx dy lx ly} {
  set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2.0}]
  # the middle of each L-shaped route, first along x and first along y
  set lx_first [expr {abs($lx - $dx) >= $half ? [list [expr {$dx + ($lx > $dx ? $half : -$half)}] $dy] \
    : [list $lx [expr {$dy + ($ly > $dy ? 1 : -1) * ($half - abs($lx - $dx))}]]}]
  set ly_first [expr {abs($ly - $dy) >= $half ? [list $dx [expr {$dy + ($ly > $dy ? $half : -$half)}]] \
    : [list [expr {$dx + ($lx > $dx ? 1 : -1) * ($half - abs($ly - $dy))}] $ly]}]
  set candidates [list [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] $lx_first $ly_first]
  foreach offset {0.05 0.1 0.15 0.2 0.25} {
    foreach t [list [expr {0.5 - $offset}] [expr {0.5 + $offset}]] {
      lappend candidates [list [expr {$dx + $t * ($lx - $dx)}] [expr {$dy + $t * ($ly - $dy)}]]
    }
  }
  foreach point $candidates {
    if {[on_rows {*}$point]} {
      return $point
    }
  }
  return ""
}

set index 0
set skipped 0
set off_rows 0
foreach net_name [dict keys $far] {
  set net [get_nets $net_name]
  if {[sta::sta_to_db_net $net] eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr skipped
    continue
  }
  set loads [dict keys [dict get $far $net_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    utl::warn FLW 944 "$net_name has [llength $driver] drivers; left as it is"
    incr skipped
    continue
  }
  lassign [pin_xy $driver] dx dy
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [pin_xy [get_pins $load]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set point [repeater_point $dx $dy [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  if {$point eq ""} {
    incr off_rows
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net_name -load_pins [get_pins $loads] \
    -location $point -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  incr index
}
utl::info FLW 945 "$index repeaters half way to the far pins, $skipped nets left as they are, $off_rows with no point on the rows near their middle"
report_slack "after the repeaters, new wires estimated"

# Clock pins: the specification's limit of 60 ps holds at the typical corner, which the flow
# does not load. Run top 25's worst clock pin read 62.96 ps at TT in sign-off and 66.9 ps at slow
# on the same extraction (17 registers on one BUFx12 leaf, 30.9 ps at the driver: the wire's RC),
# so a leaf net with a register pin over ECO_CLOCK_SLEW at slow gets clock buffers at the middle
# of its loads, as on the global routes (flow/htm_home/clock_slew.tcl).
source flow/htm_home/clock_slew.tcl
set slow_nets [home_slow_clock_nets $::env(ECO_CLOCK_SLEW)]
set clock_index 0
foreach net [dict keys $slow_nets] {
  home_buffer_clock_net $net eco_$clock_index
  incr clock_index
}
utl::info FLW 949 "$clock_index clock nets with register pins over $::env(ECO_CLOCK_SLEW) ps at slow, each given clock buffers"

# Setup against the constraints as read again; hold after it
repair_timing -setup -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_ROUTE_HOLD_MARGIN) -verbose
report_slack "after setup and hold repair, new wires estimated"

# Only new and changed cells move: the others are locked during legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location orient status
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    lappend changed $inst
  } elseif {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
source flow/htm_home/onto_rows.tcl
home_move_onto_rows
detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
check_placement

# Nets to route again: every signal net on a new, resized or moved cell, and the nets in the
# router's report
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient status
    set moved [expr {[$master getWidth] != [[$inst getMaster] getWidth] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
set from_cells [dict size $reroute]
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
close $channel
foreach name $marker_nets {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 946 "no net [string range $name 4 end] of the router's report in the database"
  }
  dict set reroute [$net getName] $net
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 947 "[dict size $reroute] nets lose their wires: $from_cells on new, resized or moved cells, [expr {[dict size $reroute] - $from_cells}] more from the router's report ([lmap name $marker_nets {string range $name 4 end}])"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# Detailed route of the nets without wires, in a session of its own, which writes 5_route.odb
source flow/htm_home/eco_route_common.tcl
eco_detailed_route 5_7_eco_route $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt $::env(RESULTS_DIR)/maze_eco.log
