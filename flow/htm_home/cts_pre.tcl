# Clock tree preparation, used as PRE_CTS_TCL

# The inferred gates are cells of the tree, so they take the tree buffers' LVT, as in the bank.
set block [ord::get_db_block]
set lvt_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $lvt_gate
    incr swapped
  }
}
utl::info FLW 941 "$swapped inferred clock gates swapped to ICGx2_ASAP7_75t_L"

# The banks' clock pins leave the net during the tree. With them on it, the builder balanced
# each bank's pin, with the bank's insertion delay, against the gates' clock pins, and the
# registers behind the gates came out up to 280 ps apart (run top 7). The banks get a tree of
# their own after it (flow/htm_home/clock_balance.tcl).
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr taken
  }
}
utl::info FLW 943 "$taken bank clock pins taken off the clock net"

