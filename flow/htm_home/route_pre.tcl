# Detailed route hook at the top, used as PRE_DETAIL_ROUTE_TCL

# Port nets named after their ports. The scan stitch moves each bank chain's scan_out port onto
# its tail flop's net, and the bank-side net keeps the port bit's name, which the Verilog
# writer then takes for the port bit itself (17 drivers on scan_out in run top 20).
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "[string map {\[ _ \] {}} $name]_stitched"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 987 "$renamed port nets renamed after their ports"

source flow/htm_home/bank_obstructions.tcl

# The banks' M6 supply straps run out to 1.08 um from their west and east edges, where the
# abstract's obstructions end, and the strips outside the obstructions are free to the router.
# Run top 22's 6 detailed-route violations were M6 shorts of top signal nets onto the ends of
# those straps (u_bank4's VDD strap at 110.1, 144.3 um and u_bank5's at 357.3, 243.7 um, both
# inside the banks' outlines). The top's wires keep out of the whole outline of each bank on
# M1 to M6; the bank's pins (M5, north edge) lie within its own obstructions already.
set keepout_layers {M1 M2 M3 M4 M5 M6}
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
