Berm-TXA physical plan
======================

Berm-TXA is laid out as one row of four identical order partitions between
two bands of top-level logic. The streams enter at the south edge, where the
S band holds capture, the basis generator and the error path. Control, the
clocks and scan enter at the north edge, where the N band holds the register
file, the model evaluator and the pass-through bus of the front end. The
partitions face the error path across the S band, which keeps the two
boundary crossings of the coefficient loop short.

The outline was first derived from the cell estimates: 27,000 cells a
partition at four taps (about 2,000 of them flops) and 28,000 in the top
(about 3,000 flops). The first synthesis then set TAPS to 3 and counted
20,026 logic cells a partition and 45,873 in the top, and the outline below
is the one sized from it at about 62% utilization (run record "First
placement of both levels"). The derivation from the estimates is kept
further down, because it is the method that you repeat when the cell counts
move.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Size (um)
     - Note
   * - Die
     - 2,728.96 x 1,754.00
     - 4.79 mm2, 1.56:1
   * - Partition (txa_order)
     - 656.00 x 1,149.40
     - 50 periods of 13.12 um wide, on a pitch of 682.24 um
   * - Channel between partitions
     - 26.24
     - 2 periods
   * - Margin west of u_order1 and east of u_order7
     - 13.12
     - 1 period
   * - S band and N band
     - about 363 and 230 high
     - from the placed cell area of their units

The partitions stand in one row between the bands, from west to east:

.. list-table::
   :header-rows: 1

   * - Instance
     - x of the lower left corner (um)
     - Periods from the die origin
     - Clock pin x (um)
   * - u_order1
     - 13.12
     - 1
     - 341.12
   * - u_order3
     - 695.36
     - 53
     - 1,023.36
   * - u_order5
     - 1,377.60
     - 105
     - 1,705.60
   * - u_order7
     - 2,059.84
     - 157
     - 2,387.84

The middle channel runs from x = 1,351.36 to 1,377.60 um, and its centre line
is that of the die, at 1,364.48 um. A channel holds routing only. Its rows
are taken out while the power grid is built, so that no via stacks stand in
it, and the partitions' keep-outs cover it during placement. Repeaters of
the wires that cross the bands therefore stand in the bands, and the
channels count as blocked area in the utilization.

Sizes from the cell estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the core area that is left once the
macros and their halos are taken out. It starts at 62% in the partitions and
in the top, and the project's floorplan check measures it. Note that the
sign-off command reports a utilization with the macros counted in, which
reads higher.

The PDK has no full-adder cell, and arithmetic maps onto smaller gates that
average about 10.8 um2 a cell. A scan flop (sg13g2_sdfrbpq_1, 16.80 x
3.78 um) takes 17.76 x 3.78 = 67.13 um2 with a padding site on each side.
For the estimate, each SRAM is taken out with a 20 um halo on all four sides,
which makes 456.64 x 158.78 um (72,505 um2) for a 256x32 and 824.48 x
104.36 um (86,043 um2) for the 64x64.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Partition
     - N and S bands
   * - Flops (estimate)
     - 2,000
     - 3,000
   * - Other cells (estimate)
     - 25,000
     - 25,000
   * - Flop area at 67.13 um2 (um2)
     - 134,266
     - 201,398
   * - Other cell area at 10.8 um2 (um2)
     - 270,000
     - 270,000
   * - Cell area (um2)
     - 404,266
     - 471,398
   * - Core area for the cells at 62% (um2)
     - 652,042
     - 760,319
   * - SRAMs with halos (um2)
     - 290,021 (four 256x32)
     - 376,064 (four 256x32, one 64x64)
   * - Area needed (um2)
     - 942,063
     - 1,136,383
   * - Width (um)
     - 682.24
     - 2,833.92
   * - Height (um)
     - 1,380.8, taken as 1,380
     - 401.0, taken as 400
   * - Utilization at the chosen size
     - 62.05%
     - 62.2%

The die is 4 x 682.24 + 3 x 26.24 + 2 x 13.12 = 2,833.92 um wide (216
periods) and 1,380 + 400 = 1,780 um high. That is 5.04 mm2 with the 21 SRAMs,
within the 7 mm2 limit of the specification. The cell total is 4 x 27,000 +
28,000 = 136,000, close to the 135,000 that TAPS is set to reach.

These figures replace a partition of 660 x 1,240 um, whose core left
528,379 um2 beside its SRAMs. That holds 327,600 um2 of cells at 62%, against
the 404,266 um2 needed, and would have run at 76.5% utilization (finding R10
of the design review).

The 13.12 um period
~~~~~~~~~~~~~~~~~~~

One TopMetal1 track in four is kept free for chip routing, and 13.12 um is
four TopMetal1 tracks of 3.28 um. All x positions and widths in the row are
whole numbers of periods from the die origin, and the free tracks of the
partitions then fall exactly on those of the top. A partition of 660 um with
channels of 30 um steps 690 um (52.6 periods), which would put the straps of
three partitions over free tracks of the top (finding R11).

Partition layout
~~~~~~~~~~~~~~~~

The four SRAMs of a partition stand in a column in its north part, as two
pairs. Each pair is one ping-pong buffer. The upper SRAM of a pair is placed
R0, with its pins on its south edge, and the lower one MX, with its pins on
its north edge, and both face one channel. That channel holds the read
registers of the pair at the macro pins and the multiplexer behind them.

SRAMs are placed in R0 or MX only. Their supply pins run upright on Metal4
and are strapped by horizontal Metal5, and their signal pins must face the
logic. The SRAMs obstruct Metal1 to Metal4, and inside a partition only
Metal5 crosses them.

In the first floorplan the column stands at the east edge of the partition,
8 um below its north edge. Each pair has a channel of 37.80 um (ten rows)
between its pin edges, and the two pairs stand 4 um apart back to back, which
makes the column 554.72 um high. The SRAMs keep placement halos of 6 um at
their sides and 4 um at their ends. The strip of 259.20 um west of the column
holds the snapshot and the north-edge pins, which stay clear of the column.
The taps fill the part below the column, about 817 um high, next to the
south-edge pins.

These halos are smaller than the 20 um allowance of the estimate. With them,
the estimated cells would fill about 57% of the partition, and the sizes are
set again from the first synthesis with the real halos.

Top bands
~~~~~~~~~

The S band holds capture, the basis generator, the fit sequencer, the error
path, the power accumulators and the read-out of their counters and sums at
its centre, under the middle channel and next to the stream pins. The
read-out selects and registers one 32-bit word for the bridge, so that only
the request, its address and that word cross between the bands. The four received-sample SRAMs stand at its two
ends, two side by side at each end, placed MX with their pins facing the
logic of the band to the north. The S band must be at least 158.78 um high,
the height of an SRAM with its halos.

The N band holds the register file and the core side of the bridge at its
centre, under the clock pins, with the evaluator and the curve RAM beside
them. The first pass-through stage stands at its west end and the second at
its east end, with the 128-bit bus between them. The N band must be at least
104.36 um high, the curve RAM with its halos. The 400 um are split between
the bands by the cell area of their units in the first synthesis.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Level
     - Edge
     - Pins
   * - berm_txa
     - north
     - core_clk (at the centre), core_rst_n, axi_clk, axi_rst_n, s_axil_*,
       irq, scan_en, test_mode, scan_in, scan_out
   * - berm_txa
     - south
     - s_ref_*, s_rx_*
   * - berm_txa
     - west
     - fe_clk, fe_rst_n, fe_in_data, fe_in_valid
   * - berm_txa
     - east
     - fe_clk_out, fe_out_data, fe_out_valid
   * - txa_order
     - south
     - core_clk (at the centre), core_rst_n, bw_*, seq_*, pp_*, err_*
   * - txa_order
     - north
     - co_*, cfg_*, scan_en, test_mode, scan_in, scan_out

The order of the top-level pins along each edge is given in the integration
notes, section Pins.

Pictures
~~~~~~~~

The pictures below are generated files. ``make doc-pictures`` draws them
from the DEFs of a finished build and copies them into ``doc/images``, and
each one is stamped with the commit that it was drawn at (with ``-dirty``
where the tree had changes). A floorplan picture is drawn from the placed DEF
of its level, with the bands taken from the floorplan DEF and, at the top, the
SRAMs of the partitions from the partition's placed DEF, because routing
hides them. Pins are marked outside the edge in the colour of their group,
and the legend gives each group's side and pin count. A routed picture is the
final DEF drawn by OpenROAD without the supply nets. The pictures shown
were drawn at commit 89d4598 from the build of its record run, the sign-off
run of release 1.4.

.. figure:: images/berm_txa_floorplan.png
   :width: 800px

   Floorplan of the top level ``berm_txa``
   (``make floorplan-picture-berm_txa``, commit 89d4598).

.. figure:: images/txa_order_floorplan.png
   :width: 800px

   Floorplan of the partition ``txa_order``
   (``make floorplan-picture-txa_order``, commit 89d4598).

.. figure:: images/txa_order_routed.png
   :width: 400px

   Routed partition ``txa_order`` (``make routed-picture-txa_order``,
   commit 89d4598).

.. figure:: images/berm_txa_routed.png
   :width: 800px

   Routed top level ``berm_txa``, in which routing hides the SRAMs
   (``make routed-picture-berm_txa``, commit 89d4598).

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 46 18

   * - Level
     - Signal routing
     - Power grid
     - Supply pins
   * - txa_order
     - Metal1 to Metal5
     - Metal1 rails joined to TopMetal1 straps, Metal5 straps across the
       Metal4 supply pins of the SRAMs
     - TopMetal1
   * - berm_txa
     - Metal1 to TopMetal1
     - Metal1 rails and Metal5 straps in the bands, TopMetal1 straps,
       TopMetal2 straps joined to the TopMetal1 of the partitions by TopVia2
     - TopMetal2

In the PDK, Metal1, Metal3, Metal5 and TopMetal2 run horizontally, and
Metal2, Metal4 and TopMetal1 vertically. TopMetal2 carries power only. Top
signals between the N and S bands run in the channels or cross the partitions
on TopMetal1, in the periods that hold no strap.

TopMetal1 reservation
~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 track grid has a pitch of 3.28 um, which is the minimum width
of 1.64 um (TM1.a) plus the minimum space of 1.64 um (TM1.b), and the PDK's
technology LEF, which the flow and the sign-off configuration both read,
gives the same pitch. The floorplan makes the TopMetal1 tracks itself so
that their offset is fixed. They lie at
x = 1.64 + 3.28 i um, and the fourth ones, at x = 1.64 + 13.12 j um, are
free. A partition uses the same offset from its own origin, which is a whole
number of periods from the die origin.

A free track needs a corridor of 4.92 um with no TopMetal1 shape in it, made
of the 1.64 um chip wire and 1.64 um of space on each side. What is left of a
period is 13.12 - 4.92 = 8.20 um. A TopMetal1 strap is therefore at most
8.20 um wide and stands between two corridors. A period without a strap
carries three signal tracks.

The first grid of the partition uses straps of 4.92 um, two tracks wide, with
VDD and VSS each at a pitch of 52.48 um (four periods). That leaves eight
signal tracks in every four periods, but gives only 19% TopMetal1 density,
where the PDK asks for at least 25% (TM1.c). Either the straps widen toward
8.20 um (31% in alternate periods) or fill is added, outside the corridors.
The first DRC and IR-drop runs decide which.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The PDK rule TM2.bR holds for the grid as well as for signals. A TopMetal2
line wider than 5 um keeps 5 um from any line that runs beside it for more
than 50 um. The grid script sets the spacing of the TopMetal2 straps, and of
any ring, from their width, and the project's own spacing check measures it
on the final GDS.

IR drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, and the 3% per rail is split between
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
     - At 1.20 V
     - Measured from
   * - txa_order
     - 2.0%
     - 24 mV
     - the TopMetal1 pins of the partition
   * - berm_txa
     - 1.0%
     - 12 mV
     - the TopMetal2 pins of the top, down to its cells and to the partition
       pins

Both are static drops at the typical corner with the power of the sustained
workload, measured by the sign-off command at each level. DC electromigration
is held to the current-density limits of the technology LEF by a script of
the project, on the same currents.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Clock
     - Port
     - Period
     - Tree
   * - core_clk
     - north, centre
     - 6.4 ns
     - Trunk down the middle channel, branches in the S band to the
       south-edge clock pins of the partitions, leaves in both bands
   * - axi_clk
     - north
     - 12.8 ns
     - Local tree in the N band, with added insertion delay
   * - fe_clk
     - west
     - 8.0 ns
     - Along the N band from the west stage to the east stage
   * - fe_clk_out
     - east
     - 8.0 ns
     - fe_clk forwarded through txa_clock_forward at the east end

core_clk enters at x = 1,364.64 um, the centre of the north edge. Its tree
at the top has a trunk that the clock stage builds from the floorplan by
query (``flow/berm_txa/clock_tree.tcl``) and then holds, and two band trees
that the tree builder grows on the trunk's taps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Trunk cell
     - Cell
     - Place and load
   * - core_clk_root
     - sg13g2_buf_8
     - N band, 180 um above the mouth of the middle channel, below the port.
       Drives the north tap and the crossing driver.
   * - core_clk_north
     - sg13g2_buf_8
     - Beside the root. Drives the distribution to the N band's four
       region drivers.
   * - core_clk_crossing_driver
     - sg13g2_buf_16
     - N band, at the mouth of the middle channel. Drives the crossing.
   * - core_clk_crossing_receiver
     - sg13g2_buf_16
     - Top edge of the S band, below the middle channel. Drives the south
       tap and the partitions' tap.
   * - core_clk_south
     - sg13g2_buf_8
     - Beside the receiver. Drives the distribution to the S band's four
       region drivers.
   * - core_clk_partitions
     - sg13g2_buf_8
     - Beside the receiver. Drives the distribution to the four partition
       clock pins.
   * - core_clk_north_1 to _4, core_clk_south_1 to _4
     - sg13g2_buf_8
     - Region drivers, at the middle of each band in y and under or over
       each partition's clock pin in x. The tree builder grows one tree on
       each.
   * - Distribution repeaters (core_clk_west_*, core_clk_east_*,
       core_clk_u_orderN_*, core_clk_north_west_*, core_clk_south_to2_* and
       so on)
     - sg13g2_buf_8
     - Evenly spaced, at most 200 um apart, from a tap to the branch point
       midway between a pair of targets and from there to each target.
   * - Tap delay buffers (core_clk_*_delay*)
     - sg13g2_buf_4
     - In front of a region driver or the partitions' tap, added by the
       balancing below.

The channels hold no rows (section Die and partitions), so the run from the
N band to the S band cannot be repeated. It is one net, core_clk_crossing, of
about 1,170 um on Metal4, with a non-default rule of twice the width and
spacing on Metal4 and Metal5. Global routing takes it round a crowded
channel if left to itself, so the routing stage gives it a straight guide
down the middle channel and the detailed router lays it first. Its far-end
slew is derived below (section Clock-path transition limit), and the
clock-figures check reports it at core_clk_crossing_receiver/A.

Each partition clock pin is reached from its tap through four
repeaters to its branch point and two more to the pin, all sg13g2_buf_8, on
1,023 um of wire. The four paths are the same cells on the same lengths, so
the pins get the clock within what legal placement and routing add.

Each band is cut into regions along x, each with a driver of its own on
which the tree builder grows one tree. A tree grown across a whole band ran
15 to 20 cells deep from the tap, and its register latencies spread 0.40 ns
once routed. The N band has four regions, one over each partition, and its
tap reaches their drivers by the same kind of matched distribution along
the middle of the band. The S band has three, which end at the channels
beside u_order1 and u_order7. The received buffer's SRAMs stand at both
ends, and only the received buffer's sinks hang from the end regions'
trees, each SRAM's read registers from its SRAM's region, so that the
SRAM's clock is not later than theirs. Every other unit of the band hangs
from the middle region's tree wherever placement put it. The error path and
the power accumulators spread over the west end as well, and with the
regions taken by position their registers arrived up to 0.6 ns apart (run
record "Top level laid out again with the mended capture"). The middle
region's driver stands beside the tap, chains reach the drivers of the two
outer regions, and a region that placement leaves without sinks gets no
driver. The partitions get the clock early by design, because the
partition's own tree adds about 1 ns (the min_clock_tree_path and
max_clock_tree_path of its timing view).

