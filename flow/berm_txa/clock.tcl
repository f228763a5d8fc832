# Top level: clock settings

# Keep trunk nets on Metal4 and Metal5, and estimate clock wires on them.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# tree limits
# The Liberty fanout limit of 8 binds clock nets too, so no cluster of sinks
# may hold more than eight. Slew and skew are aimed at the slow corner.
set clock_cluster_size 8
set clock_cluster_diameter 60

# Build trees from buffers and inverters of drive 4 and up. The weaker ones
# drove several buffers with edges of 0.29 to 0.32 ns at the slow corner,
# over the clock-path transition limit, since the tree builder aims its slew
# at the register pins only.
set clock_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# The trunks cross the die, and an unbuffered run of 750 fF left the far
# end of one with 0.9 ns of slew and the reset synchronizer's clock 0.3 ns
# late at sign-off. A buffer every 200 um keeps each run short.
set clock_buffer_distance 200
set clock_max_slew 0.20

# Trees are built with the data paths in view, which may spend skew on them.
set clock_balance_only 0
set clock_max_skew 0.08

# axi_clk and core_clk are timed together at the bridge. The core leaves there
# come late (trunk to the S band and the partitions' own trees), so axi_clk's
# tree is delayed at its root by a chain of buffers until its registers meet
# the core registers of the bridge.
set clock_balance {axi_clk core_clk u_core_bridge.*}
set clock_delay_cell sg13g2_buf_2
set clock_delay_spacing 8.0
set clock_delay_limit 24
set clock_fanout_limit 8

# The clock stage takes out the buffers that setup repair added on the
# placement's estimates and buffers anew on the built tree. On Liberty
# revision 0.1.4 the repair after the tree kept all 9,200 of them, where on
# 0.1.3 it had rebuilt them, and global routing ended 852 tracks over with
# 5.23 m of wire. Buffered anew, the top kept 5,700 repair buffers, 40,000
# um2 less cell area, 438 tracks over and 4.92 m of wire.
set clock_stage_rebuffer 1

# Hold repair keeps 0.1 ns in hand. The SRAMs' address and data inputs need
# it, since their hold times at the fast corner vary most with input slew.
set hold_margin 0.10

# The ECO stage times extracted wires, so it keeps less in hand for hold.
set eco_hold_margin 0.05

# Before its repair rounds the ECO stage sizes up each tree cell whose loads
# see a clock edge slower than this, 6% inside the clock-path transition
# limit of 0.25 ns. In the first build of the mended capture an
# sg13g2_inv_4 of the west S-band region drove seven leaf inverters at
# 0.251 ns.
set eco_clock_slew_aim 0.235

# The ECO stage evens out the routed trees before its repair rounds (tool
# binding's hook eco_clock), aiming at 0.25 ns of skew and keeping a round
# only where the worst slack gains. On the layout of dc9ce45 it took the
# tool's core_clk skew from 0.383 to 0.352 ns and, with the repair rounds,
# the flat timing's setup at the slow corner from -0.038 to +0.024 ns
# (err_im[0], whose launching gate's tree stood 0.34 ns behind the
# capturing one).
set eco_clock_max_skew 0.25
set eco_clock_rounds 3

# The ECO stage first brings the trunk's taps together on the extracted
# wires (eco.tcl), counting each tap's earliest and latest registers, since
# the region trees spread up to 0.28 ns each on Liberty revision 0.1.4.
# It then puts one sg13g2_buf_4 (about 0.12 ns at the slow corner) in front
# of the core_clk registers that still arrive more than 0.20 ns before the
# latest, one for each leaf net, as a repair. SRAMs get none (clocks.tcl).
# The aim is the budget of a register pair across a partition pin, since
# the partitions' registers arrive with the top's latest. With 0.25 ns the
# new S-band regions needed no buffer, and the core bridge's read_addr in
# the N band arrived 0.217 ns before u_order5's co_addr_q in flat timing.
set eco_spread_clocks {core_clk}
set eco_spread_aim 0.20
set eco_spread_cell sg13g2_buf_4

# The tree balancing extracts the wires at nominal RC for every corner, and
# the repair rounds after it time those, while the slow corner's wires carry
# 12% more capacitance. The load repair therefore keeps 11% of each
# capacitance limit in hand (1 - 1/1.12): on the layout of 74ca1ae's flow,
# one net (rebuffer3382) ended at 310.5 fF against the limit of 300 fF at
# the slow corner in sign-off's electrical check.
set eco_cap_margin 11

# Trunk wiring below Metal4 stops the flow unless it is pin access: within
# three Metal4 pitches of a pin on its net. The clock rule's Metal4 wire
# needs its width and double spacing free (1.14 um), so the router can land
# the access via up to three tracks off the pin.
set clock_pin_access 1.44

# Rounds of that repair before the flow stops. A jog on Metal3 at a delay
# buffer of axi_clk's chain outlived one round in a build whose setup repair
# had filled the rows near the port.
set clock_layer_attempts 3

# core_clk trunk (clock_tree.tcl). Repeaters stand at most 200 um apart in
# the bands. The crossing of the middle channel is one run, driven by the
# strongest buffer, and the root stands in the N band above its mouth.
set clock_trunk_cell sg13g2_buf_8
set clock_tap_cell sg13g2_buf_8
set clock_crossing_cell sg13g2_buf_16
set clock_repeater_spacing 200.0
set clock_root_drop 180.0
set clock_crossing_nets {core_clk_crossing}
set clock_crossing_layer Metal4

# Global routing can keep Metal4 tracks for the crossing in a column over
# its pins. Taking 4 tracks of 25 there left 12 router violations at the
# partitions' south edges in place of 4, so none are kept.
set clock_crossing_halfwidth 6.0
set clock_crossing_share 0.0

# The distribution to the partitions runs this far below the S band's top
# edge.
set clock_distribution_drop 30.0

# The taps of the two bands are delayed to the partitions' register latency
# by buffers in front of them.
set clock_tap_delay_cell sg13g2_buf_4
set clock_tap_delay_limit 30

# On the routed design each buffer in front of a tap is counted as one step
# of 0.125 ns, the delay that one added in the clock stage (slow corner).
# Latencies there are read with the constraints' late derate taken out.
set clock_tap_delay_step 0.125
set clock_late_derate 1.05

# A clock gate whose registers span more than this along x moves to the
# middle of them, so that its tree reaches both ways. Copies by region are
# not made: with 16 of them the equivalence check found no answer in 20
# minutes, where it proves the layout with the gates moved in 18 s.
set clock_gate_reach 400.0
set clock_gate_copies 0

# Regions of the S band's tree: 3, or 1 for one tree over the band. With
# 3, only these units keep sinks in the end regions.
set clock_south_regions 3
set clock_end_units {u_rx_buffer}
