# Flow library: routing tracks, layers and reserved TopMetal1 tracks

# TopMetal1 tracks lie at 1.64 + 3.28 k um from the die origin. Every fourth
# one, from the first, is kept free for chip routing, so the period of the
# reserved tracks is 13.12 um.
set tm1_pitch 3.28
set tm1_offset 1.64
set tm1_reserved_period 13.12

# Lay the tracks on the cells' grid: 0.48 um across upright layers, 0.42 um
# across flat ones, both from the die origin.
proc flow_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset $::tm1_offset -x_pitch $::tm1_pitch \
    -y_offset $::tm1_offset -y_pitch $::tm1_pitch
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Block every reserved TopMetal1 track over the whole die. The blockage is
# one wire wide, so the neighbouring tracks keep their spacing and stay free.
proc flow_reserve_tm1_tracks {} {
  set block [flow_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set die [$block getDieArea]
  set half_width [expr {[$layer getWidth] / 2}]
  set period [flow_dbu $::tm1_reserved_period]
  set count 0
  for {set x [flow_dbu $::tm1_offset]} {$x < [$die xMax]} {incr x $period} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr count
  }
  puts "reserved TopMetal1 tracks: $count, every [format %.2f $::tm1_reserved_period] um"
}

# Set the signal layers; each block's clock file sets those of clock trunks.
proc flow_routing_layers {top_signal_layer} {
  set_routing_layers -signal Metal2-$top_signal_layer
}
