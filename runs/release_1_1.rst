Release 1.1
===========

``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=8`` was run on a
clean clone of the release commit 7daff17. The run builds everything from
the committed files (both levels of release 1.0, then the release 1.1 ECO on
the released top), runs the sign-off command with its release bars on each
of the three configurations, ``signoff/txa_order.toml``,
``signoff/berm_txa.toml`` (release 1.0) and ``signoff/berm_txa_eco.toml``
(release 1.1), and then every own check of the project on each level. With
``--release`` an open item fails, and each run's figures are compared with
those recorded in ``signoff.csv``: for txa_order and berm_txa those of
66a6b71, for berm_txa_eco those of the ECO's sign-off run on the build of
b4b0f49 (run record "Release 1.1: functional ECO on the released top"). The
whole run took 56 minutes on this machine, beside a CI run of the same
commit.

Verdicts::

  SIGNOFF PASS txa_order: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS berm_txa: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS berm_txa_eco: 32 passed; not applicable: rebuilt, faults
  PASS  record       15 of 15 items passed, 0 s   (txa_order)
  PASS  record       16 of 16 items passed, 0 s   (berm_txa)
  PASS  record       16 of 16 items passed, 0 s   (berm_txa_eco)
  PASS  frozen       7 of 7 items passed          (berm_txa_eco)
  PASS  goals        6 of 6 items passed          (berm_txa_eco)
  PASS  signoff/pending: no row of an own check that passed
  signoff: 0 failed

Every own check of the project passed in the same run, at each level:
floorplan and scan targets, rule compliance, clock figures, electromigration,
TopMetal2 spacing, flat timing, scan shift, the four-state check and
equivalence, and for the ECO'd top also the frozen table equal to the one
built and the new testbench runs on the patched copy (``make eco-tests``).

The ECO's frozen figures against its own targets: start cells moved 0 (at
most 0), cells removed 1,451 (at most 1,561), cells added 2,170 (at most
2,466), nets rerouted 5,053 (at most 7,934). The ECO'd top's figures equal
those of the b4b0f49 build: setup +0.201 ns, hold +0.085 ns, cell area
829,720 um2, power 188.7 mW, flat timing func setup +0.133 ns and fast hold
+0.076 ns. The clean clone's ECO'd DEF has the same SHA-256 as the working
build's (e5c91c78...), and the released top's the same as release 1.0's
working build. Release 1.0's figures equal those of 66a6b71 (setup +0.187
and +0.328 ns, hold +0.103 and +0.085 ns).

``make handoff`` on the working build of the same layout wrote every view of
release 1.1 into ``build/handoff/``: the ECO'd top's GDS, LEF, netlist, SPEF
at three corners, the constraints of both modes, Liberty views of the
functional and shift modes at slow, typical and fast, each corner written in
a session of its own, the pin order and the rule-compliance report, beside
the partition's views of 1.0. The views are built, not committed.

CI on a clean clone of the same commit passed all 46 steps in 37 minutes.
