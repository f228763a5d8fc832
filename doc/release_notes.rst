Berm-TXA release notes
======================

Release 1.5
-----------

Release 1.5 mends capture's realignment and lays the top level out again
with it. The partition is that of release 1.4, unchanged. Release 1.5 is
commit ea39869, and it is signed off: ``make signoff`` with ``--record`` on a
clean clone of e570cfc gave SIGNOFF PASS at both levels with every own check
passing and ``signoff/pending`` empty, and wrote ``runs/signoff.csv``, and
``make signoff`` with ``--release`` on a clean clone of 783ebfa, whose flow
inputs are those of the release, gave SIGNOFF PASS at both levels under the
release bars, with the same figures (run record "Sign-off of release 1.5").

In release 1.4, two lost tlasts in a row on one stream at the full input
rate left capture unable to pair again until a core reset: an armed stream
holds its source back, each wait widened the gap between the streams, and
the arming windows of 16 and 32 cycles could not take it up (run record
"Realignment after two lost tlasts"). Capture now counts the balance of
beats discarded on the two streams while it realigns, and pairing resumes
when both streams are armed within 31 beats of each other (Berm-TXA
specification, section Realignment). Pairing then resumes after any run of
lost tlasts, and after up to 16 beats lost on one stream beside the
maximum skew (an offset of up to 31 beats), and then never pairs frames a
frame apart. Beyond 31 beats the outcome is free. The registers, ports
and every other answer of the block are those of release 1.4.

Its workload power at the typical corner is 174.6 mW for the whole block
and 32.47 mW a partition, against goals of 193.5 and 34.5 mW. Cell area
with spare cells is 841,862 um2 at the top and 336,825 um2 in the partition,
against goals of 876,000 and 338,100 um2. Setup slack at sign-off is
+0.064 ns at the top and +0.046 ns in the partition, and hold slack +0.068
and +0.061 ns. fit_cycles is 1,035.

What changed, in short:

- Capture: the balance counter replaces the window counter, with the limit
  of 31 beats in the package constant ALIGN_LIMIT.
- Testbench: ``align_full_rate`` also sends two lost tlasts in a row on
  each stream, 16 received and 31 reference beats lost in one frame, and a
  pause of one stream while the other loses two tlasts, each checked for
  the realignment, the discard counts and the pass that follows.
- The capture gating proof compares capture with a copy of itself whose
  count gate is held open, since release 1.2's capture realigns by the old
  rule.
- Top clock stage: in the S band only the received buffer's sinks stay in
  the end regions, beside their SRAMs, and every other unit hangs from the
  middle region's tree; a band region that placement leaves without sinks
  gets no driver. The ECO stage sizes up clock tree cells whose loads see
  an edge slower than 0.235 ns, and raises registers that arrive more than
  0.20 ns before the latest.
- The top's ECO settings stand in one file.

The run record "Top level laid out again with the mended capture" gives
the builds that led to these changes.

Weaknesses: the partition's cell area keeps 1,275 um2 (0.4%) to its goal;
the top's worst clock-path edge is 0.245 ns, 2% inside the limit; the early
register buffers cost the top 0.06 ns of setup (+0.064 ns); the top's bench
runs take about 38 s of the sign-off command's 40 s (43 s in the release
run with CI beside it); at an offset between
the streams of more than 31 beats capture may pair the streams a frame
apart, with ALIGNED set, or go on realigning until a core reset, and a
tlast on a beat that ends no frame counts toward that offset; the
skid-buffer proof holds from reset only.

Release 1.4
-----------

