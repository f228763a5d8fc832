First placement of both levels
==============================

Both levels were taken through synthesis, floorplan, scan swap, global
placement with scan stitching, repair and detailed placement at TAPS 3
(``make place pictures counts``, 4 threads). Timing is at the slow corner
with the constraints' 5% derates and uncertainty, ideal clocks, scan flops
and clock gates in.

The plan's partition of 682.24 x 1,380 um was sized for four taps. At three
taps it would have held its cells at about 50%, so the partition was
narrowed to 656.00 um (50 periods of 13.12 um) and set to 1,149.40 um high.
The partitions keep a pitch of 682.24 um, so the channels stay 26.24 um
and every partition's x position stays on the 13.12 um period. The top's
placed cells need wider bands than the plan's 400 um, about 363 um in the
S band and 230 um in the N band, which gives a die of 2,728.96 x 1,754 um
(4.79 mm2, 1.56:1).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Worst setup slack
     - Worst core_clk path
   * - txa_order
     - 656.00 x 1,149.40
     - 61.4%
     - +0.451 ns
     - coefficient to snapshot sum
   * - berm_txa
     - 2,728.96 x 1,754.00
     - 61.0%
     - +0.320 ns
     - evaluator stage 3 to the order-5 product

Before the read registers of each SRAM were moved to the row in front of its
pins, the curve RAM's read path missed by 0.47 ns. The floorplan step now
holds the read nets during global placement and places the registers at the
pins afterwards. Timing repair first left the 128-bit pass-through bus on
weak buffers at -0.26 ns; the repair now closes every path end that can
meet.

The top's figures rest on the partition's timing view written at placement
with an ideal clock, so they are estimates. No clock tree, routing or
sign-off run was made in this step.
