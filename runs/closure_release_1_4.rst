Closure of release 1.4 on Liberty revision 0.1.4
================================================

Release 1.4 closes both levels again on the kit's standard-cell Liberty
files, revision 0.1.4, which the sign-off configurations now name at every
corner. Release 1.3's layouts miss setup at both levels on these files (run
record "Release 1.3 on Liberty revision 0.1.4"). This record gives the builds
that led to f241714, f58ef1c, 5d42773 and 6686342, the cause and the fix
found at each step, and the figures of the trial build of 6686342.

Builds
------

Every build ran the flow at 4 threads in a build folder of its own. Unless
the table says otherwise, each sign-off run checked timing, power, placement
and goals (``signoff run signoff/LEVEL.toml --only
timing,power,placement,goals``).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Build
     - Flow
     - Sign-off checks
   * - 1
     - f241714, the flow of release 1.3 on the new Liberty files
     - Partition without placement
   * - 2
     - Build 1's partition with the clock tree settings varied
     - The chosen tree only, slack, power, placement and goals
   * - 3
     - f58ef1c
     - As stated
   * - 4
     - f58ef1c with hold repair in the ECO stage only where an endpoint is
       short of the margin
     - Partition as stated. The top stopped in the ECO stage
   * - 5
     - 5d42773, partition only
     - Placement, slack and electrical
   * - 6
     - 5d42773 with a first form of 6686342's changes at the top
     - Partition, the whole run. Top, timing and placement, then power and
       goals beside the partition's whole run
   * - 7
     - 6686342 (trial)
     - Top, timing and placement. Flat timing and clock figures

Build 7 rebuilt both levels, and its partition came out identical to build
6's (same DEF checksum), so the partition's whole run of build 6 stands for
it. 6686342 changes nothing that the partition's flow uses.

The first build
---------------

Build 1's partition met setup (+0.027 ns) and hold (+0.053 ns) at sign-off,
but its workload power read 33.916 mW, over the 33.5 mW that its
configuration still held (the goal restated for 0.1.4 is 34.5 mW). Its cell
area came out at 339,621 um2, 1,521 um2 over the goal of 338,100 um2. That
figure is the flow's, because the sign-off run left out its placement check.
It is the design area of 537,575 um2 in the flow's final area report less
the four SRAMs' 197,954 um2.

The partition's clock tree had grown by 4,870 um2. On 0.1.4 the tree
builder drove every sink cluster with a buffer and built 519 buffers of
11,621 um2, with 1.454 to 1.499 ns of latency at the clock stage. In release
1.3 it had built 455 inverters and 66 buffers of 6,751 um2, with 1.023 to
1.123 ns.

The top failed setup at sign-off, where the flow's own final report had read
+0.114 ns of worst slack:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
           fail setup/func/slow_1p08V_125C: -0.082746 ns (at least 0),
           u_evaluator.stage3_coef7[2]$_DFF_PP0_/Q to u_evaluator.stage4_product7[39]$_DFF_PP0_/D;
           11 of 10810 endpoints miss, by 0.4503 ns in all

Via resistance in extraction
----------------------------

The launching register stands at x = 2,193 um among the CORDIC registers
that are its neighbours on the scan chain. Its inverter _049490_
(sg13g2_inv_4, x = 2,184 um) drives four loads near x = 610 to 627 um over
2.1 mm of wire, mostly on Metal4 and Metal5, with 84 via cuts, 69 of them
Via4. At sign-off the next stage, at the far end of that net, takes
0.994 ns.

Sign-off extracts with each cut layer's resistance from the technology LEF
(22 ohm for Cont, 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
TopVia2). The flow extracted with the values that the platform's RC script
sets in the database, 2 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22
ohm for TopVia2. On this net that takes about 1.5 kohm off (84 cuts at 18 ohm
less each). Sign-off's extraction gives the net 2,616 ohm, and build 1's
final database, extracted by the flow's rules with the LEF's cut values,
gives 2,596 ohm.

f58ef1c sets each cut layer's resistance from the technology LEF after the
RC script, in every stage that estimates or extracts wires. In build 3 the
flow's final report of the top read -0.142 ns against -0.186 ns at sign-off,
so the flow no longer passed a top that sign-off failed.

The partition's clock tree
--------------------------

