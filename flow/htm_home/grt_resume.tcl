# The global-route stage's end, run again from its unrepaired global routes
# ('make grt-resume-home'): loads 5_1_grt_unrepaired.odb, which the global-route hook writes
# before its repairs, repeats the session settings of flow/htm_home/grt_pre.tcl and the flow's
# global_route.tcl that the hook relies on, sources the hook, and writes the stage's results as
# the flow would. The router's own state is rebuilt from the saved routes, so the incremental
# route of the hook sees the congestion of the nets it reroutes, not of the others.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# the flow-only exception of flow/htm_home/grt_pre.tcl, with its reason there
set_false_path -setup -to [get_pins u_bank*/scan_in*]
source flow/htm_home/grt_layers.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set ::env(HOME_GRT_RESUMED) 1
source flow/htm_home/grt_post.tcl
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
