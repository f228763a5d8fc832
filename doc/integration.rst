Berm-TXA integration notes
==========================

Berm-TXA is handed to the chip as one hard block, berm_txa. It contains the
four order partitions (u_order1, u_order3, u_order5 and u_order7, each a
hardened txa_order) and 21 SRAMs, and you place it in the chip top as a
macro. The block brings a power grid up to the TopMetal2 supply pins and
has its signal pins on the outline. Your routing can cross it only on
the TopMetal1 tracks that it leaves free. The Berm-TXA interface stays the
reference for the ports and registers.

These notes describe release 1.5, the signed-off release at commit
ea39869, whose figures are those of the record run of e570cfc (section
Changes in release 1.5), release 1.4 at commit 21848b4, whose figures are
those of the record run of 89d4598 (section Changes in release 1.4),
release 1.3 at commit e3743fc, whose figures are
those of the record run of 00a114a (section Changes in release 1.3),
release 1.2 at commit 8050d4b, whose layout is that of 41cb2ff (section
Changes in release 1.2), and release 1.1 at commit 7daff17. Release 1.1 is
release 1.0 with one functional ECO on the top level, and the section
Changes in release 1.1 lists what differs for you.

A figure below names the run that made it. "make signoff at 66a6b71" is the
whole sign-off of both levels from a clean clone of that commit (run record
"Whole sign-off after the clock-wiring closure"). "The build of 66a6b71" is
the flow's build of the same commit. Figures that rest
on the abstract or timing views of the partition are marked as estimates.

Changes in release 1.5
----------------------

