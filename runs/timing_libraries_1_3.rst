Timing libraries of release 1.3
===============================

The record of release 1.3's power work left the flat timing at -0.079 ns
on the evaluator's path from stage3_coef7[2] to stage4_product7[39], where
the top's sign-off read +0.203 ns on the same path. This record gives the
cause, the change of the flow that followed, and the trial builds after it.

Cause
-----

The flat-timing check reads the sign-off run's own netlists and parasitics
and the committed constraints, so only the timing views could differ. The
sign-off command times standard cells with the Liberty files of the flow's
IHP SG13G2 platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision
0.1.3; the file list stands in the ``sta.tcl`` of each timing folder of its
run). Synthesis, the layout flow, the timing views of the partition and the
project's own checks read the kit's ``libs.ref`` copies, revision 0.1.4.
The SRAM views of the two places differ only in how one number is written.

Two OpenROAD sessions timed the path on the top's sign-off netlist and
slow-corner parasitics of the build of b0c6b63, with the partitions' own
netlists and parasitics and the functional constraints, one with each
revision (script kept outside the repository):

.. list-table::
   :header-rows: 1

   * - Revision
     - Launch clock arrival
     - Data path
     - Slack
   * - 0.1.4 (kit's libs.ref)
     - 3.180 ns
     - 5.842 ns
     - -0.081 ns
   * - 0.1.3 (flow platform, as sign-off)
     - 3.115 ns
     - 5.631 ns
     - +0.203 ns

On 0.1.4 the data path is 3.7% slower and the launching clock path 2%
slower. The whole gap of 0.28 ns is the revision. The top's
register spread read 0.308 ns on 0.1.4 and 0.286 ns on 0.1.3 on the same
layout.

Change
------

The Makefile names one folder for the standard-cell Liberty files of every
step (``CELL_LIB_DIR``), the flow platform's, so that synthesis, layout,
the partition's views, the flat timing and the clock figures time with the
views that sign-off times with. The kit's LEF, GDS and SRAM views are used
as before.

Weakness: the design is closed on revision 0.1.3. On the kit's newer
revision 0.1.4 the long paths are about 2 to 4% slower. The flat-timing
check on the final layout (build of 35d1ae7, sign-off parasitics) with the
0.1.4 files in place of the 0.1.3 ones (``make flat-timing
CELL_LIB_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FLAT_REPORTS=...``) fails:

.. code-block:: text

   FAIL  func/slow/setup/all: WNS -0.250 ns, u_power_acc.first_q[0] to u_power_acc.first_acc[127]
   FAIL  func/fast/hold/all: WNS -0.017 ns, fe_in_data[62] to u_passthrough.stage_data[62]
   FAIL  func/slow/crossing_skew: worst |capture - launch| 0.203 ns (u_order5/u_sum.pp_re[3]
         to u_error_path.g_order[2].pp_hold[3]); budget 0.20 ns

So the release meets its targets on the Liberty that the sign-off command
reads and misses them on the kit's newer revision. Which revision the chip
is timed with is the integrator's choice; the integration notes say so.

Trial builds
------------

Both levels were built at 4 threads from a0f3e37 in a build folder of its
own, and each level was run through the sign-off command and the project's
own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 build of b0c6b63 (0.1.4)
     - Trial on 0.1.3
   * - Partition cell area with spare cells
     - 339,621 um2 (goal 338,100)
     - 334,200 um2
   * - Partition power
     - 33.02 mW (goal 33.5)
     - 30.75 mW
   * - Partition setup, hold
     - +0.064, +0.070 ns
     - +0.092, +0.086 ns
   * - Partition register spread, clock-path slew
     - 0.118, 0.226 ns
     - 0.172, 0.200 ns
   * - Partition clock latency, slow corner (sign-off)
     - 1.52 ns
     - 1.14 ns
   * - Top cell area with spare cells
     - 865,890 um2 (goal 876,000)
     - 840,693 um2
   * - Whole block power
     - 176.45 mW (goal 188.0)
     - 166.41 mW
   * - Top setup, hold (sign-off)
     - +0.185, +0.101 ns
     - +0.123, +0.081 ns
   * - Flat setup at the slow corner
     - -0.079 ns
     - +0.122 ns (u_power_acc.third_q[9] to second_acc[183])
   * - Worst crossing pair
     - 0.202 ns
     - 0.191 ns
   * - Top register and SRAM spread
     - 0.308 ns
     - 0.375 ns (target 0.30)

The partition's sign-off run failed only its goals check, on the pending row
of the area goal that now passes, and its record comparison with the figures
of b0c6b63. The top's run failed only the record comparison, and its
levels check stood open on the partition's row.

The top's registers spread further: the tree left 30 registers of the S
band 0.1 ns below the rest, u_capture's skid-buffer inputs at the die's
bottom edge and u_fit_seq's y and mu registers (2.457 to 2.55 ns against a
latest of 2.832 ns at u_power_acc.third_q, sign-off parasitics, derates
off). The same tap's free registers spread 0.31 ns by themselves. The ECO
stage's own tree repair had tried a round and undone it (core_clk skew
346 ps to 399 ps).

Early registers of the top
--------------------------

The ECO stage now puts one sg13g2_buf_4 in front of the core_clk registers
and SRAMs that arrive more than 0.25 ns before the latest (flow's own
extraction, late derate taken out), one buffer for each leaf net
(``flow_raise_early_sinks`` in ``flow/lib/clocks.tcl``). A leaf net that
feeds such a buffer counts as trunk in the clock-wiring rule, so the
routing settings that hold trunk nets on Metal4 and Metal5 are made again
after the buffers go in. A first try without that left 20 shapes of those
leaf nets on Metal2 and Metal3 after three rounds of the trunk-layer repair,
and the stage stopped, as it should.

On the flow's extraction the core_clk registers and SRAMs spread from 2.326
to 2.673 ns (0.346 ns). Thirty clock pins on eleven leaf nets of the
S band's second tap got a buffer. The build of 35d1ae7 (both levels at 4
threads in a folder of its own) then read:

.. code-block:: text

   PASS  berm_txa/slow/func/core_clk/spread/registers: spread 0.281 ns over 4678 pins,
         earliest 2.550 ns at u_capture.u_ref_skid.in_data[4], latest 2.832 ns at
         u_power_acc.third_q[17], target 0.3 ns
   PASS  func/slow/setup/all: WNS 0.122 ns, u_power_acc.third_q[9] to u_power_acc.second_acc[183]
   PASS  func/fast/hold/all: WNS 0.081 ns, u_capture.u_ref_skid.in_data[6] to
         u_capture.u_rx_skid.entry[102] (SCD)
   PASS  func/slow/crossing_skew: 1246 register pairs through 916 partition pins, worst
         |capture - launch| 0.173 ns: u_order5/u_sum.pp_re[3] at 2.634 ns to
         u_error_path.g_order[2].pp_hold[3] at 2.807 ns; budget 0.20 ns

The top's sign-off of that build read setup +0.123 ns and hold +0.081 ns,
the same worst setup as the flat timing within 1 ps; it failed only its
comparison with the recorded figures of b0c6b63 and the partition check,
on the partition's stale pending row, both of which the record run of the
release settles. The clock-path transition is at most 0.246 ns at the top
(limit 0.25 ns) and the partitions' clock pins spread 0.027 ns.

The spread now rests on one layer of buffers and leaves 0.019 ns to the
target. Where the tree leaves registers more than one buffer's delay early,
this step can't close the spread alone, and it says so in the ECO log only
by the spread that it prints before the buffers.
