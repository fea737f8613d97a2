# Clock balancing at the top after the tree is built, sourced by the top's POST_CTS_TCL
#
# The tree builder balances the inferred clock gates' clock pins but not the registers behind
# them: with the banks off the clock net, the top's registers arrived from 536 to 805 ps at SS,
# the large gated groups earliest (run top 7b, on the placement of run top 7).
# clock_balance_registers delays each early branch to a common target at the highest cell of
# the tree where every register below is early, with chains of the tree's own buffer, so that
# both corners move alike. It only adds delay.
#
# The banks' clock pins are taken off the net before the tree (flow/htm_home/cts_pre.tcl), since
# the builder would balance them against the gates' clock pins. clock_feed_banks gives them a
# tree of their own from the clock port and delays its root until the mean arrival at the banks'
# registers (pin arrival plus the bank's own insertion delay from its timing view) equals the
# mean arrival at the top's registers.

namespace eval clock_balance {
  variable buffer BUFx12_ASAP7_75t_L
  variable count 0

  # the clock input of a cell of the tree
  proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # the cell that drives a net, or NULL at a port
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # {db iterm {corner seconds}} of every register clock pin of a clock
  proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      error "clock_balance: no register latencies for $clock (is the clock propagated?)"
    }
    set found {}
    dict for {pin corners} $pins {
      dict set found [sta::sta_to_db_pin $pin] $corners
    }
    return $found
  }

  # Chain of n buffers between a net and one input pin, next to the pin's cell
  proc insert_chain {iterm n} {
    variable buffer
    variable count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set location [[$iterm getInst] getLocation]
    set net [$iterm getNet]
    for {set i 0} {$i < $n} {incr i} {
      incr count
      set inst [odb::dbInst_create $block $master clkbal_$count]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      $inst setSourceType TIMING
      set out [odb::dbNet_create $block clkbal_net_$count]
      $out setSigType CLOCK
      [clock_input $inst] connect $net
      [$inst getFirstOutput] connect $out
      set net $out
    }
    $iterm disconnect
    $iterm connect $net
  }

  # Delays every branch whose latest register is at least one buffer early against target.
  # Returns the number of buffers added.
  proc balance_pass {clock corner target step} {
    set latency [register_latencies $clock]
    # latest register below each cell of the tree, and each cell's parent
    set latest {}
    set parent {}
    dict for {iterm corners} $latency {
      set time [dict get $corners $corner]
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set cell [driver $net]
        if {$cell eq "NULL"} {
          break
        }
        if {[dict exists $latest $cell] && [dict get $latest $cell] >= $time} {
          break
        }
        dict set latest $cell $time
        set input [clock_input $cell]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        if {$net ne "NULL" && [driver $net] ne "NULL"} {
          dict set parent $cell [driver $net]
        }
      }
    }
    # top-down: a cell takes the delay that its parent's chain has not given already
    set children {}
    dict for {cell up} $parent {
      dict lappend children $up $cell
    }
    set roots {}
    dict for {cell time} $latest {
      if {![dict exists $parent $cell]} {
        lappend roots $cell
      }
    }
    set added 0
    set queue {}
    foreach root $roots {
      lappend queue [list $root 0.0]
    }
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item cell given
      set early [expr {$target - [dict get $latest $cell] - $given}]
      set n [expr {int(floor($early / $step + 0.5))}]
      if {$n >= 1} {
        insert_chain [clock_input $cell] $n
        incr added $n
        set given [expr {$given + $n * $step}]
      }
      if {[dict exists $children $cell]} {
        foreach child [dict get $children $cell] {
          lappend queue [list $child $given]
        }
      }
    }
    return $added
  }

  # one buffer of the banks' tree, driven by the input net; returns the net it drives
  proc make_buffer {name x y input} {
    variable buffer
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [clock_input $inst] connect $input
    [$inst getFirstOutput] connect $out
    return $out
  }

  # mean rise arrival at the banks' clock pins at a corner, in seconds
  proc pin_arrival {pins clock corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm $pins {
      set vertex [lindex [[get_pins [[$iterm getInst] getName]/clk] vertices] 0]
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  # mean register latency of a clock at a corner, in seconds
  proc mean_latency {clock corner} {
    set sum 0.0
    set latency [register_latencies $clock]
    dict for {iterm corners} $latency {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    return [expr {$sum / [dict size $latency]}]
  }

  proc statistics {clock corner} {
    set times {}
    dict for {iterm corners} [register_latencies $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set times [lsort -real $times]
    set n [llength $times]
    return [format "n %d min %.0f p10 %.0f mean %.0f p90 %.0f max %.0f ps" $n [lindex $times 0] \
      [lindex $times [expr {$n / 10}]] [expr {[tcl::mathop::+ {*}$times] / $n}] \
      [lindex $times [expr {$n * 9 / 10}]] [lindex $times end]]
  }
}

# Delays the early branches of a clock's register tree to the given percentile of the register
# latencies at the corner. step is one chain buffer's delay there, in seconds.
proc clock_balance_registers {clock corner percentile step} {
  estimate_parasitics -placement
  utl::info FLW 950 "$clock registers at $corner before balancing: [clock_balance::statistics $clock $corner]"
  set times {}
  dict for {iterm corners} [clock_balance::register_latencies $clock] {
    lappend times [dict get $corners $corner]
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int([llength $times] * $percentile / 100.0)}]]
  utl::info FLW 951 [format "balancing target %.0f ps (%s percentile)" [expr {$target * 1e12}] $percentile]
  # two passes: the second mends what the first one's estimate of a buffer's delay left
  foreach pass {1 2} {
    set added [clock_balance::balance_pass $clock $corner $target $step]
    estimate_parasitics -placement
    utl::info FLW 952 "pass $pass: $added buffers; $clock registers at $corner: [clock_balance::statistics $clock $corner]"
  }
}

# The bank's own insertion delay at a corner: the midpoint of the min and max clock tree paths
# of its timing view (rise), in seconds
proc clock_bank_insertion {liberty} {
  set text [read [set channel [open $liberty]]]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock_bank_insertion: no ${kind}_clock_tree_path in $liberty"
    }
    lappend delays $value
  }
  # the view is in ps
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0 * 1e-12}]
}

