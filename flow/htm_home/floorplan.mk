# Floorplan

# The outline is derived from the bank's abstract when the floorplan starts: a 2:1 rectangle
# around two rows of four banks, a north band for the port, table and response logic, and a
# west band for the register block, MBIST control and test pins.
export PRE_FLOORPLAN_TCL = flow/htm_home/outline.tcl
export HOME_CHANNEL = 11.88
# 42 um overflowed at global route across the band's middle (run top 12); 64.8 um did not (run top 13)
export HOME_NORTH_BAND = 64.8
export HOME_EDGE = 1.08

# Scan flops replace the plain ones at the floorplan. The synchronizers' flops are found from
# the RTL's instance paths and stay out of the chains.
export POST_FLOORPLAN_TCL = flow/common/scan_insert.tcl
export SCAN_RTL_FILES = $(VERILOG_FILES)
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Banks: bottom row R0, top row MX, pins facing the spine. Rows stop 2 um short of a bank, so a
# 12 um channel keeps 8 um of rows for repeaters and the hold buffers on the bank pins.
export MACRO_PLACEMENT_TCL = flow/htm_home/macros.tcl
# tap cells under the channels' hard blockages are removed
export POST_TAPCELL_TCL = flow/htm_home/taps.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Grid from M1 to M9, fed by VDD and VSS bumps alternating on a 50 um grid
export PDN_TCL = flow/htm_home/pdn.tcl
export HOME_BUMP_PITCH = 50.0
export HOME_BUMP_PAD = 16.0
