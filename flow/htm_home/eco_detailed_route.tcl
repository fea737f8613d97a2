# Detailed route of a routing ECO in an OpenROAD session of its own, started by the ECO's session
# (eco_detailed_route in flow/htm_home/eco_route_common.tcl)
#
# Reads ECO_DR_DB and ECO_DR_SDC, the ECO's database as it stood after its incremental global
# route, with the changed nets' wires destroyed and every net's guides kept. The nets on the pins
# in ECO_DR_PINS, which an earlier attempt found without access point (DRT-1231), lose their wires
# too. The nets without wires are routed with the route stage's options, fillers are placed and
# 5_route.odb and 5_route.sdc are written, which the finishing steps or the next ECO read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DR_DB) $::env(ECO_DR_SDC)
set block [ord::get_db_block]

foreach pin $::env(ECO_DR_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "no instance for the pin $pin of DRT-1231"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 802 "no net on the pin $pin of DRT-1231"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 803 "net [$net getName] on $pin, without access point in an earlier attempt, loses its wires"
}

set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(ECO_DR_REPORT) -output_maze $::env(ECO_DR_MAZE) \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 804 "nets left unrouted by the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
