# Placement

# Pins: mesh-stop ports and the core clock at the middle of the north edge, abort broadcast on
# the east edge beside the north band, register port and test pins on the west edge
export PRE_IO_PLACEMENT_TCL = flow/htm_home/pins.tcl

# Route registers set above their columns and held through global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/htm_home/dispatch_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/htm_home/dispatch_release.tcl

# Scan chains by clock domain; chains 0 to 15 run through the banks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/htm_home/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven repair puts long-wire buffers over the banks, up to 60 um from the nearest
# channel or band, which is past the default search window of detailed placement.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 240}
