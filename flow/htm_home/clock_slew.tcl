# Clock-pin slew repair procedures of the top, sourced by flow/htm_home/eco_route.tcl
#
# The same procedures stand in flow/htm_home/grt_post.tcl, which is an input of the global-route
# stage; they move here for both once that stage runs again.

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