A clock gate whose registers spread over more than 400 um along x is moved
to the middle of its registers and fixed there, so that its tree reaches
both ways from the gate. The basis generator's output gate (u_gate_output)
feeds registers along the S band toward all four partitions, and its tree
no longer runs from one end, as the chain of six sg13g2_buf_8 behind it did
in release 1.1. Copies of such gates, one for each 400 um of their span,
were tried first: with 16 copies the equivalence check of the top found no
answer in 20 minutes, where it proves the layout with the gates moved in 18
s.

The band trees use buffers and inverters of drive 4 and up, in clusters of
at most eight sinks (the Liberty fanout limit) and 60 um, with a slew aim
of 0.20 ns at the register pins and a skew limit of 0.08 ns, and are built
with the data paths in view. Trees balanced without them spread about as
wide once routed and left the accumulators 0.24 ns short of setup. Drive 1 and 2 cells drove
several buffers with edges of 0.29 to 0.32 ns in the first build, because
the tree builder aims its slew at register pins only. The trunk, the port's
net and the crossing are held, so the tree builder neither adds a root
buffer nor rebuilds them.

The tree builder balances registers that share paths, and few paths join
the regions, so it left their mean latencies up to 0.7 ns apart. The clock
stage therefore balances the eight region drivers and the partitions' tap
itself. For each it takes the mean latency of the registers behind it
without derate, counting at a partition pin the arrival plus the middle of
the partition's clock tree path range at that pin's slew, and puts
sg13g2_buf_4 cells in front of the earlier ones, one at a time and each
timed, until they meet the latest. Routing moves these means apart again
(2.519 to 2.674 ns in the record run of 89d4598), so the ECO stage of the
top times the taps again on the extracted wires. From release 1.4 it counts
each tap's earliest and latest registers as well as their mean, because on
Liberty revision 0.1.4 the registers behind one region driver spread up to
0.28 ns by themselves (core_clk_south_2 from 2.354 to 2.630 ns in that
run). It starts from the whole steps of 0.125 ns that each tap's lag behind
the latest mean holds, and then adds or takes off one buffer at a tap for
as long as that narrows the span of all the arrivals behind the taps. In
the record run it put one or two buffers in front of seven taps and none
in front of core_clk_north_3, and expected the arrivals to span 0.333 ns.

