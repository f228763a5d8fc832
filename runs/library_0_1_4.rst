Release 1.3 on Liberty revision 0.1.4
=====================================

Release 1.3 was signed off on the standard-cell Liberty files of the flow's
IHP SG13G2 platform, revision 0.1.3. The chip is timed with the kit's own
files in ``libs.ref``, revision 0.1.4, so release 1.4 must close both levels
on them. This baseline times the release's layouts, unchanged, on 0.1.4. It
shows what release 1.4 has to recover, and it gives the ratios by which the
power goals are restated.

Runs
----

Every run used a clone of e3743fc, the release commit, whose build folder
held the layouts of the release run (the same DEF checksums). Nothing was
placed or routed again. Only the partition's three timing views were written
again, with ``make CELL_LIB_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
views``, and the log of each view names the kit's files. Both sign-off
configurations were given the locked corners of release 1.4, which name the
kit's standard-cell file at each corner, and each SRAM's kit views by corner
under its ``[[macro]]``. The fast corner takes the SRAMs' m55C views, because
the kit has no m40C view of them.

These were then run, each at 4 threads:

- the sign-off command, ``signoff run signoff/LEVEL.toml --only
  timing,power,goals -j 4``, at both levels;
- flat timing, ``make flat-timing``;
- clock figures, ``make clock-figures-LEVEL CHECK_CORNERS="slow typical
  fast"``;
- power split, ``make power-split-LEVEL``.

Every timing script of these runs read only ``libs.ref`` files and the new
partition views. The figures for 0.1.3 below come from the release run of
e3743fc (run record "Sign-off of release 1.3"), on the same layouts.

.. code-block:: text

   signoff 1.6d: txa_order (block, ihp-sg13g2)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.22398 ns (at least 0),
           g_tap[0].u_tap.coef[2]$_DFF_PP0_/Q to u_snapshot.held_sum[24]$_DFF_PP0_/D;
           20 of 3939 endpoints miss, by 2.083 ns in all

   signoff 1.6d: berm_txa (block, ihp-sg13g2)
   FAIL  slack        44 of 48 items passed
           fail setup/func/slow_1p08V_125C: -0.2493 ns (at least 0),
           u_power_acc.first_q[0]$_DFF_PP0_/Q to u_power_acc.first_acc[127]$_DFF_PP0_/D;
           142 of 10810 endpoints miss, by 13.98 ns in all
           fail min_period/func/slow_1p08V_125C: -0.32055 ns (at least 0), u_order1/core_clk;
           4 of 4 endpoints miss, by 1.282 ns in all
           fail hold/func/fast_1p32V_m40C: -0.016915 ns (at least 0), fe_in_data[62] to
           u_passthrough.stage_data[62]$_DFF_PP0_/D; 51 of 10804 endpoints miss, by 0.2803 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.016915 ns (at least 0), fe_in_data[62] to
           u_passthrough.stage_data[62]$_DFF_PP0_/D; 52 of 10807 endpoints miss, by 0.287 ns in all

Both levels passed the parasitics, corners, electrical, power, exceptions,
constrained, clocks and sdc checks.

Cause
-----

Ten cells have delay tables that differ between the revisions (sg13g2_a21oi_1
and _2, a22oi_1, o21ai_1, nand4_1, nor4_2, dfrbpq_1 and _2, sdfrbp_1 and _2),
but only slightly. Their delay and transition entries above 20 ps agree to
within 0.7%, and their setup, hold and recovery constraints to within 3 ps.
At a given input slew and load, sg13g2_a21oi_1 gives 0.2051 ns from A1 in
both files (0.143 ns and 10.2 fF, slow corner). What changed is the input
capacitance. In the slow file, 193 of the 206 capacitance ranges of input
pins are real ranges on 0.1.4, where 0.1.3 gives the same value at both
ends. The nominal values stay within 0.1% (all but two pins), but the
upper end of the rise capacitance lies a median 9% above them (at most
64%), and the lower end a median 10% below. Static timing takes the upper
end on late paths and the lower end on early ones. The net
clkbuf_0_core_clk of the partition, for example, loads 141.80 fF on 0.1.3,
and on 0.1.4 it loads 149.66 fF on the launch path and 132.82 fF on the
capture path. The cell footprints were also renamed (for example AO21 to
a21o), which changes no delay.

