# Second detailed route of the nets that the first left in violation (probe of run top 22)
#
# Run top 22's detailed route ended with 6 violations that its last eight passes did not
# mend: shorts on M6 between three signal nets (net41646, net25119, net40678) and the banks'
# obstructions and supply straps at the edges of u_bank4 and u_bank5. This script reads the
# routed database, takes the nets named in the router's report, removes their wires (the
# global route's guides stay) and runs the detailed router again, which routes only nets
# without wires; the other nets keep their routes.
#
# Environment: ROUTE_FIX_IN and ROUTE_FIX_OUT (databases), ROUTE_FIX_REPORT (the router's
# violation report of ROUTE_FIX_IN), and the flow's usual variables.
#
# Not part of the flow: no make target runs it, and its one probe (on run top 22's routed
# database) was lost with its machine before it ended, so it has no result yet.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_FIX_IN)] 5_route.sdc
set block [ord::get_db_block]

set channel [open $::env(ROUTE_FIX_REPORT)]
set text [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
set nets {}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 990 "no net [string range $name 4 end] in the database"
  }
  if {[$net isSpecial]} {
    continue
  }
  lappend nets $net
}
utl::info FLW 991 "[llength $nets] nets in the router's violations: [lmap net $nets {$net getName}]"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_fix.log \
  -droute_end_iter 12 -verbose 1
orfs_write_db $::env(ROUTE_FIX_OUT)
