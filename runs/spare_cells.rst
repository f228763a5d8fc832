Spare cells
===========

Both levels now carry spare cells for metal-only ECOs, placed by
``flow/lib/spares.tcl`` right after the scan chains are stitched (physical
plan, section Spare cells). The figures below come from the flow's build of
commit 59a682c, from synthesis to GDS at both levels, and are compared with
a build of d877f93, the same RTL and flow without spares. Both builds ran
with four threads on the same machine.

Spares by kind
--------------

From ``build/LEVEL/reports/spares.rpt`` and the floorplan and scan check.

.. list-table::
   :header-rows: 1

   * - Cell
     - txa_order (15 groups)
     - berm_txa (48 groups)
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 30 each
     - 96 each
   * - sg13g2_xnor2_1
     - 30
     - 48
   * - sg13g2_a22oi_1
     - 15
     - 96
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 15 each
     - 48 each
   * - sg13g2_buf_2, sg13g2_buf_4, sg13g2_mux2_1
     - 15 each
     - 48 each
   * - sg13g2_sdfrbpq_1
     - 30
     - 96
   * - sg13g2_tielo
     - 75
     - 240
   * - sg13g2_tiehi
     - 15
     - 48
   * - Total
     - 330 (4,654 um2)
     - 1,056 (14,718 um2)

The partition's grid has 3 columns 216.8 um apart and 7 rows 163.1 um
apart. Six of its 21 grid points, over the SRAM column, found no free row
within 81.5 um and got no group. The top's grid has 16 columns 170.2 um
apart, with 2 rows 177.7 um apart in the S band and one row in the N band.
The farthest row point from a group centre is 145.1 um in the partition and
148.8 um at the top. In the rows up to 40 um in front of SRAM pins, which
hold no spares, it is 449.2 um (the east end of the partition's upper read
channel) and 112.0 um at the top.

.. figure:: ../doc/images/txa_order_spares.png

   Partition with its spare cells highlighted (``make spares-pictures``,
   commit 59a682c). The SRAMs are drawn in the same colour.

.. figure:: ../doc/images/berm_txa_spares.png

   Top level with its spare cells highlighted (``make spares-pictures``,
   commit 59a682c).

Figures before and after
------------------------

Utilization is the floorplan and scan check on the placed DEF. Flow timing
is the final stage's report at the slow corner (setup) and fast corner
(hold). Sign-off is ``signoff run signoff/LEVEL.toml --only
slack,electrical,routing -j 4``, whose timing reads the partition through
its views at the top, so the top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - txa_order, d877f93
     - txa_order, 59a682c
     - berm_txa, d877f93
     - berm_txa, 59a682c
   * - Cells at the final stage, fill aside
     - 23,258
     - 23,758 (330 spares)
     - 57,119
     - 58,200 (1,056 spares)
   * - Utilization without spares (judged)
     - 61.4%
     - 61.6%
     - 62.4%
     - 62.2%
   * - Utilization with spares
     -
     - 62.5%
     -
     - 63.4%
   * - Flow setup, hold
     - +0.130, +0.073 ns
     - +0.286, +0.067 ns
     - +0.039, +0.077 ns
     - +0.036, +0.092 ns
   * - Global route overflow left
     - 38 tracks
     - 33 tracks
     - 43 tracks
     - 57 tracks
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Sign-off setup, hold
     - +0.187, +0.103 ns
     - +0.334, +0.073 ns
     - +0.328e, +0.085e ns
     - +0.142e, +0.096e ns
   * - Sign-off slack, electrical, routing
     - pass
     - pass
     - pass
     - pass
   * - Rule compliance (clock wiring, padding, TopMetal1)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The top's sign-off setup slack fell from +0.328 to +0.142 ns, while its
flow figure stayed near +0.04 ns. The worst paths were not compared, and
one build each can't separate the spares' share from the spread of the
repair and the router.

The spare cell counts are the same in the place, clock tree, route and
final databases, no spare moved between placement and the final database,
every spare is marked dont_touch in the final database, every tie net is
routed and no spare output has a net. That was read from the DEFs and the
final databases with a script outside the project.

How the placement was settled
-----------------------------

