# Placement settings of the router

# Close every path end that can meet, not only the worst one; by default the
# repair stops where area costs more than the slack it buys, which left
# repeated long wires of the pass-through bus on weak buffers.
set_opt_config -close_reachable 1

# Give back, for area, the slack that the placement stage's setup repair
# wins beyond its target. Without it the repair sized 7,542 cells up and
# ended 0.29 ns over the target, and the top's placed utilization rose to
# 64.7% without the spare cells, over the band of the starting target.
set_opt_config -spend_slack 1