Release 1.5 mends capture's realignment (Berm-TXA specification, section
Realignment). After a run of lost tlasts, and after up to 16 beats lost on
one stream beside the maximum skew, pairing resumes with the frame after
the first frame end that both streams mark, where release 1.4 could stop
pairing until a core reset. The ports, registers and every other answer of
the block are unchanged. The top level was placed and routed again with
the mended RTL (run record "Top level laid out again with the mended
capture"), and the partition is that of release 1.4. For the chip:

- The views of berm_txa are new: GDS, netlist, SPEF, timing views,
  constraints and the LEF abstract. The outline, the pins and their order,
  the supply pins and the free TopMetal1 tracks are those of 1.4, and so
  are the pin order file and the LEF abstract's pins. The partition's GDS,
  LEF abstract and timing views from ``make handoff`` are byte for byte
  those of the flow's rebuild of release 1.4 at 751604a.
- The clock tree paths and the port timing of the top's views move a
  little. The table gives both at the smallest input slew and load, in ns,
  from ``make handoff`` on the record run of e570cfc, beside the figures of
  1.4 from the section below.

  .. list-table::
     :header-rows: 1
     :widths: 34 30 18 18

     * - Pins
       - Figure
       - 1.4
       - 1.5
     * - core_clk
       - clock tree path, slow
       - 2.501 to 2.846
       - 2.439 to 2.774
     * - core_clk
       - clock tree path, fast
       - 1.041 to 1.236
       - 1.018 to 1.205
     * - axi_clk
       - clock tree path, slow
       - 2.416 to 2.487
       - 2.610 to 2.680
     * - axi_clk
       - clock tree path, fast
       - 1.003 to 1.052
       - 1.068 to 1.123
     * - fe_clk
       - clock tree path, slow
       - 2.041 to 2.170
       - 2.008 to 2.152
     * - fe_clk
       - clock tree path, fast
       - 0.865 to 0.933
       - 0.862 to 0.961
     * - s_ref_*, s_rx_* inputs
       - setup, slow
       - 0.191
       - 0.139
     * - s_ref_*, s_rx_* inputs
       - hold, fast
       - 0.847
       - 0.843
     * - s_ref_tready, s_rx_tready
       - clock to output, latest at slow
       - 3.796
       - 3.675
     * - s_ref_tready, s_rx_tready
       - clock to output, earliest at fast
       - 1.436
       - 1.366
     * - s_axil_* inputs
       - setup, slow
       - 1.667
       - 1.776
     * - s_axil_* inputs
       - hold, fast
       - 0.829
       - 0.898
     * - s_axil_* outputs, irq
       - clock to output, latest at slow
       - 3.224
       - 3.481
     * - s_axil_* outputs, irq
       - clock to output, earliest at fast
       - 1.204
       - 1.273
     * - fe_in_data, fe_in_valid
       - setup, slow
       - -0.820
       - -0.789
     * - fe_in_data, fe_in_valid
       - hold, fast
       - 0.677
       - 0.708
     * - fe_out_data, fe_out_valid
       - clock to output, latest at slow
       - 3.526
       - 3.268
     * - fe_out_data, fe_out_valid
       - clock to output, earliest at fast
       - 1.156
       - 1.166
     * - fe_clk_out
       - from fe_clk, slow
       - 2.158 to 2.390
       - 2.135 to 2.373
     * - fe_clk_out
       - from fe_clk, fast
       - 0.922 to 1.022
       - 0.933 to 1.047

  axi_clk's tree path is 0.19 ns longer at the slow corner, and the AXI4-Lite
  outputs leave up to 0.26 ns later. A chip tree balanced against the views
  of 1.4 must be balanced again. The port budgets are unchanged and met.

- The allowed skew between the axi_clk and core_clk ports is given anew in
  section Clocks, in both directions, and the scan chain lengths in section
  Scan and test.
- The workload power at the typical corner is 174.6 mW for the whole block
  in the record run of e570cfc (goal 193.5 mW), with each partition counted at
  the 32.47 mW of its own run, and is an estimate.

Changes in release 1.4
----------------------

Release 1.4 has the function of release 1.3. Its RTL, constraints and
testbench are those of 1.3, so the ports, registers, answers and timing of
every result are unchanged. Both levels were synthesized, placed and routed
again on the kit's standard-cell Liberty, revision 0.1.4, with new clock
trees and timing repair (run record "Closure of release 1.4 on Liberty
revision 0.1.4"). For the chip:

- Every view of both levels is new. The outline of berm_txa, its pins and
  their order, the supply pins and the free TopMetal1 tracks are those of
  1.3. The pin order files of the two releases are the same, and so are
  the pin shapes of the LEF abstract, whose antenna figures and
  obstructions are new. Inside the block the partition's pins keep their
  edges, but 190 of its 232 pins moved along them, by up to 139 um.
- The views are made with the standard-cell Liberty of the kit's
  ``libs.ref`` (revision 0.1.4), and those of release 1.3 with the flow
  platform's copy (revision 0.1.3). Time the chip with the kit's revision
  0.1.4. On it, flat timing in the record run of 89d4598 reads +0.044 ns of
  setup at the slow corner and +0.061 ns of hold at the fast corner, where
  release 1.3 misses setup by 0.250 ns (section Changes in release 1.3).
- The scan chains are stitched anew. Their count is unchanged (39 at the
  top, 6 in the partition), and they hold 145 to 360 flops at the top and
  312 to 313 in the partition.
- The clock tree paths of the views change, most of all that of fe_clk,
  which is about 0.7 ns longer at the slow corner. The tree builder made
  its tree of buffers on 0.1.4, where that of 1.3 was mostly inverters.
  The table gives the clock tree paths at the smallest input slew, in ns,
  from ``make handoff`` on the record run of 89d4598 and on a build of
  release 1.3 at e3743fc, whose views read revision 0.1.3. The shift views
  give the same figures.

  .. list-table::
     :header-rows: 1
     :widths: 24 19 19 19 19

     * - Clock pin
       - 1.3 slow
       - 1.4 slow
       - 1.3 fast
       - 1.4 fast
     * - core_clk
       - 2.446 to 2.716
       - 2.501 to 2.846
       - 1.006 to 1.113
       - 1.041 to 1.236
     * - axi_clk
       - 2.442 to 2.471
       - 2.416 to 2.487
       - 1.012 to 1.032
       - 1.003 to 1.052
     * - fe_clk
       - 1.357 to 1.370
       - 2.041 to 2.170
       - 0.568 to 0.572
       - 0.865 to 0.933
     * - core_clk of txa_order (its own view)
       - 0.926 to 1.114
       - 0.831 to 1.049
       - 0.385 to 0.458
       - 0.376 to 0.483

  A chip tree balanced against the views of 1.3 must be balanced again.
  The port budgets count from the mean clock arrival at the port registers
  and are unchanged.

- The port timing of the views moves with the clocks. The table gives the
  worst figure of each interface in the same functional views of berm_txa
  at the smallest input slew and load, in ns. Setup and hold are those of the
  input at its port against the clock port, and clock to output runs from
  the clock port to the output.

  .. list-table::
     :header-rows: 1
     :widths: 30 34 18 18

     * - Ports
       - Figure
       - 1.3
       - 1.4
     * - s_ref_*, s_rx_* inputs
       - setup, slow
       - 0.121
       - 0.191
     * - s_ref_*, s_rx_* inputs
       - hold, fast
       - 0.832
       - 0.847
     * - s_ref_tready, s_rx_tready
       - clock to output, latest at slow
       - 3.877
       - 3.796
     * - s_ref_tready, s_rx_tready
       - clock to output, earliest at fast
       - 1.401
       - 1.436
     * - s_axil_* inputs
       - setup, slow
       - 1.402
       - 1.667
     * - s_axil_* inputs
       - hold, fast
       - 0.845
       - 0.829
     * - s_axil_* outputs, irq
       - clock to output, latest at slow
       - 3.339
       - 3.224
     * - s_axil_* outputs, irq
       - clock to output, earliest at fast
       - 1.221
       - 1.204
     * - fe_in_data, fe_in_valid
       - setup, slow
       - -0.527
       - -0.820
     * - fe_in_data, fe_in_valid
       - hold, fast
       - 0.408
       - 0.677
     * - fe_out_data, fe_out_valid
       - clock to output, latest at slow
       - 2.453
       - 3.526
     * - fe_out_data, fe_out_valid
       - clock to output, earliest at fast
       - 0.839
       - 1.156
     * - fe_clk_out
       - from fe_clk, slow
       - 1.617 to 1.634
       - 2.158 to 2.390
     * - fe_clk_out
       - from fe_clk, fast
       - 0.670 to 0.676
       - 0.922 to 1.022

  The pass-through bus sees the largest change. Its inputs must be held
  0.27 ns longer after fe_clk at the fast corner, and its outputs leave
  up to 1.07 ns later at the slow corner. fe_clk_out, from which their
  output budget counts, leaves 0.54 to 0.76 ns later there.

- The workload power at the typical corner is 174.4 mW for the whole block
  and 32.5 mW for one partition in the record run of 89d4598 (goals 193.5
  and 34.5 mW). Release 1.3 drew 166.5 and 30.8 mW on revision 0.1.3, and
  its layout draws 171.5 and 31.7 mW on 0.1.4, so the library accounts for
  4.9 mW of the rise and the re-closure for 2.9 mW (run record "Power of
  release 1.4"). The block's figure counts the four partitions with that of
  the partition's run and is an estimate.

Changes in release 1.3
----------------------

Release 1.3 has the function of release 1.2: the same ports, registers,
answers and timing of every result, and the same testbench passes. It
lowers the workload power at the typical corner from 202.9 to 166.5 mW for
the whole block (34.4 to 30.8 mW a partition) with clock gates and SRAM
enables (Berm-TXA release notes, release 1.3). For the chip:

- Every view of both levels is new. The outline, pins, pin order, supply
  pins and free TopMetal1 tracks are those of 1.2.
- Both levels are timed with the standard-cell Liberty of the flow's IHP
  SG13G2 platform (revision 0.1.3), which the sign-off command reads; 1.2
  and the earlier views were made with the kit's libs.ref copies
  (revision 0.1.4), 2 to 4% slower. On 0.1.4 the flat timing of this
  layout reads -0.250 ns of setup at the slow corner and -0.017 ns of hold
  at the fast corner (fe_in_data[62] into u_passthrough), so the block
  meets its targets only on 0.1.3. Time the chip with the same revision,
  or allow for the difference.
- The top holds seven more clock gates (sg13g2_slgcp_1), each opened by
  scan_en in shift mode like the others. The scan chains are stitched anew;
  their count is unchanged.
- The clock tree paths of the top's timing views at the smallest input
  slew, in ns, from ``make handoff`` on the build of 35d1ae7, whose layout
  is that of the release (1.2 in the section below):

  .. list-table::
     :header-rows: 1

     * - Port
       - 1.3 slow
       - 1.3 fast
     * - core_clk
       - 2.446 to 2.716
       - 1.006 to 1.113
     * - axi_clk
       - 2.442 to 2.471
       - 1.012 to 1.032
     * - fe_clk
       - 1.357 to 1.370
       - 0.568 to 0.572

  They are up to 0.36 ns earlier than 1.2's at the slow corner (core_clk
  2.704 to 3.076 ns there), from the faster Liberty and the partition's
  shallower tree, so a chip tree balanced against 1.2's views must be
  balanced again.

Changes in release 1.2
----------------------

Release 1.2 re-implements both levels from the RTL. Its function is that of
release 1.1: the RTL carries the skid buffers of 5 beats that 1.1 added by
ECO, and the testbench runs that show them. For the chip:

- The outline, the pins and their order, the supply pins and the free
  TopMetal1 tracks are those of 1.1. Every view of both levels is new,
  because both levels were placed and routed again. Reload all of them.
- The clock trees are new (Berm-TXA physical plan, section Clocks), so the
  clock latencies that the timing views give at the clock pins change.
  The table below gives them at the slow corner in the functional mode.
- Both levels hold spare cells for metal-only ECOs (section Spare cells).
  They are outside the scan chains and change no function.
- The scan chains are stitched anew. Their count is unchanged (39 at the
  top, 6 in the partition), and their lengths are those of the new build.
- The constraints of both modes set a clock-path transition limit of
  0.25 ns.

The clock tree path of each clock port, as the top's timing views give it
(min_clock_tree_path to max_clock_tree_path at the smallest input slew, in
ns; 1.1 from its hand-off views, 1.2 from ``make handoff`` on the build of
41cb2ff):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port
     - 1.1 slow
     - 1.2 slow
     - 1.1 fast
     - 1.2 fast
   * - core_clk
     - 1.597 to 2.362
     - 2.704 to 3.076
     - 0.672 to 1.031
     - 1.097 to 1.273
   * - axi_clk
     - 1.884 to 1.926
     - 2.933 to 2.987
     - 0.785 to 0.806
     - 1.182 to 1.209
   * - fe_clk
     - 0.904 to 0.933
     - 1.932 to 2.059
     - 0.416 to 0.433
     - 0.799 to 0.845

The trees are later and narrower than in 1.1: the partitions' clock pins
now get the clock from a matched distribution behind the crossing of the
middle channel, and the top's trees are balanced to the partitions'
register latency. The port budgets count from the mean clock arrival at the
port registers, so they are unchanged, but your own tree must allow for
the larger insertion delays where you balance it against the block.

Changes in release 1.1
----------------------

Release 1.1 gives each stream a skid buffer of 5 beats in place of 4, so
that a lead of exactly 4 beats no longer throttles the leading stream once
(Berm-TXA specification, section Changes). The change is an ECO on the
released top's routed database. For the chip:

- The outline, the pins and their order, the LEF abstract's pins and
  obstructions, the supply pins and the free TopMetal1 tracks are those of
  1.0. No start cell moved, and the clock tree keeps every buffer of 1.0
  and gains 22 leaf buffers for the new registers. The core_clk insertion
  delay at the ports stays within the same limits (port skew 0.16 ns in the
  functional mode and 0.26 ns in the shift mode at slow, from the ECO's
  sign-off run on the build of b4b0f49).
- The partitions are those of 1.0, with the same GDS, LEF and views.
- The GDS, netlist, SPEF, timing views and constraints of berm_txa are new,
  built from the ECO'd top (``build/berm_txa_eco``). Reload all of them.
- Scan chains 26 and 27 each hold 35 more flops (389 each), the new
  registers of the two skid buffers. The other chains are unchanged.
- CLEAR_POWER and CLEAR_COUNT act as in 1.0. The interface now states the
  exact cycle (section Requests that meet), which 1.0's text gave wrongly.
- The hand-off adds Liberty views of the scan-shift mode.

Placement in the chip
---------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area
     - Limit
   * - berm_txa
     - 2,728.96 x 1,754.00
     - 4.79 mm2
     - die area at most 4,800,000 um2
   * - txa_order
     - 656.00 x 1,149.40
     - 0.754 mm2
     - die area at most 760,000 um2

The outlines are set in the floorplan settings of each level and held by the
sign-off limits. The width of berm_txa is 208 periods of 13.12 um, the
period of the free TopMetal1 tracks. The partitions stand in one row at
y = 366.66 um, with their origins at x = 13.12, 695.36, 1,377.60 and
2,059.84 um and channels of 26.24 um between them. The Berm-TXA physical
plan, section Floorplan, derives these sizes. The standard cells of the
block stay at least 2.88 um inside the outline on all four sides.

Pin sides
~~~~~~~~~

The pin sides follow the data flow of the chip, and the port budgets assume
a short wire to the neighbour on each side.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Neighbour
   * - South
     - s_ref_*, s_rx_*
     - The demodulator
   * - West
     - fe_clk, fe_rst_n, fe_in_data, fe_in_valid
     - The front end
   * - East
     - fe_clk_out, fe_out_data, fe_out_valid
     - The capture DMA
   * - North
     - core_clk, axi_clk, core_rst_n, axi_rst_n, s_axil_*, irq, scan_en,
       test_mode, scan_in, scan_out
     - The clock sources, the control bus and scan access

Orientation
~~~~~~~~~~~

Place berm_txa in R0. The other orientations are not used, for the reasons
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Orientation
     - Reason
   * - R0
     - Used. The pin sides match the data flow, and the free TopMetal1
       tracks lie at x = 1.64 + 13.12 j um from the origin (j = 0 to 207).
   * - MX
     - The layout would allow it, because the SRAMs stay in R0 or MX and
       the free tracks keep their offset. The streams would face north and
       the control pins south, away from their neighbours.
   * - MY, R180
     - Every SRAM would turn to MY or R180, which the Berm-TXA physical
       plan, section Partition layout, doesn't allow. The front-end bus
       would enter east and leave west, and the free tracks would move to
       x = 11.48 + 13.12 j um from the origin.
   * - R90, R270, MXR90, MYR90
     - TopMetal1 runs vertically and TopMetal2 horizontally in the PDK.
       Turned by 90 degrees, the free tracks and the supply pins would run
       across your tracks.

Inside the block the TopMetal1 tracks lie at x = 1.64 + 3.28 i um from the
origin, at the TopMetal1 pitch of the PDK. Place the origin so that
x = 1.64 um of the block falls on one of your TopMetal1 tracks. With your
tracks at the same pitch and offset from the chip origin, any multiple of
3.28 um does this. If you reserve tracks at the period of 13.12 um in the
chip as well, also put the origin on a multiple of 13.12 um from them, and
the free tracks of the block then continue yours.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts
and copies them to ``build/handoff/LEVEL/``. The top's views come from
``build/berm_txa`` (``HANDOFF_TOP_BUILD`` names another build folder, such
as that of an ECO). The views of release 1.1 are built on a clean clone of
its release commit 7daff17, where they come from the ECO'd top in
``build/berm_txa_eco``. For the chip you need those of berm_txa. You need
the netlist and SPEF files of txa_order as well when you time or simulate
the block flat.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - File
     - Content
     - Made by
   * - berm_txa.gds
     - The whole layout, with the partitions, the SRAMs and the standard
       cells merged in
     - KLayout (``flow/lib/merge_gds.py``)
   * - berm_txa.lef
     - Abstract with the outline, pins and obstructions, the free TopMetal1
       corridors open and the TopMetal2 supply pins
     - the router
   * - berm_txa_slow.lib, berm_txa_typ.lib, berm_txa_fast.lib
     - Timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
       functional mode
     - the router
   * - berm_txa_shift_slow.lib, berm_txa_shift_typ.lib,
       berm_txa_shift_fast.lib
     - Timing views at the same corners, scan shift mode
     - the router
   * - berm_txa.v
     - Final netlist, with the partitions as instances of txa_order and the
       SRAMs as macros
     - the router
   * - berm_txa_slow.spef, berm_txa_typ.spef, berm_txa_fast.spef
     - Parasitics of the final layout at each corner
     - the router
   * - berm_txa.func.sdc, berm_txa.shift.sdc
     - Constraints of each mode as read on the final layout, with the mean
       clock arrival of each port budget written out as the clock pin of a
       port register
     - the router
   * - berm_txa.pins
     - Pin order
     - ``scripts/pin_order.py``
   * - berm_txa.rule_compliance.rpt
     - Exceptions to the three manufacturability rules
     - ``scripts/rule_compliance.py``

The two scripts run in OpenROAD's Python, and the layout pictures
(``make picture-berm_txa``) are drawn by OpenROAD. The tools behind
synthesis and the router, and the step that each one runs, are listed in
``tools/README.rst``.

Each timing view is written in a session that holds the libraries of one
corner alone, from the constraints of its mode without their driving cells
(``flow/lib/timing_view.tcl``). The views of the top read the partition's
view of the same mode and corner. At the fast corner the SRAM views are the
1.32 V, -55 C ones of the PDK, which has none at -40 C. The views hold no
power data. Load the functional views for the functional mode and the shift
views, named LEVEL_shift_CORNER, for scan shift at 25 MHz. Each view has a
library name of its own, so both modes can be read in one session.

The SPEF files come from one extraction at nominal RC with the rules of the
PDK. The slow and fast files scale its capacitance by 1.12 and 0.88, and
the resistance stays nominal at every corner.

The project's own constraint files take the mean clock arrival at the port
registers from the SDC procedures of the sign-off command, so they can be
read only where that command is installed. The hand-off files of each mode
are written from the final layout with those references resolved, and any
timing tool reads them together with the netlist and SPEF.

The GDS holds filler cells in the rows but no metal fill.

``make handoff`` stops at a level whose compliance report shows an
exception, and ``make -k handoff`` then builds the rest. At 66a6b71 neither
report shows one, and every view of both levels is built. The shift views
were added after release 1.0. Built by the same rules from the released
layout, all six are written and read back by OpenROAD's timer, and the
functional views come out the same, byte for byte.

Pins
----

The pin order file, ``build/handoff/berm_txa/berm_txa.pins``, is the
reference for the pin places. It has one line for each signal pin, with the
port, its direction, edge and layer and the x and y of the centre of the
pin in um from the lower left corner, and the clock of the port's
functional-mode budget (clock:NAME on a clock port, none on a reset or test
control), sorted by edge and along the edge. The supply pins are in the LEF
abstract. You regenerate the file
from the final layout with

::

    make build/handoff/berm_txa/berm_txa.pins

which runs ``scripts/pin_order.py`` on the final DEF. ``make handoff`` does
the same for both levels.

The table gives the order in the build of 66a6b71. Bus bits run in
ascending order, from west to east on the north and south edges and from
south to north on the west and east edges. Pins are 0.2 um wide at a pitch
of 0.96 um on the north and south edges and 0.84 um on the west and east
edges.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Edge
     - Layer
     - Span (um)
     - Ports in order
   * - North
     - Metal4
     - x = 1,232.64 to 1,414.08
     - test_mode, scan_en, s_axil_wvalid, s_axil_wready, s_axil_rvalid,
       s_axil_rresp, s_axil_rready, s_axil_bvalid, s_axil_bresp, scan_in,
       scan_out, s_axil_araddr, s_axil_awaddr, s_axil_rdata (core_clk
       between bits 24 and 25), s_axil_wdata, s_axil_wstrb, s_axil_bready,
       s_axil_awvalid, s_axil_awready, s_axil_arvalid, s_axil_arready, irq,
       core_rst_n, axi_rst_n, axi_clk
   * - South
     - Metal4
     - x = 1,331.52 to 1,397.76
     - s_ref_tlast, s_ref_tready, s_ref_tvalid, s_ref_tdata, s_rx_tdata,
       s_rx_tlast, s_rx_tready, s_rx_tvalid
   * - West
     - Metal3
     - y = 1,526.70 to 1,635.90
     - fe_in_data, fe_rst_n, fe_in_valid, fe_clk
   * - East
     - Metal3
     - y = 1,526.70 to 1,635.06
     - fe_out_data, fe_clk_out, fe_out_valid

core_clk stands at the centre of the north edge, at x = 1,364.64 um. The
west and east pins lie within the height of the N band, above the
partitions. core_clk and axi_clk are on Metal4, and
fe_clk and fe_clk_out on Metal3 like the rest of their edges. A clock wire
on Metal4 or Metal5 reaches fe_clk or fe_clk_out through a via at the pin,
so keep its Metal3 part to the pin itself.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Port
     - Frequency
     - Period
     - What you supply
   * - core_clk
     - 156.25 MHz
     - 6.4 ns
     - The main clock
   * - axi_clk
     - 78.125 MHz
     - 12.8 ns
     - Derived from the source of core_clk at half rate, each rising edge
       aligned at the ports with a rising edge of core_clk
   * - fe_clk
     - 125 MHz
     - 8.0 ns
     - Any phase. It is asynchronous to the other two, and no data crosses
       between them.
   * - fe_clk_out
     - 125 MHz
     - 8.0 ns
     - An output. fe_clk leaves through one buffer at the east edge with
       fe_out_data and fe_out_valid, and you capture the bus on it.

The transfers between axi_clk and core_clk happen inside the block, as
synchronous paths that are timed with the two edges aligned at the ports.
They don't appear in the timing views, and your timing can't see them. You
must therefore derive both clocks from one source and balance their trees up
to the ports. Any skew between the two ports comes off the margins of the
bridge between them. Flat timing across the hierarchy on the sign-off
parasitics, in the record run of e570cfc, gives these worst margins of the
paths between registers of the two clocks:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow corner
     - Hold, fast corner
   * - axi_clk to core_clk
     - +0.605 ns
     - +0.150 ns
   * - core_clk to axi_clk
     - +2.472 ns
     - +0.187 ns

A core_clk port edge later than the axi_clk edge adds to the setup of the
first row and takes from its hold, and the reverse holds for the second
row. core_clk may therefore arrive at its port up to 0.150 ns after
axi_clk (the hold of axi_clk to core_clk and the setup of core_clk to
axi_clk) and up to 0.187 ns before it (the hold of core_clk to
axi_clk and the setup of axi_clk to core_clk).

Inside the block, 3% of each period (setup) and 50 ps (hold) are reserved as
clock uncertainty. In scan shift every clock port runs at 25 MHz (40 ns),
and the shift constraints time all of them as one clock.

Resets
------

The three resets are asynchronous inputs, active low. Each is synchronized
in its domain on assertion and on release by two flops. A reset therefore
acts only while its clock runs, and you must keep the clocks running for its
whole length. Any reset may be asserted alone and in any order. The minimum
lengths and what each reset does alone are specified in the Berm-TXA
specification, section Resets, and summarized below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Asserted alone
   * - core_rst_n
     - 8 core_clk cycles (4 axi_clk cycles)
     - core_clk and axi_clk
     - Stops capture and the fit and clears the core domain. Both tready
       outputs go low. A pending access to a core register ends with
       SLVERR, and new ones wait until the reset ends. The configuration
       registers keep their values.
   * - axi_rst_n
     - 4 axi_clk cycles
     - axi_clk
     - Clears the AXI slave, the configuration registers and the interrupt
       state. An access in flight gets no response. The core finishes its
       pass and then stops capture.
   * - fe_rst_n
     - 4 fe_clk cycles
     - fe_clk
     - Clears both pass-through stages and fe_out_valid

The cycle-by-cycle behaviour of an access that a core reset catches is
specified in the Berm-TXA interface, section Requests that meet. Each reset
is bounded to one period of its clock from the port to the first flop of its
synchronizer (6.4, 12.8 and 8.0 ns), with no hold check. With test_mode high
the synchronizers are bypassed, and the reset ports drive the reset pins of
the flops directly.

Port timing
-----------

A budget is the delay allowed outside the block. It counts from the mean
clock arrival at the port registers inside the block, not from the clock
port. An input must settle at its port within the input budget after the
clock edge, and an output leaves the output budget for your wire and the
setup of your register before the next edge. The minimum delays are all
0 ns. An input must not change before the clock edge at the port registers,
and the hold of your registers must be met by outputs that change no
earlier than that edge. These are the budgets of
``constraints/berm_txa.func.sdc`` and ``constraints/berm_txa.shift.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 21 21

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
     - fe_clk_out at its port
     -
     - 4.0 ns
   * - scan_in, scan_out bits 0 to 36 (functional mode)
     - core_clk
     - 2.6 ns
     - 2.6 ns
   * - scan_in, scan_out bit 37 (functional mode)
     - axi_clk
     - 2.6 ns
     - 2.6 ns
   * - scan_in, scan_out bit 38 (functional mode)
     - fe_clk
     - 2.6 ns
     - 2.6 ns
   * - Every port (scan shift)
     - its clock at 40 ns
     - 10 ns
     - 10 ns

The output budget of the pass-through bus counts from fe_clk_out as it
leaves its port, because the clock and the bus leave together. The
constraints of the block drive each input with an sg13g2_buf_4 and load
each output with 10 fF. The timing views are written without the driving
cell and give the pin capacitances and the output drive, and you time the
chip side with them.

Streams
-------

The demodulator must mark the last beat of each frame with tlast on both
streams. A frame must be at least 64 beats long, and the beats of one frame
must reach the two ports within 15 cycles of each other (Berm-TXA
interface, section Streams, and Berm-TXA specification, section
Realignment). Each stream has a tready of its own. It is low during a core
reset and while the skid buffer of the stream (5 beats in release 1.1, 4 in
1.0) is full. Within a skew of 4 beats neither stream is throttled (in 1.0 a
lead of exactly 4 beats was throttled once). The block doesn't hold off the
streams while the fit is busy, and pairs that arrive then are taken and
counted as dropped.

Scan and test
-------------

The block has 39 scan chains. Each lies within one clock domain, and no
lockup latch is needed. The lengths are those of the scan stitching in the
build of the record run of e570cfc.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - Chains in
     - Shift clock
     - Flops a chain
   * - 0 to 5
     - u_order1
     - core_clk
     - 312 or 313
   * - 6 to 11
     - u_order3
     - core_clk
     - 312 or 313
   * - 12 to 17
     - u_order5
     - core_clk
     - 312 or 313
   * - 18 to 23
     - u_order7
     - core_clk
     - 312 or 313
   * - 24 to 36
     - the top
     - core_clk
     - 359 or 360
   * - 37
     - the top
     - axi_clk
     - 145
   * - 38
     - the top
     - fe_clk
     - 260

To shift, set test_mode and scan_en high, hold the three resets high and
run the clock ports at 25 MHz from one source. scan_en opens all clock
gates through their test enables, and test_mode bypasses the reset
synchronizers. In functional mode hold scan_en and test_mode low, as the
functional constraints do. The scan shift simulation passed through every
chain in the record run of e570cfc.

The SRAMs have no test pins at the ports of the block. Inside their
wrappers the BIST port (A_BIST_EN, A_BIST_CLK and the other A_BIST_* pins)
is tied to 0, A_DLY is tied to 1 and the bit mask A_BM to all ones. The
SRAMs are not on the scan chains, and a memory test of the chip can't reach
them through these pins.

Spare cells
-----------

Both levels hold spare cells for a metal-only ECO, in groups of 22 cells
spread over the standard-cell rows: 15 groups in each partition and 48 in
the top, 16 of them along the N band and 32 along the S band. No point of
the rows lies more than about 150 um from a group, apart from the rows up
to 40 um in front of an SRAM's pins, which hold no spares. In a partition
those are the two read channels of the SRAM column, whose far ends lie
about 450 um from a group. A group holds
two 2-input NANDs, two 2-input NORs, an AOI21, an OAI21, one or two AOI22s,
one or two XNORs, two inverters, a buffer of each of two strengths
(sg13g2_buf_2 and sg13g2_buf_4), a 2:1 mux, two reset scan flops
(sg13g2_sdfrbpq_1) and its tie cells. The partition's groups hold two XNORs
and one AOI22, the top's one XNOR and two AOI22s.

Every spare is named ``spare_gNN_KIND_K``, where NN numbers the group and
KIND is the cell without its ``sg13g2_`` prefix, for example
``spare_g07_nand2_1_1``. Each tie cell drives one net named after it
(``spare_g07_tielo_2_net``) with at most 8 loads. All spare inputs are tied
low, apart from the flops' resets, which are on the group's sg13g2_tiehi.
The outputs are open. The spare flops are outside the scan chains, with
their clock, data and scan inputs tied low, and the block's full scan
covers every functional flop. The spares are placed FIXED and marked
dont_touch in the final database. ``build/LEVEL/reports/spares.rpt`` lists
the groups with their places, and the final DEF gives every cell's place.

A metal-only ECO reaches a spare as follows. You change the block at its own
level, on its final database, and hand the chip a new GDS of it.

1. Pick the nearest group that holds the functions that the change needs,
   from the report or the DEF.
2. Disconnect each input of the spare that you use from its tie net, and
   connect it to the net that the change gives it. Connect the spare's
   output to its load, which you disconnect from its old driver.
3. Route only the changed nets: start an incremental global route, destroy
   the wiring of each net whose pins changed, end the incremental global
   route and run the detailed router on them.
4. Leave every cell, fill included, where it stands, so that the base
   layers stay those of the released GDS. A tie net that loses all of its
   loads may stay as it is.

The sign-off configuration of such an ECO holds the base layers with a
[frozen] table (keep ``base_layers``), and the router can still move other
nets near the changed ones, which the table's figures show.

Power
-----

Supply pins
~~~~~~~~~~~

The block has one supply, VDD, with ground VSS, at 1.20 V nominal (1.08 V at
the slow corner and 1.32 V at the fast corner). The supplies of the SRAMs,
their array supply included, are joined to VDD and VSS inside the block.

The supply pins are the horizontal TopMetal2 straps of the block. Each is
4 um wide and runs across the whole width, and the whole strap is a pin. In
the build of 66a6b71 the VDD straps are centred at y = 15.78 + 48 k um
(k = 0 to 36) and the VSS straps at y = 39.78 + 48 k um (k = 0 to 35).
Connect your grid to them in TopMetal2 at the west and east edges. Apart
from the pins, the LEF obstructs TopMetal2 over the block.

The PDK rule TM2.bR holds at the boundary as well. A TopMetal2 line wider
than 5 um keeps 5 um from any line that runs beside it for more than 50 um.
The straps of the block are 4 um wide, and the rule binds only where your
line is the wide one. The outermost straps lie 8.22 um inside the north edge
and 13.78 um inside the south edge. A wide line of yours that runs along one
of these edges outside the outline therefore keeps the 5 um. The TopMetal2
of the block showed no exception to the rule in make signoff at 66a6b71.

IR drop
~~~~~~~

The drops of the two levels add, and the limits share the 3% per rail
between them. Both are static drops at the typical corner with the power of
the sustained workload, measured by the sign-off command from the level's
own supply pins with ideal supplies there.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
     - Measured from
     - Worst rail, make signoff at 66a6b71
   * - txa_order
     - 2.0% (24 mV)
     - its TopMetal1 pins
     - 0.040%
   * - berm_txa
     - 1.0% (12 mV)
     - its TopMetal2 pins, down to its cells and the partition pins
     - 0.048% (estimate)
   * - Both
     - 3.0%
     -
     - 0.088% at most

The figure of the top is an estimate, because its analysis reads the
partitions through their abstract. It counts each partition with the
32.5 mW of the partition's own run, drawn at the partition as one instance.
The limits give the block the whole 3% per rail from its
TopMetal2 pins and leave nothing of it for your grid. The drop in your grid
up to those pins is therefore outside the budget of the block, and you must
take it from that of the chip. If you hold the chip to 3% from its supply
to the cells, the block as measured at 66a6b71 leaves about 2.9% for your
grid. That margin rests on the measured figures and not on the limits.

In the same run, the sign-off command gave 32.5 mW for one partition and
187 mW for the whole block, in the sustained workload at the typical corner.
The block's figure counts the four partitions with that of the partition's
run and is an estimate.

TopMetal1 tracks for chip routing
---------------------------------

One TopMetal1 track in four is left free over the whole outline for your
routing. The free tracks are vertical, at x = 1.64 + 13.12 j um from the
origin of the block (j = 0 to 207), and run its full height. Each has a
corridor of 4.92 um with no TopMetal1 shape of the block, which holds one
wire of the minimum width of 1.64 um with the minimum space of 1.64 um on
both sides. The LEF obstructs the rest of TopMetal1.

Route over the block with wires of the minimum width, centred on the free
tracks. A wire there runs straight across between the north and south
edges, because the layers below and TopMetal2 are obstructed and no via can
land. The rule-compliance report showed no TopMetal1 shape in a corridor at
either level in make signoff at 66a6b71.

Manufacturability rules
-----------------------

The block holds the three manufacturability rules inside its outline, and
the chip must not break them over it.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Rule
     - In the block
     - What you keep over the block
   * - Clock wiring from the root to the last buffer on Metal4 and Metal5
       only, pin access aside
     - Clock nets from the roots to the last buffers are routed on Metal4
       and Metal5. No exception at either level at 66a6b71.
     - Route no clock net across the block. The free tracks are on
       TopMetal1, and Metal4 and Metal5 are obstructed. Reach the clock
       pins from Metal4 or Metal5.
   * - One site (0.48 um) of padding on each side of every flop, clock
       gate and cell with five or more signal pins
     - Placement keeps the padding, and filler cells may stand in it. No
       exception at either level at 66a6b71.
     - Place no cell inside the outline. The cells of the block stay
       2.88 um or more inside it, which keeps your cells outside it more
       than one site away from them.
   * - One TopMetal1 track in four, over the whole outline, free for chip
       routing
     - TopMetal1 straps are at most 8.20 um wide and stand between the
       corridors. No exception at either level at 66a6b71.
     - Put TopMetal1 over the block only on the free tracks, as above, and
       keep metal fill out of the corridors.

Supply pins are not counted among the five signal pins, because they are
the cells' rails, joined by abutment, with no pin access of their own.

Wiring below Metal4 counts as pin access within 1.44 um (three Metal4
pitches) of a pin on the net. The run record "Clock wiring closure at the
top" gives the cause and the fix of the three exceptions that the top
showed at 615c026.

Checks over the merged layout
-----------------------------

The DRC of make signoff at 66a6b71 doesn't cover the merged GDS as a whole.
The run of the top reads the signed-off partition as a black box, and that
of the partition reads the SRAMs as black boxes and did not check density
(run record "Partition sign-off"). The first whole sign-off of the top, on
an earlier layout, read the partitions merged in and showed 8,192
``metal1_pin_Offgrid`` markers, all inside the cell RM_IHPSG13_1P_BLDRV of
the PDK's SRAM, in the SRAMs of the partitions (run record "Top level
through clock tree, routing and GDS"). Expect them in a DRC of the chip that
opens the SRAMs.
