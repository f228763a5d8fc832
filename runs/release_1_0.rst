Release 1.0
===========

``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=8`` was run on a
clean clone of the release commit 2c558bb. With ``--release`` the sign-off
command applies its release bars, in which an open item fails, and compares
the run's figures with those recorded at 66a6b71 in ``signoff.csv``. The
two flags can't be given together, so the figures were recorded in the
earlier run (run record "Whole sign-off after the clock-wiring closure").
The whole run took 25 minutes on 8 cores.

Verdicts::

  SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS berm_txa: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       15 of 15 items passed, 0 s   (txa_order)
  PASS  record       16 of 16 items passed, 0 s   (berm_txa)
  signoff: 0 failed

Every own check of the project passed in the same run, as at 66a6b71:
floorplan and scan targets, rule compliance, clock figures, electromigration,
TopMetal2 spacing, flat timing, scan shift, the four-state check and
equivalence.

The figures equal those of 66a6b71: setup +0.187 and +0.328 ns, hold +0.103
and +0.085 ns, static IR drop 0.040% and 0.048%, power 32.5 mW for the
partition and 187 mW for the whole block, for txa_order and berm_txa in that
order. The layout is the same, since the commits in between changed only
documents and records.

``make handoff`` on the working build of the same layout wrote every view of
both levels, the top's Liberty views at the three corners included. The
views are built, not committed.
