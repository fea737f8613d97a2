# Timing view of a routed level at one corner (CORNERS), and its abstract LEF, run by
# 'make abstract-bank' and 'make abstract-home'. With ABSTRACT_SOURCE = 4_cts ('make
# abstract-bank-early') the views come from the clock-tree database with the placement's wire
# estimate instead of the routed database and its SPEF, and go to ABSTRACT_DIR.

# With several corners loaded, a view would get the slow corner's clock-to-output, so each
# corner has a session of its own.
# read_liberty.tcl unsets a variable named corner, so the view's corner has its own name.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "one corner a session, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_source 6_final
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set view_source $::env(ABSTRACT_SOURCE)
}
if {$view_source ni {6_final 4_cts}} {
  error "ABSTRACT_SOURCE is 6_final or 4_cts, not '$view_source'"
}
set view_dir $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)]} {
  set view_dir $::env(ABSTRACT_DIR)
}
file mkdir $view_dir
read_db $::env(RESULTS_DIR)/$view_source.odb

# functional constraints without port drivers, with the tree built
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {$view_source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
