# The banks' master in the top's routed database brought to the bank's present abstract, run by
# 'make eco-home' after the ECO's swaps
#
# The top's database took the bank's master from the abstract that stood at its floorplan. The
# bank's later routing and ECO moved the abstract's obstructions (run bank 9: their lower edge
# from 1.057 um to 0.469 um, and SLVT implant layers added), which the routing stage of the top
# added as routing blockages over the banks (flow/htm_home/bank_obstructions.tcl), and sign-off
# compares the placed master with the bank's LEF (run top 21: 12 differences, all obstructions).
# A master's shapes cannot be changed in place, so the present LEF is read as a library of its
# own, each bank takes that master (the pins are the same, so no wire changes), and the old
# master is removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]

set old [$db findMaster htm_bank]
if {$old eq "NULL"} {
  utl::error FLW 980 "the database has no htm_bank master"
}
# the library takes its name from the file
set lef $::env(OBJECTS_DIR)/htm_bank_final.lef
file copy -force $::env(HOME_BANK_LEF) $lef
read_lef -library $lef
set new [[$db findLib htm_bank_final] findMaster htm_bank]
if {$new eq "NULL"} {
  utl::error FLW 981 "$::env(HOME_BANK_LEF) has no htm_bank"
}

# the pins must be the same, shape for shape
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[pin_shapes $old] ne [pin_shapes $new] || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
  utl::error FLW 982 "the bank's present abstract differs from the placed one in its size or pins"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $old} {
    if {![$inst swapMaster $new]} {
      utl::error FLW 983 "[$inst getName] did not take the present htm_bank master"
    }
    incr swapped
  }
}
odb::dbMaster_destroy $old
if {[[$db findMaster htm_bank] getLib] ne [$db findLib htm_bank_final]} {
  utl::error FLW 984 "the old htm_bank master is still found"
}
utl::info FLW 985 "$swapped banks take the master of $::env(HOME_BANK_LEF)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
