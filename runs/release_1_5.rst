Sign-off of release 1.5
=======================

Record run
----------

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean clone of
e570cfc, with an empty HOME, in 92 minutes. Its build folder started as a
copy of the build of the same make target on a clean clone of b58b9c3 (made
two hours earlier, whose top the flow had built from the RTL and whose
partition was the flow's rebuild of release 1.4 at 751604a). The content
stamps left the partition's layout as it was, after its synthesis gave the
same netlist byte for byte, and redid the top from its floorplan, because
the clock settings changed. ``signoff/pending`` was empty, and the run
wrote ``runs/signoff.csv``.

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

These lines of the own checks bound the release:

.. code-block:: text

   PASS  berm_txa/slow/func/core_clk/spread/registers: spread 0.224 ns over 4680 pins,
         earliest 2.552 ns at u_core_bridge.events_q[0]$_DFF_PP0_/CLK (1271.0, 1600.0 um),
         latest 2.776 ns at u_result_read.power_high[19]$_DFFE_PP0P_/CLK (1292.0, 145.0 um), target 0.3 ns
   PASS  berm_txa/slow/func/core_clk/clock_slew: worst 0.245 ns at clkbuf_leaf_14_core_clk_south_3_out/A
         (2499.0, 130.0 um), 7819 pins, 0 over the limit of 0.25 ns
   PASS  func/slow/setup/all: WNS 0.044 ns, u_order5/u_basis.select_head[1]$_DFF_PP0_/Q to
         u_order5/u_basis.basis_line[25]$_DFF_PP0_/D
   PASS  func/fast/hold/all: WNS 0.061 ns, u_order5/u_seq.index[8]$_DFFE_PP0P_/Q to
         u_order5/u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_REN
   PASS  func/slow/setup/axi_clk-core_clk: WNS 0.605 ns, u_regfile.br_addr[5]$_DFFE_PP0P_/Q to
         u_result_read.result_data[24]$_DFF_PP0_/D
   PASS  func/slow/setup/core_clk-axi_clk: WNS 2.472 ns, u_core_bridge.br_busy$_DFF_PP0_/Q to
         u_regfile.s_axil_rdata[12]$_DFFE_PP0P_/D
   PASS  func/fast/hold/axi_clk-core_clk: WNS 0.150 ns, u_regfile.br_addr[8]$_DFFE_PP0P_/Q to
         u_core_bridge.read_addr[8]$_DFF_PP0_/D
   PASS  func/fast/hold/core_clk-axi_clk: WNS 0.187 ns, u_core_bridge.br_rdata[15]$_DFFE_PP0P_/Q to
         u_regfile.s_axil_rdata[15]$_DFFE_PP0P_/D
   PASS  func/slow/crossing_skew: 1246 register pairs through 916 partition pins,
         worst |capture - launch| 0.149 ns: launch u_order5/u_snapshot.read_data[21]$_DFF_PP0_/CLK
         at 2.739 ns, capture u_core_bridge.br_rdata[21]$_DFFE_PP0P_/CLK at 2.590 ns; budget 0.20 ns
   PASS  current_density: 0 wires or via arrays over the LEF's limits; highest share 18.2% on Metal1

The partition's own checks give the figures of release 1.4 (spread 0.168
ns, clock edge 0.230 ns, electromigration 17.5%). The whole sign-off of
b58b9c3 before it passed in every item but one: flat timing read 0.217 ns
on the crossing pair u_core_bridge.read_addr[5] to u_order5/co_addr_q[3],
and e570cfc set the ECO stage's early-register aim to that budget of
0.20 ns (run record "Top level laid out again with the mended capture").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (record run of 89d4598)
     - Release 1.5 (record run of e570cfc)
   * - power_mw, whole block (goal 193.5)
     - 174.40
     - 174.62
   * - power_mw, partition (goal 34.5)
     - 32.47
     - 32.47
   * - cell_area_um2, top (goal 876,000)
     - 840,011
     - 841,862
   * - cell_area_um2, partition (goal 338,100)
     - 336,825
     - 336,825
   * - setup_slack_ns, top and partition
     - +0.075, +0.046
     - +0.064, +0.046
   * - hold_slack_ns, top and partition
     - +0.093, +0.061
     - +0.068, +0.061
   * - top registers and SRAMs, spread
     - 0.254 ns
     - 0.224 ns
   * - partition crossing pairs, worst
     - 0.182 ns
     - 0.149 ns
   * - clock-path edge, top
     - 0.210 ns
     - 0.245 ns
   * - bridge margins, setup slow and hold fast
     - not recorded
     - axi to core +0.605 and +0.150 ns, core to axi +2.472 and +0.187 ns
   * - early-register buffers of the ECO stage
     - 13
     - 6 (21 core bridge registers and one of the evaluator)
   * - synthesized cells, top and partition
     - 47,798, 20,523
     - 47,823, 20,523
   * - fit_cycles
     - 1,035
     - 1,035

The top's figures rest on the partition's timing views and are estimates.
The whole block's power counts each partition with the 32.47 mW of the
partition's own run. Static IR drop is 0.057% at the top (0.684 mV) and
0.048% in the partition. The top's mutant draw caught 28 of 30 over all
modules and 17 of 20 in control logic, and no capture mutant survived; the
survivors are those of ``tb/README.rst``. Coverage of the top's RTL is
99.7% of lines and 98.7% of branches.

The partition was not laid out again, and its layout checks ran on
release 1.4's layout as rebuilt by the flow.

Release run
-----------

``make signoff SIGNOFF_RUN_FLAGS=--release THREADS=4`` ran on a clean clone
of 783ebfa, with an empty HOME, in 65 minutes, while CI ran on another
clean clone of the same commit on the machine. 783ebfa holds the records of
ea39869, and the commits after ea39869 change documents only, so its RTL,
testbench, constraints, flow and configurations are those of the release.
Its build folder started as a copy of an earlier build of this checkout.
The content stamps kept the partition's layout and redid the top from its
floorplan, and the top's layout gave the same figures as the record run in
every item of the record check. ``signoff/pending`` was empty.

.. code-block:: text

   SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS berm_txa: 32 passed; not applicable: frozen, rebuilt
   PASS  record       15 of 15 items passed, 0 s     (txa_order)
   PASS  faults       1 of 1 items passed, 238 s     (berm_txa: fault_skid_depth_4
                                                      caught by bench run skew_full_rate)
   PASS  record       16 of 16 items passed, 0 s     (berm_txa)
   signoff: 0 failed

Under the release bars the record check compares each figure with
``runs/signoff.csv``: setup slack 0.063812 ns, hold slack 0.068497 ns,
power 174.62 mW and cell area 841,862 um2 at the top, as recorded. The
bench's runs of the top took 43 s in all (42.7 s of simulation) with CI
beside them, over the 40 s above which the sign-off command notes that
gate-level simulation and mutants slow down; that is a note, not a failed
item. All 15 own checks passed, as in the record run.
