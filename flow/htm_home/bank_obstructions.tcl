# Bank obstructions brought up to the bank's current abstract, sourced before global route
# (flow/htm_home/grt_pre.tcl), so that the global router's guides keep out of them, and again
# before detailed route (flow/htm_home/route_pre.tcl); an obstruction already in the database is
# not added twice.
#
# The top's database holds the bank master as it was read at the floorplan. An abstract
# written earlier in the bank's flow has the same size and pins, but the routed bank's
# obstructions reach further (run top 20 was floorplanned on the placed bank's abstract, whose
# M1 to M6 obstructions ended 0.59 um short of the routed bank's south edge). Where the current
# abstract obstructs more than the database's master, the top gets an obstruction of its own
# over each bank, so that the detailed router keeps out of the bank's wiring.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster htm_bank]
if {$master eq "NULL"} {
  utl::error FLW 983 "no htm_bank master in the database"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# obstructions of the current abstract, by routing layer, in database units
set lef [open $::env(HOME_BANK_LEF)]
set in_obs 0
set layer ""
set wanted [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
      dict lappend wanted $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
}
close $lef
if {[dict size $wanted] == 0} {
  utl::error FLW 984 "no routing-layer obstruction read from $::env(HOME_BANK_LEF)"
}

# The master's own obstructions, by layer
set present [dict create]
foreach box [$master getObstructions] {
  dict lappend present [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rectangle a less rectangle b, as up to four rectangles
proc rect_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set parts {}
  if {$ay1 < $by1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
  if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$ax1 < $bx1} { lappend parts [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $y1 $ax2 $y2] }
  return $parts
}

set missing [dict create]
dict for {layer rects} $wanted {
  set left $rects
  foreach box [expr {[dict exists $present $layer] ? [dict get $present $layer] : {}}] {
    set next {}
    foreach rect $left {
      lappend next {*}[rect_minus $rect $box]
    }
    set left $next
  }
  if {[llength $left] > 0} {
    dict set missing $layer $left
  }
}

# One top obstruction for each missing piece over each bank; the banks stand R0 or MX.
set height [$master getHeight]
set count 0
set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set already 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 985 "[$inst getName] stands $orient; only R0 and MX are handled"
  }
  dict for {layer rects} $missing {
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      set place [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
        [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
      if {[dict exists $existing [list $layer {*}$place]]} {
        incr already
        continue
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$place
      incr count
    }
  }
}
utl::info FLW 986 "$count obstructions added over the banks where the current abstract obstructs more than the database's master ([dict keys $missing]), $already already in the database"

# The banks' M6 supply straps run out to 1.08 um from their west and east edges, where the
# abstract's obstructions end, and the strips outside the obstructions are free to the router.
# Run top 22's 6 detailed-route violations were M6 shorts of top signal nets onto the ends of
# those straps (u_bank4's VDD strap at 110.1, 144.3 um and u_bank5's at 357.3, 243.7 um, both
# inside the banks' outlines). The top's wires keep out of the rest of each bank's outline on
# M6, before global route and again before detailed route. Run top 24 kept them out on M1 to M6
# for the detailed router alone: its route did not converge (3,303 markers after the sixth
# pass, 94% of them within 1.2 um of a bank's outline, mostly between signal nets on M6 and M7
# at the channels' edges), since the strips took about 18% of the vertical channels' width on
# those layers from what the global router had filled. M6 runs across the channels, so the
# strips take little of it.
set keepout_layers {M6}
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster htm_bank]
set height [$master getHeight]
set keepout_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 993 "[$inst getName] stands $orient; only R0 and MX are handled"
  }
  foreach layer $keepout_layers {
    set left [list [list $bx1 $by1 $bx2 $by2]]
    set covered {}
    foreach mbox [$master getObstructions] {
      if {[[$mbox getTechLayer] getName] ne $layer} {
        continue
      }
      set y1 [$mbox yMin]
      set y2 [$mbox yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend covered [list [expr {$bx1 + [$mbox xMin]}] [expr {$by1 + $y1}] [expr {$bx1 + [$mbox xMax]}] [expr {$by1 + $y2}]]
    }
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[[$obox getTechLayer] getName] eq $layer} {
        lappend covered [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
      }
    }
    foreach rect $covered {
      set next {}
      foreach piece $left {
        lappend next {*}[rect_minus $piece $rect]
      }
      set left $next
    }
    foreach piece $left {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece
      incr keepout_count
    }
  }
}
utl::info FLW 994 "$keepout_count obstructions added to keep the top's wires out of the banks' outlines on $keepout_layers"
