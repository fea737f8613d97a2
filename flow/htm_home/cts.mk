# Clock tree

# LVT buffers of one size and LVT gates, as in the bank. The banks' clock pins are off the net
# while the builder works; after it, the top's registers are balanced and the banks get a tree
# of their own, timed against the bank's insertion delay from its timing view
# (flow/htm_home/clock_balance.tcl). The crossing paths are timed through the views.
export PRE_CTS_TCL = flow/htm_home/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Port budgets follow the tree, so the constraints are read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/htm_home/cts_post.tcl
export FLOW_SDC = flow/htm_home/flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# The flow clears DETAIL_PLACEMENT_ARGS before the tree step, so the hook's legalization after
# repair gets the placement's search window under a name of its own.
export HOME_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
