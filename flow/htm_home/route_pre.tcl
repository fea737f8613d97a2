# Detailed route hook at the top, used as PRE_DETAIL_ROUTE_TCL

# Port nets named after their ports. The scan stitch moves each bank chain's scan_out port onto
# its tail flop's net, and the bank-side net keeps the port bit's name, which the Verilog
# writer then takes for the port bit itself (17 drivers on scan_out in run top 20).
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "[string map {\[ _ \] {}} $name]_stitched"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 987 "$renamed port nets renamed after their ports"

source flow/htm_home/bank_obstructions.tcl

