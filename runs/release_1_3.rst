Sign-off of release 1.3
=======================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4`` ran on
a clean clone of e17dd87, with an empty HOME, in 53 minutes. Its flow
inputs equal those of b0c6b63 and of the release commit, which adds the
corrected bad-input case of the clock-figures check, the gating proofs and
these records. It rebuilt both levels from the RTL and gave the same
figures as the build of b0c6b63 in the run record "Power of release 1.3",
and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN txa_order (not signed off): 28 passed; open: goals
   SIGNOFF OPEN berm_txa (not signed off): 30 passed; open: levels
   FAIL  clock-figures-berm_txa   (listed: spread 0.308 ns)
   FAIL  flat-timing              (listed: setup -0.079 ns, crossing pair 0.202 ns)
   PASS  check-floorplan, rule-compliance, em (both levels), clock-figures-txa_order,
         tm2-spacing, scan-shift, xcheck, equiv, signoff/pending
   signoff: 4 failed

The four lines that make counts as failed are the two levels' SIGNOFF OPEN
and the two own checks listed in the pending list. Release 1.3 is
therefore not signed off. With goals listed as pending the sign-off
command's release bars fail, so no run with ``--release`` was made, as the
order of this release provides. No separate run was made on a clean clone
of the release commit itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8050d4b)
     - Release 1.3
   * - power_mw, whole block
     - 202.94
     - 176.45 (goal 188.0)
   * - power_mw, partition
     - 34.40
     - 33.02 (goal 33.5)
   * - cell_area_um2, top
     - 871,574
     - 865,890 (goal 876,000)
   * - cell_area_um2, partition
     - 336,404
     - 339,621 (goal 338,100, open)
   * - setup_slack_ns, top and partition
     - +0.197, +0.299
     - +0.185, +0.064
   * - hold_slack_ns, top and partition
     - +0.103, +0.019
     - +0.101, +0.070
   * - synthesized cells, top and partition
     - 47,422, 20,402
     - 47,798, 20,523
   * - wire length, top
     - 3.81 m
     - 3.98 m

CI on a clean clone of e17dd87 passed 41 of 42 steps in 33 minutes. The
step that failed, the clock-figures bad inputs of the top, split two pin
slews that read 0.2328 ns alike on three leaf buffers of one net, and is
corrected in bdb4d38.
