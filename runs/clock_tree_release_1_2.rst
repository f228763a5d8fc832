Clock trees of release 1.2
==========================

Release 1.1 built the top's core_clk tree with the tree builder alone. Its
root was one unbuffered net of 3.1 mm down the middle channel, whose far end
saw 0.568 ns of slew, the four partition clock pins got the clock 0.325 ns
apart and the top's own registers and SRAMs 0.431 ns apart (run record
"Clock checks on release 1.1", sign-off parasitics). This record follows the
builds that replaced it with the planned trunk (plan, section Clocks).

Every figure below comes from the flow's own extraction of the build's final
database at the slow corner in the functional mode, as late arrivals of the
rising edge without derate, unless a line says otherwise. The sign-off
figures of the release are in the release record.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 12 12 14

   * - Commit
     - Change
     - Partition pins (ns)
     - Top registers and SRAMs (ns)
     - Crossing far-end slew (ns)
     - Top setup, hold (ns)
   * - d458432
     - Trunk built by script: root, crossing driver and receiver, taps of
       the two bands, matched distribution to the partitions; gate copies
       by region; tree cells of drive 4 and up
     - 1.510 to 1.515
     - 2.333 to 2.600 (0.267)
     - 0.297
     - +0.084, +0.098
   * - b5d1bde
     - Straight guide for the crossing, routed first; the three taps
       balanced in the clock stage
     - 1.449 to 1.487
     - 2.192 to 2.596 (0.404)
     - about 0.14
     - +0.103, +0.087
   * - b557576
     - Trees balanced without the data paths, clusters of 60 um, skew
       limit 0.08 ns; taps balanced again on the extracted wires
     - 1.603 to 1.612
     - 2.494 to 2.894 (0.400)
     -
     - +0.030, +0.093
   * - 6a2e190
     - Four regions in each band, each on its own driver and tree
     - 1.743 to 1.747
     - 2.866 to 3.206 (0.340)
     -
     - -0.146, +0.069
   * - dc5d638
     - Gate copies fixed in place; axi_clk's delay chain in a row; trunk
       nets with wiring off Metal4 and Metal5 routed again after their cell
       moved under the access; S band in three regions; trees built with
       the data paths in view; partition skew limit 0.08 ns
     - 1.620 to 1.627
     - 2.868 to 3.225 (0.357)
     -
     - +0.032, +0.096
   * - 7008f20, 17ac6d1
     - Gates moved to the middle of their registers in place of copies;
       trunk nets named apart from their cells; the placement stage gives
       back slack beyond its target for area
     - 
     - 
     -
     - +0.040, +0.093
   * - 7564576
     - Global routing keeps 4 Metal4 tracks for the crossing in a column
       over its pins
     -
     -
     -
     - stopped: 12 router violations
   * - dc9ce45
     - The distribution to the partitions 30 um below the S band's top
       edge; no tracks kept for the crossing
     - 1.627 to 1.639 (sign-off)
     - 2.755 to 3.097 (0.342, sign-off)
     - 0.106 (sign-off)
     - -0.014, +0.086
   * - a11db13, reverted in eb777b0
     - The channels give their Metal2 and Metal4 capacity back to global
       routing
     -
     -
     -
     - -0.179, +0.070

Causes and fixes
----------------

The crossing. The first build routed core_clk_crossing through the channel
between u_order5 and u_order7, 2.8 mm in place of 1.2 mm, and its far end
saw 0.297 ns. The route record gave the cause: the middle channel's mouths
were over capacity at global route (25 tracks, 31 used), and the router gave
the long double-width net the detour. A length bound on the net was not
kept. Routed alone, the net went straight, so the routing stage now gives it
a straight guide down the middle channel after global routing and lays it
first in detailed routing, and the nets around it make way. It comes out at
1,170 to 1,220 um with no router violation.

