# Second routing ECO of the top, run by 'make eco-route2-home' after the first
# (flow/htm_home/eco_route.tcl) and before finishing
#
# The first routing ECO judged its moves on the placement's estimate of the wires it changed.
# Run top 26's sign-off, on its result, found:
# - 264 pins over the 320 ps slew limit at SS on 262 nets: 121 driven by the banks' outputs,
#   120 by BUFx12f and BUFx16f repeaters in the channel between the bank rows, the rest in the
#   band above the banks. Their wires run 160 to 300 um from the channel to the band, over a bank
#   on M6 and M7 or up a vertical channel on M3, with 3.5 to 7 kOhm and 35 to 65 fF. The first
#   ECO looked for a repeater's point on the straight line or the L-shaped routes between the
#   pins, which lie over the banks, and left 518 such nets as they were.
# - setup -41.7 ps on 6 endpoints at SS, the worst from req0_valid to the clock gate _60442_,
#   whose repair had been judged on estimated wires 40 ps faster than their routes.
# - 1 marker of the detailed router, on a net of the first ECO.
# Here the first ECO's routes are extracted (flow/htm_home/eco_extract.tcl) and every judgement
# is made on them:
# - a net over ECO_SLEW_TARGET at slow gets a repeater on its own route, at the point on the rows
#   nearest half of the route's resistance from its driver to its farthest slow pin, between a
#   quarter and three quarters of it; a bank's output with no such point gets its repeater at
#   the point on the rows nearest its pin, in the channel beside the bank, so that the bank's
#   output drives only that stub;
#   (with ECO_BANK_PIN_REPEATERS = 1; run top 27's 115 such repeaters made the bank outputs worse:
#   from a repeater on the rows of the channel the router ran the net along the channel on M2 and
#   up a vertical channel on M3, 300 to 350 um for 130, and the flow's finishing report read up
#   to 913 ps at their far pins, against 551.5 ps for the worst bank output of run top 26; the
#   stub from the bank's pin to the repeater reached 660 ps);
# - clock gates whose enable misses setup get BUFx12 stages ahead of their clock pin, and clock
#   leaf buffers whose registers are clocked more than ECO_PORT_SKEW_TARGET after the mean at slow
#   are hung higher in their trees, both in a session of their own (flow/htm_home/eco_hang.tcl,
#   with ECO_HANG = 1);
#   the new buffers are legalized and their nets and the moved leaves' nets routed here;
# - clock leaf nets over ECO_CLOCK_SLEW at slow get clock buffers, as in the first ECO;
# - setup and hold are repaired on the extracted wires;
# - the nets of the first ECO's router report are routed again.
# The changed nets lose their wires and are routed again incrementally, keeping every other route.
# With ECO_ROUTE2_DRY_RUN = 1 it stops before legalization, to show what it would change.
#
# Reads 5_7_eco_hung.odb and .sdc (the first routing ECO's result, kept by its stage, with the
# clock changes of flow/htm_home/eco_hang.tcl), the extraction of the first
# ECO's result 5_7_eco_route.spef and its router report reports/5_7_eco_route_drc_round1.rpt;
# writes 5_route.odb and 5_route.sdc, which the finishing steps read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_hung.odb 5_7_eco_hung.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/htm_home/eco_route_common.tcl

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_report_slack "extracted first routing ECO"
eco_require_guides
set before [eco_snapshot]
# the clock gates' delay buffers of flow/htm_home/eco_hang.tcl stand on their gates: they are
# legalized as new cells
foreach name [dict keys $before] {
  if {[string match eco_gate_delay_* $name]} {
    dict unset before $name
  }
}

remove_fillers
source flow/htm_home/grt_layers.tcl
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-$::env(HOME_GRT_TOP)
global_route -start_incremental
# Read after the incremental start as well: read only before it, the resizer's first command
# stopped on an unsettled record of changed nets (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco_route.spef
}

# The clock nets changed by flow/htm_home/eco_hang.tcl are routed again
set channel [open $::env(RESULTS_DIR)/5_7_eco_hung_nets.txt]
set clock_nets [split [string trim [read $channel]] "\n"]
close $channel
eco_report_clock_spread "after flow/htm_home/eco_hang.tcl (ECO_HANG = $::env(ECO_HANG)), moved leaves' new wires not yet extracted" clk $::env(ECO_PORT_SKEW_TARGET)

# Slew: far pins of each net over the target
set far [eco_slew_far_pins $::env(ECO_SLEW_TARGET) $::env(REPORTS_DIR)/5_8_eco_route2_slew_before.rpt]
eco_set_keepouts 3

set ::ohms_per_um [eco_layer_ohms_per_um $::env(RCX_RULES)]

