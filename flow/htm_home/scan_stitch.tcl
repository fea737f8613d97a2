# Top scan chains by clock domain and location, used as POST_GLOBAL_PLACE_SKIP_IO_TCL
#
# scan_in[0] to scan_in[15] already pass through the banks in the RTL; each gets a head and a
# tail flop at the end of this script. The top's own flops form
# chains 16 and 17 on clk and chain 18 on reg_clk, so that no chain changes clock. Within a
# domain the flops are ordered in 10 um bands from north to south, alternately west to east and
# east to west, and cut into chains of equal length. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]
set north [[$block getDieArea] yMax]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 961 "scan flop [$inst getName] is clocked from '$root', not clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  set row [expr {int(($north - $y) / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $root [list $row $key [$inst getName] $inst]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {domain chains} {clk {16 17} reg_clk {18}} {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]]
  set total [llength $flops]
  set count [llength $chains]
  if {$total < $count} {
    utl::error FLW 962 "only $total scan flops on $domain for [llength $chains] chains"
  }
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]

    # scan_in: the port's net, created since the RTL leaves the top's inputs unread
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 3]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      puts $order "$chain [$inst getName]"
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_${chain}_$index"]
        [$inst findITerm QN] connect $net
      }
    }

    # scan_out: a buffer after the last flop, in place of the RTL's tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops $last 3] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 "scan chain $chain on $domain: [expr {$last - $first + 1}] flops"
  }
}

# Bank chains get a head and a tail flop beside the west-edge ports. Run top 17 timed the scan
# ports straight into the banks' scan_in pins, over 500 um, against the port budget in
# functional mode (-384.8 ps placed in run top 18). With a flop at each end the long wire is a
# full cycle between registers. The flops capture a tied 1 in functional mode, so the banks'
# scan_in pins then stay at 0, and each chain gains two inverting stages, so its parity holds.
set core [$block getCoreArea]
set spine [expr {double([[[$block findInst u_bank0] getBBox] yMax] + [[[$block findInst u_bank4] getBBox] yMin]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set site [[lindex [$block getRows] 0] getSite]
set site_pitch [$site getWidth]
set row_height [$site getHeight]

# Legal site on the row at y, from x eastward, clear of the tap cells and other fixed cells
proc place_beside_edge {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set pitch [[$row getSite] getWidth]
    set fixed {}
    foreach other [$block getInsts] {
      if {$other ne $inst && ([$other getPlacementStatus] in {FIRM LOCKED COVER}
          || [string match TAPCELL* [[$other getMaster] getName]])} {
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          lappend fixed [list [$other_box xMin] [$other_box xMax]]
        }
      }
    }
    for {set left $x} {$left + $width <= [$box xMax]} {incr left $pitch} {
      set clear 1
      foreach span $fixed {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 966 "no free site at y [expr {$y / 1000.0}] um for [$inst getName]"
}

for {set chain 0} {$chain < 16} {incr chain} {
  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set pin [expr {$chain % 2}]
  set bank_in [$bank findITerm "scan_in\[$pin\]"]
  set bank_out [$bank findITerm "scan_out\[$pin\]"]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$bank_in eq "NULL" || $bank_out eq "NULL" || [$port_in getNet] ne [$bank_in getNet]
      || [$port_out getNet] ne [$bank_out getNet]} {
    utl::error FLW 964 "scan_in\[$chain\] and scan_out\[$chain\] do not reach [$bank getName] directly"
  }

  # two rows per chain, head flop below its tail, stacked about the spine's centre line
  set y [expr {round($spine + ($chain - 8) * 2 * $row_height)}]
  set x [expr {[$core xMin] + 10 * $site_pitch}]
  foreach end {head tail} {
    set flop [odb::dbInst_create $block $flop_master "scan_${end}_$chain"]
    set tie [odb::dbInst_create $block $tie_master "scan_${end}_tie_$chain"]
    set tie_net [odb::dbNet_create $block "scan_${end}_one_$chain"]
    [$tie findITerm H] connect $tie_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    place_beside_edge $flop $x $y
    place_beside_edge $tie [[$flop getBBox] xMax] $y
    $tie setPlacementStatus PLACED
    set y [expr {$y + $row_height}]
    dict set ends $end $flop
  }

  # port -> head -> bank chain -> tail -> port
  set head [dict get $ends head]
  set tail [dict get $ends tail]
  set bank_net [$bank_in getNet]
  $bank_in disconnect
  [$head findITerm SI] connect $bank_net
  set head_net [odb::dbNet_create $block "scan_head_q_$chain"]
  [$head findITerm QN] connect $head_net
  $bank_in connect $head_net

  set out_net [$bank_out getNet]
  $port_out disconnect
  [$tail findITerm SI] connect $out_net
  set tail_net [odb::dbNet_create $block "scan_tail_q_$chain"]
  [$tail findITerm QN] connect $tail_net
  $port_out connect $tail_net
  puts $order "$chain [$head getName]"
  puts $order "$chain [$tail getName]"
}
utl::info FLW 965 "bank chains 0 to 15: head and tail flops at the west edge"
close $order
