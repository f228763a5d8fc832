Top floorplan: supply pins and utilization
==========================================

The floorplan check failed on the placed top in CI on two items::

  FAIL  pin_layers: VDD on ['TopMetal1', 'TopMetal2'], planned TopMetal2
  FAIL  utilization: 60.0% ... target 62% within 60 to 64%

Local builds of the same commit gave 61.3%. The runs below were made with
4 threads from clean exports of the repository (``git archive``), each
stage from synthesis on, and judged at placement with
``scripts/check_floorplan.py`` before they were routed.

Supply pins
-----------

The top's TopMetal1 straps were drawn with ``-extend_to_boundary``, and a
strap that reaches the die edge becomes a pin of its net, so VDD and VSS had
pins on TopMetal1 at the north and south edges. The straps now reach the
edge only at a level whose supply pins are on TopMetal1 (the partition). At
the top they end at the core, the channels' VSS straps too::

  PASS  pin_layers: signal pins up to TopMetal1, supply pins on TopMetal2

Why builds differed
-------------------

Two placements of the top at e7d1d66, from one clean export, differ only in
the partition's views:

.. list-table::
   :header-rows: 1

   * - Partition views
     - Cells
     - Cell area (um2)
     - Utilization
   * - From the local build, whose partition was routed with the clock trunk
       nets held on Metal4 and Metal5 (``tools/hooks/route_setup.tcl``, then
       not committed)
     - 57,842
     - 844,077
     - 61.3%
   * - Built in the clean export, without that hook
     - 56,611
     - 825,340
     - 60.0%

The first run gives the local figure to the cell, the second the CI figure.
The top's placement is repeatable, and no stale file in ``build/`` was the
cause: the partition's timing views differ with the hook, and the top's
repair follows them. With the hook committed, a partition built from a clean
export is the same as the local one, byte for byte (final DEF, LEF, slow and
fast views).

Utilization at the new RTL
--------------------------

With the read-out of counters and power results in the S band (29a5131)
the top placed at 59.5%: 818,597 um2 of cells over 1,376,030 um2 of rows.
Of those rows, 61,980 um2 lie in the channels between the partitions, where
blockages keep every cell out. The channels' rows also carried Metal1 rails
and via stacks from the channel straps down to them, which take Metal2 to
Metal5 tracks that the crossings between the bands need.

The variants below were built between 29a5131 and ef0e9f4, which changed no
RTL of the top, each through the ECO stage unless marked. Their rows in
``runs/runs.csv`` give the flow's own final slacks, with hold over both
modes.

.. list-table::
   :header-rows: 1

   * - Variant
     - Die height (um)
     - Utilization
     - Cell area (um2)
     - Router violations after the ECO stage
     - Clock-wiring exceptions
     - Legality check
   * - Pins only, channel rows with rails
     - 1,754.00
     - 59.5%
     - 818,597
     - not routed
     -
     -
   * - A: channel rows removed
     - 1,754.00
     - 60.4%
     - 793,789
     - 0
     - 0
     - stops
   * - B: A with the N band four rows lower
     - 1,738.88
     - 61.3%
     - 780,080
     - 0
     - 1
     - stops
   * - E1: channel rows with rails, N band four rows lower
     - 1,738.88
     - 62.3%
     - 832,146
     - 28
     - 12
     - passes
   * - E2: channel rows put back after the grid, N band four rows lower
     - 1,738.88
     - 60.9%
     - 821,315
     - 0
     - 10
     - passes
   * - F (kept): E2 at the full height, channels as the partitions' keep-out
     - 1,754.00
     - 62.4%
     - 819,668
     - 0
     - 6
     - passes

The legality check is OpenROAD's ``check_placement``, which sign-off's
placement check runs. On A and B it stops on the empty band::

  RESULT 1 vector::_M_range_check: __n (which is 448) >= this->size() (which is 155)

B's DEF with the channel rows added back passes it, so the rows must stay.
E1 ended with 28 TopMetal1 shorts where crossings run over u_order3 and
u_order5; every variant without rails in the channels routed clean.

F takes the channel rows out while the grid is built and puts them back
after it, without rails, and keeps the blockages. The partitions get a
keep-out of half a channel (13.12 um) on their east and west sides, so the
closed channels count as keep-out, as the plan's definition of utilization
asks. The keep-out is set after global placement, because with it in the
floorplan the placer finds no free row outside the fences::

  [ERROR GPL-0303] Region top-level has no free row area for its instances.

The die keeps its outline. The S band holds its cells at 63.4% and the N
band at 61.0%.

Also tried and taken back: the channels' extra VSS straps were removed to
free two TopMetal1 tracks a channel, and the floorplan stage then stopped::

  [ERROR PSM-0069] Check connectivity failed on VSS.

The top's own TopMetal1 straps are cut over the partitions, so the channel
straps alone join the bands' grid to the TopMetal2 straps over the
partitions. They stay, and their comment now says so.

Results
-------

F, from a clean export of 7992359 with the flow changes (the run of
runs/top_closure.rst), with ``make check-floorplan-berm_txa``::

  PASS  utilization: 62.4% (819668 um2 of cells over 1313800 um2 of rows outside macros and their keep-outs), target 62% within 60 to 64%
  floorplan check berm_txa: 17 passed, 0 failed

The partition's check is unchanged (15 of 15, 61.4%).

Open
----

At one netlist the placed cell area moved between 780,080 and 832,146 um2
with the floorplan variant, mostly in repair buffers, which is about 2
points of utilization either way. F sits near the middle of the window, but
a later change of the netlist or the repair can move it by that much.
