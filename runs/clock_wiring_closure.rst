Clock wiring closure at the top
===============================

At 615c026 the top's rule-compliance report showed three exceptions to the
clock-wiring rule, all on one net::

  clknet_leaf_1_core_clk (core_clk): wire on Metal3 at (977.705, 364.880) to (980.395, 365.080), outside pin access

The net runs on Metal5 along the south edge of u_order3 to the partition's
clock pin, and drops to Metal3 for 2.7 um beside the last supply-via stack
of a TopMetal1 strap that ends at that edge.

Cause
-----

The routing stage holds the clock trunk nets on Metal4 and Metal5
(``tools/hooks/route_setup.tcl``). It held 210 nets, while the compliance
check counted 214. The list was taken from the timing graph, where a net
counts as a leaf when it drives only register clock pins, and the
partition's timing view marks its clock port as one. The four nets to the
partitions' clock pins were therefore routed without the hold. At 428db81
they happened to stay on Metal4 and Metal5, and the buffers added in
5eb7917 moved the route of one of them.

Fixes
-----

The trunk list is now built as the check builds it, from the clock ports
through buffers, clock gates and partitions (e07ab25). It matches the
check's list net for net at both levels, including the net between the
forwarded clock's buffer and its output buffer, which is not of clock type
and was missing too. The ECO stage applies the same hold.

The routing and ECO stages now stop on trunk wiring below Metal4 outside
pin access, and write the database for inspection. The CI step
``clock-layers-bad-input`` adds a 10 um Metal3 wire to a trunk net of the
partition's final database and sees the stop reject it.

The first rebuild with the stop failed at the old pin-access margin of
0.96 um::

  clock trunk wiring below Metal4 outside pin access: 2 in 214 nets (9084 shapes)
    clknet_0__000721_: Metal3 at (1759.980, 156.560) to (1761.460, 156.760)

The jog runs 1.14 um from a buffer pin beside a strap's via stack to the
first free Metal4 track. The clock nets carry the tree's non-default rule,
whose Metal4 wire needs its width and double spacing free (0.20 + 2 x 0.47
um), so the access via lands up to three tracks off the pin. Pin access is
now three Metal4 pitches (1.44 um) in the flow and in the check. A try that
first moved every trunk cell out of the strap columns moved 287 cells at
the top and 117 in the partition, some by over 80 um, changed the tree and
left 10 jogs of the same kind (0.76 to 1.4 um), so it was dropped. Measured
at 1.2 um, those 10 jogs all counted as pin access.

The held partition nets changed the ECO stage's start, and sign-off then
found one setup miss::

  fail setup/func/slow_1p08V_125C: -0.08396 ns (at least 0), u_core_reset.stage2$_DFF_P_/Q to u_order5/core_rst_n

The launch clock of the reset synchronizer came 0.3 ns later at sign-off
than in the flow. One trunk run of 750 fF (clkbuf_1_0__f_core_clk) had no
buffer on it, and its far end saw 0.9 ns of slew, where the two analyses
differ most. The top's tree now has a buffer at least every 200 um
(ce5e2f0). The ECO stage then started at -0.008 ns instead of -0.302 ns.

That tree left two nets over the antenna ratio. The partition's scan_in[0]
net reached 198.4 of the Metal4 limit of 200 inside the partition, so the
top's few microns of Metal4 at the pin broke it, and one trunk net at the
top found no room for a diode. The repair ran only when a net was over the
limit, so its 10% margin was never applied after detailed routing. The
first round now always runs, and whatever it leaves gets a cell beside the
pin (f2486a5). It added 9 bridges in the partition, where scan_in[0] now
has a ratio of 3.6 on Metal5 in the abstract, and 32 at the top.

Figures
-------

Rule compliance from ``make rule-compliance-LEVEL``, timing from
``make signoff-layout-LEVEL`` (the sign-off command's layout and timing
checks) on the same builds.

.. list-table::
   :header-rows: 1

   * - Build
     - Trunk nets held (check)
     - Clock-wiring exceptions, top
     - Sign-off setup, top
     - Sign-off hold, top
     - Antenna nets left
   * - 615c026
     - 210 (214)
     - 3
     - +0.313 ns
     - +0.098 ns
     - 0
   * - e07ab25, partition nets held
     - 215 (215)
     - 0
     - -0.084 ns
     - not read
     - 0
   * - f2486a5, trunk buffers and antenna round
     - 256 (256)
     - 0
     - +0.328 ns
     - +0.085 ns
     - 0

The partition was rebuilt at each step with the same result: 128 trunk
nets, no exception, setup +0.187 ns and hold +0.103 ns at sign-off. Its
layout changed only by the nine antenna bridges of f2486a5.

Padding and the free TopMetal1 tracks showed no exception at either level
in any of these builds. The compliance report now also lists the padded
masters with their instance counts: at the top 5,025 clocked cells and
6,777 cells of seven masters with five or more signal pins, most of them
sg13g2_a22oi_1 (5,680).

What went unchecked
-------------------

The flow's own timing report and the sign-off command's differ by up to
0.3 ns on long clock runs, and only the sign-off figure counts. The build of
e07ab25 was not run through the whole sign-off. The whole run of f2486a5 is
recorded in ``signoff_closure.rst``.