Weak tree cells. With every buffer and inverter allowed, the tree builder
drove several buffers from sg13g2_buf_1, buf_2 and inv_2 cells, with edges
of 0.29 to 0.32 ns at the slow corner, over the clock-path transition limit.
It aims its slew at register pins only. The trees now take cells of drive 4
and up.

The bands' latencies. The tree builder balances registers that share
paths, and few paths join the bands or the partitions' registers, so the
band trees ended up to 0.17 ns apart in mean latency. The clock stage now
balances the taps itself against the partitions' register latency (pin
arrival plus the middle of the timing view's clock tree path range), and
the ECO stage does it again on the extracted wires, where routing had moved
the means by up to 0.14 ns.

Deep trees. A tree across a whole band ran 15 to 20 cells deep, and the
small differences between its routed and estimated wires added up to a
spread of 0.40 ns in the S band. The bands were then cut into regions, each
with its own driver and tree, which brought the N band to 0.17 ns. A region
edge under the middle channel split the error path and the power
accumulators between two trees and cost up to 0.15 ns of setup on the
accumulators, so the S band has three regions, with the middle one around
the middle channel. Trees balanced without the data paths spread about as
wide once routed (0.32 ns) and left the accumulators 0.24 ns short of
setup, so the trees are built with the data paths in view. The S band's
regions still spread 0.21 to 0.35 ns each, and with them the top missed
its target of 0.30 ns at dc9ce45. The ECO stage now evens out the routed
trees before its repair rounds, which brought the spread to 0.288 to 0.294
ns in the trials that followed (run record "Closure of release 1.2").

Gate copies. Timing repair in the clock stage moved one copied gate 400 um
away from its registers, so its gated tree crossed regions, and fixing the
copies in place cured that. The equivalence check of the top then found no
answer in 20 minutes with the 16 copies in the netlist, where the same
layout with the gates moved to the middle of their registers, and not
copied, proved in 18 s. The gates are now moved and fixed, not copied.

Names. The first sign-off run of these builds (dc5d638) could not read the
top's final netlist, because each trunk buffer and the net that it drove had
the same name, and 117 nets lost their parasitics with it. Trunk nets now
take the cell's name with _out after it.

Placed utilization. After the fold of release 1.1 the placement stage's
setup repair sized 7,542 cells up and ended 0.29 ns past its target, and
the top's placed utilization rose to 64.7% without the spare cells, over
the band of the starting target (62%, 60 to 64%, CI at dc5d638). The stage
now gives back, for area, the slack beyond its target (about 62.8%, with
the slack at +0.094 ns after placement); the later stages keep all of
theirs.

TopMetal1 shorts. The crossing is laid after global routing, so global
routing had filled the Metal4 tracks of the middle channel that it takes,
and the nets pushed out ended in TopMetal1 shorts at the partitions' edges
(4 left at 7008f20 after two further router calls). Global routing now
keeps a column of 12 um over the crossing's pins with 4 Metal4 tracks taken
out for it.

Router faults met on the way. A 2 um Metal3 jog at the pin of a buffer in
axi_clk's delay chain, which stood packed at the port, outlived a second
route of its net: the chain now stands in a row from the port at 8 um
spacing, and the stages route any trunk net with wiring off Metal4 and
Metal5 once more before they stop. One TopMetal1 short at a partition's
edge outlived the router's own rounds in three builds: the stages now call
the router up to twice more while violations are left.

The routing of the top was left with one TopMetal1 short over u_order3 at
dc9ce45. The crossings between the bands fill the TopMetal1 tracks over
the partitions since the crossing takes part of the middle channel, and
each of the three routing changes tried after 7008f20 moved the shorts
(4, 12, 8 router markers) rather than removing them. The short stood in
``signoff/pending`` until the routing stages learned to hold one net of such
a pair below TopMetal1 and route it again (run record "Closure of release
1.2").

Not checked in these builds
---------------------------

The flat timing of the crossing register pairs, the sign-off command's
parasitics and the other corners and modes were not run on these working
builds. The sign-off run of dc9ce45 judges them (run record "Sign-off of
release 1.2 at dc9ce45").