Release 1.4 closes both levels again on the kit's standard-cell Liberty,
revision 0.1.4, with which the chip is timed. Its function, RTL and
testbench are those of release 1.3, unchanged. Release 1.4 is commit
21848b4, and it is signed off. ``make signoff`` with ``--record`` on a clean clone
of 89d4598, whose flow inputs are those of the release, gave SIGNOFF PASS
at both levels with every own check passing and ``signoff/pending`` empty,
and wrote ``runs/signoff.csv`` (run record "Sign-off of release 1.4").
``make signoff`` with ``--release`` on a clean clone of 21848b4 gave SIGNOFF PASS
at both levels under the release bars, with the same figures. Release
1.3 stays signed off on the flow platform's revision 0.1.3 at e3743fc, and
on 0.1.4 its layouts miss setup at both levels (run record "Release 1.3 on
Liberty revision 0.1.4").

Its workload power at the typical corner is 174.4 mW for the whole block
and 32.5 mW a partition, against goals of 193.5 and 34.5 mW. These are
release 1.3's goals scaled by the ratio of 0.1.4 to 0.1.3 on each level's
own 1.3 layout. Cell area with spare cells is 840,011 um2 at the top and
336,825 um2 in the partition, against the unchanged goals of 876,000 and
338,100 um2. Setup slack at sign-off is +0.075 ns at the top and +0.046 ns
in the partition, and hold slack +0.093 and +0.061 ns. fit_cycles is 1,035.

What changed, in short:

- Liberty. One Makefile variable, CELL_LIB_DIR, names the standard-cell
  files of every step, and every Liberty file of cells and SRAMs is a
  tracked input of synthesis, each layout stage and the partition's views,
  so a change of library rebuilds them. The locked limits of both levels
  time standard cells at three corners with the kit's files, and the
  sign-off configurations name the kit's SRAM views by corner under each
  SRAM, so the 64x64 views no longer come from the platform's copy.
- The Liberty check compares the files that each flow step and each
  partition view read with those of the level's sign-off timing, by path
  and checksum at every corner. It runs in ``make signoff`` and in CI with
  three bad inputs.
- Extraction in the flow gives each cut layer the technology LEF's
  resistance (20 ohm a cut for Via1 to Via4), as sign-off does, where the
  platform's RC script sets a tenth of it or less.
- The ECO stage extracts a copy of the design after each repair round and
  times the next round and its final reports on that extraction, so a
  rerouted net is no longer timed on its global route. Hold repair runs
  only where an endpoint misses the margin.
- Partition clock tree: the sink clusters are 80 um wide and driven by
  sg13g2_inv_4 and sg13g2_inv_8, where the tree builder's own choice of
  buffers had made the tree larger and later on 0.1.4.
- Top clock stage: the placement's setup-repair buffers are taken out,
  those at ports kept, and the repair buffers the paths again on the built
  tree.
- Top ECO stage: the trunk's taps are balanced on the span of their
  earliest and latest registers rather than on mean latencies, and the
  buffers for early clock pins go in front of registers only, never an
  SRAM. Setup repair aims at 0.05 ns of margin over up to five rounds.
- Top routing: each detailed route ends after 20 iterations, and the mend
  that holds one net of each TopMetal1 short below that layer clears the
  rest.
- A SymbiYosys proof shows that the skid buffer's pointers stay below
  SKID_DEPTH from reset (``make proofs-skid``, in CI), so the read past the
  array that synthesis warns of is unreachable.

The run record "Closure of release 1.4 on Liberty revision 0.1.4" gives the
builds that led to these changes, with their causes and figures.

Weaknesses: the partition's cell area keeps 1,275 um2 (0.4%) to its goal;
global routing of the top ends with 70 tracks of overflow, which detailed
routing clears; the flow's extraction reads 2.3 to 3.4% more capacitance
than sign-off's, so on the top's worst path the flow's slack is about 0.06
ns below sign-off's; the top's register spread rests partly on 13 buffers
that the ECO stage puts in front of early registers; the skid-buffer proof
holds from reset only, and a scan load can leave a pointer out of range
until the next core reset.

Release 1.3
-----------

Release 1.3 recovers power at the function of release 1.2. It
re-implements both levels from the RTL, and the testbench is that of 1.2,
unchanged. Release 1.3 is commit e3743fc, and it is signed off:
``make signoff`` with ``--record`` on a clean clone of 00a114a, whose flow
inputs are those of the release, gave SIGNOFF PASS at both levels with
every own check passing and wrote ``runs/signoff.csv``, and ``make
signoff`` with ``--release`` on a clean clone of e3743fc gave SIGNOFF PASS
at both levels under the release bars, with the same figures (run record
"Sign-off of release 1.3"). An earlier commit, 0880053, was named release 1.3 while
four items stood open; it is not signed off and is replaced.

Its workload power at the typical corner is 166.5 mW for the whole block
and 30.8 mW a partition, against 202.9 and 34.4 mW in 1.2 and goals of
188.0 and 33.5 mW. Cell area with spare cells is 841,067 um2 at the top and
334,200 um2 in the partition, against goals of 876,000 and 338,100 um2
(run record "Power of release 1.3", which gives the power of every unit and
kind of cell before and after, and the trials that decided the changes).

What changed, in short:

- Clock gates, each a txa_clock_gate with its test enable on scan_en: the
  evaluator's point pipeline and CORDIC between passes (15.8 to 4.6 mW
  with their tree), the capture's skid-buffer entries and counters, the
  result read-out and the core bridge's read data, and the register file's
  address, data, request, configuration and read-data registers. The curve
  RAM, its read register and the clear after a reset stay on the free
  clock.
