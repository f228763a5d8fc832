Power of release 1.3
====================

Release 1.2 draws 202.9 mW in the workload run at the typical corner, the
whole block with its four partitions, and 34.4 mW a partition. This record
gives where that power went, the register activity that decided the changes
of release 1.3, the trial builds, and the gain of each change.

Every table of power comes from ``scripts/power_split.py`` on a sign-off run's
instance list and the level's final netlist, and every activity figure from
``scripts/register_activity.py`` on the same run's workload activity. The
sign-off command runs the partition on the activity of u_order1 alone and
counts that partition's power four times at the top, so every top figure
that includes the partitions rests on one copy's activity. The other copies'
input pins toggle at 0.94, 0.86 and 0.77 times u_order1's rate in the top's
run, so the four shares overstate the top.

Release 1.2
-----------

Release run of 8050d4b (layout of 41cb2ff). At the top, the cells other than
SRAMs and partitions give 61.17 mW and ``macro_power_mw`` 141.77 mW, so 202.94
mW in all, equal to the run's ``power_mw``. The partition's list gives 34.40
mW, equal to its run.

.. list-table:: Top, by unit (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Flops behind a gate
     - Free flops
     - Logic
     - Repair buffers
     - SRAMs
     - Total
   * - u_evaluator
     - 4.18
     - 0
     - 9.99
     - 0.83
     - 0.27
     - 0.44
     - 15.75
   * - u_power_acc
     - 1.78
     - 3.33
     - 0.03
     - 5.82
     - 1.50
     - 0
     - 12.57
   * - u_basis_gen
     - 1.20
     - 2.74
     - 0.12
     - 2.02
     - 0.40
     - 0
     - 6.70
   * - u_passthrough
     - 0.44
     - 0
     - 2.60
     - 0
     - 2.80
     - 0
     - 6.16
   * - u_rx_buffer
     - 0.53
     - 0.22
     - 0.88
     - 0.06
     - 0.45
     - 3.71
     - 5.93
   * - shared tree and repair buffers
     - 4.78
     - 0
     - 0
     - 0.02
     - 0.64
     - 0
     - 5.47
   * - u_capture
     - 1.15
     - 0
     - 3.98
     - 0.07
     - 0
     - 0
     - 5.40
   * - u_error_path
     - 0.66
     - 1.38
     - 0.08
     - 0.24
     - 0.39
     - 0
     - 2.87
   * - u_fit_seq
     - 0.20
     - 0
     - 1.25
     - 0.10
     - 0.08
     - 0
     - 1.66
   * - u_regfile, u_core_bridge, u_result_read
     - 0.40
     - 0
     - 1.53
     - 0
     - 0
     - 0
     - 1.94
   * - four partitions (u_order1's activity)
     - 0.21
     - 0
     - 0
     - 0
     - 0.31
     - 0
     - 138.13
   * - all
     - 15.53
     - 7.66
     - 20.48
     - 9.16
     - 6.86
     - 4.15
     - 202.94

Other flow buffers (1.38 mW) and clock gates (0.11 mW) are in the totals
only, as are the partition's other flow buffers (0.69 mW), gates (0.14 mW)
and port buffers in the table below.

.. list-table:: Partition, by unit (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Flops behind a gate
     - Free flops
     - Logic
     - Repair buffers
     - SRAMs
     - Total
   * - g_tap[0], g_tap[1], g_tap[2]
     - 2.80
     - 9.41
     - 0
     - 10.44
     - 1.91
     - 0
     - 25.10
   * - u_basis
     - 0.34
     - 1.10
     - 0.05
     - 0.11
     - 0.12
     - 3.72
     - 5.55
   * - shared tree and repair buffers
     - 0.88
     - 0
     - 0
     - 0.06
     - 0.38
     - 0
     - 1.36
   * - u_sum, u_snapshot, u_seq, port registers
     - 0.37
     - 0.80
     - 0.62
     - 0.41
     - 0.02
     - 0
     - 2.31
   * - all
     - 4.43
     - 11.31
     - 0.67
     - 11.02
     - 2.43
     - 3.72
     - 34.40

Register activity
-----------------

The load fraction of a flop is its Q toggles over its clock's cycles in the
workload run. A load of the same value leaves Q still, so each fraction is a
lower bound. The estimate counts only the clock part of the free flops and
their own tree cells, takes a gate to stay open twice the busiest flop's
fraction, and subtracts one gate.

.. list-table:: Top, free-running flops
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Mean load
     - Busiest flop
     - Estimated gain (mW)
   * - u_evaluator
     - 1,587
     - none
     - 0.032
     - 0.106
     - 11.02
   * - u_capture
     - 563
     - none
     - 0.045
     - 0.450
     - 0.48
   * - u_passthrough
     - 258
     - none
     - 0.499
     - 0.513
     - 0
   * - u_fit_seq
     - 179
     - none
     - 0.057
     - 0.831
     - 0
   * - u_rx_buffer
     - 177
     - 42
     - 0.083
     - 0.818
     - 0
   * - u_core_bridge
     - 92
     - none
     - 0.000
     - 0.002
     - 0.65
   * - u_regfile
     - 143
     - none
     - 0.000
     - 0.005
     - 0.73
   * - u_result_read
     - 66
     - none
     - 0.000
     - 0.001
     - 0.52

u_power_acc, u_basis_gen and u_error_path already have all but 2, 18 and 5
flops behind gates. In the partition the three taps are gated throughout
(385 flops each, busiest 0.813), and the whole partition offers 0.25 mW by
this estimate, 0.22 mW of it in u_snapshot's read register.

The estimate for u_capture is low because one register group loads often
(the boundary registers and the alignment state), while the skid-buffer
entries (264 flops) and the three 32-bit counters load in under 5% of the
cycles. A gate for each of those groups, rather than one for the unit, was
therefore tried.

Trials
------

Each trial built one level at 4 threads in a build folder of its own, from
the databases of the release 1.2 run where its inputs allowed, and was
judged with ``signoff run --only power,clocks,slack`` and, where it came
close, the project's clock-figures check on that run. Power is the workload
power at the typical corner; partition area is the cell area with spare
cells, read from the flow's final cell report.

.. list-table:: Top
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - Evaluator gate
     - u_point_gate on the point pipeline and the CORDIC
     - top's own cells 61.17 to 50.43 mW; u_evaluator 15.75 to 4.98 mW
   * - Read-out and capture gates
     - skid-buffer entries, capture counters, result read-out, bridge read
       data
     - top's own cells 50.43 to 45.21 mW; u_capture 5.49 to 2.30 mW
   * - Register file gate
     - u_access_gate, whole sign-off with release 1.2's partition
     - 185.65 mW in all, SIGNOFF with goals met; flat setup -0.027 ns on
       the evaluator's stage3_coef7 to stage4_product7, where sign-off read
       +0.220 ns
   * - Inverter-only tree
     - top's clock cells limited to inverters
     - stopped before routing: the gates had already met the top's goal

.. list-table:: Partition
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - Larger clusters
     - cluster diameter 60 to 100 um
     - 317 leaf drivers in place of 420, but sg13g2_buf_8 and buf_16 in
       place of inv_4: clock power 4.57 to 4.73 mW, 34.50 mW, register
       spread 0.201 ns
   * - Power recovery after the tree
     - repair_timing -recover_power at 0.25 and 0.05 ns of margin
     - nothing at 0.25 ns; at 0.05 ns 526 cells smaller (-0.2% area),
       34.42 mW, setup 0.142 ns
   * - Power-priced placement
     - placement and tree repair priced by the workload's port activity
     - 35.24 mW, clock power 5.61 mW, setup 0.024 ns
   * - Inverter-only tree
     - clock cells limited to inv_4, inv_8 and inv_16
     - 33.77 mW, clock power 3.87 mW; with the SRAM change below, a
       clock-pin slew of 0.328 ns (limit 0.25) and a spread of 0.201 ns
   * - Inverter-only tree, larger clusters
     - as above with a diameter of 80 um
     - slew 0.235 ns at a register at typical, setup -0.012 ns, 35.25 mW
   * - SRAM read enable and data inputs
     - A_REN only with A_MEN, A_DIN held at 0 unless writing
     - SRAMs 3.72 to 0.92 mW; 32.06 mW with release 1.2's tree settings
   * - Read enable alone
     - the same without the data-input hold
     - SRAMs 1.16 mW, 33.05 mW, cell area 341,380 um2
   * - Data-input hold with power recovery
     - both SRAM changes, power recovery in the ECO stage at 0.05 ns
     - 31.99 mW, 337,575 um2, but 0.260 ns at one leaf buffer's input at
       the slow corner, behind an sg13g2_buf_4 that drove four leaf
       buffers
   * - Inverter tree with a buffer root
     - inv_4, inv_8, inv_16 and an sg13g2_buf_16 at the root
     - 31.78 mW, 340,383 um2, sign-off setup -0.033 ns on the reset input
       path, whose budget counts from the shorter tree
   * - Inverters and sg13g2_buf_16
     - clock cells inv_4, inv_8, inv_16 and buf_16
     - 346,910 um2
   * - Without sg13g2_buf_4
     - clock cells of drive 8 and up, and inv_4
     - 33.89 mW, 342,629 um2, slew 0.189 ns
   * - Sharper tree
     - slew aim 0.16 and 0.18 ns in place of 0.20 ns
     - 0.16 ns: 32.98 mW, 340,146 um2; 0.18 ns: 33.02 mW, 339,621 um2,
       slew 0.226 ns, spread 0.118 ns
   * - Tree cell sized in the ECO stage
     - the 0.20 ns tree with the driver of the slow net sized up, and the
       routed tree evened out after it
     - 337,404 um2, but the sized subtree came 0.1 ns early and the
       registers spread 0.206 ns; the evening round was undone as worse

The partition's area varied by about 3,000 um2 between builds with
unchanged settings, most of it in the clock tree (8,600 um2 of buffers and
inverters in 1.2, 10,100 to 11,600 um2 of buffers in the builds above) and
in timing repair. Of the settings that kept the clock-path limit and the
spread, the 0.18 ns aim gave the smallest area, so release 1.3 takes it
and leaves the area goal open.

Release 1.3
-----------

The build of b0c6b63 (both SRAM changes, all five gates, the 0.18 ns
partition tree with power recovery, the top's repair at 0.30 ns), signed
off with the goals of release 1.3.

.. list-table:: Both levels
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Whole block, workload power
     - 202.94 mW
     - 176.45 mW (goal 188.0)
   * - Top's own cells (without SRAMs and partitions)
     - 61.17 mW
     - 43.36 mW
   * - Top's five SRAMs
     - 4.15 mW
     - 1.02 mW
   * - Partition
     - 34.40 mW
     - 33.02 mW (goal 33.5)
   * - Partition SRAMs
     - 3.72 mW
     - 0.92 mW
   * - Partition clock tree
     - 4.43 mW
     - 5.59 mW
   * - Top cell area with spare cells
     - 871,574 um2
     - 865,890 um2 (goal 876,000)
   * - Partition cell area with spare cells
     - 336,404 um2
     - 339,620 um2 (goal 338,100, open)

.. list-table:: Top units that changed (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - u_evaluator
     - 15.75
     - 4.78
   * - u_capture
     - 5.40
     - 2.34
   * - u_rx_buffer (its SRAMs 3.71 to 0.91)
     - 5.93
     - 3.02
   * - u_regfile, u_core_bridge, u_result_read
     - 1.94
     - 0.69
   * - top's clock tree in all
     - 15.53
     - 9.32
   * - top's timing-repair buffers in all
     - 6.86
     - 6.13

The partitions' own power is 33.02 mW, taken four times at the top. The
tree behind the evaluator's gate draws 1.09 mW where 4.18 mW of tree
served the evaluator in 1.2, and the evaluator's gated flops 1.86 mW where
its free flops drew 9.99 mW. The repair buffers fell by 0.7 mW, 0.6 mW of it in
u_power_acc.

Checks of the build that miss, each listed in the pending list:

.. code-block:: text

   FAIL  goals: cell_area_um2: 3.3962e+05 (at most 3.381e+05)
   FAIL  berm_txa/slow/func/core_clk/spread/registers: spread 0.308 ns over 4678 pins,
         earliest 2.869 ns at u_core_reset.stage1, latest 3.176 ns at u_fit_seq.fit_cycles[6]
   FAIL  func/slow/setup/all: WNS -0.079 ns, u_evaluator.stage3_coef7[2]$_DFF_PP0_/Q to
         u_evaluator.stage4_product7[39]$_DFF_PP0_/D
   FAIL  func/slow/crossing_skew: worst |capture - launch| 0.202 ns: launch
         u_core_reset.stage2 at 2.879 ns, capture u_order3/rst_q at 3.081 ns

The evaluator's launching register in that path hangs 1.03 ns below the
gate's output through twelve tree levels, and the capturing register on
another branch; the top's sign-off reads the path at +0.203 ns and the
flat timing at -0.079 ns, which was not explained in this release. The
early u_core_reset registers set both the spread and the crossing pair.
Not tried for lack of time: a gate for the pipeline and another for the
CORDIC, each with a shallower tree, and delaying the reset synchronizer's
clock.

Every other check passes at both levels: the sign-off command's checks
other than the goals, the partition check of the top (levels, which counts
the partition's open goal) and the comparison with the recorded figures of
release 1.2, equivalence, the four-state check,
scan shift on 39 chains, rule compliance, electromigration, TopMetal2
spacing and the floorplan check. Coverage and mutant scores are at or
above release 1.2's (top 28 of 30 and 17 of 20; partition 29 of 30 and 19
of 20).

Release 1.3 on the sign-off Liberty
-----------------------------------

The build above timed standard cells with the kit's Liberty revision 0.1.4,
and sign-off with revision 0.1.3 (run record "Timing libraries of release
1.3"). Every step now reads 0.1.3, and the top's ECO stage delays the
registers that its tree leaves early. The build of 35d1ae7, whose flow
inputs are those of the release, gave the figures below (power split and
sign-off runs of that build; the four partitions counted with u_order1's
activity as above).

.. list-table:: Both levels
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Build of b0c6b63 (0.1.4)
     - Release 1.3 (0.1.3)
   * - Whole block, workload power
     - 202.94 mW
     - 176.45 mW
     - 166.51 mW (goal 188.0)
   * - Top's own cells (without SRAMs and partitions)
     - 61.17 mW
     - 43.36 mW
     - 42.48 mW
   * - Top's five SRAMs
     - 4.15 mW
     - 1.02 mW
     - 1.02 mW
   * - Partition
     - 34.40 mW
     - 33.02 mW
     - 30.75 mW (goal 33.5)
   * - Partition clock tree
     - 4.43 mW
     - 5.59 mW
     - 3.54 mW
   * - Partition SRAMs
     - 3.72 mW
     - 0.92 mW
     - 0.92 mW
   * - Top cell area with spare cells
     - 871,574 um2
     - 865,890 um2
     - 841,067 um2 (goal 876,000)
   * - Partition cell area with spare cells
     - 336,404 um2
     - 339,620 um2
     - 334,200 um2 (goal 338,100)

.. list-table:: Top units that changed (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Build of b0c6b63
     - Release 1.3
   * - u_evaluator
     - 15.75
     - 4.78
     - 4.64
   * - u_capture
     - 5.40
     - 2.34
     - 2.44
   * - u_rx_buffer
     - 5.93
     - 3.02
     - 3.14
   * - u_regfile, u_core_bridge, u_result_read
     - 1.94
     - 0.69
     - 0.67
   * - top's clock tree in all
     - 15.53
     - 9.32
     - 9.62
   * - top's timing-repair buffers in all
     - 6.86
     - 6.13
     - 5.96

Most of the partition's fall is its clock tree: on 0.1.3 the tree builder
reached the 0.18 ns aim with 521 cells and a clock latency of 1.14 ns at
the slow corner (the sign-off runs' clock_latency_ns), where the build of
b0c6b63 had 1.52 ns.
The partition's area goal, open in the build of b0c6b63, is met with
3,900 um2 to spare.