The trials of build 2 changed how the sink clusters are driven and how wide
they are. The figures are those of the clock stage.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Sink clusters
     - Tree
     - Latency and result
   * - Buffers of the tree builder's choice, 60 um (build 1)
     - 519 buffers, 11,621 um2
     - 1.454 to 1.499 ns
   * - Inverters throughout the tree
     - 629 cells
     - 1.546 to 1.632 ns. Routing stopped on the clock-wiring rule, with
       3 trunk shapes off Metal4 and Metal5 in 244 nets after three
       attempts
   * - sg13g2_inv_4 and sg13g2_inv_8, 60 um
     - 572 cells
     - 1.265 to 1.309 ns
   * - sg13g2_inv_4 and sg13g2_inv_8, 80 um
     - 99 buffers (3,502 um2) and 369 inverters (4,349 um2)
     - 1.141 to 1.180 ns, 39 ps of skew. Chosen
   * - sg13g2_inv_4 and sg13g2_inv_8, 100 um
     - 448 cells
     - 1.280 to 1.350 ns, 70 ps of skew

The partition built with 80 um clusters read setup +0.092 ns, hold
+0.012 ns, 32.407 mW and 337,112 um2 at sign-off. f58ef1c names the two
inverters as the cluster drivers and widens the clusters to 80 um.

The curve RAM's clock
---------------------

In build 3 the top failed setup at the curve RAM's read data:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
           fail setup/func/slow_1p08V_125C: -0.18556 ns (at least 0),
           u_evaluator.u_curve_ram.u_macro/A_DOUT[56] to u_evaluator.curve_rd_data[56]$_DFF_PP0_/D;
           88 of 10810 endpoints miss, by 5.027 ns in all

The ECO stage had measured the core_clk registers and SRAMs from 2.495 to
2.849 ns and put 191 buffers in front of early clock pins, one for each leaf
net. That count comes from the ECO stage's log of that build. In its layout
these buffers drive 754 clock pins, among them all five SRAMs. The buffer in
front of the curve RAM takes 0.323 ns and leaves a slew of 0.249 ns at its
clock pin, so the RAM's read, about 5.5 ns at the slow corner, ends too late
for the register at its pins. The clock figures of that build show the
curve RAM as the latest sink:

.. code-block:: text

   FAIL  berm_txa/slow/func/core_clk/spread/registers: spread 0.386 ns over 4678 pins,
         earliest 2.649 ns at u_power_acc.first_q[36]$_DFF_PP0_/CLK, latest 3.035 ns at
         u_evaluator.u_curve_ram.u_macro/A_CLK, target 0.3 ns

6686342 puts these buffers in front of registers only. The same run failed
on two more points, whose cause was not traced. The tie net
spare_g43_tielo_3_net had no parasitics, and load_slew19506/X drove
307.7 fF against the limit of 300 fF. Neither recurred in builds 6 and 7.

Hold padding in the ECO stage
-----------------------------

In build 3 the partition's ECO stage called the hold repair with a worst
hold slack of 0.055 ns, above its margin of 0.05 ns. The repair found no
violation, yet padded 174 endpoints that met hold narrowly with 165 buffers.
The worst hold slack went to 0.068 ns and the cell area from 336,784 um2
after routing to 338,014 um2, 86 um2 under the goal. 5d42773 calls the hold
repair only where an endpoint is short of the margin. Build 4 is the same
layout up to routing, and its partition ended at 336,816 um2, 1,198 um2
less, with +0.061 ns of hold at sign-off.

Rerouted nets timed on global routes
------------------------------------

Build 4's partition then failed at sign-off, where the flow's final report
read +0.084 ns:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _37095_/B 2.784 ns (at most 2.507),
           _37094_/Y 2.78 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.28792 ns (at least 0),
           u_basis.select_head[1]$_DFF_PP0_/Q to u_basis.basis_line[22]$_DFF_PP0_/D;
           1 of 3939 endpoints miss, by 0.2879 ns in all

The ECO stage's first round repaired setup (-0.193 ns before it) and routed
the changed nets again. The router took net _18471_ from _37094_
(sg13g2_a22oi_1, y = 998 um) to _37095_ (sg13g2_nand2_1, y = 726 um), 272 um
apart, over about 990 um of wire, whose 218 fF gave an edge of 2.78 ns. The
flow's final timing still took the rerouted nets from their global routes,
so it did not see the detour.

5d42773 extracts a copy of the design after each repair round and times the
next round and the final reports on that extraction. Extraction runs in a
session of its own, because it drops the router's patches. In build 5 the
second round saw the miss on the extracted wires:

.. code-block:: text

   == txa_order: repair round 2: setup -0.302 ns, hold 0.055 ns, 2 slew, load and fanout violations

The load repair put in one buffer, after which the worst endpoint was
basis_line[25] with +0.025 ns, and the flow ended at +0.026 ns. Sign-off
read setup +0.046 ns and hold +0.061 ns, with 336,825 um2.

Routing of the top
------------------

