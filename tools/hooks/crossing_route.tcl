# Detailed routing of planned clock crossings

# Route the crossings first, and let them give way last.
set crossing_route_args [list -first_nets $clock_crossing_nets]
