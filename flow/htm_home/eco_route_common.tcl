# Procedures of the top's routing ECOs, sourced by flow/htm_home/eco_route2.tcl and, for its
# detailed route, by flow/htm_home/eco_route.tcl
#
# flow/htm_home/eco_route.tcl, the first routing ECO, holds the other steps inline; it is an input
# of its stage, whose result the second ECO reads, and takes these procedures when it next runs.

proc eco_report_slack {when} {
  utl::info FLW 750 [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast" $when \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# Unrouted nets would be routed from scratch, so every net must have guides or a wire.
proc eco_require_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      return
    }
  }
  utl::error FLW 751 "the routed database has no global-route guides"
}

# Cells as they stand: master, location, orientation and placement status, by name
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $before
}

# A pin's or port's location in um
proc eco_pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

# Pins over the target at slow, by net: a dict of net name to a dict of far load pins. The
# report of the misses is written to report_file.
proc eco_slew_far_pins {target report_file} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $report_file
  set_max_transition 320 [current_design]
  set channel [open $report_file]
  set far [dict create]
  set misses 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr misses
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      utl::warn FLW 752 "slew miss on $pin_name, which is not a cell pin, left as it is"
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
  utl::info FLW 753 "[dict size $far] nets with $misses pins over $target ps at slow on the extracted wires"
  return $far
}

# Where a new cell may stand: on the rows, outside the banks with a halo and outside the hard
# blockages over the vertical channels (eco_on_rows after eco_set_keepouts)
proc eco_set_keepouts {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::eco_keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend ::eco_keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set core [$block getCoreArea]
  set ::eco_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
proc eco_on_rows {x y} {
  lassign $::eco_core x0 y0 x1 y1
  if {$x < $x0 + 2 || $x > $x1 - 2 || $y < $y0 + 2 || $y > $y1 - 2} {
    return 0
  }
  foreach keepout $::eco_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# # Only new and resized cells move: the others are locked during legalization, and take their
# status back after it.
proc eco_legalize_changed {before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient status
    if {[$master getWidth] == [[$inst getMaster] getWidth] && [$master getHeight] == [[$inst getMaster] getHeight] \
        && [$inst isPlaced] && ![$inst isFixed]} {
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
}

# Every signal net on a new, resized or moved cell, the nets named in extra_nets and the nets
# in the router's report (marker_report) lose their wires, and the global router routes them
# incrementally (ended here, after global_route -start_incremental before the edits); the
# detailed router then routes what has no wire (eco_detailed_route).
proc eco_reroute {before extra_nets marker_report congestion_report} {
  set block [ord::get_db_block]
  set reroute [dict create]
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 757 "no net $name of the ECO's changes in the database"
    }
    dict set reroute $name $net
  }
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
  set channel [open $marker_report]
  set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
  close $channel
  foreach name $marker_nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 754 "no net [string range $name 4 end] of the router's report in the database"
    }
    dict set reroute [$net getName] $net
  }
  foreach net [dict values $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 755 "[dict size $reroute] nets lose their wires: $from_cells on new, resized or moved cells or changed by the ECO, [expr {[dict size $reroute] - $from_cells}] more from the router's report ([lmap name $marker_nets {string range $name 4 end}])"

  global_route -end_incremental -congestion_report_file $congestion_report
}

# Detailed route of the nets without wires, fillers and the stage's 5_route.odb, in a session of
# its own (flow/htm_home/eco_detailed_route.tcl) from the database as it stands, written as
# <stem>_unrouted.odb. The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch: run top 32's first routing ECO stopped so six minutes into its
# route, at a flop's SE pin on the scan enable. The route then starts again in a new session
# from the same database, with the nets on the pins so far named losing their wires too, up to
# five attempts; a detailed route retried in the session that it stopped in ended with 20,652
# markers. Any other failure stops the stage. Each attempt has its own log.
proc eco_detailed_route {stem drc_report maze_log} {
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
  orfs_write_sdc $::env(RESULTS_DIR)/${stem}_unrouted.sdc
  set ::env(ECO_DR_DB) ${stem}_unrouted.odb
  set ::env(ECO_DR_SDC) ${stem}_unrouted.sdc
  set ::env(ECO_DR_REPORT) $drc_report
  set ::env(ECO_DR_MAZE) $maze_log
  file delete $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.sdc
  set pins {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set ::env(ECO_DR_PINS) $pins
    set log $::env(LOG_DIR)/${stem}_drt$attempt.log
    utl::info FLW 805 "detailed route attempt $attempt in a session of its own, log $log"
    set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash flow/htm_home/eco_detailed_route.tcl >& $log} message]
    set channel [open $log]
    set output [read $channel]
    close $channel
    if {!$failed} {
      if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
        utl::error FLW 806 "detailed route attempt $attempt ended without writing 5_route.odb (log $log)"
      }
      utl::info FLW 807 "detailed route attempt $attempt routed the ECO (log $log)"
      return
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      utl::error FLW 808 "detailed route attempt $attempt failed (log $log): [string range $message 0 300]"
    }
    if {$pin in $pins} {
      utl::error FLW 809 "detailed route attempt $attempt stopped again on $pin without access point, whose net had lost its wires (log $log)"
    }
    utl::info FLW 810 "detailed route attempt $attempt stopped on $pin without access point; its net loses its wires in the next attempt"
    lappend pins $pin
  }
  utl::error FLW 811 "five detailed route attempts stopped with DRT-1231 on $pins"
}