With the new partition, global routing of the top in build 4 overflowed by
852 tracks on 414 gcell edges, with 5.23 m of wire. Build 1 had 115 tracks
and 5.05 m, and release 1.3 56 tracks and 4.77 m. Detailed routing no longer
converged. After its first iterations the router swung between about 50 and
260 violations over five calls and 28 minutes, nearly all on TopMetal1. In a
later trial on the same placement, the router's report held 81 violations,
all on TopMetal1, and 75 of them lay at the partitions' south and north edges
(y = 365 to 368 um and 1,512 to 1,517 um).

In build 4 the clock stage's setup repair kept every repair buffer that
placement had put in, 9,421 of them (96,829 um2). The repair on the built
tree started from -0.265 ns at 69 endpoints, met it by resizing and took out
no buffer. In build 1 it had started from -1.820 ns, and its rebuffering
step took out 3,257 buffers and put in 1,319, which left 7,427 repair
buffers after the clock stage. In release 1.3 it had started from -3.075 ns,
taken out 3,421 and put in 1,561, which left 6,677.

6686342 takes out the placement's repair buffers before the clock stage's
repair, so that the repair buffers the paths anew on the built tree. Build
6 also took out the buffers at ports, which the port buffering had placed and
the repair had renamed, and its top failed on that:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[19],
           scan_in[20], scan_in[21], scan_in[23], scan_in[5]

A buffer on a net with a port now stays. Build 6 took out 7,921 buffers and
build 7 7,912.

.. list-table:: Top after the clock stage and global routing
   :header-rows: 1

   * - Build
     - Repair buffers
     - Cell area after the clock stage
     - Overflow
     - Wire
   * - Release 1.3
     - 6,677
     - 827,865 um2
     - 56 tracks
     - 4.77 m
   * - 4
     - 9,421 after placement, none taken out
     - 869,156 um2
     - 852 tracks
     - 5.23 m
   * - Trial on build 4's placement
     - 5,695
     - 828,885 um2
     - 438 tracks
     - 4.92 m
   * - 6
     - 5,569
     - 831,716 um2
     - 75 tracks
     - 4.80 m
   * - 7
     - 5,686
     - 831,676 um2
     - 70 tracks
     - 4.86 m

