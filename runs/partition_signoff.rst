Partition sign-off
==================

The order partition ``txa_order`` passes its whole sign-off run on the final
database that the record "Partition through clock tree, routing and GDS"
describes, with nothing on the pending list::

  signoff run signoff/txa_order.toml --record -j 8
  SIGNOFF PASS txa_order: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 11 minutes at 8 jobs. It read the layout that the flow had left
in ``build/txa_order`` and rebuilt nothing. The sources were those of commit
29a5131, with two changes that were not yet committed: the testbench's
power-up change below and the cleaned pending list. ``--record`` wrote the
13 main figures into ``runs/signoff.csv``, so the record check was not
compared in this run.

A second run went through ``make signoff SIGNOFF_LEVELS=txa_order`` (4 jobs,
15 minutes) on a checkout of commit b96b347 with the same two changes, the
recorded figures and a copy of the same build. It passed as well, with all 15
recorded figures within 2%, and the partition's four own checks passed after
it::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS txa_order: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Cause and fix
-------------

The previous whole run failed on three counts, none of them in the layout.

The gate-level simulations of the synthesized and the final netlist stopped
at once in every test, on the same assertion::

  fail final/test=workload fails from seed1, seed2, ones: %Error: txa_error_path.sv:176: Assertion failed in berm_txa_tb.dut.u_error_path

The simulation is two-state and starts every flop, the reset synchronizers
included, at a random value, so the design's assertions judged a state that
the power-up reset had not yet cleared. The testbench now holds the
assertions off (``$assertoff``) until the power-up reset has passed through
every synchronizer and turns them on again (``$asserton``). All ten tests
then pass on both netlists from three seeds and from all ones.

Four pending rows (``*:equiv``, ``*:rtl``, ``*:structure``,
``*:crossings``) still said that no final netlist existed. Those checks
passed every item and failed only on the rows themselves::

  fail pending/* nothing fails under the pending row *:equiv: remove the row

They were removed, and so was ``*:gatesim`` once the simulations passed. The
row ``floorplan-txa_order`` was removed because the floorplan check now
passes all 15 items on the placed partition (``make check-floorplan-txa_order``,
utilization 61.4%). The row ``*:record`` was narrowed to the top level, which
has no recorded run yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Previous whole run
     - This run
   * - gatesim
     - 20 of 20 tests failed on the assertion
     - 20 of 20 pass
   * - equiv, rtl, structure, crossings
     - every item passed, each failed on a stale pending row
     - pass
   * - record
     - no row for ``txa_order``
     - figures written
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Results
-------

Timing is extracted from the final layout with 5% OCV, in both modes and at
each corner. Setup in the shift mode has more than 22 ns to spare.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func (ns)
     - Hold, func (ns)
     - Hold, shift (ns)
   * - slow, 1.08 V, 125 C
     - +0.187
     - +0.364
     - +0.364
   * - typical, 1.2 V, 25 C
     - +0.790
     - +0.210
     - +0.210
   * - fast, 1.32 V, -40 C
     - +1.117
     - +0.103
     - +0.103

The worst setup path at the slow corner runs from the ``core_rst_n`` input,
which arrives 4.48 ns into the period as the port budget gives it, to the
reset register ``rst_q``. The worst hold ends at the basis SRAMs' data
inputs::

  pass setup/func/slow_1p08V_125C | 0.18704 ns (at least 0), core_rst_n to rst_q$_DFF_P_/D
  pass hold/func/fast_1p32V_m40C | 0.10311 ns (at least 0), bw_data_q[19]$_DFF_PP0_/Q to u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_DIN[19]

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Static IR drop, VDD and VSS
     - 0.039% and 0.040% (0.47 mV)
     - 2.0%, the partition's share
   * - DRC (KLayout deck, 862 rules)
     - 0 markers
     - 0
   * - LVS
     - 49,719 instances, 23,480 nets and 234 ports matched
     - no fault
   * - Router violations, antenna faults
     - 0, 0
     - 0
   * - Clock skew and latency, sign-off's figures
     - 0.218 ns, 1.168 ns
     -
   * - Clock slew at register pins, typical
     - 124 ps
     - 150 ps
   * - Line and branch coverage
     - 100% (216 of 216), 98.5% (67 of 68)
     - 90%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 85%, 70%
   * - Power in the workload test, typical
     - 32.6 mW
     -
   * - fit_cycles
     - 1,035
     - 1,040

The excerpts behind the table::

  pass drop/VSS | 0.0395 % (at most 2), 0.474 mV at clkbuf_leaf_43__00137_ (646.056, 351.87)
  pass deck | ran 862 KLayout rules; markers in .../drc
  pass top/txa_order | compared 49719 instances, 23480 nets and 234 ports
  pass branches | 98.529 % (at least 90), 67 of 68 covered; not rtl/txa_order.sv:86 (cond_then)
  pass all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)

Project checks on the same layout
---------------------------------

The project's own layout scripts were run on the same final DEF, each
directly with the arguments that its make target gives, so that make
rebuilt nothing. They all pass:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Rule compliance
     - 0 exceptions: clock wiring (128 clock nets), padding (4,148 cells),
       TopMetal1 corridors (50 free tracks)
   * - Electromigration, from the run's supply currents
     - 0 wires or via arrays over the LEF's limits, highest share 14.5%
       on Metal1
   * - Clock figures, three corners by two modes
     - insertion delay 0.999 to 1.383 ns at the slow corner, worst tree
       slew 0.231 ns at ``clkbuf_leaf_23_core_clk/A``
   * - Utilization of the final layout
     - 62.6% of the rows outside the SRAMs and their halos

The scan shift simulation passes through all six chains of the final
netlist (312 to 313 flops each)::

  make scan-shift SCAN_SHIFT_LEVELS=txa_order CHECK_STAGE=final
  SCAN SHIFT PASS: 6 chains

The constraints set no clock-path transition limit
(``set_max_transition -clock_path``), so the clock figures report the tree's
slews at every corner and mode without judging them.

What failed or went unchecked
-----------------------------

- Two mutants survive the testbench and need better tests:
  ``rtl/txa_tap_sum.sv`` line 47 (bit 2 of the constant in
  ``scaled < PP_MIN`` inverted) and ``rtl/txa_basis_buffer.sv`` line 81
  (``read_taken[0]`` stuck at 1). Among the control mutants,
  ``rtl/txa_order_seq.sv`` line 93 (``start`` stuck at 1) survives.
- The test-mode branch of the reset bypass (``rtl/txa_order.sv`` line 86) is
  not covered by the testbench. Only the scan shift simulation runs that
  mode.
- Equivalence and the RTL check compare only with ``scan_en`` and
  ``test_mode`` at 0, and leave the six scan outputs out. The crossing
  search skipped the shift mode.
- DRC and LVS take the SRAMs as black boxes, and DRC did not check density.
  The IR drop is static, with ideal supplies at the TopMetal1 pins. The
  power activity comes from a simulation without cell delays, so glitch
  power is left out.
- Global routing still ends 38 tracks over the adjusted capacity in the read
  channel, as the partition's routing record gives it, though detailed
  routing is clean.
- Neither run rebuilt the partition from a clean checkout. The first read
  the existing build, and the second a copy of it. The four-state check and flat timing need the top level
  and were not run. The figures in ``runs/signoff.csv`` come from a working
  tree with uncommitted changes and must be recorded again from committed
  sources.