# Ohms per um of each routing layer, from the extraction rules' resistance tables (the first
# entry of each layer's RESOVER table), so that a point's share of the route is its share of the
# route's resistance.
proc eco_layer_ohms_per_um {rules} {
  set channel [open $rules]
  set ohms [dict create]
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0} $line -> number]} {
      set layer M$number
    } elseif {$layer ne "" && [regexp {^0 \S+ 0 (\S+)$} $line -> value]} {
      dict set ohms $layer [expr {$value * 1000.0}]
      set layer ""
    }
  }
  close $channel
  foreach name {M2 M3 M4 M5 M6 M7} {
    if {![dict exists $ohms $name]} {
      utl::error FLW 760 "no resistance of $name in $rules"
    }
  }
  return $ohms
}

# The route of a net as segments {x1 y1 x2 y2 ohms} in um, from its wire. A branch that starts
# inside another segment splits that segment, so that the segments meet at their ends.
proc eco_route_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous ""
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
        || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set point [list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
      if {$previous ne "" && $previous ne $point && [dict exists $::ohms_per_um $layer]} {
        lassign $previous x1 y1
        lassign $point x2 y2
        lappend segments [list $x1 $y1 $x2 $y2 [dict get $::ohms_per_um $layer]]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  # split segments at the ends of others that lie inside them
  set ends [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set ends "$x1 $y1" 1
    dict set ends "$x2 $y2" 1
  }
  set split {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 ohms
    set inside {}
    foreach end [dict keys $ends] {
      lassign $end x y
      if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend inside [list $x $y [expr {abs($x - $x1) + abs($y - $y1)}]]
      }
    }
    set from [list $x1 $y1]
    foreach point [lsort -real -index 2 $inside] {
      lappend split [list {*}$from [lindex $point 0] [lindex $point 1] $ohms]
      set from [lrange $point 0 1]
    }
    lappend split [list {*}$from $x2 $y2 $ohms]
  }
  return $split
}

# The route's node nearest a point
proc eco_nearest_node {nodes x y} {
  set best ""
  set best_distance 1e30
  foreach node $nodes {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# The segments from the node nearest (dx, dy) to the node nearest each load, in order along the
# route, as {x1 y1 x2 y2 ohms} from the driver's side; empty if the route does not join them.
proc eco_route_path {segments dx dy lx ly} {
  set adjacent [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 ohms
    set resistance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) * $ohms}]
    dict lappend adjacent "$x1 $y1" [list "$x2 $y2" $resistance $ohms]
    dict lappend adjacent "$x2 $y2" [list "$x1 $y1" $resistance $ohms]
  }
  if {[dict size $adjacent] == 0} {
    return {}
  }
  set start [eco_nearest_node [dict keys $adjacent] $dx $dy]
  set goal [eco_nearest_node [dict keys $adjacent] $lx $ly]
  # Dijkstra on resistance
  set distance [dict create $start 0.0]
  set from [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open] > 0} {
    set best_index 0
    set best_value 1e30
    for {set i 0} {$i < [llength $open]} {incr i} {
      set value [dict get $distance [lindex $open $i]]
      if {$value < $best_value} {
        set best_value $value
        set best_index $i
      }
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    if {$node eq $goal} {
      break
    }
    dict set done $node 1
    foreach edge [dict get $adjacent $node] {
      lassign $edge next resistance
      if {[dict exists $done $next]} {
        continue
      }
      set value [expr {$best_value + $resistance}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $value
        dict set from $next [list $node $edge]
      }
    }
  }
  if {![dict exists $distance $goal]} {
    return {}
  }
  set path {}
  set node $goal
  while {$node ne $start} {
    lassign [dict get $from $node] previous edge
    lassign $previous x1 y1
    lassign $node x2 y2
    set path [linsert $path 0 [list $x1 $y1 $x2 $y2 [lindex $edge 2]]]
    set node $previous
  }
  return $path
}

