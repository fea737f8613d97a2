# Clock gates given a later clock and late clock leaves of the top hung higher in their trees,
# ahead of the second routing ECO
# ('make eco-route2-home')
#
# Run top 26's sign-off found 70 port registers clocked up to 84.0 ps after the mean at SS,
# against 55.6 ps, each four to five BUFx12 levels below a clock gate (u_port1's select, head_data
# and entry registers, u_port0's head_data and entry registers). Each clock leaf buffer whose
# registers are clocked more than ECO_PORT_SKEW_TARGET after the mean at slow, on the first
# routing ECO's extracted wires, is hung on the nearest ancestor net that is early enough
# (flow/htm_home/eco_route_common.tcl). The pins move in a session of their own: moved in the
# ECO's session, they left the estimator's record of changed nets unsettled (EST-0104 at the next
# resizer command), and with the wires estimated again and the extraction read back, the
# clock's mean arrival read 44 ps earlier after the setup repair than before it.
#
# First, each clock gate whose enable misses setup gets a later clock (run top 26: the worst
# setup endpoint, -41.7 ps at SS, is the enable of _60442_, a gate clocked 200 ps before the port
# budget's reference register, while the registers behind it come 70 to 80 ps late through four
# BUFx12 levels): BUFx12 stages ahead of the gate's clock pin, 23.5 ps each at slow as measured
# on the root's balancing chain. Its registers then come later still, and are hung higher with
# the other late leaves. The new buffers stand at the gate and are legalized by the ECO.
#
# With ECO_HANG = 0 nothing is moved and the database is written as it was read. Run top 27, with
# the moves, was worse at finishing than run top 26 without them: the two BUFx12 stages ahead of
# _60442_ clocked u_port0's registers 47 ps later, so paths from u_port0.head_data failed setup
# (flow's report: -49.8 ps, 189 endpoints), and nine leaves hung on clkbuf_0__33636_ loaded it
# with 67 fF (197 ps of slew and up to 63 ps of wire to the leaves at slow, which the moves had
# judged without those wires), so the scan-shift path into u_port0.select0_q failed hold by
# 28.7 ps at fast in the flat check.
#
# Reads 5_7_eco_route.odb and .sdc with 5_7_eco_route.spef; writes 5_7_eco_hung.odb and .sdc,
# which the second routing ECO reads. The moved leaves' new wires are routed by that ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_route.odb 5_7_eco_route.sdc
source flow/htm_home/eco_route_common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_report_clock_spread "first routing ECO, extracted" clk $::env(ECO_PORT_SKEW_TARGET)
set nets {}
if {$::env(ECO_HANG)} {
  set nets [eco_delay_gate_clocks BUFx12_ASAP7_75t_L 23.5 3]
  eco_report_clock_spread "clock gates given a later clock" clk $::env(ECO_PORT_SKEW_TARGET)
  lappend nets {*}[eco_hang_late_leaves clk $::env(ECO_PORT_SKEW_TARGET) 15]
  set nets [lsort -unique $nets]
  eco_report_clock_spread "late clock leaves hung higher" clk $::env(ECO_PORT_SKEW_TARGET)
} else {
  utl::info FLW 776 "ECO_HANG = 0: no clock gate given a later clock, no clock leaf moved"
}
set channel [open $::env(RESULTS_DIR)/5_7_eco_hung_nets.txt w]
puts $channel [join $nets "\n"]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_7_eco_hung.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_7_eco_hung.sdc