Data nets are therefore more heavily loaded on setup paths, and the clock
trees reach launching registers later and capturing registers earlier than
on 0.1.3. On the partition's worst path, the
coefficient sum that the snapshot takes at the end of a pass, the chain
after g_tap[0].u_tap.coef[2] has 30 cells, 14 of them sg13g2_a21oi_1. Its
net loads rise by about 14% (8.96 to 10.24 fF at _19605_/Y), and most
a21oi_1 stages are 12 to 18 ps slower (0.215 to 0.231 ns at _19605_):

.. list-table:: u_snapshot.held_sum[24], slow corner, sign-off parasitics
   :header-rows: 1

   * - Part of the path
     - 0.1.3
     - 0.1.4
   * - Launch clock at coef[2]
     - 1.253 ns
     - 1.308 ns
   * - Data path, clock pin to D
     - 5.565 ns
     - 5.892 ns
   * - Capture clock at held_sum[24]
     - 7.483 ns
     - 7.417 ns
   * - Clock reconvergence pessimism
     - 0.051 ns
     - 0.096 ns
   * - Slack
     - +0.179 ns
     - -0.224 ns

The top's worst path on 0.1.3, u_power_acc.third_q[9] to second_acc[183],
loses 0.356 ns in the same way. Its launch clock comes 0.114 ns later through
the sum gate's subtree, its data path is 0.174 ns slower and its capture
clock arrives 0.077 ns earlier. Each of the top's 142 failing endpoints lost
between 0.312 and 0.455 ns, and each of the partition's 20 lost between
0.102 and 0.406 ns.

Results
-------

