Flat timing on the sign-off parasitics
======================================

The flat check now times the top with its four partition copies on the
netlists and parasitics that the sign-off runs write, instead of the flow's
own extraction. All figures below come from the released layout of both
levels (release 1.0, the design of commit 66a6b71), read by the scripts of
this change on top of 7007bc7.

What was run
------------

The sign-off command writes ``layout/final.v`` and ``parasitics/CORNER.spef``
when it runs the check ``parasitics``, alone or in the timing group.
``--only parasitics`` took 43 s for the partition and gave the same files as
``--only timing``. The timing group was run on each level, each into an
output folder of its own::

  signoff run signoff/txa_order.toml --only timing -j 4 --out OUT/txa_order
  signoff run signoff/berm_txa.toml --only timing -j 4 --out OUT/berm_txa
  make flat-timing FLAT_TOP_SIGNOFF=OUT/berm_txa FLAT_PARTITION_SIGNOFF=OUT/txa_order
  make flat-timing-bad-input FLAT_TOP_SIGNOFF=OUT/berm_txa FLAT_PARTITION_SIGNOFF=OUT/txa_order

The two runs took 65 s and 211 s and gave the figures of the whole run at
66a6b71::

  figures: period_ns=6.4 setup_slack_ns=0.18704 hold_slack_ns=0.10311 timed_endpoints=11888 exceptions=4 excepted_endpoints=0
  figures: period_ns=6.4 setup_slack_ns=0.32812 hold_slack_ns=0.08461 timed_endpoints=31747 exceptions=10 excepted_endpoints=12 max_delays_ns=27.2

The flat check passed in both modes (32 items each), and its four bad inputs
failed as they should::

  PASS  func/layout/so_txa_order: the run read build/txa_order/final.def as it is now
  PASS  func/slow/setup/all: WNS 0.132 ns, u_evaluator.stage3_a4[3]$_DFF_PP0_/Q to u_evaluator.stage4_product5[33]$_DFF_PP0_/D
  PASS  func/fast/hold/all: WNS 0.076 ns, u_rx_buffer.read_q[15]$_DFF_PP0_/Q to u_power_acc.first_q[20]$_DFF_PP0_/SCD
  flat timing bad inputs: 4 passed, 0 failed

The sign-off extraction writes no net for the 22 AXI4-Lite input bits that
drive nothing, so the parasitics item now lists drivers without a load apart
and fails only on a loaded driver without parasitics.

Flat figures
------------

"Flow extraction" is the check run again on the flow's netlists and SPEF,
as before this change, and it gives the figures recorded at 66a6b71.
"Sign-off parasitics" is the check as it now stands. The next column reads
the same parasitics with the standard-cell Liberty that sign-off reads, and
the last is the sign-off run of the top alone, which times the partitions by
their Liberty views. Slack in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow extraction
     - Sign-off parasitics
     - Sign-off parasitics and Liberty
     - Sign-off of the top alone
   * - func, slow, setup
     - +0.039
     - +0.132
     - +0.261
     - +0.328
   * - func, slow, hold
     - +0.271
     - +0.214
     - +0.273
     - +0.273
   * - func, fast, setup
     - +2.365
     - +2.355
     - +2.451
     - +2.473
   * - func, fast, hold
     - +0.089
     - +0.076
     - +0.097
     - +0.097
   * - shift, slow, setup
     - +18.413
     - +18.360
     - +18.524
     - +21.994
   * - shift, slow, hold
     - +0.271
     - +0.214
     - +0.273
     - +0.273
   * - shift, fast, setup
     - +24.632
     - +24.527
     - +24.618
     - +25.943
   * - shift, fast, hold
     - +0.077
     - +0.067
     - +0.085
     - +0.085
   * - axi_clk to core_clk, func slow setup and fast hold
     - +1.054, +0.164
     - +1.117, +0.100
     - +1.304, +0.136
     -
   * - core_clk to axi_clk, func slow setup and fast hold
     - +0.916, +0.149
     - +0.889, +0.195
     - +0.968, +0.230
     -

Two differences remain between the check and sign-off. The check reads the
kit's Liberty, whose input pins carry a capacitance range that the timer
takes at its top for late paths and at its bottom for early ones. Sign-off
reads the copy in the open flow's platform folder, an older revision with
one value a pin. With that copy the flat run matches sign-off's own figures
on paths inside the top to within a picosecond, so the kit's Liberty costs
up to 0.2 ns of setup and 0.02 ns of hold here. Port paths differ as well,
because the port budgets count from the register nearest the mean clock
arrival, and in the flat run that mean takes in the partitions' registers
(the reference becomes ``u_order3/u_seq.mu[0]``).

