# Hold repair of the top's timing ECO by Vt swaps to slower twins, run by 'make eco-home' after
# flow/common/eco.tcl and before flow/common/eco_apply.tcl.
#
# The setup ECO swaps cells to faster twins on the routed wires and leaves hold to itself: run
# top 21 went from -6.4 ps to -10.0 ps of hold at the fast corner. A slower twin has the same
# footprint and pins, so the wires stay as routed and the extraction (5_4_eco.spef) stays true.
# On each path that misses hold at the fast corner, the data cell with the most setup slack over
# every corner takes its next slower twin (SLVT to LVT, LVT to RVT) if that slack is above a
# margin; one cell a path a round, until no path misses or no cell can be slowed.
# The swaps are appended to 5_4_eco_swaps.tcl, which eco_apply.tcl makes on the router's database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The global router follows cell changes once it is started; nothing is routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set swaps_file $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
proc swap {name old new} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "ECO hold: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 977 "ECO hold: $name is [[$inst getMaster] getName], not $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
}
source $swaps_file

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_hold {when} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  utl::info FLW 978 [format "%s: hold WNS %.1f ps at fast on %d endpoints, setup WNS %.1f ps TNS %.1f ps at slow" $when \
    [worst_slack -corner fast -min] [llength $ends] [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
}
report_hold "after the setup ECO"

# The next slower twin of a cell, or the cell itself
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell vt]} {
    return $master
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} {
    return $master
  }
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
  return [expr {$twin eq "NULL" ? $master : $twin}]
}

# Clock gates, latches, macros and capturing registers are not slowed: the data cells between the
# registers are, and the launching flop.
set not_data {^(DFF|SDF|ICG|DLL|DHL|DFFL|fakeram|htm_bank)}
# A step of Vt costs a cell a few ps at the slow corner; 30 ps of setup slack keeps the setup
# ECO's result (ECO_HOLD_SETUP_MARGIN overrides it for a probe).
set margin 30
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
  set margin $::env(ECO_HOLD_SETUP_MARGIN)
}
set lines {}
# A path end from the search is freed once a swap changes the timing, so each round first takes
# the names of every missing end and of the data cells' output pins on its path, and then reads
# slack afresh by pin.
proc object_by_name {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}
for {set round 1} {$round <= 8} {incr round} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set in_data 0
    set launch_seen 0
    set outputs {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {!$in_data} {
        set in_data [expr {[get_full_name $pin] eq $start}]
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      # the launching flop itself may be slowed too (run top 21: paths of three RVT gates from
      # an SLVT flop clocked 121 ps before the capturing one)
      set ref [get_property $cell ref_name]
      if {![regexp $not_data $ref] || ([llength $outputs] == 0 && [regexp {^(DFF|SDF)} $ref] && !$launch_seen)} {
        lappend outputs [get_full_name $pin]
      }
      set launch_seen 1
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $outputs]
  }
  set swapped 0
  foreach path $paths {
    lassign $path endpoint outputs
    # the end may have been mended by a swap on another path this round
    if {[get_property [object_by_name $endpoint] slack_min] >= 0} {
      continue
    }
    set best ""
    set best_slack $margin
    foreach name $outputs {
      set pin [get_pins $name]
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[slower_twin [$inst getMaster]] ne [$inst getMaster]} {
          set best $inst
          set best_slack $slack
        }
      }
    }
    if {$best ne ""} {
      set old [[$best getMaster] getName]
      set twin [slower_twin [$best getMaster]]
      $best swapMaster $twin
      lappend lines [list swap [$best getName] $old [$twin getName]]
      incr swapped
    }
  }
  report_hold "hold round $round, $swapped cells slowed"
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 979 "[llength $lines] cells swapped to a slower Vt for hold"

set channel [open $swaps_file a]
puts $channel "# Vt swaps for hold, written by flow/htm_home/eco_hold.tcl"
foreach line $lines {
  puts $channel $line
}
close $channel

# what is left, for the records
set report $::env(RESULTS_DIR)/5_4_eco_hold.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
