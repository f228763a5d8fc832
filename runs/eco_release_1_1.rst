Release 1.1: functional ECO on the released top
===============================================

Release 1.1 raises SKID_DEPTH from 4 to 5, so that a lead of exactly 4 beats
is never throttled (design review case E1, run record "Stream skew fault of
release 1.0"). The change is made as an ECO on the released top's final
database. The repository's RTL, testbench and flow stay those of release 1.0,
and ``make signoff`` still rebuilds and signs off 1.0. The RTL change
(``eco/skid_depth.patch``) and the new testbench runs
(``eco/stream_skew_test.patch``) are applied by make to a copy in
``build/eco/src``. The partitions are not touched.

How the stage finds what changed
--------------------------------

``make eco-plan`` runs ``flow/berm_txa_eco/cones.py`` on the released
synthesis, the patched synthesis and the released final netlist. A cone end
is a data, reset or enable pin of a register, clock gate or macro, or an
output port. Every cone end of the patched synthesis is compared with the
same end of the released synthesis by bit-parallel simulation of 65,536
patterns over the cone boundary (register and macro outputs and input ports,
matched by register name), with uniform bits in half of the patterns and
biased ones in the rest. An end is changed where the patterns tell the two
functions apart, or where its cone reads a register that the release adds.

Three earlier attempts were seen to fail and were changed:

- A structural hash of the cones marked 3,777 ends changed, because the
  patched synthesis had restructured untouched logic in the evaluator and the
  power accumulators.
- 4,096 uniform patterns missed the enable of ``u_capture.block_shift``,
  which changes only when a pair is taken at address 0 while the read pointer
  points at the fifth entry. Equivalence then failed on those 12 registers.
  The biased patterns and the rule on new registers found all of them.
- Reusing released nets by their pattern words joined a new cone to the next
  value of a register-file register, which differs from its output only in a
  write cycle. The path through the AXI write decode missed setup by 4.0 ns.
  A released net is now reused only where it reads the same boundary as the
  patched net, at most 16 signals, and computes the same function over every
  assignment of them.

Plan
----

From ``build/berm_txa_eco/reports/eco_plan.rpt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cone ends compared
     - 16,788
   * - Cone ends changed
     - 666
   * - Registers added (33 entry bits and 2 pointer bits in each skid buffer)
     - 70
   * - Register pins rewired (data, reset and clock-gate enables)
     - 456
   * - Cells brought in from the patched synthesis
     - 1,617
   * - Released nets reused at the cone boundary
     - 560
   * - Released cells left driving nothing
     - 1,561

The changed registers are the entries, pointers, counts, boundary registers
and tready of both skid buffers; in capture the alignment state, the discard
counters, the fill address, the block shifts, the swap state and the
realignment event; the received buffer's write data and valid and its write
gate; and the basis generator's first stage and input gate.

The stage
---------

``flow/berm_txa_eco/eco.tcl`` reads the released final database and locks
every start cell. It frees the changed register pins, adds the new cells and
registers (scan twins of the synthesized flops), connects them, places each
new cell at the median of the pins on its nets, and spreads them over 10 um
bins with free area before legalization. Repeaters of the old cones that a
new cell joins stay, so that their wires across the partitions are reused
(110 of them). The other 1,451 cells of the plan are removed.

The new registers are clocked as follows. A register joins a leaf buffer
with room of the depth that its nearest start register has, within 25 um,
where that leaf's clock arrives within 0.04 ns of the mean arrival of the
eight released registers nearest it. The others are grouped (up to eight
within 40 um) and get a new leaf buffer each (22 of them). Its parent is
the clock net with room, at the right depth and not driven by a buf_1,
whose leaves' mean arrival comes nearest that of the released registers
around the group, with 0.0002 ns added per um from the group to the
parent's nearest leaf. The arrivals are those of the released top's own
extraction at the slow corner (``flow/berm_txa_eco/leaf_arrivals.tcl``,
written to ``build/berm_txa_eco/leaf_arrivals.tsv``; 0.93 to 2.57 ns over
the 378 leaves, where the router's estimate from placement gave every leaf
1.92 to 2.00 ns). The new leaf buffer stands beside that nearest leaf, so
that the parent net keeps its extent, and its own leaf net runs to the
group: a copy of that leaf's buffer, at least sg13g2_buf_4, and
sg13g2_buf_8 for a leaf net over 150 um.

The new registers are stitched into chains 26 and 27 (389 flops each, at
most 400), and the new logic is repaired with every start cell untouched, at
placement and again on the global routes, loads and slews with a margin of
20%. On the global routes the released nets that the ECO did not touch are
held as well. The patched copy is synthesized for a 5.44 ns core clock,
because the new cones can't be sized once they sit between locked cells.
The touched nets lose their wires and are routed again; nets that find no
free TopMetal1 track over a partition are routed again below TopMetal1
through the channel. Antenna repair, the stop on clock trunk wiring below
Metal4 and fill follow as in the released stages, and the stage writes the
routed database ``route.odb``.

The closure stage, ``flow/berm_txa_eco/closure.tcl``, reads ``route.odb``
with its own extraction at slow and fast in both modes, holds every cell in
place and unchanged and every clock net, and repairs setup and hold with the
released flow's margins (0.03 and 0.05 ns) by new buffers alone. It then
routes the changed nets, repairs antennas, fills, and writes the final
database. DEF, netlist, parasitics, constraints and GDS follow from it as in
the released stages.

Figures
-------

The ECO's own sign-off run, ``signoff run signoff/berm_txa_eco.toml -j 10
--record`` on the working build of commit b4b0f49 (the ECO stage, the
closure stage, their views and the reference netlist rebuilt by make),
passed every check but one item: the goals check failed only on the pending
row of cells added, which nothing failed under any more (the row is now
removed). DRC took 38 minutes of it.

::

  PASS  equiv        6 of 6 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       22 of 22 items passed
  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed, 2252 s
  FAIL  goals        6 of 7 items passed, 0 s
          fail pending/cells_added: nothing fails under the pending row
          berm_txa_eco:goals:cells_added: remove the row
  SIGNOFF FAIL berm_txa_eco (not signed off): 30 passed; failed: goals

Frozen figures against the ECO's own targets (the bounds are derived in
the header of ``signoff/berm_txa_eco.frozen.toml`` from the plan: the plan's
cells times 1.42, twice the 21% that the released flow's repairs added to
its synthesis, plus one leaf buffer a new register):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
     - State
   * - cells_moved
     - 0
     - 0
     - met
   * - cells_resized
     - 0
     - (none)
     -
   * - cells_removed
     - 1,451
     - at most 1,561
     - met
   * - cells_added
     - 2,170
     - at most 2,466
     - met
   * - nets_rerouted
     - 5,053
     - at most 7,934
     - met

