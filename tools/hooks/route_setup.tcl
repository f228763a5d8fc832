# Routing settings of the router

# Hold every clock net from the root to the last buffer on Metal4 and Metal5.
# The clock layer range alone left the nets behind clock gates with jogs on
# Metal2 and Metal3 well away from their pins.
set trunk_nets [flow_clock_trunk_nets]
puts "clock trunk nets held to Metal4-Metal5: [llength $trunk_nets]"
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]

