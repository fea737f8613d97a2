# Global router settings of the top, sourced by flow/htm_home/grt_pre.tcl and by
# flow/htm_home/grt_resume.tcl: layer adjustments, routing layers (M8 under the die-wide
# blockage of grt_pre.tcl) and the vertical channels' low layers

set_global_routing_layer_adjustment $::env(HOME_GRT_BOTTOM)-M8 $::env(HOME_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(HOME_GRT_M7_ADJUSTMENT)

# M2 to M6 keep more of their tracks. Every net between the spine and the north band, and every
# net between the columns and the middle, crosses the band sideways. In run top 31 (route
# registers over their columns) 2,282 nets crossed the band's cut at x = 380 um (1,739 in run top
# 29), and the overflow at the global router's fifteenth extra iteration lay across the band's
# whole height at x 372 to 392 um (3,064 congested edges). A region adjustment only reduces a
# layer's tracks further, so the layers' own adjustment is lowered. With M4 to M6 alone at 0.10,
# 280 edges still overflowed at the fifteenth iteration; with M2 to M6, 38.
set_global_routing_layer_adjustment $::env(HOME_GRT_UPPER_LAYERS) $::env(HOME_GRT_UPPER_ADJUSTMENT)
set_routing_layers -signal $::env(HOME_GRT_BOTTOM)-M8
set_routing_layers -clock $::env(HOME_GRT_CLOCK_LAYERS)

# The vertical channels beside the banks keep a tenth of their M2 and M3 tracks for the global
# router. With all of them, the nets between the spine and the north band climbed the channels
# on M3 (36 ohm/um) instead of crossing the banks on M7 (12.5 ohm/um): in run top 21 such nets
# were routed at three to four times their bounding box, about 200 um of it on M3, and 1,784
# pins were over the slew limit on the global routes (up to 1.58 ns; setup -444.3 ps). On the
# same database with the channels' M2 and M3 cut to a tenth, the same nets took 132 to 235 um,
# about 120 um of it on M7, the whole route 1,623,880 um against 1,717,786 um in 36 minutes
# against 68, with 1,022 pins over the limit and setup -206.0 ps before repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  foreach layer $::env(HOME_GRT_CHANNEL_LAYERS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(HOME_GRT_CHANNEL_ADJUSTMENT)
  }
  incr channels
}
utl::info FLW 989 "$channels channels keep [format %.2f [expr {1.0 - $::env(HOME_GRT_CHANNEL_ADJUSTMENT)}]] of their $::env(HOME_GRT_CHANNEL_LAYERS) tracks"
