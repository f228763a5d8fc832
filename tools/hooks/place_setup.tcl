# Placement settings of the router

# Close every path end that can meet, not only the worst one; by default the
# repair stops where area costs more than the slack it buys, which left
# repeated long wires of the pass-through bus on weak buffers.
set_opt_config -close_reachable 1
