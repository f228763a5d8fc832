Sign-off of release 1.2 at dc9ce45
==================================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8`` ran on a clean
clone of commit dc9ce45, the design of the release 1.2 re-spin, and took 45
minutes. It wrote the figures of both levels into ``runs/signoff.csv``. The
later commits up to the one that records them change the documents, the
pending list and, in a11db13 and its revert eb777b0, nothing of the design.

Results
-------

::

  SIGNOFF PASS txa_order: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL berm_txa (not signed off): 29 passed; failed: routing, lvs; not applicable: frozen, rebuilt, record
    fail shorts: 1 shorts: net3509 to net6572 on TopMetal1 at 1218.520 367.500 um
  PASS  check-floorplan-txa_order, rule-compliance-txa_order, clock-figures-txa_order, em-txa_order
  PASS  check-floorplan-berm_txa, rule-compliance-berm_txa, em-berm_txa, tm2-spacing, scan-shift, xcheck, equiv
  FAIL  clock-figures-berm_txa
    FAIL  berm_txa/slow/func/core_clk/spread/registers: spread 0.342 ns over 4678 pins, target 0.3 ns
  FAIL  flat-timing
    FAIL  func/slow/setup/core_clk: WNS -0.090 ns, u_error_path.g_order[3].pp_hold[26]$_DFF_PP0_/Q
          to u_error_path.err_im[0]$_DFF_PP0_/D

The partition is signed off. The top fails on one TopMetal1 short between
two signal nets over u_order3, which the routing and LVS checks both report,
and on two of the project's own checks. All three stand in
``signoff/pending`` with their causes. The run was started while the
pending list was still empty, so the sign-off command printed FAIL where the
rows now make it OPEN. The three items were settled in the commits up to
41cb2ff (run record "Closure of release 1.2"), and the sign-off run of
2b3446a passed both levels (run record "Sign-off of release 1.2").

Figures against release 1.1
---------------------------

Release 1.1's figures are those of its release run at 7daff17 (the ECO'd
top) and of the clock checks on its layout (run record "Clock checks on
release 1.1"). Clock figures are late arrivals of the rising edge without
derate on the sign-off parasitics, at the slow corner in the functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2 (dc9ce45)
   * - Root or crossing far-end slew
     - 0.568 ns (unbuffered root)
     - 0.106 ns (core_clk_crossing_receiver/A)
   * - Highest clock-pin slew, top: slow, typical, fast
     - 0.727, 0.589, 0.486 ns
     - 0.214, 0.139, 0.094 ns
   * - Highest clock-pin slew, partition: slow, typical
     - 0.257, 0.211 ns
     - 0.215, 0.164 ns
   * - Partition clock pins
     - 0.953 to 1.278 ns
     - 1.627 to 1.639 ns
   * - Top registers and SRAMs
     - 2.176 to 2.607 ns (0.431)
     - 2.755 to 3.097 ns (0.342), target 0.30
   * - Partition registers and SRAMs
     - 0.211 ns
     - 1.396 to 1.567 ns (0.171), target 0.20
   * - Worst crossing register pair
     - 0.593 ns
     - 0.180 ns, budget 0.20
   * - Setup, hold: partition
     - +0.187, +0.103 ns
     - +0.299, +0.019 ns
   * - Setup, hold: top (estimate)
     - +0.201, +0.085 ns
     - +0.127, +0.105 ns
   * - Flat timing: func setup, fast hold
     - +0.133, +0.076 ns
     - -0.090, +0.003 ns
   * - Synthesized cells: partition, top
     - 20,402, 47,066
     - 20,402, 47,422
   * - Spare cells: partition, top
     -
     - 330, 1,056
   * - Placed utilization without spares: partition, top
     - 61.4%, 62.4%
     - 60.9%, 62.9%
   * - Power on the workload: partition, top (estimate)
     - 32.5, 188.7 mW
     - 34.4, 204.1 mW
   * - Router violations: partition, top
     - 0, 0
     - 0, 4 markers of one short
   * - Rule compliance, IR drop, electromigration, TopMetal2 spacing
     - 0 exceptions, 0.048%, 17.0%, 0
     - 0 exceptions, 0.049%, passed, 0

What was not run
----------------

The release run with the sign-off command's release bars was not made,
because the top has open items. ``make handoff`` was run in the same clone
and built every view of both levels. CI ran on a clean clone of 4f6ee50.
