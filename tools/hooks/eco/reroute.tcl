# Routing settings of the router for nets that the ECO routes again

# Keep the listed signal nets below TopMetal1, so that a crossing that found
# no free TopMetal1 track over a partition takes a channel.
puts "nets routed again below TopMetal1: [llength $::eco_reroute_nets]"
if {[llength $::eco_reroute_nets] > 0} {
  set_net_routing -layers Metal2-Metal5 [get_nets $::eco_reroute_nets]
}
