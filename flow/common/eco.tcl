# Timing ECO on the routed database, the stage between routing and finishing ('make eco-bank', 'make eco-home')
#
# The routed wires are extracted and read for each corner, and setup is repaired by Vt swaps
# alone: a cell's Vt twins share its footprint and pin shapes, so the wires stay as routed and
# the extraction stays true. It reads 5_route_routed.odb, the router's own result, and writes
# the swaps to 5_4_eco_swaps.tcl; eco_apply.tcl makes them on a fresh copy of that database and
# writes 5_route.odb, which the finishing steps read. The database of this session is not
# written, since extract_parasitics drops the router's patches from it. A first version that also inserted hold
# buffers and routed the changed nets again left the router with over a million violations
# in its first pass, so cells that need new wires are not used here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {when} {
  utl::info FLW 961 [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" $when \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# The extraction is written out and read back for each corner, since parasitics extracted once
# in a session of two corners time them unlike the sign-off, which reads them for each.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_slack "routed, extracted"

# masters as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# The global router follows cell changes once it is started; without that it fails on the first
# swap. Nothing is routed again, since no wire changes.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The fastest Vt twin of a cell, or the cell itself
proc fastest_twin {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} cell
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? $master : $twin}]
}

# Slew: the driver of each pin over its slew limit takes the fastest Vt, which lowers its output
# slew without a new wire (run bank 7: 39 pins up to 16 ps over 320 ps behind placement buffers).
set slew_file $::env(RESULTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $slew_file
set channel [open $slew_file]
set slew_drivers [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set slew_drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
}
close $channel
# The drivers are kept as database instances: a name from the timer, with its escaped brackets,
# is not found by name in the database (run top 17).
foreach inst [dict keys $slew_drivers] {
  set twin [fastest_twin [$inst getMaster]]
  if {$twin ne [$inst getMaster]} {
    $inst swapMaster $twin
  }
}
utl::info FLW 971 "[dict size $slew_drivers] drivers of pins over the slew limit take the fastest Vt"

# Late port registers: the clock cells from each named sink up to the root gate's output take the
# fastest Vt, which brings the sink's clock earlier without a new wire. ECO_LATE_CLOCK_SINKS names
# the port registers that sign-off's port skew found late (run bank 7: one register 66 ps after the
# mean of the port registers, against 55.6 ps).
set late_cells 0
if {[info exists ::env(ECO_LATE_CLOCK_SINKS)]} {
  foreach register $::env(ECO_LATE_CLOCK_SINKS) {
    # A register is named as in the RTL; its flop carries a suffix from synthesis after a '$'.
    set iterm NULL
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {$name eq $register || [string first "$register\$" $name] == 0} {
        set iterm [$inst findITerm CLK]
      }
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 972 "late port register $register not found"
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [$driver getName] eq "u_root_gate.u_icg"} {
        break
      }
      set twin [fastest_twin [$driver getMaster]]
      if {$twin ne [$driver getMaster]} {
        $driver swapMaster $twin
        incr late_cells
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
  }
}
utl::info FLW 973 "$late_cells clock cells on the paths to late port registers take the fastest Vt"

# Setup is repaired last, with the swaps above in place.
if {$::env(ECO_REPAIR)} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  utl::info FLW 960 "setup repair left out (ECO_REPAIR = 0); the stage reports and passes the database on"
}

# Every change must be a swap to a twin of the same footprint. The repair also upsizes a few
# cells to another Vt in one move (run bank 7: OR3x1 LVT to OR3x2 SLVT); such a cell takes the
# new Vt at its old size instead, and the timing below is read after that.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 962 "the ECO added $name, which has no wires"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell} {
    regexp {_ASAP7_75t_(R|L|SL)$} [$new getName] -> new_vt
    set twin [[ord::get_db] findMaster ${old_cell}_ASAP7_75t_$new_vt]
    if {$twin eq "NULL"} {
      set twin $old
    }
    utl::info FLW 970 "$name: [$new getName] taken back to [$twin getName], the same size"
    $inst swapMaster $twin
    set new $twin
    if {$new eq $old} {
      continue
    }
  }
  if {[$old getWidth] != [$new getWidth]} {
    utl::error FLW 963 "$name changed from [$old getName] to [$new getName], not a Vt twin"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 964 "the ECO removed cells"
}
utl::info FLW 965 "$swapped cells swapped to a faster Vt"
report_slack "after the ECO, same wires"

set channel [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
puts $channel "# Vt swaps of the timing ECO, written by flow/common/eco.tcl"
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $channel [list swap [$inst getName] [$old getName] [[$inst getMaster] getName]]
  }
}
close $channel