The error path of 66a6b71
-------------------------

The path ``u_error_path.g_order[3].pp_hold[25]`` to ``u_error_path.err_im[0]``
gives +0.158 ns on the sign-off parasitics, against +0.039 ns on the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Flow extraction
     - Sign-off parasitics
     - Sign-off parasitics and Liberty
   * - Launch clock at pp_hold[25]
     - 2.502
     - 2.597
     - 2.552
   * - Data path, clock pin to D
     - 5.679
     - 5.583
     - 5.415
   * - Capture clock at err_im[0], next edge
     - 2.165
     - 2.271
     - 2.322
   * - Reconvergence credit
     - 0.186
     - 0.198
     - 0.134
   * - Slack
     - +0.039
     - +0.158
     - +0.360

Sign-off extracts with the technology LEF's via resistance (20 ohm a cut
from Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2). The flow's database
carries the platform's values, ten times lower, so its extraction gives the
root net of core_clk 1,453 ohm of resistance in all, where sign-off finds
2,192. Both clocks of the path go through that net's far end, so both
arrive about 0.1 ns later and the reconvergence credit takes most of it
back. The data path is 0.096 ns faster because the sign-off extraction
gives its nets about 4% less capacitance (99 fF against 104 fF on the output
of pp_hold[25]). With sign-off's Liberty the path gains another 0.2 ns, and
sign-off's own run of the top reports +0.328 ns at this endpoint from
``g_order[2].pp_hold[39]``.

The path holds 23 cells of the five-operand sum and saturation after a
clock-to-output of 0.79 ns into a 99 fF net. Its launch clock runs through
the gated subtree of ``g_order[3].u_pp_gate`` with buf_2 stages and reaches
the register 0.33 ns after the capture clock reaches ``err_im[0]`` through
``u_out_gate``. The reconvergence credit gives 0.198 ns of that back.

Worst paths
-----------

The paths below are the check's worst in each mode and corner, traced with
the full clock paths on the sign-off parasitics and the kit's Liberty. The
derate share is the slack gained by setting the 5% derates to 1.0.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Path and slack
     - What sets it
   * - func, slow, setup
     - ``u_evaluator.stage3_a4[3]`` to ``stage4_product5[33]``, +0.132
     - 26 cells, 5.56 ns (wire 0.03 ns). Launch clock at 2.370 ns through
       nine cells, capture at 2.090 ns through a buf_1 branch
       (``clkbuf_4_1_0``), so the capture comes 0.28 ns early. Credit 0.125,
       uncertainty 0.192, setup 0.330. The derates take 0.41 ns.
   * - func, slow, hold
     - ``u_regfile.br_req`` (axi_clk) to ``u_core_bridge.req_sampled``, +0.214
     - Data 0.59 ns through two buffers. axi_clk reaches the launch at 1.819
       ns after its 14 delay buffers, core_clk the capture at 2.371 ns, with
       no common path. Uncertainty 0.05, hold time -0.222. The derates take
       0.24 ns.
   * - func, fast, setup
     - ``s_rx_tvalid`` to ``u_capture.u_rx_skid.in_data[29]``, +2.355
     - Input delay 2.6 ns from the reference register, ten cells of 0.97 ns.
   * - func, fast, hold
     - ``u_rx_buffer.read_q[15]`` to ``u_power_acc.first_q[20]/SCD``, +0.076
     - The scan link, clock-to-output 0.15 ns and no cell. Capture 0.25 ns
       after launch through the gated subtree of ``u_power_acc.u_gate_sum``,
       credit 0.128, hold time -0.094. The derates take 0.035 ns.
   * - shift, slow, setup
     - ``core_rst_n`` to a RESET_B pin in ``u_order7``, +18.360 (recovery)
     - Input delay 10 ns and 58 cells of the reset tree (9.55 ns).
   * - shift, slow, hold
     - as in func, +0.214
     - The bridge, as above.
   * - shift, fast, setup
     - ``core_rst_n`` to ``u_order7/u_sum.pp_valid`` RESET_B, +24.527
     - The reset tree at 40 ns.
   * - shift, fast, hold
     - ``fe_rst_n`` to ``u_fe_reset.stage1``, +0.067
     - Input delay 0 at the reference register (0.499 ns), two buffers of
       0.095 ns, capture clock 0.073 ns later, hold time -0.094. The
       derates take 0.059 ns.

