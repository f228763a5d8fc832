Top level through clock tree, routing and GDS
=============================================

The top level was taken from placement to GDS with the partition's final
views (LEF abstract and a timing view for each corner), 4 threads. Global
routing first failed, and four changes to the placement and the floorplan
brought it through. Detailed routing still leaves shorts where signals cross
between the N and S bands, and that is the open item of this level.

Clock trees
-----------

core_clk reaches the partitions' clock pins about 1.2 ns before the top's own
registers, which is the latency that the partition's view gives
(``max_clock_tree_path`` 1.05 to 1.55 ns). axi_clk's own tree was 0.43 to
0.50 ns deep against 1.94 ns at the core registers of the bridge, so the
bridge met hold only through data-path buffers (finding R12). The clock
stage now delays axi_clk at its root with a chain of buffers, timed one by
one::

  axi_clk: mean latency 0.505 ns, core_clk at u_core_bridge.*: 1.944 ns
  axi_clk: 14 buffers at the root, mean latency 1.948 ns against 1.944 ns
  cts.tree: worst setup slack 0.190 ns, TNS 0.000 ns, worst hold slack -0.292 ns, hold TNS -4.700 ns

Before the chain, the worst hold slack behind the tree was -0.993 ns with a
TNS of -29.8 ns; with it, -0.29 ns and -4.7 ns. Sign-off's clocks check passes on the last
database (22 of 22 items).

Global route
------------

The first global route gave up with a third of the die over capacity::

  [INFO GRT-9011] Tightest area (633.6, 1483.2) (662.4, 1512.0) um: 291% of what detailed routing can fill; 33.4% of the die is above 100%.
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion lay over the partitions and in the channels. The partitions
close Metal1 to Metal5, so a wire between the bands can only cross in a
channel or on TopMetal1. Placement had spread the evaluator's CORDIC and
parts of the bridge over both bands, and repair had put repeater chains in
the channels. The fixes, in order:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
   * - none
     - fails, 33.4% of the die over 100%
   * - registers fenced into their bands by name, other cells given the
       band of the loads that they drive; regions dropped after global
       placement, since the repairs can't place new buffers into a region
     - fails, 38.4%; the scan enable's buffer tree and the bridge crossed
       the partitions many times
   * - cells given the band of their inputs instead, in the order of the
       logic
     - fails, 6.3%
   * - inputs weighted by 1 / fanout, so that a shared select line counts
       less than a data bit
     - fails, 3.2%
   * - channels closed to every cell, so no repeater chains in them
     - passes, 0.6%; setup -4.30 ns on the bridge's ``power_high``, whose
       read multiplexer stood south and its register north
   * - ``power_high`` fenced south with the accumulators
     - passes, 0.4% to 0.6%; setup +0.131 ns after repair on the global
       routes

Two tries that didn't help were taken back: the bridge left unfenced
(14.7%), and lower layer adjustments on Metal2 to Metal5 (1.9%, with worse
timing). With ``-keep_to_tracks`` global routing fails again at 1.5%, which
shows that the on-track TopMetal1 capacity over the partitions is short.

Detailed route
--------------

Without ``-keep_to_tracks`` global routing packs TopMetal1 wires off track
over the partitions, and the detailed router leaves them shorted. From a
sign-off run (``--only slack,electrical,routing,antenna,clocks``) on an
earlier database of the same flow::

  fail rules/Short/TopMetal1: 183 in .../routing/violations.txt: _011119_ and net18147 at 326.360 1513.260 um ...
  fail rules/Metal_Spacing/TopMetal1: 19 ...: VDD and net18139 at 1740.040 1515.490 um ...
  fail shorts: 29 shorts: net21008 to net8800 on TopVia1 at 1192.280 1516.780 um ...

About 250 signal nets cross between the bands (counted from their drivers
through buffers); the largest groups are the bridge's read path and the
capture counters (``drop_count``), the register file's configuration
(``mu``, ``shift``, ``ctrl``) and the evaluator's shifts. The bridge's read
multiplexer is selected straight from ``br_addr`` in the register file, so
its decoded selects cross too. Possible fixes, none made yet: register the
address on the core side and decode it in the S band (an RTL change, for
the lead), narrower partition straps on TopMetal1 to free tracks, or fewer
crossings by moving the counters' read-out into the partitions' north side.

Results
-------

The last database (``make finish-berm_txa`` after the clock-pin antenna
change), with sign-off's ``--only slack,electrical,routing,antenna,clocks``
on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Routed (flow)
     - After the ECO stage (flow)
     - Sign-off
   * - Worst setup slack, slow, func (ns)
     - +0.186
     - +0.213
     - -0.715
     - -0.086
     - -0.205
   * - Worst hold slack (ns)
     -
     - +0.099
     - +0.099
     - +0.098
     - -0.165 (shift, fast)
   * - Global route over 100%
     -
     -
     - 0.4%
     -
     -
   * - Router violations
     -
     -
     - 93
     - 93
     - 170 markers, 29 shorts
   * - Antenna violations (nets)
     -
     -
     -
     -
     - 154

From that run::

  fail setup/func/slow_1p08V_125C: -0.20526 ns (at least 0), u_core_bridge.req_sampled$_DFF_PP0_/Q to u_core_bridge.br_rdata[19]$_DFFE_PP0P_/D
  fail hold/shift/fast_1p32V_m40C: -0.16511 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_P_/D
  fail rules/Short/TopMetal1: 147 in .../routing/violations.txt
  PASS  clocks       22 of 22 items passed

The rule-compliance report on that database: padding 0 exceptions; clock
wiring 2 (a Metal3 jog of 4 um beside u_order7's clock pin); free TopMetal1
tracks 2 (two crossing wires that jog over a free track at the partitions'
edges).

Also open from the first whole sign-off run of the top (an earlier database
of the same flow): DRC markers on TopMetal1, TopVia1 and Metal4 at the
shorts, and 8,192 ``metal1_pin_Offgrid`` markers, all inside the kit SRAM's
own cells (``RM_IHPSG13_1P_BLDRV``) of the SRAMs nested in the partitions'
GDS, which the partition's own run, where the SRAMs are black boxes, doesn't
show; LVS sees the routing shorts. The hold miss in the shift mode is
``core_rst_n`` into ``u_core_reset.stage1``, because the flow repairs hold in
the functional mode only. The antenna misses come from long port wires
(``scan_in`` into its buffers, ratios up to 434 against 200); the repair on
the global routes found 129 and inserted no diode. None of these were fixed
in this round.

The figures of the top rest on the partition's timing views, so they are
estimates until flat timing across the hierarchy is run.