Within a region the gated subtrees still come out up to 0.35 ns apart once
routed, so the ECO stage then evens out the routed trees, aiming at 0.25 ns
and keeping only the changes that do not cost the worst slack. Last, it
puts one sg13g2_buf_4 in front of the registers that still arrive more than
0.20 ns before the latest, one for each leaf net, and holds those leaf nets
on the trunk layers, since they now feed a buffer; its last timing repair
follows. SRAMs get no such buffer from release 1.4 on, because the SRAM's
read must end at the register at its pins within the same cycle. In a build
on 0.1.4 that still raised them, the buffer in front of the curve RAM took
0.323 ns, and its read data reached that register 0.186 ns late (run record
"Closure of release 1.4 on Liberty revision 0.1.4"). In the record run of
89d4598 the registers arrived from 2.507 to 2.821 ns on the flow's
extraction before these buffers, and 13 were put in. At 41cb2ff the top's
registers and SRAMs spread 0.294 ns (run record "Sign-off of release 1.2");
in release 1.3 the tree left them 0.375 ns apart and the buffers brought
that to 0.281 ns (run record "Timing libraries of release 1.3"), and in the
record run of 89d4598 they spread 0.254 ns. The aim is 0.20 ns from
release 1.5 on, the budget of a register pair across a partition pin,
because the partitions' registers arrive with the top's latest. In the
record run of e570cfc the buffers went in front of six leaf nets in the N
band, with 21 of the core bridge's registers and one of the evaluator's,
and the registers and SRAMs spread 0.224 ns.
Before its repair rounds the top's ECO stage also sizes up each tree cell
whose loads see an edge slower than 0.235 ns.

