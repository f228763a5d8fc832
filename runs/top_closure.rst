Top level closure: antennas, shift-mode hold and clock wiring
=============================================================

The top was built with the result read-out in the S band and the floorplan
of runs/top_floorplan.rst, from a clean export of 7992359 with the flow
changes of this record, both levels from synthesis (``make finish``,
4 threads). Sign-off then ran on the final database with
``--only macros,grid,placement,routing,antenna,slack,electrical,clocks,sdc,constrained,exceptions,parasitics,lvs -j 4``.
The partition came out the same, byte for byte, as the one in the local
build (final DEF, LEF, slow and fast views), so the top's figures rest on
the same views as before.

.. list-table::
   :header-rows: 1

   * - Stage
     - txa_order (s)
     - berm_txa (s)
   * - Synthesis
     - 36.7
     - 27.9
   * - Floorplan
     - 0.4
     - 1.0
   * - Scan swap
     - 0.1
     - 0.3
   * - Placement
     - 4.6
     - 27.0
   * - Clock tree
     - 6.5
     - 32.9
   * - Routing
     - 7.1
     - 32.9
   * - Extraction and ECO stage
     - 3.8
     - 23.3
   * - Extraction, constraints, GDS and views
     - 6.1
     - 17.7

These are wall times of one ``make`` target each. The ECO stage of the top
was run once more with the setup margin below and took about the same.

Antennas
--------

The first routed top had 154 nets over the ratio at sign-off, worst
``scan_in[0]`` at 434 against 200. The repair on the global routes had found
123 and inserted 4 diodes; the detailed router's own cure left 155 nets, and
the ECO stage rerouted nets with no repair after it. Both stages now end
their routing with up to three rounds of ``check_antennas``,
``repair_antennas`` (diodes, or jumpers on the detailed routes) and
``detailed_route`` (``flow_antenna_rounds`` in ``flow/lib/antennas.tcl``).

On the routed database of that first top the rounds took the count from 155
nets to 3, then 2, and stopped at 2 after the third round: the net into
``u_order1/scan_in[0]`` and one into a delay cell. Round one added 186
jumpers and 9 diodes, and each detailed route took about 4 minutes there.
On the current layout the detailed router leaves no violation, so no round
runs; in the ECO stage the router's own cure mended the one net that its
rerouting broke (one jumper)::

  antenna violations after 0 repair rounds: 0 nets
  PASS  antenna      1 of 1 items passed

The antenna cells beside the partitions' pins (``flow_block_antennas``) were
checked on the final DEF: 925 cells, each joined to its net, and every one of
the 392 signal nets into a partition has one. The median distance from a
cell to the nearest gate input on its net is 6.7 um, 90% lie within
15.6 um, and six (``antenna_216`` to ``antenna_221``) stand about 60 um
away. The partition's abstract carries antenna figures, so the router's own
check also sees the partitions' gates. The stricter copy of the kit's
antenna deck from the closing notes reported no marker on the final GDS
(18 minutes, 4 threads), nor on the GDS of the same layout before the ECO
margin change. It was not run on a bad input, so its reach over the
partitions' gates is not shown.

Hold in the shift mode
----------------------

Sign-off failed hold in the shift mode at the fast corner by 0.165 ns,
``core_rst_n`` into ``u_core_reset.stage1``, because every stage repaired
hold with the functional constraints alone. The ECO stage now reads the
shift constraints as a second mode with its own slow and fast scenes on the
same extracted wires (``flow_add_mode``), so one hold repair and one setup
repair see both modes. On the first top's routed database that repair
took the shift hold from -0.121 ns to +0.074 ns with 144 hold buffers, and
the functional setup slack did not move.

The repair on extracted wires, aimed at zero, left two ends 1 ps short in
the flow's own timing after rerouting (-0.001 ns), which the route check
fails. The ECO stage now keeps 0.03 ns of setup in hand
(``eco_setup_margin``). The partition's ECO stage finds nothing to repair
in either mode and leaves it unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - Final (flow)
     - Sign-off
   * - Worst setup slack (ns)
     - -0.178
     - +0.031
     - +0.175, func, slow
   * - Worst hold slack, all modes (ns)
     - -0.025
     - +0.091
     - +0.061, func and shift, fast

The ECO round added 11 buffers for limits, resized 76 cells and added 35
hold buffers, and its detailed route ended with no violation.

Clock wiring
------------

The hook ``tools/hooks/route_setup.tcl`` holds the clock nets from the roots
to the last buffers on Metal4 and Metal5. It is kept: variant B of the
floorplan record, routed without it, had 351 exceptions in 216 clock nets,
and with it 1. On the final
layout the rule-compliance report has 6 exceptions in 3 of 242 nets, each a
Metal3 jog of 1.1 to 2.4 um from a buffer pin to its Metal4 wire, just past
the report's pin-access margin of 0.96 um::

  clknet_leaf_0_core_clk (core_clk): wire on Metal3 at (341.095, 358.160) to (343.540, 358.360), outside pin access

The tree builder gives every trunk level a non-default rule of double
spacing at this top, because the partitions cover over a quarter of the
core, and the jogs come where the wider spacing moves the Metal4 wire off
the pin. Three tries did not remove them and were taken back. On variant
B, routing the trunk nets first in detailed routing left the same jog, and
taking the rule off the delay chain of axi_clk moved the jog to a core_clk
net. On this layout, the rule on the upper half of the tree only left 2
exceptions but started the ECO stage at -0.463 ns of setup and ended it at
-0.050 ns. The count is listed in
``signoff/pending``. Padding and the free TopMetal1 tracks have no
exception (2 on the free tracks before).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top (runs/top_route.rst)
     - This run
   * - Router violations after the ECO stage
     - 93
     - 0
   * - Sign-off routing markers and shorts
     - 170 and 29
     - 0 and 0
   * - Antenna nets (sign-off)
     - 154
     - 0
   * - Worst hold slack in the shift mode (ns)
     - -0.165
     - +0.061
   * - Worst setup slack, func, slow (ns)
     - -0.205
     - +0.175
   * - Largest load on a pin (fF, limit 300)
     - 305.2
     - 266.2
   * - Clock-wiring, padding and free-track exceptions
     - 2, 0, 2
     - 6, 0, 0
   * - Global route overflow (tracks)
     -
     - 18
   * - LVS shorts and opens
     - 31 shorts
     - 0 and 0

Sign-off passed macros, grid, placement, routing, antenna, slack (48 of 48
items), electrical, clocks, sdc, constrained, exceptions and parasitics.
LVS passed 12 of 13 items, opens and shorts among them; the item
``inside/txa_order`` could not run, because the scratch export held no
sign-off run of the partition. DRC, power, IR drop and the other checks were
not run on this layout, nor flat timing across the hierarchy. The slack
figures rest on the partition's timing views and are estimates.
