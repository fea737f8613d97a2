# Clock balancing and timing repair after the clock tree at the top, used as POST_CTS_TCL

# Port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source /opt/signoff/sdc.tcl
source flow/htm_home/clock_balance.tcl

# Early branches of the register tree are delayed to the 95th percentile of the registers'
# arrival at SS; a chain buffer gives about 22 ps there. The banks then get their own tree,
# timed so that their registers' mean arrival (pin plus the view's insertion delay) meets the
# top's registers'.
clock_balance_registers clk slow 95 22e-12
set bank_view [lsearch -inline $::env(SLOW_LIB_FILES) *htm_bank_slow.lib]
if {$bank_view eq ""} {
  error "the bank's slow timing view is not among SLOW_LIB_FILES"
}
clock_feed_banks clk slow [clock_bank_insertion $bank_view] 22e-12

# The tree's gate clones load the gates' enable nets again, so slew and load are repaired.
estimate_parasitics -placement
repair_design_helper
detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement

# Only hold is repaired here. In run top 7 setup repair after the tree ran 30 minutes over 1,634
# failing endpoints without moving the worst slack (-198 ps, an inferred gate's enable, whose gate
# sees the clock ahead of its registers), and a bound on its iterations did not stop it. The
# setup miss is the RTL's, found at placement.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement {*}$::env(HOME_DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
utl::info FLW 955 "clk registers after repair: slow [clock_balance::statistics clk slow]; fast [clock_balance::statistics clk fast]"
