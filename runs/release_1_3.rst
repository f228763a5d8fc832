Sign-off of release 1.3
=======================

Record run
----------

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4`` ran on
a clean clone of 00a114a, with an empty HOME, in 51 minutes. It rebuilt
both levels from the RTL on the sign-off Liberty (run record "Timing
libraries of release 1.3"), with ``signoff/pending`` empty, and wrote
``runs/signoff.csv``. Its layouts are those of the build of 35d1ae7 in that
record (the same DEF checksums), and so are its figures.

.. code-block:: text

   SIGNOFF PASS txa_order: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS berm_txa: 31 passed; not applicable: frozen, rebuilt, record
   PASS  txa_order: built, SIGNOFF PASS
   PASS  berm_txa: built, SIGNOFF PASS
   PASS  check-floorplan-txa_order, rule-compliance-txa_order, clock-figures-txa_order,
         em-txa_order, check-floorplan-berm_txa, rule-compliance-berm_txa,
         clock-figures-berm_txa, em-berm_txa, tm2-spacing, flat-timing, scan-shift,
         xcheck, equiv
   PASS  signoff/pending: no row of an own check that passed
   signoff: 0 failed

Lines of the own checks that bound this release:

.. code-block:: text

   PASS  berm_txa/slow/func/core_clk/spread/registers: spread 0.281 ns over 4678 pins,
         earliest 2.550 ns, latest 2.832 ns, target 0.3 ns
   PASS  txa_order/slow/func/core_clk/spread/registers: spread 0.172 ns over 1877 pins, target 0.2 ns
   PASS  func/slow/setup/all: WNS 0.122 ns, u_power_acc.third_q[9] to u_power_acc.second_acc[183]
   PASS  func/fast/hold/all: WNS 0.081 ns, u_capture.u_ref_skid.in_data[6] to
         u_capture.u_rx_skid.entry[102] (SCD)
   PASS  func/slow/crossing_skew: 1246 register pairs through 916 partition pins,
         worst |capture - launch| 0.173 ns; budget 0.20 ns
   PASS  current_density: highest share 15.2% on Metal1 (top), 13.3% on Metal1 (partition)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8050d4b)
     - Release 1.3
   * - power_mw, whole block
     - 202.94
     - 166.51 (goal 188.0)
   * - power_mw, partition
     - 34.40
     - 30.75 (goal 33.5)
   * - cell_area_um2, top
     - 871,574
     - 841,067 (goal 876,000)
   * - cell_area_um2, partition
     - 336,404
     - 334,200 (goal 338,100)
   * - setup_slack_ns, top and partition
     - +0.197, +0.299
     - +0.123, +0.092
   * - hold_slack_ns, top and partition
     - +0.103, +0.019
     - +0.081, +0.086
   * - synthesized cells, top and partition
     - 47,422, 20,402
     - 47,071, 20,797
   * - wire length, top
     - 3.81 m
     - 3.77 m

The top's figures rest on the partition's timing views and are estimates,
as in every release. Static IR drop is 0.041% at the top and 0.052% in the
partition.

Release run
-----------

``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` ran
on a clean clone of e3743fc, the release commit, which adds these records
and ``runs/signoff.csv`` to 00a114a, with an empty HOME, in 33 minutes. It
rebuilt both levels with the same DEF checksums as the record run and
compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS berm_txa: 32 passed; not applicable: frozen, rebuilt
   PASS  record       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   signoff: 0 failed (every own check passed, signoff/pending empty)

Both reports carry ``"release": true``. CI (``make ci``) on another clean
clone of e3743fc, run at the same time, passed 42 of 42 steps in 31
minutes.

Earlier release 1.3
-------------------

Before the record run, commit 0880053 had been named release 1.3 on the layout of
b0c6b63, with four items open (the partition's area goal, the top's
register spread, the flat setup and one crossing pair) and the verdict
SIGNOFF OPEN at both levels. All four closed on the sign-off Liberty and
the ECO stage's buffers for early registers. That commit is not signed off.
