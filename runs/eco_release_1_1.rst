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
(110 of them). The other 1,451 cells of the plan are removed. The new
registers join leaf buffers of the depth that their nearest start register
has, within 25 um, or a new leaf buffer (28 of them, sg13g2_buf_4) on the
parent net of the nearest leaf of that depth, never on a parent driven by a
buf_1. They are
stitched into chains 26 and 27 (389 flops each, at most 400), and the new
logic is repaired with every start cell untouched, at placement and again on
the global routes, loads and slews with a margin of 20%. The patched copy
is synthesized for a 5.44 ns core clock, because the new cones can't be
sized once they sit between locked cells. The touched nets lose their wires and are routed again;
two of them, which found no free TopMetal1 track over u_order3, are routed
again below TopMetal1 through the channel. Antenna repair, the stop on clock
trunk wiring below Metal4, fill and the writing of DEF, netlist and GDS
follow as in the released stages.

Figures
-------

The ECO's own sign-off run, ``signoff run signoff/berm_txa_eco.toml -j 10
--record`` on the working build of commit f945a8f (the ECO stage, its
views and the reference netlist rebuilt by make), passed 30 checks and
failed one: the goal on cells added. DRC took 27 minutes of it.

::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed, 1637 s
  FAIL  goals        5 of 6 items passed
          fail cells_added: 2525 (at most 2466)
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
     - 2,525
     - at most 2,466
     - missed by 59
   * - nets_rerouted
     - 5,715
     - at most 7,934
     - met

Of the 2,525 cells added, 1,559 came from the patched synthesis (some of
its 1,617 were removed or merged by the repairs), 70 are registers, 28 leaf
buffers and 28 fanout buffers, and the repairs added 320 inverter and buffer
pairs, 296 hold buffers, 189 fanout buffers and 35 others. The removed cones
had held 5 hold buffers. The new registers' clocks arrive up to 0.42 ns
after the mean of the core clock (port skew in the shift mode, 2.776 ns
against 2.357 ns at slow). A probe of the final database traced why: the
28 new leaf buffers stand a median 595 um (263 to 1,665 um) from the driver
of the parent net that they hang on, because the stage picks the parent of
the nearest leaf of the right depth, and that parent's driver can be far
from the leaf. The long trunk wire clocks the new registers late, and the
paths into them then needed hold buffers. The next step is to pick the
parent by the distance of its own driver. A trial with buf_2 copies as new
leaf buffers, four registers each, added 322 hold buffers and was dropped.

Timing and other figures, release 1.0 (make signoff at 66a6b71) against the
ECO'd top:

.. list-table::
   :header-rows: 1

   * - Figure
     - berm_txa (1.0)
     - berm_txa_eco (1.1)
   * - Setup slack, slow, func
     - +0.328 ns
     - +0.104 ns
   * - Hold slack, fast
     - +0.085 ns
     - +0.085 ns
   * - core_clk skew, slow (sign-off)
     - 0.663 ns
     - 0.629 ns
   * - Clock slew at the typical corner
     -
     - 130.7 ps (limit 150)
   * - Cell area
     - 818,387 um2
     - 832,579 um2
   * - Static IR drop, VDD
     - 0.048%
     - 0.048%
   * - Power, workload, typical
     - 187.2 mW
     - 188.6 mW
   * - DC electromigration, highest share
     - 16.1%
     - 17.2%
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

Own checks on the ECO'd top, run by make on the same build: rule compliance
with no exception to any of the three rules (256 trunk nets; the longest
accepted pin access is 1.72 um on Metal3 of clknet_7_57__f_core_clk at a new
leaf buffer, 1.44 um beyond its pin), floorplan and scan targets, clock
figures at every corner and mode, electromigration, TopMetal2 spacing, scan
shift through all 39 chains, the four-state check on the patched RTL and the
ECO netlist, equivalence of the final netlist with the patched RTL (with
its bad input found), and ``make eco-tests`` all passed. Flat timing
failed: func setup -0.019 ns at the slow corner on u_fit_seq.power_clear to
the enable of u_power_acc.u_gate_first, a path that the ECO did not
rebuild.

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
   * - New cells bound at 2,466
     - 2,525
     - open (pending list)


What was not done
-----------------

- ``make signoff`` on a clean clone, and the sign-off command's release runs
  of the three configurations, were not run for release 1.1. The figures
  above come from the working build.
- The cells_added goal is missed by 59 cells, and the ECO's flat timing
  misses by 0.019 ns; both stand in the pending list, so release 1.1 is not
  signed off.
- The flat-timing miss is not traced. The hold buffers are traced to the
  late clock of the new registers (above) but not fixed.
- The frozen check compares placement, clock tree, pins and outline only;
  the start nets whose loads the ECO moved onto new buffers keep their
  drivers but not their wiring, and the check has no figure for them.