The clock stage of the top also takes out, from release 1.4 on, the buffers
that setup repair put in on the placement's estimates, all but those on a
net with a port, before it repairs setup on the built tree. On revision
0.1.4 the repair after the tree had kept every one of them, over 9,400, and
global routing ended 852 tracks over (run record "Closure of release 1.4 on
Liberty revision 0.1.4"). In the record run of 89d4598 the clock stage took
out 7,912 of them, and the design repair that follows put in 4,000 buffers
on 1,985 nets by slew, capacitance and fanout. The final netlist holds 1,522
timing-repair buffers, where release 1.3's layout holds 6,225 (run record
"Power of release 1.4").

axi_clk has a local tree in the N band, whose own insertion delay would be
about 0.6 ns. The transfers between axi_clk and core_clk are synchronous and
timed by STA, and with a short axi_clk tree they would miss same-edge hold at
the bridge by about 1.7 ns (finding R12). The tree is therefore given extra
delay at its root, up to the insertion delay of the core leaves at the
bridge. Flat timing across the hierarchy checks setup and hold of the bridge
at the slow and fast corners.

fe_clk enters on the west edge at the first pass-through stage, and its trunk
runs along the N band on Metal5 to the second stage at the east end, where
txa_clock_forward drives fe_clk_out. fe_clk_out is a generated clock on its
output port, and fe_out_data leaves from flops on the same branch. The bus and
the trunk run the same 2.8 mm side by side, and the clock of the east stage
arrives about as late as the data. That helps setup, but leaves hold at the
east stage with little more than the clock-to-Q of the west stage. Hold there
is checked at the fast corner and repaired where needed.

The clock ports lie on Metal4 on the north edge and, like every side pin, on
Metal3 on the west and east edges, where the wiring climbs to Metal4 within
pin access. The clock pin of the partition is on Metal4.