Of the 2,172 cells that the final DEF holds beyond the start's (fill left
out; the sign-off command counts 2,170), 1,600 are the patched synthesis's
cones and the stage's own fanout buffers, 70 registers and 22 leaf buffers;
the repairs added 230 rebuffer cells, 134 fanout buffers, 88 hold buffers
(3 at placement, 40 on the global routes, 45 in the closure stage) and 28
others. The first build of the stage (commit f945a8f) had added 2,525 cells,
296 of them hold buffers, for three causes, each traced on the routed
database with the probes named here:

- Its 28 new leaf buffers hung on the parent of the nearest leaf of the
  right depth. The leaves of those parents arrive up to 0.1 ns later at the
  fast corner than the registers around the new ones, since the nearest
  leaf can belong to another branch. The parent is now chosen by arrival.
- The new leaf buffers stood at the new registers, a median 595 um (263 to
  1,665 um) from their parents' drivers, which stretched the parent nets and
  clocked the sibling leaves later. With the leaf buffer beside a sibling,
  the hold buffers of the global-route repair fell from 253 to 159.
- The global-route repair worked on every endpoint. Its estimate is
  pessimistic on the released logic: 142 endpoints of the error path, the
  result read-out and the receive buffer's SRAM inputs took 159 buffers,
  where the released top met hold at sign-off with +0.085 ns. With the
  untouched released nets held there, it added 40.