# The banks' clock pins, off the net during the tree, get a tree of their own from the clock
# port: the pins of a column's two banks face each other across the spine, so one buffer on
# the spine drives each column, one buffer each half, and a root buffer in the middle. The root
# is then delayed until pin arrival plus the bank's insertion equals the mean register arrival.
proc clock_feed_banks {clock corner insertion step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {[$iterm getNet] ne "NULL"} {
        error "clock_feed_banks: [$inst getName]/clk is still on net [[$iterm getNet] getName]"
      }
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 8} {
    error "clock_feed_banks: [llength $pins] bank clock pins, not 8"
  }
  # columns by the pins' x: a column's two pins stand within a track or two of each other
  set located {}
  set spine 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend located [list $iterm $x]
    incr spine $y
  }
  set spine [expr {$spine / [llength $pins]}]
  set near [expr {2 * [$block getDbUnitsPerMicron]}]
  set columns {}
  foreach item [lsort -integer -index 1 $located] {
    lassign $item iterm x
    if {[llength $columns] && $x - [lindex $columns end 0] < $near} {
      lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
    } else {
      lappend columns [list $x [list $iterm]]
    }
  }
  if {[llength $columns] != 4} {
    error "clock_feed_banks: the bank pins stand in [llength $columns] columns, not 4"
  }
  set xs [lmap column $columns {lindex $column 0}]
  # the root stands next to the clock port, so that the port's net gains no long wire; a
  # trunk buffer in the middle of the spine feeds the two halves
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [[$block getCoreArea] yMax]
  set root [clock_balance::make_buffer clkbank_root [$port_box xCenter] [expr {min([$port_box yCenter], $core) - 2 * $near}] $port_net]
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set root [clock_balance::make_buffer clkbank_trunk $middle $spine $root]
  foreach half {0 1} {
    set left [lindex $xs [expr {2 * $half}]]
    set right [lindex $xs [expr {2 * $half + 1}]]
    set branch [clock_balance::make_buffer clkbank_half$half [expr {($left + $right) / 2}] $spine $root]
    foreach index [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      lassign [lindex $columns $index] x column_pins
      set leaf [clock_balance::make_buffer clkbank_column$index $x $spine $branch]
      foreach iterm $column_pins {
        $iterm connect $leaf
      }
    }
  }
  estimate_parasitics -placement
  # mean register arrival at the top, and the banks' pin arrival at the corner
  set top [clock_balance::mean_latency $clock $corner]
  set arrival [clock_balance::pin_arrival $pins $clock $corner]
  set target [expr {$top - $insertion}]
  set n [expr {int(floor(($target - $arrival) / $step + 0.5))}]
  utl::info FLW 953 [format "bank clock pins at %.0f ps, target %.0f ps (top registers %.0f ps, bank insertion %.0f ps): %d buffers at the root" \
    [expr {$arrival * 1e12}] [expr {$target * 1e12}] [expr {$top * 1e12}] [expr {$insertion * 1e12}] $n]
  if {abs($n) > 40} {
    error "clock_feed_banks: $n buffers to the target is beyond reason"
  }
  if {$n > 0} {
    clock_balance::insert_chain [clock_balance::clock_input [$block findInst clkbank_root]] $n
  }
  # Banks later than the top's registers: the top's tree is delayed at the port instead, so
  # that the bank-to-top paths keep their cycle (run top 14: pins at 340 ps, registers at 359)
  if {$n < 0} {
    set chain [clock_balance::make_buffer clkreg_delay [$port_box xCenter] [expr {min([$port_box yCenter], $core) - 2 * $near}] $port_net]
    set bank_root [clock_balance::clock_input [$block findInst clkbank_root]]
    set chain_input [clock_balance::clock_input [$block findInst clkreg_delay]]
    foreach iterm [$port_net getITerms] {
      if {$iterm ne $bank_root && $iterm ne $chain_input} {
        $iterm disconnect
        $iterm connect $chain
      }
    }
    if {-$n > 1} {
      clock_balance::insert_chain $chain_input [expr {-$n - 1}]
    }
    estimate_parasitics -placement
    utl::info FLW 956 "banks late by [expr {-$n}] buffers: the top's registers delayed at the port; [clock_balance::statistics $clock $corner]"
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach iterm $pins {
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/clk] vertices] 0]
    set line [format "%s/clk:" [[$iterm getInst] getName]]
    dict for {name corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {c t} $corners {
        append line [format " %s %.0f ps" $c [expr {$t * 1e12}]]
      }
    }
    utl::info FLW 954 $line
  }
}
