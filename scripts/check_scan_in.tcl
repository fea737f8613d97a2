# Proof of the functional mode's false path to the banks' scan_in pins (make check-scan-in)
#
# The top's functional constraints drop setup to u_bank*/scan_in (constraints/htm_home/
# func_bank_scan.sdc). The exception holds if a bank's scan_in pins cannot change a bank's state
# while scan_en is 0, the value that the functional mode holds. The bank's timing view cannot
# show that, since it keeps an unconditional setup arc on each scan_in pin. This check proves it
# on the layouts' connectivity:
#   in the bank, each scan_in pin reaches, through buffers and inverters only, the SI pins of
#   scan flops and nothing else, and each of those flops takes its SE from the bank's scan_en
#   pin through buffers and an even number of inverters;
#   at the top, each bank's scan_en pin is driven likewise from the top's scan_en port.
# A scan flop of the kit (SDFH) loads SI only while SE is 1: for each flop master it meets, the
# check reads the next state from the kit's Liberty ((!D * !SE) + (!D * !SI) + (SE * !SI) for
# SDFHx1, whose output is QN) and evaluates it: with SE at 0 it must not depend on SI, and with
# SE at 1 it must.
#
# Environment: CHECK_DB, a database of the bank or of the top; PLATFORM_DIR for the Liberty.

proc fail {text} {
  puts "FAIL $text"
  set ::failed 1
}
set failed 0
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL inputs: no database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
  exit 1
}
if {![info exists ::env(PLATFORM_DIR)] || [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*] eq ""} {
  puts "FAIL inputs: no kit Liberty under PLATFORM_DIR"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that drives a net through repeaters, and the number of inverters on the way:
# {port inversions}, or {"" reason}
proc driving_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" "net [$net getName] has no driver"]
    }
    if {![is_repeater $driver]} {
      return [list "" "net [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName])"]
    }
    incr inversions [is_inverter $driver]
    set net [[input_of $driver] getNet]
    if {$net eq "NULL"} {
      return [list "" "[$driver getName] has an open input"]
    }
  }
  return [list "" "more than 64 repeaters"]
}

# The scan flop masters' next state, read from the kit's Liberty at the typical corner
set next_states [dict create]
proc next_state {master} {
  global next_states
  if {[dict exists $next_states $master]} {
    return [dict get $next_states $master]
  }
  set state ""
  foreach path [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*] {
    set channel [open |[list zcat -f $path]]
    set text [read $channel]
    close $channel
    set at [string first "cell ($master)" $text]
    if {$at >= 0 && [regexp -start $at {next_state\s*:\s*"([^"]*)"} $text -> state]} {
      break
    }
  }
  dict set next_states $master $state
  return $state
}

# Whether a next-state function follows SI only while SE is 1
proc evaluate {function d si se} {
  set text [string map {* && + ||} $function]
  foreach {name value} [list D $d SI $si SE $se] {
    regsub -all "\\m$name\\M" $text $value text
  }
  return [expr $text]
}
proc scan_selects {function} {
  if {$function eq ""} {
    return 0
  }
  foreach d {0 1} {
    if {[evaluate $function $d 0 0] != [evaluate $function $d 1 0]} {
      return 0
    }
    if {[evaluate $function $d 0 1] == [evaluate $function $d 1 1]} {
      return 0
    }
  }
  return 1
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htm_bank"} {
    lappend banks $inst
  }
}

if {[llength $banks] > 0} {
  # the top: every bank's scan_en from the scan_en port
  foreach bank $banks {
    set net [[$bank findITerm scan_en] getNet]
    if {$net eq "NULL"} {
      fail "scan_en: [$bank getName]/scan_en is open"
      continue
    }
    lassign [driving_port $net] port how
    if {$port ne "scan_en" || $how % 2 != 0} {
      fail "scan_en: [$bank getName]/scan_en is not the scan_en port ([expr {$port eq {} ? $how : "$port, $how inversions"}])"
    } else {
      puts "[$bank getName]/scan_en: scan_en port through $how inverters"
    }
  }
  puts "[llength $banks] banks checked"
} else {
  # the bank: every scan_in pin reaches only SI pins of flops that scan_en selects
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
      continue
    }
    incr ports
    set flops 0
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]] > 1} {
        fail "scan_in: [$bterm getName] reaches a port other than itself on net [$net getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_repeater $inst]} {
          lappend nets [[output_of $inst] getNet]
          continue
        }
        set master [[$inst getMaster] getName]
        if {$pin ne "SI" || ![scan_selects [next_state $master]]} {
          fail "scan_in: [$bterm getName] reaches [$inst getName]/$pin ($master, next state '[next_state $master]'), not a scan flop's SI"
          continue
        }
        set enable [[$inst findITerm SE] getNet]
        lassign [expr {$enable eq "NULL" ? {"" "SE open"} : [driving_port $enable]}] port how
        if {$port ne "scan_en" || $how % 2 != 0} {
          fail "scan_in: [$inst getName]/SE on [$bterm getName]'s path is not the scan_en pin ([expr {$port eq {} ? $how : "$port, $how inversions"}])"
          continue
        }
        incr flops
      }
    }
    if {$flops == 0} {
      fail "scan_in: [$bterm getName] reaches no scan flop"
    } else {
      puts "[$bterm getName]: $flops scan flop SI pins, each selected only by scan_en"
    }
  }
  if {$ports == 0} {
    fail "scan_in: the bank has no scan_in pin"
  }
}
puts [expr {$failed ? "SCAN_IN FAIL" : "SCAN_IN PASS"}]
exit $failed