The trial on build 4's placement still did not converge in detailed routing
(43 to 222 violations over four calls and 20 minutes, when it was stopped).
The TopMetal1 shorts at the partitions' edges remain, and the mend that
holds one net of each shorted pair below TopMetal1 and routes again (run
record "Closure of release 1.2: the TopMetal1 short, flat setup and the
top's spread") clears them in seconds. 6686342 ends every detailed route of
the top after 20 iterations, so that the mend comes after minutes. In build
7 the router's calls took 45, 215 and 476 s, the third stopped at its limit,
and the mend cleared the rest in one route of 3.5 s:

.. code-block:: text

   short on TopMetal1 between net14934 (3.599 ns) and net16437 (1.964 ns): net14934 is held below it
   == berm_txa: 98 router violations left, shorts on TopMetal1 mended (1 of 3)

Spread of the top's registers
-----------------------------

After routing, each region tree of the top spreads its own registers by up
to 0.28 ns. Build 7's ECO stage measured them on the flow's extraction:

.. code-block:: text

   core_clk_north_2: register latency 2.431 to 2.698 ns, mean 2.604 ns, 1 buffers
   core_clk_south_2: register latency 2.354 to 2.630 ns, mean 2.519 ns, 2 buffers
   core_clk_south_3: register latency 2.410 to 2.638 ns, mean 2.531 ns, 2 buffers
   taps: arrivals expected to span 0.333 ns

Balanced on their mean latencies, such taps leave the span to their
earliest and latest registers. 6686342 starts from the means and then adds
or takes off one buffer at a tap while that narrows the span of all the
arrivals behind the taps. The early-register buffers that follow measured
the registers from 2.507 to 2.821 ns (0.314 ns) and put 13 buffers in front
of registers, none in front of an SRAM. The clock figures on sign-off's
parasitics read 0.255 ns.

Results
-------

The table compares build 1 with build 7, whose partition's figures come from
build 6's whole run. Timing is at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Figure
     - Build 1 (f241714)
     - Build 7 (6686342)
     - Goal or limit
   * - Partition setup, hold
     - +0.027 ns, +0.053 ns
     - +0.046 ns, +0.061 ns
     - 0
   * - Partition workload power
     - 33.916 mW
     - 32.468 mW
     - 34.5 mW
   * - Partition cell area
     - 339,621 um2 (flow)
     - 336,825 um2
     - 338,100 um2
   * - Partition tree at the clock stage
     - 519 buffers, 11,621 um2, 1.454 to 1.499 ns
     - 468 cells, 7,851 um2, 1.141 to 1.180 ns
     -
   * - Partition register spread, clock-path slew
     - not run
     - 0.168 ns, 0.230 ns
     - 0.20 ns, 0.25 ns
   * - Top setup, hold
     - -0.083 ns, +0.058 ns
     - +0.046 ns, +0.093 ns
     - 0
   * - Top setup in the flow's final report
     - +0.114 ns
     - -0.030 ns
     -
   * - Top cell area
     - 865,941 um2
     - 839,654 um2
     - 876,000 um2
   * - Top repair buffers after the clock stage
     - 7,427
     - 5,686
     -
   * - Top global routing overflow, wire
     - 115 tracks, 5.05 m
     - 70 tracks, 4.86 m
     -
   * - Whole block power
     - not run with build 1's partition
     - 174.56 mW (build 6)
     - 193.5 mW
   * - Top register spread, partition pins
     - not run
     - 0.255 ns, 0.011 ns
     - 0.30 ns, 0.05 ns
   * - Top clock-path slew, crossing's far end
     - not run
     - 0.210 ns, 0.150 ns
     - 0.25 ns
   * - Flat setup, hold
     - not run
     - +0.044 ns, +0.061 ns
     - 0
   * - Worst crossing pair
     - not run
     - 0.180 ns
     - 0.20 ns

.. code-block:: text

   PASS  berm_txa/slow/func/core_clk/spread/registers: spread 0.255 ns over 4678 pins,
         earliest 2.630 ns at u_core_bridge.phase_ready$_DFF_PP0_/CLK, latest 2.885 ns at
         u_basis_gen.bw_data[81]$_DFF_PP0_/CLK, target 0.3 ns
   PASS  berm_txa/slow/func/core_clk/clock_slew: worst 0.210 ns at clkbuf_leaf_42__000712_/A,
         7855 pins, 0 over the limit of 0.25 ns
   PASS  txa_order/slow/func/core_clk/spread/registers: spread 0.168 ns over 1877 pins,
         earliest 1.103 ns at start_q$_DFF_PP0_/CLK, latest 1.271 ns at bw_valid_q$_DFF_PP0_/CLK,
         target 0.2 ns
   PASS  func/slow/setup/all: WNS 0.044 ns, u_order3/u_basis.select_head[1]$_DFF_PP0_/Q to
         u_order3/u_basis.basis_line[25]$_DFF_PP0_/D
   PASS  func/fast/hold/all: WNS 0.061 ns, u_order3/u_seq.index[8]$_DFFE_PP0P_/Q to
         u_order3/u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_REN
   PASS  func/slow/crossing_skew: 1246 register pairs through 916 partition pins, worst
         |capture - launch| 0.180 ns: launch u_fit_seq.seq_adapt$_DFFE_PP0P_/CLK at 2.810 ns,
         capture u_order7/adapt_q$_DFF_PP0_/CLK at 2.630 ns, through u_order7/cfg_adapt;
         budget 0.20 ns

The top's worst setup path at sign-off runs from u_power_acc.valid_a to
first_q[45]. The flat timing's worst runs through the partition's basis
lines, from select_head[1] to basis_line[25], the logic of the detour above.
The whole block's power counts each partition with the 32.47 mW of the
partition's whole run. The partition's whole run passed every check but the
record comparison, whose recorded figures are still release 1.3's:

.. code-block:: text

   FAIL  record       14 of 15 items passed
           fail power_mw: 32.468, recorded as 30.753 (within 0.615)

Not done
--------

The partition keeps 1,275 um2 (0.4%) of cell area to its goal. Three
changes at the causes were tried and none was kept. Sink clusters of 100 um
gave 336,152 um2 but 1.280 to 1.350 ns of latency and 70 ps of skew. Hold
repair without padding in every stage gave 336,448 um2 in a build whose last
repairs still timed rerouted nets on global routes, and was not signed off.
Rebuffering at the partition's clock stage, as the top does, added 2,232 um2
(339,057 um2).

At the top's clock stage, two changes did not narrow the region trees. A
may-skew bound for the tree builder gave the same tree, and a tree built
without the data paths in view spread the registers and SRAMs 0.324 ns at
the clock stage against 0.256 ns.

Not checked
-----------

Build 7's top ran only sign-off's timing and placement checks, and its
routing, DRC, LVS, antenna, IR drop, bench and equivalence checks did not
run. The whole block's power was measured on build 6 only, where the goals
check judged the power goal alone, since the figures of the others come from
checks that did not run. The clock figures of both levels ran at the slow
corner in the functional mode only. The flow's own final report of the top
reads -0.030 ns (TNS -0.061 ns) on u_power_acc.valid_a to first_q[45], a
path that sign-off passes with +0.046 ns, and the difference was not traced.
Build 4's top stopped in its ECO stage, where a first form of 5d42773's
extraction started the copy's session without the layout tool's command, and
it was not run again. The cell areas of the trees built of inverters
throughout and with 60 um inverter clusters were not kept.