- SRAM wrappers: the read enable is high only with the macro enabled, and
  the data inputs are held at 0 unless the macro is written. The kit's
  Liberty charges the clock edges with the read enable high and every
  data-input edge, and the partition's four SRAMs fell from 3.72 to 0.92
  mW.
- Every step times standard cells with the Liberty files that the sign-off
  command reads, those of the flow's IHP SG13G2 platform (revision 0.1.3).
  Until then synthesis, layout, the partition's views and the project's own
  checks read the kit's revision 0.1.4, 2 to 4% slower, and the flat timing
  read the evaluator's worst path 0.28 ns later than sign-off (run record
  "Timing libraries of release 1.3"). The design is closed on 0.1.3; on
  0.1.4 the flat timing of its final layout reads -0.250 ns of setup and
  -0.017 ns of fast hold.
- Partition layout: the tree is aimed at 0.18 ns at the register pins, the
  ECO stage sizes up any tree cell whose loads see edges over 0.235 ns, and
  its first repair round gives the setup slack beyond 0.05 ns back as
  smaller cells.
- Top layout: the ECO stage aims its setup repair at 0.30 ns, and puts one
  buffer in front of the core_clk registers and SRAMs that arrive more than
  0.25 ns before the latest, which brought their spread from 0.375 to
  0.281 ns.
- The interface states that a read meeting a write of the AXI domain is
  answered one cycle after the write (section Requests that meet).

Weaknesses: the top's register spread leaves 0.019 ns to its target and
the top's clock-path transition 0.004 ns to its limit; on the kit's
Liberty revision 0.1.4 the release misses setup by 0.250 ns, fast hold by
0.017 ns and one crossing pair by 0.003 ns.

Release 1.2
-----------

Release 1.2 re-implements both levels from the RTL with the clock trees of
the plan, a clock-path transition limit and spare cells for metal-only
changes. Its function is that of release 1.1, whose fix it carries in the
RTL (SKID_DEPTH = 5, Berm-TXA specification, section Changes).

Release 1.2 is signed off. Its release commit is 8050d4b, and its layout
and figures are those of 41cb2ff. ``make signoff`` on a clean clone of
2b3446a, whose layout is that of 41cb2ff, gave SIGNOFF PASS for the
partition and the top, with every check of the project passing and the
pending list empty, and recorded its figures in ``runs/signoff.csv``. The
release run, ``make signoff`` with the sign-off command's release bars on a
clean clone of 8050d4b, gave SIGNOFF PASS at both levels with the same
figures, and ``make handoff`` built every view of both levels (run record
"Sign-off of release 1.2", which also compares the figures with release
1.1 and with the first sign-off run of the re-spin at dc9ce45). Nothing is
open.

