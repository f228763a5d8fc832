# Order partition: clock settings

# Keep trunk nets on Metal4 and Metal5, and estimate clock wires on them.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# tree limits
# The Liberty fanout limit of 8 binds clock nets too, so no cluster of sinks
# may hold more than eight. Slew and skew are aimed at the slow corner.
set clock_cluster_size 8
set clock_cluster_diameter 80

# Drive the sink clusters with inverters. On Liberty revision 0.1.4, whose
# input capacitance ranges make inverters look heavier, the tree builder
# chose sg13g2_buf_8 for every leaf: 519 buffers of 11,600 um2 and 1.45 ns
# of latency, against 6,800 um2 and 1.1 ns of mostly sg13g2_inv_4 on 0.1.3.
# Named here, inverters bring the tree back to 7,900 um2 and 1.16 ns, and
# the wider clusters fill more of them up to the fanout limit.
set clock_sink_buffer {sg13g2_inv_4 sg13g2_inv_8}

# Build trees from buffers and inverters of drive 4 and up. The weaker ones
# drove several buffers with edges of 0.29 to 0.32 ns at the slow corner,
# over the clock-path transition limit, since the tree builder aims its slew
# at the register pins only.
set clock_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_max_slew 0.18

# Trees are built with the data paths in view, which may spend skew on them.
set clock_balance_only 0
set clock_max_skew 0.08

# The partition has one clock, so no tree is delayed to meet another.
set clock_balance {}
set clock_delay_cell sg13g2_buf_2
set clock_delay_spacing 8.0
set clock_delay_limit 0

# Hold repair keeps 0.1 ns in hand. The SRAMs' address and data inputs need
# it, since their hold times at the fast corner vary most with input slew.
set hold_margin 0.10

# The ECO stage times extracted wires, so it keeps less in hand. Its setup
# repair keeps a little too, because a repair aimed at zero left ends a
# picosecond short once the changed nets were timed again.
set eco_hold_margin 0.05
set eco_setup_margin 0.03
# Its first round gives the setup slack beyond 0.05 ns back as smaller
# cells, since the partition's internal paths end the routing stage with
# about 0.3 ns to spare and its cell area is held within 0.5% of release 1.2.
set eco_power_recovery_margin 0.05
# The ECO stage also sizes up any tree cell whose loads see clock edges over
# 0.235 ns at the slow corner, where this extraction reads edges about 3%
# faster than sign-off. A tree aimed at 0.20 ns left an sg13g2_buf_4 driving
# four leaf buffers with 0.260 ns at sign-off, and sizing it up afterwards
# moved its registers and an SRAM early enough to spread the partition's
# clock by 0.206 ns, so the tree is aimed at 0.18 ns instead.
set eco_clock_slew_aim 0.235

# The ECO stage's load repair keeps no share of the capacitance limits in
# hand: it times the slow corner's own extracted wires.
set eco_cap_margin 0

# A second repair round runs where the first left a miss, as after the
# top's tap buffers, which moved whole regions' clocks.
set eco_repair_rounds 2

# Trunk wiring below Metal4 stops the flow unless it is pin access: within
# three Metal4 pitches of a pin on its net. The clock rule's Metal4 wire
# needs its width and double spacing free (1.14 um), so the router can land
# the access via up to three tracks off the pin.
set clock_pin_access 1.44

# Rounds of that repair before the flow stops. At the top, a jog on Metal3
# at a delay buffer of axi_clk's chain outlived one round in a build whose
# setup repair had filled the rows near the port.
set clock_layer_attempts 3

# The partition's tree has no planned crossing.
set clock_crossing_nets {}
set clock_crossing_layer Metal4
set clock_crossing_halfwidth 6.0
set clock_crossing_share 0.16
