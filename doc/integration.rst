Berm-TXA integration notes
==========================

Berm-TXA is delivered as one hard block, berm_txa, which contains the four
order partitions and 21 SRAMs. You place it in the chip top as a macro. It
brings its own power grid up to TopMetal2, its pins on its outline and a
timing view for each corner, and your routing may cross it on the free
TopMetal1 tracks.

Hand-off views
--------------

The Makefile builds these views for both levels from a clean checkout of the
project. You need only those of berm_txa. The views of txa_order are used to
build the top and are listed for completeness.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - berm_txa
     - txa_order
   * - GDS
     - Full layout, with the partitions and the SRAMs merged in
     - The partition alone, SRAMs merged in
   * - LEF
     - Outline, pins, obstructions on Metal1 to TopMetal2, with the free
       TopMetal1 corridors left open
     - Outline, pins and obstructions, used by the top
   * - Liberty
     - slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, from the final
       layout with extracted parasitics
     - The same three corners
   * - Netlist
     - Routed Verilog, with the partitions as instances of txa_order
     - Routed Verilog
   * - SPEF
     - One for each corner: maximum RC for slow, nominal for typical,
       minimum RC for fast
     - The same
   * - SDC
     - Functional mode and scan-shift mode
     - Functional mode and scan-shift mode
   * - Rule-compliance report
     - Exceptions to the three manufacturability rules, which must be zero
     - The same, for the partition

Each corner's Liberty view is written in a session with that corner alone,
from the functional constraints without their driving-cell lines, so that no
corner takes another's clock-to-output times.

Outline
-------

The outline is about 2,833.92 x 1,780 um (5.04 mm2) until the first synthesis
fixes it. Its width is a whole number of 13.12 um periods, the step of the
free TopMetal1 tracks.

Pins
----

Bus bits run in ascending order from west to east on the north and south
edges, and from south to north on the west and east edges. The LEF gives the
place and layer of each pin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins in order
   * - North, west to east
     - scan_in and scan_out bits 0 to 11 (toward u_order1 and u_order3),
       the AXI4-Lite write address, write data and write response channels,
       axi_clk, axi_rst_n, core_clk at the centre of the edge, core_rst_n,
       the read address and read data channels, irq, scan_en, test_mode,
       scan_in and scan_out bits 24 to 35, then bits 12 to 23 (toward
       u_order5 and u_order7)
   * - South, west to east
     - s_ref_tdata, s_ref_tlast, s_ref_tvalid, s_ref_tready, then the same
       four for s_rx, the group centred on the edge
   * - West, south to north
     - fe_in_data bits 0 to 63, fe_in_valid, fe_clk, fe_rst_n, fe_in_data
       bits 64 to 127, within the height of the N band
   * - East, south to north
     - fe_out_data bits 0 to 63, fe_out_valid, fe_clk_out, fe_out_data bits
       64 to 127, within the height of the N band

fe_clk_out sits in the middle of its bus, which keeps its skew to the data
bits small. The clock pins are on Metal4 (north edge) and Metal5 (west and
east edges), the layers that the clock wiring rule allows. If your clock
wiring follows the same rule, it can reach the pins without leaving those
layers.

Port timing
-----------

A budget is the delay allowed outside the block, counted from the mean clock
arrival at its port registers. Each port is timed with an sg13g2_buf_4
driving it and a load of 10 fF. For your own timing, the Liberty views give
the real pin capacitances and output drive.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - s_ref_*, s_rx_*
     - core_clk
     - 2.6 ns
     - 2.6 ns
   * - s_axil_*, irq
     - axi_clk
     - 6.4 ns
     - 6.4 ns
   * - fe_in_data, fe_in_valid
     - fe_clk
     - 4.0 ns
     -
   * - fe_out_data, fe_out_valid
     - fe_clk_out
     -
     - 4.0 ns
   * - scan_in, scan_out (shift mode)
     - the clock of each chain, at 40 ns
     - 10 ns
     - 10 ns

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Frequency
     - What the chip top must supply
   * - core_clk
     - 156.25 MHz (6.4 ns)
     - The same source as axi_clk
   * - axi_clk
     - 78.125 MHz (12.8 ns)
     - Each rising edge aligned at the ports with a rising edge of core_clk
   * - fe_clk
     - 125 MHz (8.0 ns)
     - Any phase. No data crosses between fe_clk and the other clocks.
   * - fe_clk_out
     - 125 MHz (output)
     - fe_clk forwarded with the bus. Capture fe_out_data on it.

