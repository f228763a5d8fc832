Release 1.1 folded into the RTL
===============================

Release 1.1 fixed case E1 of the Berm-TXA design review (a stream that
leads by exactly 4 beats is refused a beat in cycle 5) with skid buffers of
5 beats, as an ECO on the released top. Its RTL change and its new testbench
runs lived as patches applied to a copy of the release 1.0 sources. For
release 1.2 both patches were applied to ``rtl/`` and ``tb/`` at commit
35ed767, ``skew_full_rate`` and ``clear_timing`` joined the top's bench runs,
and the ECO's stages, configuration and targets were removed.

Two runs showed the fault and the clear timing before the fold, and both
needed a new home (case C3 of the design review). The fault is now a fault
of the top's sign-off configuration, ``tests/cases/fault_skid_depth_4.patch``,
which sets SKID_DEPTH back to 4 and must fail the bench at
``skew_full_rate``. ``clear_timing`` with the probe of the clear registers
runs on the RTL in ``make clear-timing-probe``, which CI runs, since the
probe reads registers inside the design and can't join the sign-off bench.

Runs
----

All runs were made on 2026-12-25 on the sources of 35ed767, with 4 cores:

- ``signoff run signoff/berm_txa.toml --only lock,design,bench,coverage,mutants,faults -j 4``
  (10 minutes) and ``signoff run signoff/txa_order.toml --only
  lock,design,bench,coverage,mutants -j 4`` (4 minutes). The lock check
  gave N/A, because the working copy had no locked folder beside it. Both
  locked limits files were compared with ``cmp`` instead and are equal.
- ``make proofs`` (10 minutes), whose six proofs of the surviving mutants
  passed, each task that must fail failing.
- ``make clear-timing-probe``, and the same target on a scratch copy of the
  sources whose fit sequencer makes an idle CLEAR_POWER act one cycle late.
- The top's equivalence, on the synthesis of the same RTL from the release
  1.1 build (a netlist synthesized at a core clock of 5.44 ns), with x of
  the RTL free and as don't care, and the two bad inputs of the top with
  don't care.

The fault, as the sign-off command judged it::

  PASS  faults       1 of 1 items passed, 58 s
  caught by bench:run/test=skew_full_rate: BENCH FAIL, after: FAIL skew_tready:
  ref tvalid high and tready low in core cycle 179 (cycle 5 of the case), ref
  leading by 4 beats, 5 ref and 1 rx beats taken

With the fault, ``skew_full_rate`` failed on the tready check in both
directions, each in cycle 5 of its case, and the other eleven runs passed.

The clear timing, on the RTL and on the bad copy::

  clear-timing-probe: BENCH PASS, exit 0, 11 clear cycles judged, 3 s
  CLEAR TIMING PASS: every clear acted in its cycle

  FAIL clear_cycle_2: CLEAR_POWER reached the core in core cycle 3526 (idle), acted in 3529 and -1, due 3528
  CLEAR TIMING FAIL: see build/checks_sim/clear_probe/clear_timing.log

The top's equivalence::

  golden_x free:      INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  golden_x dont_care: EQUIVALENT (exit 0), 15 s

The skid buffer of 5 beats reads its entries with a 3-bit pointer, whose
codes 5 to 7 never occur and read as x in the RTL, so the top's check now
sets ``golden_x: dont_care``, as the ECO's check of release 1.1 did. With it,
a gate changed before the irq flop and one before the s_ref_tready flop
were both found (not equivalent after 39 s and 32 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 sources
     - Folded RTL, 35ed767
   * - Runs of the top's sign-off bench
     - 10, the two new runs only on the patched copy
     - 12, all BENCH PASS
   * - Simulation time of the bench runs, sign-off command
     - 19.1 s (10 runs)
     - 18.1 s (12 runs)
   * - Faults caught
     - none configured
     - 1 of 1
   * - Coverage of the top, lines and branches
     - 99.65% (1,148 of 1,152), 98.86% (435 of 440)
     - 99.65% (1,148 of 1,152), 98.86% (435 of 440)
   * - Mutants of the top, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, the same five survivors
   * - Mutants of the partition, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - fit_cycles, workload run
     - 1,035
     - 1,035

The figures of the release 1.1 sources are those of the top's sign-off run
in the release 1.1 build, whose sources are those of release 1.0, and of
the run record "Stream skew of 4 beats on release 1.0".

Not run
-------

- The gate-level bench, the layout flow from synthesis on, and every check
  that reads a layout. They follow with the layout of release 1.2.
- The top's equivalence on a netlist of this commit. It was run on the
  synthesis of the same RTL from the release 1.1 build.
- ``make ci`` as a whole, and the sign-off of the sources at 8 cores as CI
  gives it.
- The partition's bench runs the top's testbench with the partition's RTL,
  and its design description keeps the ten runs of release 1.0.