Clock skew of the top
---------------------

Sign-off's run of the top gives core_clk at the slow corner in the
functional mode an insertion delay of 2.145 to 2.566 ns at its 4,603
registers, mean 2.310, so a skew of 0.421 ns. These are arrivals without
derate. The project's clock-figures check gave 0.663 ns (1.934 to 2.597)
on the flow's extraction, because it takes the early arrival of the first
register and the late arrival of the last, which adds about 0.22 ns of
derate.

The spread was traced in a Tcl session of the router on the final DEF with
sign-off's parasitics and Liberty, which gives sign-off's arrivals times the
late derate of 1.05. Arrivals below are divided back to sign-off's.

.. list-table::
   :header-rows: 1

   * - Sink
     - Place (um)
     - Arrival (ns)
     - Cells from the port
     - Pin to pin along the path
   * - ``u_evaluator.stage2_valid``, earliest register
     - 590, 1737
     - 2.146
     - 9
     - 2.1 mm
   * - ``u_basis_gen.bw_data[109]``, latest register
     - 2634, 327
     - 2.567
     - 14, a clock gate among them
     - 3.6 mm
   * - Clock pins of u_order1, u_order3, u_order7, u_order5
     - south edges, y 367, x 341 to 2388
     - 0.933, 1.223, 1.243, 1.251
     - 5
     - 2.5 to 2.9 mm
   * - Curve RAM and the four received-sample SRAMs
     - 1811, 1682 and y 123
     - 2.180, 2.204 to 2.268
     - 9
     - 2.4 to 3.5 mm

The hundred earliest registers all belong to the model evaluator in the
north-west (x 191 to 641 um). Of the hundred latest, 98 are the basis
generator's registers along the south band (x 1274 to 2704 um). Two things
set the spread:

- The root net of core_clk is one unbuffered net of 3.1 mm routed and
  0.41 pF, from the inverter beside the north port down the centre channel
  to the south half. Its far end sees 0.56 ns of slew and reaches the south
  half's first inverter 0.24 ns after the north half's. The buffer every
  200 um that the tree builder keeps elsewhere is missing on this net.
- The basis generator's 138 write registers (bw_data, bw_addr and
  bw_bank) hang on one clock gate (``u_basis_gen.u_gate_output``) at
  x 1914 um, whose subtree runs 720 um east along the south band as a chain
  of six buf_8 about 200 um apart and a buf_4. That chain adds 0.94 ns after
  the gate, and its far end holds the latest registers.

u_order1 gets its clock 0.3 ns before the other three partitions, because
it hangs on the north half's branch.

Pin access
----------

The rule-compliance report now gives the longest shape below Metal4 that it
accepted as pin access, and the count of shapes that only a cell outline
accepted. Both levels passed, and so did the bad inputs of each::

  Longest pin access below Metal4: 1.165 um, wire on Metal3 of net _00144_ (core_clk) at (427.100, 539.600) to (428.265, 539.800), 0.825 um beyond pin u_bw_gate.u_cell/GCLK
  Longest pin access below Metal4: 1.375 um, wire on Metal3 of net clknet_leaf_4_core_clk (core_clk) at (1470.380, 334.640) to (1471.755, 334.840), 1.295 um beyond pin clkbuf_leaf_6_core_clk/A
  Pin access by cell outline alone: 0 shapes more than 1.44 um from every pin on their net

The first line is the partition's (1,671 pin-access shapes in 128 nets), the
second the top's (4,936 in 256 nets). The top's longest jog leaves 0.145 um
of the 1.44 um window.

What failed or went unchecked
-----------------------------

- The check still reads the kit's Liberty, which sign-off does not, so its
  flat slacks are more pessimistic than sign-off's by the amounts above.
- The top's unbuffered core_clk root net, with 0.56 ns of slew at its far
  end against the tree's aim of 0.20 ns, is not changed. No limit in the
  constraints binds that slew.
- The check also accepts wiring inside the outline of a cell on the net,
  which goes beyond the confirmed reading of the rule. No shape rests on it
  at either level.
- The run of the ECO'd top (``FLAT_TOP_SIGNOFF=build/signoff/berm_txa_eco``)
  was not made, since that sign-off run does not exist yet, and the check
  keeps reading ``constraints/berm_txa.MODE.sdc`` for it.
- The rule-compliance targets were run by hand with the make rules'
  arguments, because make would first have rebuilt the ECO stage of the
  released layout. ``make signoff`` and ``make handoff`` were not run.
- The skew was traced at the slow corner in the functional mode only.