Clock-path transition limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of both levels limit the slew at every pin of every clock
tree to 0.25 ns in both modes (``set_max_transition -clock_path``). The
figures below come from the slow-corner Liberty of the PDK's cells and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Table and condition, slow corner
     - ns
   * - max_transition of the SRAM clock pin A_CLK, both macros
     - 0.595
   * - max_transition of the flop and clock gate clock pins (the library
       default)
     - 2.507
   * - sg13g2_sdfrbpq_1 CLK to Q at 23.4 fF, clock slew 0.097, 0.174 and
       0.329 ns
     - 0.435, 0.469, 0.522
   * - sg13g2_sdfrbpq_1 setup of D at 0.019 ns data slew, clock slew 0.019
       and 0.516 ns
     - 0.318, 0.222
   * - SRAM A_CLK to A_DOUT at 5.1 fF, clock slew 0.192 and 0.350 ns
     - 5.202, 5.246
   * - Minimum pulse width at 0.25 ns clock slew: flop, clock gate
       (sg13g2_slgcp_1), SRAM
     - 0.46, 0.59, 0.40
   * - sg13g2_buf_8 rise_transition at 0.097 ns input slew, load 1 fF and
       187 fF
     - 0.025, 0.162
   * - sg13g2_buf_16 rise_transition at 0.097 ns input slew, load 1 fF and
       374 fF
     - 0.025, 0.163
   * - sg13g2_buf_2 and sg13g2_buf_1 rise_transition at 33 fF (eight flop
       clock pins and 60 um of wire)
     - 0.12, 0.22

The SRAM's 0.595 ns is the lowest limit of any clock pin. A slower clock edge
costs the launching flop about 0.34 ns of clock-to-output for each ns of
slew, and the capturing flop gives back about 0.19 ns of setup. Between a
pin at 0.10 ns and one at 0.25 ns that is about 0.05 ns. The SRAM
read access grows by 0.03 ns over the 0.15 ns clock slew that the read-path
budget assumes (section Timing budgets), out of its 0.46 ns. The pulse widths
stay far below the half period of 3.2 ns, so the period does not bind the
limit.

The limit must also be one that the trees meet at the slow corner. A trunk
repeater (sg13g2_buf_8) every 200 um drives 37 fF of Metal4 (the flow's
0.166 fF/um, times 1.12 for maximum RC) and two buf_8 inputs of 8 fF. Its
output slew is 0.064 ns and the wire adds less than 0.01 ns, so the trunk
runs at about 0.07 ns. The leaves set the slew of the trees: a cluster of
eight flops reaches about 0.12 ns on sg13g2_buf_2 and 0.22 ns on sg13g2_buf_1.
The flow's own extraction takes vias at a tenth of their resistance in the
technology LEF, so it underrates these slews. The partition of release 1.1,
built to a tree aim of 0.20 ns, reaches 0.231 ns on the flow's extraction and
0.257 ns on sign-off's. You must therefore aim the tree builder below the
limit. A limit of 0.20 ns would
leave no room for that aim, and 0.25 ns keeps the costs above small.

The trunk's crossing from the N band to the S band is the one long wire that
cannot be repeated, because the middle channel holds no rows. It is one
segment of about 1,160 um on Metal4 with a double-width rule (0.40 um),
driven by an sg13g2_buf_16 at the channel's mouth in the N band and received
at the edge of the S band. Its far-end slew at the slow corner with maximum
RC is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Wire resistance: 0.71 ohm/um at minimum width, vias included (sign-off's
       extraction of the release 1.1 root net, 2,192 ohm over 3.1 mm), halved
       for double width, and 40 ohm of vias at the ends
     - 452 ohm
   * - Wire capacitance: 0.166 fF/um times 1.12
     - 0.216 pF
   * - Receiver input (sg13g2_buf_16)
     - 0.016 pF
   * - Driver output slew (sg13g2_buf_16 at 0.232 pF, input slew 0.10 to
       0.17 ns)
     - 0.110 to 0.112 ns
   * - Elmore delay to the far end, R (C/2 + C receiver)
     - 0.056 ns
   * - Slew of the wire alone, 20% to 80% of a single pole (ln 4 times the
       Elmore delay)
     - 0.078 ns
   * - Far-end slew, root sum of squares of driver and wire
     - 0.136 ns

The same calculation gives 0.63 ns for the unbuffered root net of release 1.1
(sg13g2_inv_16 driving 2,192 ohm and 0.36 pF to two sg13g2_inv_8), where the
clock-figures check measures 0.568 ns on sign-off's parasitics, so the
estimate errs on the high side by about a tenth. The crossing therefore meets
the limit with about 0.11 ns to spare. At minimum width it would reach 0.19 ns,
so the double-width rule is what gives that margin. The clock-figures check
prints the slew at the receiver's input (``core_clk_crossing_receiver/A``).

Clock targets
~~~~~~~~~~~~~

The targets below are late arrivals of the rising edge without derate, on the
parasitics of each level's sign-off run, judged at the slow corner in the
functional mode. The checks print the same figures at the other corners and
in the shift mode without judging them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Target
     - Sinks
     - Spread
     - Check
   * - Partition clock pins
     - core_clk of u_order1, u_order3, u_order5 and u_order7
     - 0.05 ns
     - clock figures of the top
   * - Top registers
     - The top's own core_clk flops and its five SRAMs
     - 0.30 ns
     - clock figures of the top
   * - Partition registers
     - The partition's flops and its four SRAMs
     - 0.20 ns
     - clock figures of the partition
   * - Partition crossings
     - Each register pair whose path passes a partition pin, one end in the
       top and the other in a partition
     - 0.20 ns between capture and launch
     - flat timing

