# Per-net layer range of the router

# Hold the nets that the flow takes off the top signal layer to the signal
# layers below it; global routing then gives them new guides there.
set tech [ord::get_db_tech]
set below [$tech findRoutingLayer [expr {[[$tech findLayer $top_signal_layer] getRoutingLevel] - 1}]]
set held_layers Metal2-[$below getName]
puts "nets held to $held_layers: [join $held_nets {, }]"
set_net_routing -layers $held_layers [get_nets $held_nets]
