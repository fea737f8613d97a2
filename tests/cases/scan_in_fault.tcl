# A bank whose first scan flop on scan_in[0] takes its SE from test_mode instead of scan_en, for
# check-scan-in-fault: scan_in[0] could then load that flop in the functional mode.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set moved 0
# from the port through its buffers to the first SI pin
set nets [list [[$block findBTerm {scan_in[0]}] getNet]]
while {[llength $nets] > 0 && $moved == 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set enable [[$iterm getInst] findITerm SE]
      $enable disconnect
      $enable connect $test_mode
      incr moved
      break
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
}
if {$moved == 0} {
  error "no SI pin on scan_in\[0\]'s net"
}
write_db $::env(FAULT_OUT)