The partition's figure is the skew budget of the crossings below. Its
registers are timed against each other with their real arrivals, so the
figure bounds no path of its own. It keeps any two of them no further apart
than the two ends of a crossing may be, which holds the partition's share
of every crossing pair to that budget as well. The partition's tree is
built with a skew limit of 0.08 ns to meet it, and from release 1.3 with a
slew aim of 0.18 ns at its register pins. The tree builder aims its slew at
register pins alone, and at 0.20 ns one of its buffers drove four leaf
buffers with a 0.260 ns edge at the slow corner, over the clock-path limit.
The ECO stage also sizes up any tree cell whose loads see edges over 0.235
ns on its own extraction, and its first repair round gives the setup slack
beyond 0.05 ns back as smaller cells. Clock gates take their enables
upstream of their registers, so pairs captured by a clock gate are listed by
the flat timing check without being judged, and their setup and hold are
timed there as for any path.

From release 1.4 the partition's sink clusters are driven by sg13g2_inv_4
and sg13g2_inv_8, and reach 80 um in place of 60 um. On Liberty revision
0.1.4, whose input capacitance ranges make an inverter's load look heavier,
the tree builder had driven every cluster with a buffer of its own choice,
519 buffers of 11,621 um2 with 1.454 to 1.499 ns of latency at the clock
stage (run record "Closure of release 1.4 on Liberty revision 0.1.4"). The
wider clusters fill more of the inverters up to the fanout limit of eight.
In the record run of 89d4598 the tree holds 369 inverters and 99 buffers,
59 of them sg13g2_buf_16, and inverters drive 337 of the 366 nets that
reach clock pins.

The record run of 89d4598 gave the clock figures below, at the slow corner
in the functional mode. Latencies are late arrivals of the rising edge
without derate, as for the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - txa_order
     - berm_txa
   * - core_clk at the registers and SRAMs
     - 1.103 to 1.271 ns
     - 2.631 to 2.885 ns
   * - Spread of those sinks (target)
     - 0.168 ns (0.20)
     - 0.254 ns (0.30)
   * - core_clk at the partition clock pins, spread (target)
     -
     - 1.710 to 1.721 ns, 0.011 ns (0.05)
   * - Worst clock-path slew, core_clk (limit 0.25 ns)
     - 0.230 ns at clkbuf_4_8__f_core_clk/A
     - 0.210 ns at clkbuf_leaf_42__000712_/A
   * - Slew at the crossing's far end, core_clk_crossing_receiver/A
     -
     - 0.150 ns
   * - Worst clock-path slew, axi_clk and fe_clk
     -
     - 0.162 ns and 0.141 ns
   * - Spread of the axi_clk and fe_clk registers
     -
     - 0.026 ns and 0.060 ns

At the fast corner the partition's registers get the clock from 0.476 to
0.554 ns and the top's from 1.091 to 1.264 ns, with worst slews of 0.107 ns
and 0.098 ns.

Timing budgets
--------------

Partition crossings
~~~~~~~~~~~~~~~~~~~

Each signal between a partition and the top is registered on both sides, with
only a wire and its repeaters between the two registers. A crossing therefore
gets a full cycle, as cycles P(n)+3 and P(n)+5 of the coefficient loop do.
The longest crossings run from u_order1 and u_order7 to the error path at the
centre of the S band, about 1.1 mm. The north-edge crossings to the N band
are of the same length.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ns
   * - Clock period
     - 6.400
   * - Setup uncertainty, 3% of the period
     - -0.192
   * - Clock to Q of the launching scan flop (estimate)
     - -0.45
   * - Setup of the capturing scan flop (estimate)
     - -0.30
   * - Skew allowed between partition and top leaves (budget)
     - -0.20
   * - 5% derate on about 2.5 ns of clock path that launch and capture don't
       share (estimate)
     - -0.125
   * - Left for the wire and its repeaters
     - 5.13
   * - The same, after the 5% late derate on the data path
     - 4.89
   * - Longest crossing, about 1.1 mm at 0.7 ns/mm (estimate)
     - 0.77
   * - Margin
     - 4.12

The flop figures are from the slow-corner Liberty of the PDK at moderate
slews and loads. The 0.7 ns/mm is a hand calculation for sg13g2_buf_4
repeaters every 0.5 to 0.75 mm, from the same Liberty and the average wire
resistance and capacitance of the flow. No timing run has been made yet. A
crossing needs well under a fifth of its cycle. The constraints of the
partition give the top 4.48 ns of each crossing (70% of the period) and leave
1.92 ns for the path between the partition pin and its register. Each side
holds only a register and a wire, and both shares cover the estimate.

SRAM read path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ns
   * - Clock period
     - 6.400
   * - Setup uncertainty
     - -0.192
   * - SRAM clock to A_DOUT at the slow corner, 0.15 ns clock slew, 5 fF load
     - -5.19
   * - 5% late derate on it
     - -0.26
   * - Setup of the read register, a scan flop (estimate)
     - -0.30
   * - Left for the wire from A_DOUT to the register and for clock skew
     - 0.46

The access time is from the slow-corner Liberty of
RM_IHPSG13_1P_256x32_c2_bm_bist, which gives 5.18 to 5.20 ns for clock slews
of 0.11 to 0.19 ns at 5 fF. With less than half a nanosecond left, each SRAM
output goes straight into a register at the macro pins, with no logic in
between. The SRAM clock must not arrive later than the clock of that
register, because a late SRAM clock comes straight off this margin. An SRAM
and its read registers are driven by one clock buffer, or the branch to the
SRAM is the shorter.