# Points on the rows along a path, every um, with their share of the path's resistance
proc eco_path_points {path} {
  set total 0.0
  foreach segment $path {
    lassign $segment x1 y1 x2 y2 ohms
    set total [expr {$total + (abs($x2 - $x1) + abs($y2 - $y1)) * $ohms}]
  }
  if {$total <= 0} {
    return {}
  }
  set points {}
  set sofar 0.0
  foreach segment $path {
    lassign $segment x1 y1 x2 y2 ohms
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length)))}]
    for {set i 0} {$i <= $steps} {incr i} {
      set t [expr {double($i) / $steps}]
      set x [expr {$x1 + $t * ($x2 - $x1)}]
      set y [expr {$y1 + $t * ($y2 - $y1)}]
      if {[eco_on_rows $x $y]} {
        lappend points [list $x $y [expr {($sofar + $t * $length * $ohms) / $total}]]
      }
    }
    set sofar [expr {$sofar + $length * $ohms}]
  }
  return $points
}

# The point on the rows nearest (x, y), searched up to 10 um away in steps of 0.27 um; empty if
# there is none
proc eco_nearest_row_point {x y} {
  for {set step 0} {$step <= 37} {incr step} {
    set d [expr {$step * 0.27}]
    foreach point [list [list $x [expr {$y - $d}]] [list $x [expr {$y + $d}]] [list [expr {$x - $d}] $y] [list [expr {$x + $d}] $y]] {
      if {[eco_on_rows {*}$point]} {
        return $point
      }
    }
  }
  return ""
}

# The timer's pin of a database pin (an instance name from the database is a pattern whose
# brackets are escaped)
proc eco_sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# Port skew: clock leaf buffers that drive registers later than the mean arrival at slow by
# more than target_ps are hung higher in their clock tree. Each such buffer's input moves from its
# parent's net to the net of the nearest ancestor whose output is earlier by the excess and
# margin_ps (for the longer wire), never above the buffer that the clock gate or root of its
# branch drives, and never so far that a register under it comes earlier than the mean by more than target_ps.
# Returns the names of the nets that changed, for routing again.
proc eco_hang_late_leaves {clock_name target_ps margin_ps} {
  set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
  set arrival [dict create]
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    dict set arrival [get_full_name $pin] $value
    set sum [expr {$sum + $value}]
  }
  if {[dict size $arrival] == 0} {
    utl::error FLW 764 "no register clock pins of $clock_name"
  }
  set mean [expr {$sum / [dict size $arrival]}]
  # late leaves: the driver of each late register's clock net, with its latest and earliest
  # register
  set leaves [dict create]
  foreach pin $pins {
    if {[dict get $arrival [get_full_name $pin]] - $mean <= $target_ps} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    dict set leaves [get_full_name $cell] $cell
  }
  set changed {}
  set moved 0
  dict for {leaf cell} $leaves {
    set leaf_inst [sta::sta_to_db_inst $cell]
    set input [$leaf_inst findITerm A]
    set output [$leaf_inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} {
      utl::warn FLW 765 "clock leaf $leaf is not a buffer; left as it is"
      continue
    }
    set latest -1e30
    set earliest 1e30
    foreach load [get_pins -of_objects [get_nets -of_objects [eco_sta_pin $output]] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $arrival $name]} {
        set latest [expr {max($latest, [dict get $arrival $name])}]
        set earliest [expr {min($earliest, [dict get $arrival $name])}]
      }
    }
    set needed [expr {$latest - $mean - $target_ps + $margin_ps}]
    set room [expr {$earliest - ($mean - $target_ps) - $margin_ps}]
    set here [get_property [eco_sta_pin $input] arrival_max_rise]
    # ancestors: each with its output net, up to the clock gate or a non-buffer
    set ancestors {}
    set cell $leaf_inst
    for {set level 0} {$level < 8} {incr level} {
      set cell_input [$cell findITerm A]
      if {$cell_input eq "NULL" || [$cell_input getNet] eq "NULL"} {
        break
      }
      set driver NULL
      foreach iterm [[$cell_input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      # a clock gate's own output is no target: an ICGx2 with the leaves of its whole branch
      # on its net would switch slowly
      set cell [$driver getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        break
      }
      lappend ancestors [list $driver [get_property [eco_sta_pin $driver] arrival_max_rise]]
    }
    # the nearest ancestor above the parent that gains enough, else the highest that fits
    set choice ""
    for {set level 1} {$level < [llength $ancestors]} {incr level} {
      lassign [lindex $ancestors $level] driver value
      set gain [expr {$here - $value}]
      if {$gain > $room} {
        break
      }
      set choice [list $driver $gain]
      if {$gain >= $needed} {
        break
      }
    }
    if {$choice eq ""} {
      utl::info FLW 766 [format "clock leaf %s (%.1f ps late, %.1f ps of room): no ancestor fits" $leaf [expr {$latest - $mean}] $room]
      continue
    }
    lassign $choice driver gain
    set old_net [$input getNet]
    set new_net [$driver getNet]
    $input disconnect
    $input connect $new_net
    lappend changed [$old_net getName] [$new_net getName]
    incr moved
    utl::info FLW 767 [format "clock leaf %s: latest register %.1f ps after the mean, now on %s (%.1f ps earlier there)" \
      $leaf [expr {$latest - $mean}] [[$driver getInst] getName] $gain]
  }
  utl::info FLW 768 [format "%d of %d late clock leaves of %s hung higher (mean %.1f ps, target %.1f ps)" $moved [dict size $leaves] $clock_name $mean $target_ps]
  # A buffer left with no load (all its leaves moved up) goes, and so, in turn, may the buffer
  # that drove it: the router stops on a net with a driver alone (DRT-0222).
  set block [ord::get_db_block]
  set removed 0
  set pending [lsort -unique $changed]
  while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input_net ne "NULL"} {
        lappend changed [$input_net getName]
        lappend next [$input_net getName]
      }
    }
    set pending [lsort -unique $next]
  }
  set existing {}
  foreach name [lsort -unique $changed] {
    if {[$block findNet $name] ne "NULL"} {
      lappend existing $name
    }
  }
  utl::info FLW 775 "$removed clock buffers left without loads removed"
  return $existing
}

