Sign-off of release 1.4
=======================

Record run
----------

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean clone of
89d4598, with an empty HOME, in 61 minutes (real 60m33s). It rebuilt both
levels from the RTL on the kit's standard-cell Liberty, revision 0.1.4,
which every step of the flow and every sign-off corner now reads (run
record "Closure of release 1.4 on Liberty revision 0.1.4").
``signoff/pending`` was empty, and the run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS txa_order: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS berm_txa: 31 passed; not applicable: frozen, rebuilt, record
   PASS  txa_order: built, SIGNOFF PASS
   PASS  berm_txa: built, SIGNOFF PASS
   PASS  check-floorplan-txa_order
   PASS  rule-compliance-txa_order
   PASS  clock-figures-txa_order
   PASS  em-txa_order
   PASS  liberty-check-txa_order
   PASS  check-floorplan-berm_txa
   PASS  rule-compliance-berm_txa
   PASS  clock-figures-berm_txa
   PASS  em-berm_txa
   PASS  liberty-check-berm_txa
   PASS  tm2-spacing
   PASS  flat-timing
   PASS  scan-shift
   PASS  xcheck
   PASS  equiv
   PASS  signoff/pending: no row of an own check that passed
   signoff: 0 failed

These lines of the own checks bound the release. The two electromigration
lines are the partition's and then the top's.

.. code-block:: text

   PASS  berm_txa/slow/func/core_clk/spread/registers: spread 0.254 ns over 4678 pins,
         earliest 2.631 ns at u_core_bridge.phase_ready$_DFF_PP0_/CLK (1224.0, 1567.0 um),
         latest 2.885 ns at u_basis_gen.bw_data[81]$_DFF_PP0_/CLK (1884.0, 345.0 um), target 0.3 ns
   PASS  txa_order/slow/func/core_clk/spread/registers: spread 0.168 ns over 1877 pins,
         earliest 1.103 ns at start_q$_DFF_PP0_/CLK (175.0, 716.0 um),
         latest 1.271 ns at bw_valid_q$_DFF_PP0_/CLK (482.0, 572.0 um), target 0.2 ns
   PASS  func/slow/setup/all: WNS 0.044 ns, u_order3/u_basis.select_head[1]$_DFF_PP0_/Q to
         u_order3/u_basis.basis_line[25]$_DFF_PP0_/D
   PASS  func/fast/hold/all: WNS 0.061 ns, u_order3/u_seq.index[8]$_DFFE_PP0P_/Q to
         u_order3/u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_REN
   PASS  func/slow/crossing_skew: 1246 register pairs through 916 partition pins,
         worst |capture - launch| 0.182 ns: launch u_fit_seq.seq_adapt$_DFFE_PP0P_/CLK at 2.812 ns,
         capture u_order7/adapt_q$_DFF_PP0_/CLK at 2.630 ns, through u_order7/cfg_adapt; budget 0.20 ns
   PASS  berm_txa/slow/func/core_clk/clock_slew: worst 0.210 ns at clkbuf_leaf_42__000712_/A
         (1241.0, 88.0 um), 7855 pins, 0 over the limit of 0.25 ns
   PASS  txa_order/slow/func/core_clk/clock_slew: worst 0.230 ns at clkbuf_4_8__f_core_clk/A
         (264.0, 307.0 um), 2856 pins, 0 over the limit of 0.25 ns
   PASS  current_density: 0 wires or via arrays over the LEF's limits; highest share 17.5% on Metal1
   PASS  current_density: 0 wires or via arrays over the LEF's limits; highest share 16.1% on Metal1

The table compares release 1.3 as signed off on revision 0.1.3 with the
same layouts timed on 0.1.4 (run record "Release 1.3 on Liberty revision
0.1.4") and with this run. Release 1.4's power goals are release 1.3's,
scaled by the ratio of each level's 1.3 layout on 0.1.4 to 0.1.3, so the
middle column carries them, and its area goals are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.3 on 0.1.3 (e3743fc)
     - Release 1.3 on 0.1.4
     - Release 1.4
   * - power_mw, whole block
     - 166.51 (goal 188.0)
     - 171.46 (goal 193.5)
     - 174.40 (goal 193.5)
   * - power_mw, partition
     - 30.75 (goal 33.5)
     - 31.74 (goal 34.5)
     - 32.47 (goal 34.5)
   * - cell_area_um2, top
     - 841,067 (goal 876,000)
     - 841,067, the same layout
     - 840,011 (goal 876,000)
   * - cell_area_um2, partition
     - 334,200 (goal 338,100)
     - 334,200, the same layout
     - 336,825 (goal 338,100)
   * - setup_slack_ns, top and partition
     - +0.123, +0.092
     - -0.249, -0.224
     - +0.075, +0.046
   * - hold_slack_ns, top and partition
     - +0.081, +0.086
     - -0.017, +0.011
     - +0.093, +0.061
   * - fit_cycles
     - 1,035
     - not run (the same RTL)
     - 1,035
   * - synthesized cells, top and partition
     - 47,071, 20,797
     - the same netlists
     - 47,798, 20,523

The top's figures rest on the partition's timing views and are estimates,
as in every release. The whole block's power counts each partition with the
32.47 mW of the partition's own run. Static IR drop is 0.053% at the top and
0.048% in the partition.

The flow's final report of the top reads +0.014 ns of setup, on
u_power_acc.valid_a to first_q[44]. Sign-off's worst path at the top,
u_power_acc.valid_a to second_q[42], has +0.075 ns, and the flow's report
gives the same path +0.019 ns. The flow's extraction of the final layouts
gives the top's nets 758.0 pF at the slow corner, 3.4% more than sign-off's
733.4 pF, and the partition's 212.5 pF, 2.3% more than 207.6 pF. The
larger capacitance is taken as the cause of the gap, which was not traced
path by path. Global routing of the top ended with 70 tracks of overflow
and that of the partition with 50, and the detailed router left no
violation at either level. The top's ECO stage put 13 buffers in front of
early core_clk registers.

Release run
-----------

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran on a clean clone of
21848b4, which adds the records of the run above, with an empty HOME, in 22
minutes. The build folder of the record run was copied into the clone
first, and every stage was up to date by the content of its inputs, so no
layout was built again. Under the release bars both levels passed, the
record check among them, and every own check passed.

.. code-block:: text

   SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS berm_txa: 32 passed; not applicable: frozen, rebuilt
   PASS  record       15 of 15 items passed (partition)
   PASS  record       16 of 16 items passed (top)
   PASS  txa_order: built, SIGNOFF PASS
   PASS  berm_txa: built, SIGNOFF PASS
   PASS  signoff/pending: no row of an own check that passed
   signoff: 0 failed