Test
----

The design has full scan, which here means that every functional flop is on
a chain. Flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. A chain holds at most 400 flops
and stays within one clock domain, and no lockup latch is needed. The spare
flops (section Spare cells) are added after the stitching and stay outside
the chains, with their clock and data inputs tied. The floorplan and scan
check counts them apart and fails any other flop that is not on a chain.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Level
     - Chains
     - Ports
     - Lengths after the first synthesis
   * - txa_order
     - 6
     - scan_in[5:0], scan_out[5:0]
     - 1,873 flops, 312 or 313 a chain. Six chains hold up to 2,400.
   * - berm_txa
     - 15
     - scan_in[38:24], scan_out[38:24]
     - 4,978 flops, split by domain: bits 24 to 36 on core_clk (351 or 352 a
       chain), 37 on axi_clk (145) and 38 on fe_clk (260, the pass-through
       and its synchronizer)

The top-level scan_in[23:0] and scan_out[23:0] pass through to the
partitions, six bits each, u_order1 first. In shift mode each clock port runs
at 40 ns, scan_en and test_mode are high, and the scan ports have 10 ns
budgets. test_mode bypasses the reset synchronizers and the reset input
register of the partition, and the reset pins of the flops then follow the
reset ports. Each clock gate is an sg13g2_slgcp_1 inside txa_clock_gate,
whose test enable is scan_en, and scan_en opens all of them during shift.
Clock gates stand on the capture datapath (basis generator, received-buffer
and basis-buffer writes, the skid-buffer entries and the discard and drop
counters) and on the fit datapath (taps, tap sum, error path). From release
1.3, gates also stop the evaluator's point pipeline and CORDIC between
passes, and the read-out registers of the register file, the core bridge
and the result read-out between accesses (run record "Power of release
1.3"). The curve RAM, its read register and the clear after a core reset
stay on the free clock, because a curve read ends only on its valid and the
curves must read 0 after a reset.
scan_en is distributed by a buffer tree. A scan shift simulation runs through
each chain.

Manufacturability rules
-----------------------

The three rules apply at both levels, and the routed database of each level
must show no exception to any of them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - How it is applied
     - How it is measured
   * - Clock wiring from the root to the last buffer on Metal4 and Metal5
       only, pin access aside
     - Every clock net from the root to the last buffers, the nets to the
       partitions' clock pins included, is held to Metal4 and Metal5 for
       global and detailed routing. The north clock ports and the clock pin
       of the partition are on Metal4, and the side clock ports on Metal3
       like every side pin. The routing and ECO stages stop on any trunk
       wiring below Metal4 outside pin access.
     - The project's rule-compliance check reads the routed DEF of each level
       and follows each clock net from the root (a clock port, or the clock
       pin of the partition) to the inputs of the last buffers and clock
       gates. At the top, the nets to the partition clock pins count as well.
       Wiring below Metal4 counts as pin access inside the outline of a cell
       on the net or within 1.44 um (three Metal4 pitches) of one of its
       pins, and any other is an exception. The clock nets' non-default rule
       needs the width and double spacing of a Metal4 wire free (1.14 um),
       so the access via can land up to three tracks off the pin.
   * - One site (0.48 um) of padding on each side of each flop, clock gate
       and cell with five or more signal pins
     - Placement padding of one site left and right is set on those masters
       before global placement and holds through detailed placement and
       ECOs. Fill cells may stand in the padding.
     - The check finds, for each such instance in the final DEF, the nearest
       cell other than fill in its row on each side, and counts any closer
       than 0.48 um.
   * - One TopMetal1 track in four, over the whole outline, free for chip
       routing
     - A TopMetal1 obstruction one wire wide lies on each free track over
       the whole die at both levels, and the router keeps the minimum space
       from it, which clears the 4.92 um corridor. The grid script keeps its
       straps within the 8.20 um between corridors, and partitions sit on
       whole periods.
     - The check reads the final GDS of each level, the top with the
       partitions merged in, and counts the TopMetal1 shapes that overlap a
       corridor.

The rule's five or more pins are read as signal pins. Supply pins are not
counted, because they are the cells' rails, joined by abutment with no pin
access of their own, and because counting them would pad nearly every gate
and make the named flops and clock gates redundant. The master list for
padding therefore holds the flops and clock gates, found by their clock pins,
and the cells with five or more signal pins in the cell LEF of the PDK. The
rule-compliance report, which is part of the hand-off, gives the count of
exceptions for each rule and level and lists the padded masters with their
instance counts.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after tape-out can be
mended by a change of the metal masks alone. The cells stand in groups on a
grid over the rows of each level. Every group has its own tie cells, and
the placement stage adds the groups right after the scan chains are
stitched (``flow/lib/spares.tcl``, with the settings of each level in
``flow/LEVEL/setup.tcl``). Every spare is named with the prefix ``spare_``.

Group mix
~~~~~~~~~

The mix follows the synthesized netlist of each level. Seven functions and
the flops make up about three quarters of the cells at both levels, and a
group holds each of them. An XOR is built from an XNOR and an inverter, so
it has no spare of its own. Buffers of two strengths serve a repair of slew
or load, and the 2:1 mux, rare in synthesis, is the usual cell of an ECO
that adds a select. The spare flop is the scan flop that the flow uses, so
that an ECO can also put it on a chain.

.. list-table::
   :header-rows: 1

   * - Function
     - Share of the synthesized cells, txa_order
     - Share, berm_txa
     - Spares a group, txa_order
     - Spares a group, berm_txa
   * - XNOR2 (sg13g2_xnor2_1)
     - 14.2%
     - 8.2%
     - 2
     - 1
   * - AOI22 (sg13g2_a22oi_1)
     - 10.3%
     - 12.0%
     - 1
     - 2
   * - OAI21 (sg13g2_o21ai_1)
     - 9.9%
     - 10.4%
     - 1
     - 1
   * - AOI21 (sg13g2_a21oi_1)
     - 8.8%
     - 7.6%
     - 1
     - 1
   * - NAND2 (sg13g2_nand2_1)
     - 8.9%
     - 9.4%
     - 2
     - 2
   * - NOR2 (sg13g2_nor2_1)
     - 9.3%
     - 8.6%
     - 2
     - 2
   * - Inverter (sg13g2_inv_1)
     - 7.3%
     - 9.4%
     - 2
     - 2
   * - Buffer (sg13g2_buf_2, sg13g2_buf_4)
     - 1.9%
     - 2.5%
     - 1 + 1
     - 1 + 1
   * - 2:1 mux (sg13g2_mux2_1)
     - under 0.1%
     - under 0.1%
     - 1
     - 1
   * - Reset flop (sg13g2_sdfrbpq_1)
     - 9.2%
     - 10.6%
     - 2
     - 2
   * - Tie cells (sg13g2_tielo, sg13g2_tiehi)
     -
     -
     - 5 + 1
     - 5 + 1

The shares come from the synthesized netlists of the build in the run
record "Spare cells", whose logic cell counts are 20,026 in the partition
and 45,891 in the top (``make counts``).

Every input of a spare is tied low, except the reset of the spare flops,
which is tied high, so that each group also offers a constant one to an
ECO. A flop's clock, data, scan data and scan enable are all tied low, and
its output is open like every spare output. The Liberty fanout limit of 8
binds the tie cells too. The 37 inputs of a partition group that are tied
low take five sg13g2_tielo (7 or 8 loads each), the 39 of a top group also
five (up to 8), and the two resets one sg13g2_tiehi. A group of 22 cells
covers about 310 um2.

Grid
~~~~

Every point of the standard-cell area must lie within about 150 um of a
group. The grid has as many columns across the core as come nearest a
chosen pitch, and each band of rows gets as many rows of grid points as
come nearest the other pitch. A cell of the grid, w by h, leaves every point
within half its diagonal of a grid point.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch asked (x, y)
     - Grid
     - Half diagonal
   * - txa_order
     - 200 um, 165 um
     - 3 columns 216.8 um apart, 7 rows 163.1 um apart over the core
     - 135.6 um
   * - berm_txa, S band
     - 170 um, 185 um
     - 16 columns 170.2 um apart, 2 rows 177.7 um apart
     - 123.0 um
   * - berm_txa, N band
     - 170 um, 185 um
     - 16 columns 170.2 um apart, 1 row at the middle of its 226.8 um
     - 141.8 um

The channels and the partitions hold no rows, so the top's grid has rows of
points only in the N band and the S band. A group goes to the emptiest
window of free rows whose centre lies within 15 um of its grid point, or
further out in steps of 10 um up to half the smaller pitch. Free rows leave
out the macros, their keep-outs, placement blockages and the pass-through
fences, and the rows up to 40 um in front of an SRAM's pin edge. A grid
point with no free row in reach gets no group. The shifts make the measured
distance larger than the half diagonal. The placement stage reports the
farthest row point from a group centre in ``build/LEVEL/reports/spares.rpt``.

The rows in front of the SRAM pins are the one exception to the 150 um.
They hold the read registers at the macro pins and the repeaters of the
data inputs, where the read path leaves less than half a nanosecond and the
SRAMs' hold times vary most with slew. In a first build with groups there,
a group stood 14 um from the repeater of an SRAM data input, and the
partition missed hold into that input by 0.021 ns at sign-off. The 40 um
take in the whole read channel of a partition's SRAM pair (37.8 um), whose
far end then lies about 450 um from a group. An ECO in a read channel
therefore takes its spares from the groups below the SRAM column or in the
strip west of it. At the top the strips above the four received-sample
SRAMs and below the curve RAM stay within about 115 um of a group.

Total
~~~~~

The partition holds 15 groups, 330 cells (240 spares and 90 tie cells), and
the top 48 groups, 1,056 cells (768 and 288). That is 1.6% and 2.2% of the
levels' synthesized cells, or 1.2% and 1.6% without the tie cells. The
spares add about 0.9 points of utilization in the partition and 1.1 at the
top. The starting
utilization of 62% judges the design's own cells without the spares, and the
floorplan and scan check prints both figures.

Placement and holding
~~~~~~~~~~~~~~~~~~~~~

The groups are made after the scan chains are stitched, because the
stitching traces every flop's clock to a port and stops on a tied clock.
They are legalized at once with the padding of their masters (the flops and
sg13g2_a22oi_1 are padded) and fixed in place, because the timing repair of
the later stages places cells again, and it pulled the spares, which no
timing path holds, into the corners of the die. The combinational spares
and the tie cells are held from optimization at once. The spare flops are
held only after the clock tree is built, because a held flop stops the tree
builder. No later repair, buffer removal or fill removes or resizes them,
and the router routes the tie nets and leaves the outputs open.

Status
------

The figures above were planned from the cell estimates, the LEF, Liberty
and rule-deck files of the PDK, or hand calculations, as each table says.
The measured figures are in the run records in ``runs/``, and the README
compares the latest whole sign-off run with the targets.