# Spread of the clock's register arrivals at slow about their mean: the latest and earliest
# register, and how many lie further than target_ps from the mean
proc eco_report_clock_spread {when clock_name target_ps} {
  set values [lmap pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late [llength [lmap value $values {if {$value - $mean > $target_ps} {set value} else continue}]]
  set early [llength [lmap value $values {if {$mean - $value > $target_ps} {set value} else continue}]]
  utl::info FLW 770 [format "%s: %s registers at slow %.1f ps to %.1f ps about their mean of %.1f ps; %d later and %d earlier than %.1f ps from it" \
    $when $clock_name [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $mean $late $early $target_ps]
}

# Clock gates whose enable misses setup at slow get a later clock: buffer stages of
# buffer_master ahead of the gate's clock pin, each taken as stage_ps, as many as cover the miss
# and margin_ps, three at most. The registers behind the gate come later by as much; the late
# leaves among them are then hung higher (eco_hang_late_leaves). The new cells stand at the
# gate's place, named eco_gate_delay_*, for legalization. Returns the names of the nets that
# changed or are new, for routing.
proc eco_delay_gate_clocks {buffer_master stage_ps margin_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 771 "no master $buffer_master"
  }
  set changed {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set clock [$inst findITerm CLK]
    if {$enable eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [eco_sta_pin $enable] slack_max]
    if {$slack >= 0} {
      continue
    }
    set stages [expr {int(ceil((-$slack + $margin_ps) / double($stage_ps)))}]
    if {$stages > 3} {
      utl::warn FLW 772 [format "clock gate %s misses setup by %.1f ps; three stages at most" [$inst getName] [expr {-$slack}]]
      set stages 3
    }
    lassign [$inst getLocation] x y
    set net [$clock getNet]
    lappend changed [$net getName]
    regsub -all {[^A-Za-z0-9_]} [$inst getName] {_} base
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name eco_gate_delay_${base}_$stage
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setOrient R0
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      $clock disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $clock connect $new_net
      lappend changed [$new_net getName]
      set net $new_net
    }
    incr gates
    utl::info FLW 773 [format "clock gate %s: enable misses setup by %.1f ps at slow; %d %s stages ahead of its clock" \
      [$inst getName] [expr {-$slack}] $stages $buffer_master]
  }
  utl::info FLW 774 "$gates clock gates given a later clock"
  return $changed
}