In scan-shift mode, core_clk, axi_clk and fe_clk run at 25 MHz (40 ns).

The transfers between axi_clk and core_clk happen inside the block and are
timed as synchronous paths, with the edges aligned at the ports. They don't
appear in the Liberty views, so your timing can't see them. You must
therefore derive both clocks from one source and balance their trees up to
the ports. The skew that the bridge can absorb is the smaller of its setup
and hold slacks in the sign-off run of the block, which is stated with the
hand-off views. Inside the block, 3% of each period (setup) and 50 ps (hold)
are reserved as clock uncertainty.

Resets
------

The three resets are asynchronous inputs, active low, and each is
synchronized inside the block on assertion and on release. A reset therefore
acts only while its clock runs, and you must keep the clocks running for its
whole length. Any reset may be asserted alone and in any order. What each
does alone is stated in the Berm-TXA specification, section Resets, which
also gives the minimum lengths below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - core_rst_n
     - 8 core_clk cycles (4 axi_clk cycles)
     - core_clk and axi_clk
   * - axi_rst_n
     - 4 axi_clk cycles
     - axi_clk
   * - fe_rst_n
     - 4 fe_clk cycles
     - fe_clk

In scan (test_mode high) the synchronizers are bypassed and the reset ports
drive the flops directly.

Streams
-------

Both streams come from the adjacent demodulator. It must mark the last beat
of each frame with tlast on both streams, and the beats of one frame must
reach the two ports no more than 16 core_clk cycles apart (the maximum stream
skew in the Berm-TXA specification, section Realignment). Each stream has its
own tready. It is low during a core reset and whenever the skid buffer of
that stream (4 beats) is full, which happens when the stream runs ahead of
the other one, and while it waits for the other during realignment. The block
doesn't hold off the streams while the fit is busy, and pairs that arrive
then are taken and counted as dropped.

Power
-----

The block has one supply, VDD, with ground VSS, at 1.20 V nominal (1.08 V at
the slow corner and 1.32 V at the fast corner). The SRAM array supplies are
joined to VDD inside the block. The supply pins are the horizontal TopMetal2
straps of the top, which end at the west and east edges of the outline.
Connect your grid to them in TopMetal2. Note that the rule TM2.bR applies to
your lines beside them. A TopMetal2 line wider than 5 um keeps 5 um from a
line that runs beside it for more than 50 um.

The block spends the whole 3% static IR drop per rail itself, 2.0% inside a
partition and 1.0% in the top, measured from its TopMetal2 pins at the
typical corner with the power of the sustained workload. The drop in your grid
up to those pins is outside that budget. The power figure comes from the
sign-off run and is stated with the hand-off views.

TopMetal1 tracks for chip routing
---------------------------------

One TopMetal1 track in four is left free over the whole outline for your
routing. The free tracks are vertical, at x = 1.64 + 13.12 j um from the
block origin (j = 0 to 215). Each has a corridor of 4.92 um with no TopMetal1
shape of the block, room for a wire of the minimum width of 1.64 um with the
minimum space of 1.64 um on both sides. Place the block with its origin on
your TopMetal1 track grid, at a multiple of 3.28 um in x from the grid
origin, and the free tracks fall on your tracks. The LEF obstructs the rest
of TopMetal1 and all of TopMetal2 apart from the supply pins.

Scan
----

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - Chains in
     - Shift clock
   * - 0 to 5
     - u_order1
     - core_clk
   * - 6 to 11
     - u_order3
     - core_clk
   * - 12 to 17
     - u_order5
     - core_clk
   * - 18 to 23
     - u_order7
     - core_clk
   * - 24 to 36
     - the top
     - core_clk
   * - 37
     - the top
     - axi_clk
   * - 38
     - the top
     - fe_clk

Each chain holds at most 400 flops and lies in one clock domain, and it
shifts on the clock port of that domain. The length of each chain comes from
scan stitching and is stated with the hand-off views.

For shift, set test_mode and scan_en high, hold the three resets high, and
run the clock ports at 25 MHz. scan_en opens all clock gates, and test_mode
bypasses the reset synchronizers. In functional mode, hold scan_en and
test_mode low.

Status
------

None of these views has been built yet, and the figures above that depend on
the layout (outline, pin places, chain lengths, power and the skew the
bridge can absorb) are the plan's estimates or are still to come.
