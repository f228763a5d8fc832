# Detailed routing of nets that go first

# Route the nets in first_nets before the others, and let them give way last.
set first_route_args [list -first_nets $first_nets]