The first sign-off run of the re-spin, at dc9ce45, had left one TopMetal1
short over u_order3, a flat setup miss of 0.090 ns in the error path and a
register spread of 0.342 ns at the top. The routing stages now take one net
of each pair shorted on TopMetal1 below it and route it again, and the
top's ECO stage evens out the routed clock trees before its last repair,
keeps 0.15 ns of setup in hand and 11% of each capacitance limit (run record
"Closure of release 1.2"). The top's figures moved to +0.197 ns of setup,
+0.025 ns of flat setup and a spread of 0.294 ns, with a clean router.

What changed, in short:

- Clocks. The top's core_clk tree is a trunk built by script from the
  floorplan: a root in the N band, the crossing of the middle channel as
  one double-width net from an sg13g2_buf_16 to a receiver at the S band's
  edge (far-end slew 0.106 ns, against 0.568 ns at the unbuffered root of
  1.1), a matched distribution to the four partition clock pins (1.624 to
  1.630 ns, against 0.953 to 1.278 ns), and regional trees in the bands,
  balanced on the extracted wires and evened out once routed. Every
  clock-tree pin of both levels is within the new transition limit of 0.25
  ns at every corner and mode (worst 0.215 ns, in the partition at slow).
- Spare cells: 15 groups in each partition and 48 at the top, 22 cells a
  group, outside the scan chains (integration notes, section Spare cells).
- The placement stage gives back, for area, the slack that its repair wins
  beyond its target, and the routing stages route trunk nets with wiring
  off Metal4 and Metal5 again, up to three times, before they stop, and
  mend shorts on TopMetal1 over the partitions.

The fix of release 1.1 is folded into the sources as follows:

- ``rtl/`` and ``tb/`` hold what the patches ``eco/skid_depth.patch`` and
  ``eco/stream_skew_test.patch`` of release 1.1 held, and
  ``skew_full_rate`` and ``clear_timing`` are runs of the sign-off bench.
- The faults check of the sign-off command plants skid buffers of 4 beats
  (``tests/cases/fault_skid_depth_4.patch``) and must see
  ``skew_full_rate`` fail, as it failed on release 1.0.
  ``make clear-timing-probe`` runs ``clear_timing`` with the probe of the
  clear registers on the RTL, in CI.
- The ECO of release 1.1 has left the main branch: its stage scripts,
  sign-off configuration, frozen table, make targets (``eco-route``,
  ``eco-tests``, ``eco-test-fault``, ``eco-frozen-table``, ``eco-picture``)
  and CI steps. They stay at the release commit 7daff17, and the sections
  below name them as they stood there.

The run record "Release 1.1 folded into the RTL" gives the figures of the
checks of the sources after the fold.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

A release is rebuilt from its release commit. Release 1.2 is commit
8050d4b, whose figures are those of 41cb2ff, release 1.1 is commit 7daff17,
and release 1.0 is commit 2c558bb, whose figures are those of 66a6b71. On a
clean clone checked out at the release commit, run ``make signoff``::

    git clone REPOSITORY berm-txa-1.2
    cd berm-txa-1.2
    git checkout 8050d4b
    make signoff

At 8050d4b this builds both levels of release 1.2 and signs them off. At
7daff17 it builds both levels of release 1.0 and the ECO'd top of release
1.1 and signs off all three configurations. Add
``SIGNOFF_RUN_FLAGS=--release`` to judge the release bars, and run
``make handoff`` for the views.

Release 1.1
-----------

Release 1.1 fixes the known issue of release 1.0: at a skew of exactly 4
beats between the streams, the leading stream was throttled once. Each skid
buffer now holds 5 beats (SKID_DEPTH = 5, Berm-TXA specification, section
Changes), so within a skew of 4 beats neither stream is ever throttled. The
change is an ECO on the released top's routed database (run record "Release
1.1: functional ECO on the released top"). The partitions, the outline, the
pins and the clock tree of 1.0 are kept, and the top's GDS, netlist,
parasitics, timing views and constraints are new. The Berm-TXA integration
notes, section Changes in release 1.1, list what this means for the chip.