.. list-table:: Release 1.3 layouts, timed on each revision
   :header-rows: 1

   * - Check
     - 0.1.3
     - 0.1.4
     - Cause read from the paths
   * - Partition setup, all (slow, functional)
     - +0.092 ns
     - -0.224 ns, 20 endpoints, TNS -2.083 ns
     - Every path in group core_clk, by endpoint below
   * - Partition, u_snapshot.held_sum
     - +0.179 ns
     - -0.224 ns, 9, TNS -1.493 ns
     - Ripple sum of the coefficients from g_tap[0].coef[2] and
       g_tap[2].coef[26], a long chain of sg13g2_a21oi_1
   * - Partition, g_tap[2] multiplier stage 2
     - +0.173 ns
     - -0.206 ns, 3, TNS -0.415 ns
     - conjugate_q to product_re[29] to [31], the final adds with the
       conjugate folded in
   * - Partition, u_sum.pp_im
     - +0.242 ns
     - -0.058 ns, 6, TNS -0.162 ns
     - Tap sum from g_tap[2].u_cmul.product_im[11]
   * - Partition, rst_q
     - +0.092 ns
     - -0.011 ns, 1
     - Input budget of core_rst_n
   * - Partition, g_tap[0] multiplier stage 1
     - +0.278 ns
     - -0.002 ns, 1
     - coef[23] to sum_q[83]
   * - Top setup, all (slow, functional)
     - +0.123 ns
     - -0.249 ns, 142 endpoints, TNS -13.98 ns
     - Every path in group core_clk, by unit below. The groups axi_clk,
       fe_clk and fe_clk_out keep 1.77 ns or more
   * - Top, u_power_acc accumulators
     - +0.123 ns
     - -0.249 ns, 40, TNS -4.932 ns
     - Adds of first_q, second_q and third_q into first_acc and second_acc,
       whose launching registers hang below the accumulators' gates
   * - Top, u_power_acc squares and products
     - +0.203 ns
     - -0.164 ns, 38, TNS -3.102 ns
     - first_q, second_q and third_q, 33 of them from u_error_path's terms
       (term_pnl, term_y, err_im) and 5 from u_power_acc itself
   * - Top, u_basis_gen
     - +0.196 ns
     - -0.186 ns, 25, TNS -3.014 ns
     - Magnitude products m2_3, m4_3 and x_3 into m6_4 and t5_4
   * - Top, u_evaluator
     - +0.135 ns
     - -0.194 ns, 26, TNS -1.877 ns
     - Coefficient products into stage4_product5 and stage4_product7 (16),
       stage6_sum to stage7_floor (3) and CORDIC stages (7)
   * - Top, u_error_path
     - +0.298 ns
     - -0.127 ns, 13, TNS -1.060 ns
     - Five-operand sum from the partial-prediction registers
       g_order[k].pp_hold into err_re and err_im
   * - Top, minimum period at u_order1 to u_order7 core_clk
     - +0.059 ns (view 6.34118 ns)
     - -0.321 ns at each of the 4 pins (view 6.72055 ns)
     - The partition's view carries its own internal miss. The session that
       wrote it, on the flow's parasitics, found held_sum[24] 0.32 ns late
       and wrote 6.4 + 0.32055 ns as the minimum period of core_clk
   * - Top hold at fast
     - +0.081 ns
     - -0.017 ns, 51 endpoints (52 in shift), TNS -0.280 ns
     - Only fe_clk inputs into u_passthrough's first stage: 50 bits of
       fe_in_data and fe_in_valid, and in shift also fe_rst_n into
       u_fe_reset.stage1. Their input delay counts from the fe_clk arrival
       at a reference register, which is taken early (0.633 to 0.592 ns),
       while the capturing register's clock is taken late (0.701 to
       0.760 ns)
   * - Partition hold at fast
     - +0.086 ns
     - +0.011 ns
     - Passes
   * - Crossing pairs (flat timing, budget 0.20 ns)
     - 0.173 ns
     - 0.203 ns, 3 of 1246 pairs over
     - u_order5/u_sum.pp_re[0], [1] and [3] at 2.691 ns to
       u_error_path.g_order[2].pp_hold at 2.894 to 2.895 ns, both later
       than on 0.1.3 (2.634 and 2.807 ns)
   * - Spread, top registers and SRAMs (target 0.30 ns)
     - 0.281 ns
     - 0.359 ns
     - u_fit_seq.fit_cycles[23] at 2.582 ns to u_power_acc.third_q[17] at
       2.941 ns. The latest register, behind the accumulators' gates, is
       0.109 ns later than on 0.1.3
   * - Spread, partition registers (target 0.20 ns)
     - 0.172 ns
     - 0.201 ns
     - u_seq.predict_stage2 at 1.099 ns to u_basis read_hold[0] at 1.300 ns
   * - Spread, partition clock pins (target 0.05 ns)
     - 0.027 ns
     - 0.027 ns
     - Passes
   * - Clock-path slew, top core_clk (limit 0.25 ns)
     - 0.246 ns
     - 0.263 ns, 19 pins over
     - 11 pins on the N band's core_clk_north_2_out subtree and 8 on the
       subtree behind u_power_acc.u_gate_sum, both at the inputs of leaf
       buffers and the outputs that drive them
   * - Clock-path slew, top axi_clk (limit 0.25 ns)
     - 0.235 ns
     - 0.256 ns, 2 pins over
     - clkbuf_0_axi_clk/A and axi_clk_delay114507/X
   * - Clock-path slew, partition
     - 0.200 ns
     - 0.212 ns
     - Passes
   * - Electrical (slew, capacitance, fanout)
     - pass
     - pass at both levels
     - Worst pins unchanged within 1%, for example rebuffer514/X 287.9 fF
       of 300 fF in the partition

Flat timing agrees with sign-off: -0.250 ns of setup on the same path at
the slow corner and -0.017 ns of hold on fe_in_data[62] at the fast corner.
Its hold at the fast corner still passes on core_clk and axi_clk, but with
only 0.007 ns (u_error_path.term_p1_re[6] to the scan input of
u_power_acc.first_q[1]) and 0.016 ns (s_axil_wdata[15] to
u_regfile.w_data_q[15]), against 0.081 and 0.093 ns on 0.1.3.

