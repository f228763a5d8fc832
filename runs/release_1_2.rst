Sign-off of release 1.2
=======================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4`` ran on a
clean clone of commit 2b3446a. It built both levels from the RTL and took 36
minutes for the sign-off runs and the project's own checks after the build.
The layout is that of 41cb2ff: the commits after it change documents and
run records only. The run wrote the figures of both levels into
``runs/signoff.csv``.

Results
-------

::

  PASS  txa_order: built, SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels, faults, record)
  PASS  berm_txa: built, SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, record)
  PASS  check-floorplan-txa_order, rule-compliance-txa_order, clock-figures-txa_order, em-txa_order
  PASS  check-floorplan-berm_txa, rule-compliance-berm_txa, clock-figures-berm_txa, em-berm_txa
  PASS  tm2-spacing, flat-timing, scan-shift, xcheck, equiv
  PASS  signoff/pending: no row of an own check that passed

Both levels are signed off, with every own check passing and the pending
list empty. The closure that led here is in the run record "Closure of
release 1.2".

Figures against release 1.1
---------------------------

Release 1.1's figures are those of its release run at 7daff17 (the ECO'd
top) and of the clock checks on its layout (run record "Clock checks on
release 1.1"). Clock figures are late arrivals of the rising edge without
derate on the sign-off parasitics, at the slow corner in the functional
mode unless named. dc9ce45 is the first sign-off run of the re-spin (run
record "Sign-off of release 1.2 at dc9ce45").

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - Release 1.1
     - dc9ce45
     - Release 1.2 (41cb2ff)
   * - Root or crossing far-end slew
     - 0.568 ns (unbuffered root)
     - 0.106 ns
     - 0.106 ns (core_clk_crossing_receiver/A)
   * - Highest clock-pin slew, top: slow, typical, fast
     - 0.727, 0.589, 0.486 ns
     - 0.214, 0.139, 0.094 ns
     - 0.204, 0.133, 0.091 ns, both modes
   * - Highest clock-pin slew, partition: slow, typical, fast
     - 0.257, 0.211 ns, -
     - 0.215, 0.164 ns, -
     - 0.215, 0.164, 0.142 ns, both modes
   * - Partition clock pins
     - 0.953 to 1.278 ns
     - 1.627 to 1.639 ns
     - 1.624 to 1.630 ns (0.006), target 0.05
   * - Top registers and SRAMs
     - 2.176 to 2.607 ns (0.431)
     - 2.755 to 3.097 ns (0.342)
     - 2.877 to 3.171 ns (0.294), target 0.30
   * - Partition registers and SRAMs
     - 0.211 ns
     - 0.171 ns
     - 1.396 to 1.567 ns (0.171), target 0.20
   * - Worst crossing register pair
     - 0.593 ns
     - 0.180 ns
     - 0.168 ns of 1,246 pairs, budget 0.20
   * - Setup, hold: partition
     - +0.187, +0.103 ns
     - +0.299, +0.019 ns
     - +0.299, +0.019 ns
   * - Setup, hold: top (estimate)
     - +0.201, +0.085 ns
     - +0.127, +0.105 ns
     - +0.197, +0.103 ns
   * - Flat timing: func setup, fast hold
     - +0.133, +0.076 ns
     - -0.090, +0.003 ns
     - +0.025, +0.003 ns
   * - Synthesized cells: partition, top
     - 20,402, 47,066
     - 20,402, 47,422
     - 20,402, 47,422
   * - Spare cells: partition, top
     -
     - 330, 1,056
     - 330, 1,056
   * - Placed utilization without spares: partition, top
     - 61.4%, 62.4%
     - 60.9%, 62.9%
     - 60.9%, 62.9% (61.8%, 64.0% with them)
   * - Power on the workload: partition, top (estimate)
     - 32.5, 188.7 mW
     - 34.4, 204.1 mW
     - 34.4, 202.9 mW
   * - Router violations: partition, top
     - 0, 0
     - 0, 4 markers of one short
     - 0, 0
   * - Rule compliance, IR drop, electromigration, TopMetal2 spacing
     - 0 exceptions, 0.048%, 17.0%, 0
     - 0 exceptions, 0.049%, passed, 0
     - 0 exceptions, 0.049%, 14.7% of the limit, 0

The partition is the same layout as at dc9ce45. The top's setup slack is
the sign-off command's, on the partitions' timing views; flat timing reads
both netlists with their sign-off parasitics and gives the worst setup path
in the error path (u_error_path.g_order[3].pp_hold[26] to err_im[0]) and
the worst fast hold inside a partition, at an SRAM's data input. The top's
worst clock-pin slew is at clkbuf_2_0_0_core_clk_north_3_out/A in every
corner. The electromigration figure is the highest share of a limit, on
Metal1.

Release run
-----------

``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` ran on
a clean clone of the release commit 8050d4b, whose layout is that of
41cb2ff, and then ``make handoff`` in the same clone. The build took 6
minutes and the sign-off runs and own checks 24 minutes::

  SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS berm_txa: 32 passed; not applicable: frozen, rebuilt
  PASS  every own check of both levels, as in the record run
  PASS  signoff/pending: no row of an own check that passed

With the release bars, the record check compared each level's main figures
with ``runs/signoff.csv`` and passed (15 and 16 items). The final DEF of
each level equals that of the record run's clean clone of 2b3446a byte for
byte. ``make handoff`` built the views of both levels in
``build/handoff/``: GDS, LEF, Liberty of both modes at the three corners,
netlist, SPEF of the three corners, SDC of both modes, pin order and the
rule-compliance report.

CI on a clean clone of 8050d4b passed 41 of 41 steps in 22 minutes.
