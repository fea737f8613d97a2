# Placement

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup is repaired at placement already, with SLVT allowed to the resizer.
export POST_RESIZE_TCL = flow/htm_bank/place_repair.tcl
export TNS_END_PERCENT = 100

# Slew is repaired to 15% inside the limit at placement and at global route: routed wires came
# out up to 16 ps over the 320 ps limit on long nets that were repaired to the limit itself
# (run bank 7).
export SLEW_MARGIN = 15
