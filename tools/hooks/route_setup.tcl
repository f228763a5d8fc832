# Routing settings of the router

# Hold every clock net from the root to the last buffer on Metal4 and Metal5.
# The clock layer range alone left the nets behind clock gates with jogs on
# Metal2 and Metal3 well away from their pins.
set trunk_nets [flow_clock_trunk_nets]
puts "clock trunk nets held to Metal4-Metal5: [llength $trunk_nets]"
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]

# Route each planned clock crossing first and straight: no longer than the
# way from its driver to its receiver, with a tenth to spare. Without a
# bound the router took the double-width crossing through another channel,
# 2.7 mm in place of 1.2 mm.
foreach name $clock_crossing_nets {
  set box [[[flow_block] findNet $name] getTermBBox]
  set length [expr {1.1 * [flow_um [expr {[$box dx] + [$box dy]}]]}]
  set_net_routing -max_length $length [get_nets $name]
  puts [format "planned clock crossing %s: at most %.0f um" $name $length]
}
