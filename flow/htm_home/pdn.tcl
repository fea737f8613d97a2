# Top power grid, used as PDN_TCL

source flow/htm_home/bumps.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# M9 straps run under the bump columns, VSS and VDD alternating every 3.125 um and placed
# symmetrically about each column, so every bump pad, whichever rail it carries, covers three
# straps of its own rail. M8 has the same pitch. A bump then feeds its pad through a dozen or
# more M8 to M9 vias rather than one point, which is what keeps the drop within the top's share.
set bump_pitch $::env(HOME_BUMP_PITCH)
set m9_pitch [expr {$bump_pitch / 8.0}]
# At 2.0 um, the layers' widest, the floorplan's drop at sign-off's bank power (37.3 mW) fell
# from 1.69% to 1.46% on VDD against 1.6 um straps; run top 17 signed off at 2.26% with 1.6 um.
set m9_width 2.0
set first_column [lindex [lindex [bump_sites $block $bump_pitch] 0] 1]

# pdngen measures -offset to the centre of the first strap, and its first strap is VSS.
set m9_offset [expr {fmod($first_column + $m9_pitch / 4.0 - $core_x0, $m9_pitch)}]

# M7 straps repeat with the bank columns, about 10 um apart for each rail, so that every bank
# gets the same landing on its M6 pins and every channel between columns gets one strap of each
# rail. No strap then ends half over a bank's edge.
set bank [$block findInst u_bank0]
set bank_x0 [expr {[lindex [$bank getLocation] 0] / double($dbu)}]
set column_pitch [expr {[[$bank getMaster] getWidth] / double($dbu) + $::env(HOME_CHANNEL)}]
set m7_pitch [expr {$column_pitch / round($column_pitch / 10.0)}]
set m7_offset [expr {fmod($bank_x0 + $m7_pitch / 4.0 - $core_x0, $m7_pitch)}]

# Standard cell grid in the bands and channels, up to the M9 straps, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the deck (45 nm on V6 and V7) and the
# GDS stream on V8, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid: the M7 straps that cross a bank land on its M6 supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells htm_bank -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