Release 1.1 is signed off. The release commit is 7daff17. Its release run,
``make signoff`` with the sign-off command's release bars on a clean clone,
gave SIGNOFF PASS for the partition, the released top and the ECO'd top
(configuration ``signoff/berm_txa_eco.toml``, 32 checks, the frozen table
and the ECO's goals included), with figures equal to those recorded, and
every check of the project passed at each level (run record "Release
1.1").

The fault, its test and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registered tready of a skid buffer falls when the beats in the buffer
and in its boundary register could exceed SKID_DEPTH in the next cycle.
With 4 entries and a lead of exactly 4 beats it fell in cycle 4, and beat r5
of the leading stream was refused in cycle 5. The run ``+test=skew_full_rate``
holds both streams paused with capture aligned, then runs them at the full
rate with each stream 4 beats ahead in turn, and fails on any cycle in which
a stream within the promised skew offers a beat with tready low. It fails on
the 1.0 RTL in cycle 5 of each case (``make eco-test-fault``, run record
"Stream skew fault of release 1.0") and passes on the patched copy
(``make eco-tests``). A lead of 5 beats is now throttled once, as a lead of 4
was in 1.0.

The documents of 1.0 also gave the wrong cycle for CLEAR_POWER and
CLEAR_COUNT written during a pass. The RTL is unchanged: such a clear acts
in the second cycle after the pass's last cycle, after the pass's results
are published, and ``+test=clear_timing`` checks the exact cycle.

Figures of the ECO'd top
~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the ECO's own sign-off run and from the project's own
checks on the same build of b4b0f49 (run record "Release 1.1: functional
ECO on the released top"). The partitions are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - berm_txa, release 1.1
     - Limit or target
   * - Sign-off command, release bars
     - SIGNOFF PASS, 32 checks (release run of 7daff17)
     - SIGNOFF PASS
   * - Worst setup and hold slack
     - +0.201 ns, +0.085 ns (estimate)
     - at least 0
   * - Flat timing, func setup and hold
     - +0.133 ns at slow, +0.076 ns at fast
     - at least 0
   * - Start cells moved, cells removed
     - 0, 1,451
     - 0, at most 1,561
   * - Cells added, nets rerouted
     - 2,170, 5,053
     - at most 2,466, at most 7,934
   * - Clock slew at the typical corner
     - 119.7 ps
     - at most 150 ps
   * - Static IR drop, DC electromigration
     - 0.048% (estimate), 17.0%
     - 1.0%, 100%
   * - Rule compliance
     - 0, 0, 0
     - 0
   * - Scan chains
     - 39 at the ports, longest 389 flops
     - at most 400 flops
   * - Ports, pins, pin order, outline, clock tree
     - unchanged but the cells that the frozen table lists
     - unchanged
   * - Equivalence, DRC, LVS
     - proved, clean, clean
     - proved, clean
   * - Coverage and mutants
     - as in release 1.0 (99.7% and 98.9%, 28 of 30 and 17 of 20)
     - 90%, 85% and 70%
   * - Power, sustained workload, typical corner
     - 188.7 mW for the whole block (estimate)
     - none

``make handoff`` at 7daff17 builds the views of release 1.1: the ECO'd top
from ``build/berm_txa_eco`` with the partitions of release 1.0, and Liberty
views of the shift mode beside the functional ones.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure and reason
     - State
   * - Clock of released registers beside new leaf buffers
     - A parent clock net that takes a new leaf is routed again with another
       shape, which moved the clock of its other leaves by up to 0.13 ns at
       fast. The closure stage and the flat timing catch the cost; no check
       compares the released registers' arrivals before and after.
     - Known, met at sign-off
   * - Five top mutants survive, as in 1.0
     - The draw of the patched copy gives the same five survivors
     - As in 1.0

Release 1.0
-----------

Release 1.0 hands Berm-TXA to chip integration as the hard block berm_txa.
The block contains four hardened copies of the order partition txa_order
(u_order1, u_order3, u_order5 and u_order7) and 21 SRAMs, 16 of them in the
partitions. It is built for IHP SG13G2 at 156.25 MHz with TAPS set to 3,
the value that the first synthesis chose (run record "First synthesis and
the choice of TAPS").

Release 1.0 is signed off. ``make signoff`` on a clean clone of commit
66a6b71 gave SIGNOFF PASS at both levels, and every check of the project
passed (run record "Whole sign-off after the clock-wiring closure"). The
release commit is 2c558bb. The release run, ``make signoff`` with the
sign-off command's release bars on a clean clone of it, gave SIGNOFF PASS at
both levels with the same figures, and every check of the project passed
(run record "Release 1.0").

Contents
~~~~~~~~

The repository holds the RTL and its testbench with the reference model,
the constraints of both modes, the flow scripts of both levels, the sign-off
configurations with their limits, the checks of the project, the run records
and these documents:

- Berm-TXA specification
- Berm-TXA interface, the reference for the ports and registers
- Berm-TXA physical plan
- Berm-TXA design review
- Berm-TXA integration notes

The views are built from a clean checkout and are not committed.
``make handoff`` writes, for each level, the GDS, the LEF abstract, the
timing views at the slow, typical and fast corners, the final netlist, the
SPEF of each corner, the constraints of each mode, the pin order and the
rule-compliance report into ``build/handoff/LEVEL/``. The Berm-TXA
integration notes, section Hand-off views, describe each file and which
tool makes it.

Figures
~~~~~~~

The figures come from ``make signoff`` on a clean clone of commit 66a6b71.
Figures of the top that rest on the abstract or timing views of the
partition are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - Figure
     - txa_order
     - berm_txa
     - Limit
   * - Sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS
   * - Worst setup slack, slow corner
     - +0.187 ns
     - +0.328 ns (estimate)
     - at least 0
   * - Worst hold slack
     - +0.103 ns
     - +0.085 ns (estimate)
     - at least 0
   * - Flat timing across the hierarchy
     -
     - setup +0.039 ns, hold +0.089 ns, bridge from axi_clk to core_clk
       +1.054 ns setup and +0.164 ns hold
     - at least 0
   * - Outline
     - 656.00 x 1,149.40 um, 754,006 um2
     - 2,728.96 x 1,754.00 um, 4,786,596 um2
     - 760,000 um2 and 4,800,000 um2
   * - Synthesized cells
     - 20,402
     - 47,057, the sign-off count of the top level
     - 54,000 and 56,000
   * - fit_cycles, sustained workload
     -
     - 1,035
     - at most 1,040
   * - Static IR drop, worst rail
     - 0.040%
     - 0.048% (estimate)
     - 2.0% and 1.0%
   * - DC electromigration, highest share of the limit in the LEF
     - 14.5%
     - 16.1%
     - 100%
   * - Power, sustained workload, typical corner
     - 32.5 mW
     - 187 mW for the whole block (estimate)
     - none
   * - Coverage, lines and branches
     - 100%, 98.5%
     - 99.7%, 98.9%
     - 90%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 85%, 70%
   * - Rule compliance, exceptions to clock wiring, padding and free
       TopMetal1 tracks
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - TopMetal2 spacing (TM2.bR)
     -
     - 0 exceptions
     - 0
   * - Scan chains
     - 6, longest 313 flops
     - 39 at the ports, longest 355 flops
     - at most 400 flops

In the same run, equivalence was proved at both levels, and the floorplan
and scan targets, the clock figures at every corner and mode,
electromigration, TopMetal2 spacing, flat timing, the scan shift simulation
and the four-state check passed.

Changes since the run at 615c026
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The nets to the partitions' clock pins are held to Metal4 and Metal5 like
  the rest of the clock trunks, and the routing and ECO stages stop on trunk
  wiring below Metal4 outside pin access (1.44 um from a pin).
- The top's clock tree has a buffer at least every 200 um.
- One antenna repair round always follows detailed routing, and a cell goes
  beside any pin that the repair leaves over the ratio.
- ``make handoff`` writes the top's own timing views and the constraints of
  each mode with their budgets resolved, and the pin order gives each port's
  clock.

Known issue
~~~~~~~~~~~

The Berm-TXA interface and the Berm-TXA integration notes, both in section
Streams, promise that within a skew of 4 beats neither stream is ever
throttled. Release 1.0 keeps this for leads of 0 to 3 beats, but at exactly
4 beats the leading stream is throttled once. With SKID_DEPTH = 4 the
registered tready falls one cycle before the first pair pops. When the
received stream starts 4 cycles after the reference stream, beat r5 of the
reference stream is therefore refused in cycle 5. The test case
``+test=skew_full_rate``, added by the patch ``eco/stream_skew_test.patch``,
shows the fault on the 1.0 RTL in ``make eco-test-fault`` (run record
``runs/stream_skew_fault.rst``). Release 1.1 fixes it with SKID_DEPTH = 5,
as an ECO on the released top.

Misses and open items
~~~~~~~~~~~~~~~~~~~~~

No check fails and the pending list is empty. These items stand:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure and reason
     - State
   * - Five mutants of the top survive the draw
     - The inverted clock at the error-operand gate of one tap in u_order1,
       a product register without reset in u_order7, the read enable of the
       upper SRAM of bank 1 inverted in u_order3 and forced on in u_order5,
       and s_axil_bvalid stuck at 0 where its handshake clears it (Berm-TXA
       testbench, section Surviving mutants).
     - Four are shown equivalent to the RTL by ``make proofs``, and the
       bvalid mutant by its own text, because that line already assigns 0.
       The proof of the gate is functional only, and the half-period path
       that its mutant would create is not timed.
   * - Top-level figures that rest on the views of the partition
     - Setup and hold slack, IR drop and power of the top, marked as
       estimates in the table.
     - Flat timing checks the slack with the netlists and parasitics of
       the partitions. IR drop and power count each partition as one
       instance with the power of its own run.

Surviving mutants of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants of the top survive the sign-off command's draw, which catches
28 of 30 over all modules and 17 of 20 in control logic. The list comes
from ``signoff run signoff/berm_txa.toml --only mutants -j 4`` on 7007bc7,
whose RTL and testbench are those of 66a6b71, and it gave the same counts
as ``make signoff`` at 66a6b71. Every survivor is answered in the Berm-TXA
testbench notes (``tb/README.rst``, section Surviving mutants). The
sign-off command still counts all five, because its own proof cuts out the
SRAMs and gives up on a mutant after about a minute.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Surviving mutant of the top
     - Answer
   * - Inverted clock at pin CLK of the error-operand gate of tap 1 in
       u_order1 (txa_clock_gate line 10)
     - Equivalent by ``txa_error_gate_proof.sby`` in ``make proofs``. The
       proof is functional only, and the half-period path that the mutant
       would create is not timed.
   * - Product register of u_order7, tap 2, imaginary part, without reset
       (txa_cmul line 192)
     - Equivalent by ``txa_product_proof.sby``
   * - read_hit[3] inverted in the enable of the upper SRAM of bank 1 in
       u_order3 (txa_basis_buffer line 51)
     - Equivalent by ``txa_enable_proof.sby``, which rests on
       ``txa_bank_proof.sby``
   * - The same read_hit[3] stuck at 1 in u_order5
     - As above
   * - s_axil_bvalid stuck at 0 where its handshake clears it (txa_regfile
       line 262)
     - Equivalent by its own text, because that line already assigns 0

What sign-off doesn't cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The DRC of the top reads the signed-off partition as a black box, and
  that of the partition reads the SRAMs as black boxes and did not check
  density (run record "Partition sign-off"). An earlier run that read the
  partitions merged in showed 8,192 ``metal1_pin_Offgrid`` markers inside
  the cells of the PDK's SRAM (run record "Top level through clock tree,
  routing and GDS").
- The IR drop is static, with ideal supplies at the supply pins of each
  level. The power activity comes from a simulation without cell delays,
  which leaves glitch power out.
- Equivalence and the RTL check of the sign-off command compare with
  scan_en and test_mode at 0, and leave the scan outputs out. The scan shift
  simulation alone runs the test mode (run record "Partition sign-off").
- The timing views of both levels cover the functional mode alone and hold
  no power data.

The README states the current state of the project, and the Berm-TXA
integration notes give what the chip needs to place, connect and time the
block.