The first builds put the groups on the grid but lost them later. In the
partition's clock tree stage the timing repair places all cells again::

  [INFO DPL-9527] The cells were placed again: wire -1.5%, the fullest tracks at 109% for 116%.

No timing path holds a spare, so the groups drifted into the corners and
along the edges of the die (group 1 went from about (110, 90) um to
(3 to 40, 4 to 15) um). The spares are now legalized with their padding as
soon as they are made and then placed FIXED, and the later stages leave
them where they are.

With groups in the partition's read channels, four of them between the
SRAMs of a pair, sign-off found hold missed into two SRAM data inputs at
the fast corner, in both modes::

  fail hold/func/fast_1p32V_m40C: -0.020954 ns (at least 0), bw_data_q[20]$_DFF_PP0_/Q to u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_DIN[20]; 2 of 3939 endpoints miss

The flow's own timing had given +0.087 ns. The inverter that drives
A_DIN[20] of both SRAMs of the pair stood at (521.8, 710.6) um in the read
channel, 14 um from group 15. A build of the same commit without groups in
the SRAM column's rows met hold at +0.051 ns. Spares now stay out of the
40 um in front of every SRAM's pin edge, which covers the read channels,
and the partition meets hold at +0.073 ns. That comparison rests on one
build each, and the baseline's +0.103 ns is still 0.03 ns better.

The earlier top builds with spares each met one routing fault that the
baseline did not show, none of them at a spare group:

- the routing stage stopped on a 1.5 um Metal3 jog of
  ``clknet_7_4_0_core_clk`` at a clock inverter's pin at (575, 1642) um,
  just outside the 1.44 um of pin access;
- a build that finished showed 3 rule-compliance exceptions on the fe_clk
  port net, which hops to TopMetal1 for 1.6 um at (756, 1707) um. The
  routing stage's own stop looks only below Metal4, so it passed;
- the next left 4 TopMetal1 shorts where band crossings meet the south and
  north edges of u_order5 (x = 1,769 and 1,822 um), which sign-off's
  routing check failed.

The final build has none of them. The top's global routing leaves 57
tracks of overflow against the baseline's 43. At the first routes one
build with spares had 28,360 tracks against the baseline's 25,945 and the
final build 24,172, so the builds differ more from each other than the
spares add. Three of the four top builds with spares met a routing fault,
against none in the one baseline build, which is too few builds to tell the
spares' share from the router's spread.

Checks run on the final build
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-LEVEL``
     - pass at both levels, 16 and 18 checks; spare_cells and scan_chains
       count 30 and 96 tied-off spare flops apart from 1,873 and 5,008
       chained flops
   * - ``make test-floorplan-cases-LEVEL``
     - 3 and 2 cases rejected as expected, the new ones a functional flop
       taken off its chain (partition) and a spare flop clocked from a clock
       leaf (top)
   * - ``make rule-compliance-LEVEL``
     - 0 exceptions to each rule; 45 and 192 padded spares judged, none too
       close
   * - ``make rule-compliance-bad-input-LEVEL``
     - 3 of 3 cases rejected at each level
   * - ``make route-check-LEVEL``
     - pass, no router violation
   * - ``make CHECK_STAGE=final equiv``
     - equivalent at both levels
   * - ``make CHECK_STAGE=final scan-shift``
     - 6 and 39 chains pass
   * - ``make CHECK_STAGE=final xcheck``
     - 12 outputs known after reset, RTL and netlist
   * - ``signoff run ... --only slack,electrical,routing``
     - pass at both levels

The equivalence check reads the spares as part of the final netlist and
drops them with the other cells that reach no compared point, because no
output, register input or partition pin depends on them. It shows that the
spares leave the function unchanged and says nothing about the spares
themselves. The scan shift and four-state runs simulate the final netlists
with the spares in, and the spare flops' outputs reach nothing that they
watch.

Not run or not checked
----------------------

- The other checks of the sign-off command (structure, gatesim, equiv, rtl,
  constrained, placement, DRC, LVS, power and IR drop among them) were not
  run on these builds, nor the clock figures, electromigration, TopMetal2
  spacing and flat timing.
- The bad inputs of the equivalence, scan shift and four-state checks were
  not run again, since those checks did not change.
- No metal-only ECO was made on a spare.
- The builds carry the RTL of d877f93, before release 1.1 is folded in.