set index 0
set skipped 0
set no_route 0
set no_point 0
set at_middle 0
set at_bank 0
foreach net_name [dict keys $far] {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    incr skipped
    continue
  }
  set loads [dict keys [dict get $far $net_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    utl::warn FLW 761 "$net_name has [llength $driver] drivers; left as it is"
    incr skipped
    continue
  }
  lassign [eco_pin_xy $driver] dx dy
  set segments [eco_route_segments $db_net]
  # the far pin with the most resistance from the driver decides the point
  set path {}
  set path_ohms -1
  foreach load $loads {
    lassign [eco_pin_xy [get_pins $load]] lx ly
    set candidate [eco_route_path $segments $dx $dy $lx $ly]
    set ohms 0.0
    foreach segment $candidate {
      lassign $segment x1 y1 x2 y2 per_um
      set ohms [expr {$ohms + (abs($x2 - $x1) + abs($y2 - $y1)) * $per_um}]
    }
    if {$ohms > $path_ohms} {
      set path $candidate
      set path_ohms $ohms
    }
  }
  if {[llength $path] == 0} {
    incr no_route
    continue
  }
  set points [eco_path_points $path]
  set point ""
  set best 1.0
  foreach candidate $points {
    set share [lindex $candidate 2]
    if {$share >= 0.25 && $share <= 0.75 && abs($share - 0.5) < $best} {
      set best [expr {abs($share - 0.5)}]
      set point [lrange $candidate 0 1]
    }
  }
  if {$point ne ""} {
    incr at_middle
  } else {
    set driver_cell [get_cells -quiet -of_objects $driver]
    if {$::env(ECO_BANK_PIN_REPEATERS) && $driver_cell ne "" && [[sta::sta_to_db_inst $driver_cell] getMaster] ne "NULL" \
        && [[[sta::sta_to_db_inst $driver_cell] getMaster] isBlock]} {
      # beside the bank's pin: its route leaves the pin over the bank, so the point is the
      # nearest on the rows to the pin, in the channel between the bank rows
      set point [eco_nearest_row_point $dx $dy]
      if {$point ne ""} {
        incr at_bank
      }
    }
  }
  if {$point eq ""} {
    incr no_point
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net_name -load_pins [get_pins $loads] \
    -location $point -buffer_name eco2_slew_buffer_$index -net_name eco2_slew_net_$index
  incr index
}
utl::info FLW 762 "$index repeaters on the routes ($at_middle near half the resistance, $at_bank beside a bank's pin); left as they are: $no_point nets with no point on the rows, $no_route whose route does not join its pins, $skipped clock or multiply driven"
eco_report_slack "after the repeaters, new wires estimated"

# Clock leaf nets over the clock-pin threshold, as in the first ECO
source flow/htm_home/clock_slew.tcl
set clock_index 0
foreach net [dict keys [home_slow_clock_nets $::env(ECO_CLOCK_SLEW)]] {
  home_buffer_clock_net $net eco2_$clock_index
  incr clock_index
}
utl::info FLW 763 "$clock_index clock nets with register pins over $::env(ECO_CLOCK_SLEW) ps at slow, each given clock buffers"

repair_timing -setup -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
eco_report_slack "after setup repair, new and touched nets estimated"
eco_report_clock_spread "after setup repair" clk $::env(ECO_PORT_SKEW_TARGET)
repair_timing -hold -hold_margin $::env(ECO_ROUTE_HOLD_MARGIN) -verbose
eco_report_slack "after setup and hold repair, new wires estimated"
eco_report_clock_spread "after setup and hold repair" clk $::env(ECO_PORT_SKEW_TARGET)

# The resizer judges each net it touches on the placement's estimate; in runs top 26 and 27 its
# setup figures were 35 to 40 ps better than sign-off's. The first ECO's extraction is read back
# over the nets it still names (resized and swapped cells keep their nets; new nets stay
# estimated), for a second figure in the log.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco_route.spef
}
eco_report_slack "after repair, the extraction read back over the nets it names"

if {[info exists ::env(ECO_ROUTE2_DRY_RUN)] && $::env(ECO_ROUTE2_DRY_RUN) == 1} {
  utl::info FLW 769 "ECO_ROUTE2_DRY_RUN: stopped before legalization and routing; nothing written"
  exit
}
eco_legalize_changed $before
eco_reroute $before $clock_nets $::env(REPORTS_DIR)/5_7_eco_route_drc_round1.rpt $::env(REPORTS_DIR)/congestion_eco_route2.rpt
eco_detailed_route 5_8_eco_route2 $::env(REPORTS_DIR)/5_8_eco_route2_drc.rpt $::env(RESULTS_DIR)/maze_eco2.log