.. code-block:: text

   FAIL  func/slow/crossing_skew: 1246 register pairs through 916 partition pins, worst
         |capture - launch| 0.203 ns: launch u_order5/u_sum.pp_re[3]$_DFF_PP0_/CLK at 2.691 ns,
         capture u_error_path.g_order[2].pp_hold[3]$_DFF_PP0_/CLK at 2.895 ns; budget 0.20 ns
   FAIL  berm_txa/slow/func/core_clk/clock_slew: worst 0.263 ns at
         clkbuf_leaf_5_core_clk_north_2_out/A, 8185 pins, 19 over the limit of 0.25 ns
   FAIL  txa_order/slow/func/core_clk/spread/registers: spread 0.201 ns over 1877 pins,
         earliest 1.099 ns at u_seq.predict_stage2, latest 1.300 ns at
         u_basis.g_bank[1].g_half[0].read_hold[0], target 0.2 ns

Power
-----

The table gives the workload power at the typical corner from the sign-off
runs. The ratio restates each level's release 1.3 goal for 0.1.4, rounded
down to 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - 0.1.3, release 1.3
     - 0.1.4, this run
     - Ratio
     - Goal of 1.3
     - Goal on 0.1.4
   * - Partition
     - 30.753 mW
     - 31.744 mW
     - 1.03220
     - 33.5 mW
     - 34.5 mW
   * - Whole block
     - 166.514 mW
     - 171.461 mW
     - 1.02971
     - 188.0 mW
     - 193.5 mW

The whole block's figure on 0.1.4 counts each partition with the 31.744 mW
of the partition's own run on 0.1.4. The top's power check takes a
partition's power from the partition's whole sign-off run in the build, so
a whole run of the partition was made on 0.1.4 first (``signoff run
signoff/txa_order.toml``, which failed on slack and record, as expected),
and the top's power was measured again after it (``--only power,goals``). The top's first
run, beside the partition's run of release 1.3, had counted each partition
with 30.753 mW and read 167.500 mW, and the power split failed it on that:

.. code-block:: text

   FAIL partition: share 30.753 mW against the partition's power_mw 31.744 mW (3.119%),
        activity of u_order1

Internal power is unchanged at both levels (16.945 mW in the partition,
24.75 to 24.76 mW at the top). The whole rise is switching power, 13.804 to
14.794 mW in the partition and 18.735 to 19.714 mW at the top, because the
switched nets carry the larger pin capacitance. The table gives the split
by kind, for the top without its partitions. The figures for 0.1.3 come from
the power split of the release run.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Partition, 0.1.3
     - Partition, 0.1.4
     - Top, 0.1.3
     - Top, 0.1.4
   * - Clock tree
     - 3.535
     - 3.714
     - 9.619
     - 9.982
   * - Clock gates
     - 0.149
     - 0.153
     - 0.147
     - 0.152
   * - Flops
     - 12.060
     - 12.111
     - 16.757
     - 16.792
   * - Logic
     - 10.990
     - 11.578
     - 8.943
     - 9.434
   * - Timing-repair buffers
     - 2.427
     - 2.568
     - 5.963
     - 6.039
   * - Other flow buffers
     - 0.676
     - 0.701
     - 1.051
     - 1.067
   * - SRAMs
     - 0.917
     - 0.917
     - 1.021
     - 1.021
   * - Total
     - 30.753
     - 31.744
     - 43.501
     - 44.487

By unit, the partition's three taps rise from 24.72 to 25.63 mW and u_basis
from 2.62 to 2.64 mW. At the top, u_power_acc rises from 10.86 to 11.29 mW,
u_basis_gen from 6.23 to 6.43 mW and u_evaluator from 4.64 to 4.75 mW, and
no other unit by more than 0.11 mW.

Not run
-------

The sign-off command ran only its timing, power and goals checks. Its lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs,
rebuilt, levels, faults and record checks did not run. Its goals check
judged only the power goal (still the 1.3 goals, which both levels met),
and stopped with an error on the area, die and fit-cycles goals, whose
figures come from the checks that were left out. Of the project's own
checks only flat timing, clock figures and the power split ran. The
floorplan and scan check, rule compliance, electromigration, TopMetal2
spacing, scan shift, the four-state check, equivalence and register activity
did not. Nothing was rebuilt on 0.1.4, so synthesis, the clock trees and
timing repair have not yet seen the new capacitance.