One path then missed hold on the flow's extraction of the routed ECO:
u_result_read.req_seen to the scan input of u_fit_seq.published_shift[6],
-0.016 ns at fast (+0.14 ns in release 1.0). Its launch register's clock
came 0.13 ns earlier, because its leaf hangs on clknet_7_10__f_core_clk, a
1,650 um parent net that took four new leaf buffers and was routed again
with another shape. The closure stage added 45 hold buffers for it and the
paths under the 0.05 ns margin. The flat-timing miss of the first build
(u_fit_seq.power_clear to the enable of u_power_acc.u_gate_first, -0.019
ns) had the same kind of cause: the launch register's leaf hangs on
clknet_7_38__f_core_clk, which took a new leaf 491 um from its driver: the
leaf's registers are clocked at 2.40 ns at slow in release 1.0 (the flow's
extraction, ``build/berm_txa_eco/leaf_arrivals.tsv``) and the launch came at
2.73 ns in the first build (the sign-off parasitics). On this build that
path is not among the failing ones, and flat timing passes.

Timing and other figures, release 1.0 (make signoff at 66a6b71) against the
ECO'd top:

.. list-table::
   :header-rows: 1

   * - Figure
     - berm_txa (1.0)
     - berm_txa_eco (1.1)
   * - Setup slack, slow, func
     - +0.328 ns
     - +0.201 ns
   * - Hold slack, fast
     - +0.085 ns
     - +0.085 ns
   * - Flat timing, func setup at slow and hold at fast, on the sign-off parasitics
     - +0.132 ns, +0.076 ns
     - +0.133 ns, +0.076 ns
   * - core_clk port skew, shift mode, slow (sign-off)
     -
     - 0.256 ns (first build 0.419 ns)
   * - Clock slew at the typical corner
     -
     - 119.7 ps (limit 150)
   * - Cell area
     - 818,387 um2
     - 829,720 um2
   * - Static IR drop, VDD
     - 0.048%
     - 0.048%
   * - Power, workload, typical
     - 187.2 mW
     - 188.7 mW
   * - DC electromigration, highest share
     - 16.1%
     - 17.0%
   * - Coverage, lines and branches
     - 99.7%, 98.9%
     - 99.7%, 98.9%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Scan chains
     - 39, longest 355
     - 39, longest 389
   * - Router violations, antenna, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean

Own checks on the ECO'd top, run by make on the same build, all passed: the
frozen table equal to the one built, floorplan and scan targets, rule
compliance with no exception to any of the three rules, clock figures at
every corner and mode, electromigration, TopMetal2 spacing, flat timing
across the hierarchy on the sign-off run's parasitics, scan shift through
all 39 chains, the four-state check on the patched RTL and the ECO netlist,
and equivalence of the final netlist with the patched RTL.

The earlier attempts, each read at sign-off or at the flow's estimate:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Change that followed
   * - Random-pattern reuse of released nets
     - setup -4.0 ns through the AXI write decode
     - exact reuse by support and full assignment
   * - New cones routed afresh
     - 12 TopMetal1 shorts at the partition edges
     - keep the old repeaters, reroute violations below TopMetal1
   * - Synthesis at 6.4 ns
     - setup -0.122 ns at sign-off, count to discard counter
     - synthesis at 5.44 ns, setup +0.174 ns
   * - buf_2 leaf copies of eight registers
     - clock slew 170 ps at typical
     - joins within 25 um, buf_4 leaves
   * - Patched synthesis as the equivalence reference
     - 207 registers undecided
     - ECO reference netlist, 6 of 6 proved in 2 minutes
   * - New leaf buffers on the parent of the nearest leaf, at the registers
     - 2,525 cells added (bound 2,466), 296 hold buffers; flat setup -0.019 ns
     - parent by extracted arrival, leaf beside a sibling
   * - Parent by the router's placement estimate of arrival
     - every leaf 1.92 to 2.00 ns, so distance chose; 275 hold buffers on the global routes
     - arrivals from the released top's extraction (253)
   * - Global-route repair on every endpoint
     - 159 hold buffers on released logic
     - untouched released nets held, closure stage on the extraction


What was not done
-----------------

- The figures above come from the working build of b4b0f49. ``make
  signoff`` with the release bars on a clean clone of the release commit
  7daff17 rebuilt the same layout and passed (run record "Release 1.1").
- The frozen check compares placement, clock tree, pins and outline only;
  the start nets whose loads the ECO moved onto new buffers keep their
  drivers but not their wiring, and the check has no figure for them.
- Rerouting a parent clock net with a new leaf moves the clock of its other
  leaves (0.13 ns at fast on clknet_7_10__f_core_clk). The stage does not
  keep the released wiring of those nets; the closure stage and the flat
  timing catch what it costs, and the arrivals of the released registers
  are not compared before and after by any check of the project.
