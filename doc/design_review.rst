Berm-TXA design review
======================

Before any design work, the plan was given with the requirements to
reviewers who had no part in it. They worked concrete cases through it by
reading: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Nothing was run, and the figures in the findings are hand
calculations. Each finding was checked against the plan and the PDK files
before the plan was fixed. Cases S1 to S5 come from a second review, of the
stream and reset rules, and their fixes stand in the specification. Cases E1
and E2 were found after release 1.0 and are fixed in release 1.1. The change
of E1 has not had a review of its own, and its argument is in the
specification, section Changes. Cases C1 to C4 come from a review of the
order for release 1.2, a re-spin of both levels with the clock trees of the
plan, a clock-path transition limit and spare cells, with release 1.1 folded
into the RTL. One reviewer read the order with the requirements and the
project as it stood at release 1.1, and the order was fixed before the work
on it began, so the Fix column of these rows gives the fixed order.
Cases P1 to P5 come from a review of the order for release 1.3, a power
recovery at the function, timing and clock targets of release 1.2, and
were fixed in the order in the same way. Case A1 was found by reading the
register file against the interface during that release, and case A2 by
tracing the gap between the flat timing and the top's sign-off timing.
Cases L1 to L5 come from a review of the order for release 1.4, which
closes both levels again on the kit's Liberty revision 0.1.4, and were
fixed in the order before the work began, as P1 to P5 were. Case A3 sums up
the gap between the Liberty files of the flow, of sign-off and of the chip
over releases 1.0 to 1.3, and case A4 follows a synthesis warning on the
read of the skid buffer.

In the Fix column, a section name without a document refers to the Berm-TXA
specification. In the last column, a name in code type is a run of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spare loop stage was allowed to move into the multiplier. The
       multiplier is in the loop twice, so a third stage adds two cycles,
       and e(n) first reaches the prediction of n+6, past the bound of 10
       cycles.
     - serious
     - The spare stage may move only into the tap sum, the crossings and the
       error path. The two multiplier stages are balanced with radix-4 Booth
       recoding and part of the compression in stage 2 (Coefficient loop).
     - ``paced``: only an update delay of 5 matches the reference model.
       Slow-corner timing of both multiplier stages in the record of the
       first placement of txa_order.
   * - R2
     - For y = x - 0.1 x abs(x)^2 with E abs(x)^2 = 0.1, taking
       abs(y - p1)^2 as the linear residual reports a linear MER of 32.0 dB
       where the best linear fit gives 36.8 dB, because x abs(x)^2 is
       correlated with x.
     - serious
     - S_p1 and the complex sum of pnl conj(p1) are accumulated too, and the
       projection of pnl onto p1 is removed from the distortion and the
       linear residual (Power sums).
     - ``mer``: the reported split matches the closed-form values
       within the tolerance that the testbench states.
   * - R3
     - Results are rewritten each pass (about 6.6 us), and reading the 128
       curve words over AXI4-Lite takes about as long. A read set then mixes
       two fits, even the magnitude and phase of one point.
     - moderate
     - HOLD freezes the snapshots, power results and curves while the fit
       goes on, and HELD marks the first complete set (Results and the hold
       bit).
     - ``hold``: a whole curve and snapshot set read under HOLD during
       a running fit belongs to one pass.
   * - R4
     - The evaluator used the coefficient sums as stored, which carry the
       basis shift 2^-s_k. With s_3 = 3 and a3 = -0.1, the curve at A = 0.5
       showed a gain change of -0.03 dB instead of -0.22 dB.
     - moderate
     - The evaluator scales each c_k by 2^s_k, with the same register
       values that the basis generator used (Basis generator, Model
       evaluator).
     - ``paced``: curves with nonzero basis shifts against the reference
       model.
   * - R5
     - The conjugate of a basis Q value of -32768 wraps to -32768. That
       sample's gradient then has the wrong sign, at the saturated peaks
       that drive orders 5 and 7.
     - moderate
     - The conjugate is folded into the final adds of the multiplier, and
       the basis and the error saturate symmetrically to +-32767 (Number
       formats).
     - ``saturate``: full-scale input against the model. An RTL assertion
       that no multiplier operand is -32768.
   * - R6
     - With toggle events between axi_clk and core_clk, a reset of one side
       alone leaves the parities different. The core then runs a command
       nobody wrote, or irq rises for a pass that never ended. Crossing
       flops cleared asynchronously gave untimed paths.
     - serious
     - AXI events are levels held for one AXI cycle and edge-detected in the
       core. Core events are pulses stretched to two core cycles. No toggle
       parity crosses, and reset events happen only at the clock edge of
       their own domain (Resets, as revised by S3 and S4).
     - ``reset_core`` and ``reset_axi``: each reset alone, in mid-traffic and in each cycle of a
       transfer between the clocks, with an access in the first cycle after
       each reset.
   * - R7
     - The AXI side saw a core reset two axi_clk edges late. A write
       accepted in that gap got OKAY and was lost, and a curve read could
       wait for RVALID for ever, which hangs the bus.
     - serious
     - A core access that a core reset catches ends with SLVERR, and new ones
       wait until the core is out of reset. The AXI side samples the
       synchronized core reset in a timed flop (S3), and core_rst_n lasts at
       least 8 core_clk cycles (Resets, and the interface, section Requests
       that meet).
     - ``reset_core``: a core reset with a core read and a core write
       outstanding ends both with SLVERR, and the bus doesn't hang.
   * - R8
     - With the rx beat one cycle after the ref beat, a core reset between
       them cleared ref beat k while rx beat k was held. From then on,
       x(k+1) was paired with y(k).
     - serious
     - Capture realigns on tlast after a core reset and after a tlast
       mismatch, and counts the discarded beats (Realignment, as revised by
       S1, S2 and S5).
     - ``align`` and ``align_full_rate``: the streams one cycle apart and a core reset in
       mid-traffic, after which pairing realigns.
   * - R9
     - Counting the registers of the plan gave 1,038 to 1,040 cycles a pass
       against the limit of 1,040, so one added register would fail
       fit_cycles.
     - moderate
     - Fill samples are read at one a cycle, the pass ends on the count of
       the top sequencer, and each register of the count is listed, giving
       fit_cycles = 1038 - TAPS (Pass schedule and fit_cycles).
     - The reference model's count for TAPS 2 to 5. ``workload`` prints
       FIGURE fit_cycles, which is held to the limit.
   * - R10
     - A 660 x 1,240 um partition beside four SRAMs holds 327,600 um2 of
       cells at 62%, but the cells need about 404,000 um2 (2,000 padded
       scan flops and 25,000 cells at 10.8 um2, since the PDK has no
       full adder).
     - serious
     - Partitions of about 682.24 x 1,380 um and a die of about 2,833.92 x
       1,780 um, set again from the first synthesis (physical plan, section
       Sizes from the cell estimates).
     - The project's floorplan check on the first placement of each level,
       at 62% utilization.
   * - R11
     - A 660 um partition with 30 um channels steps 690 um, which is not a
       multiple of 13.12 um. The TopMetal1 straps of three partitions then
       cover reserved tracks of the top.
     - moderate
     - Partition width and channels are whole periods of 13.12 um (52 and
       2), and u_order1 starts at 13.12 um (physical plan, section The
       13.12 um period).
     - The rule-compliance check on the routed top, with no TopMetal1 shape
       on a reserved track.
   * - R12
     - The core tree reaches the bridge after about 2.5 to 3 ns and the
       local axi_clk tree after about 0.6 ns. Each synchronous bit from AXI
       to core then misses same-edge hold by about 1.7 ns.
     - moderate
     - The axi_clk tree is given the insertion delay of the core leaves at
       the bridge (physical plan, section Clocks).
     - Flat timing across the hierarchy, setup and hold of the bridge at the
       slow and fast corners.
   * - S1
     - With one tready for both streams, a stream that runs more than the
       skid depth of 4 beats ahead fills its buffer and drops the common
       tready. That stops the other stream too, no pair forms, and the
       streams deadlock. Realignment, which must discard on one stream
       alone, is blocked as well.
     - serious
     - Each stream has its own registered tready (Capture and blocks, and
       the interface, section Streams).
     - ``align`` and ``align_full_rate``: one stream starts SKID_DEPTH + 1 beats after the other,
       and pairing goes on without deadlock.
   * - S2
     - Realigning at the next tlast of each stream can leave the streams a
       whole frame apart without notice, after a lost beat or after a core
       reset between the tlasts of the two streams, because the tlast bits
       then agree again.
     - serious
     - After a mismatch, only the stream whose beat lacked tlast discards.
       Pairing resumes only when both streams are armed and neither has
       discarded more than 31 beats beyond the other, which covers the
       maximum stream skew and 16 lost beats, and a stream passed by more
       than that discards one more frame (Realignment).
     - ``align`` and ``align_full_rate``: a frame that lost one reference beat, where frame 2 must
       pair with frame 2, and a core reset between the tlasts of the two
       streams. ``align_full_rate`` also sends two lost tlasts in a row on
       either stream at the full input rate (checks ``realign_lost_tlast_*``).
   * - S3
     - The asynchronous assertion of the core reset reached AXI-side flops
       that sample the core-access state, an untimed path into the AXI
       domain that can go metastable.
     - serious
     - The reset of each domain is synchronized on assertion and on release,
       and the AXI side samples the synchronized core reset in a timed flop
       (Resets).
     - ``reset_core`` and ``reset_axi`` and ``reset_core``, with the core reset in each
       cycle of a transfer between the clocks. The crossing check of the
       sign-off command.
   * - S4
     - Crossing flops with a synchronous reset still saw an asynchronous
       reset edge at their D inputs, through feeders that were cleared
       asynchronously.
     - serious
     - The rule of S3: no reset event in a domain happens off the clock edge
       of that domain, and reset paths are timed as recovery and removal
       (Resets).
     - ``reset_core`` and ``reset_axi``, each reset at its minimum
       length, alone and together. Recovery and removal timing in sign-off.
   * - S5
     - A block that realignment interrupted was completed across the gap, so
       one block held samples from both sides of the lost beats.
     - moderate
     - A mismatch abandons the partly filled block. Capture restarts at
       address 0 of the same buffer, and the abandoned pairs count as
       discarded (Realignment).
     - ``align`` and ``align_full_rate``: a mismatch with a partly filled block, which restarts at
       address 0 with the discards counted.
   * - E1
     - Both streams paused and aligned with empty skid buffers, then full
       rate with one stream 4 beats ahead. With 4 entries the registered
       tready falls in cycle 4 and the leading stream's beat is refused in
       cycle 5, against the promise of no throttling within a skew of 4.
     - serious
     - SKID_DEPTH of 5 in release 1.1, by ECO, and in the RTL from release
       1.2 on (Changes).
     - ``skew_full_rate``. The faults check of the sign-off command plants
       SKID_DEPTH = 4 (``tests/cases/fault_skid_depth_4.patch``) and must
       see this run fail.
   * - E2
     - CLEAR_POWER or CLEAR_COUNT written during a pass was documented to act
       in cycle 0 of the next pass, but acts two cycles after the pass ends,
       and one that arrives in the last idle cycle before a pass waits for
       that pass to end.
     - minor
     - The documents state the RTL's behaviour (Power sums); no RTL change,
       because the published results are the same.
     - ``clear_timing``, with the exact cycle of every clear checked by the
       probe in ``make clear-timing-probe``, which CI runs.
   * - C1
     - The order asked for clock trunk repeaters at most every 200 um down
       the centre channel. The channels between the partitions hold no
       rows, supply or placement, so the crossing from the N band to the S
       band is one run of about 1,160 um on Metal4 or Metal5 that can't be
       repeated, which is also why the root of release 1.1 has no buffer.
       Its far-end slew at the slow corner with maximum RC is estimated at
       0.2 to 0.3 ns at minimum width.
     - serious
     - The floorplan and grid stay. The crossing is one planned segment,
       driven by the strongest clock buffer at the channel's mouth in the N
       band into a receiver at the edge of the S band, on a double-width
       non-default rule. Repeaters stand at the plan's spacing in both
       bands, and the clock-path transition limit is derived so that the
       crossing meets it.
     - The clock-figures report at every corner and mode, which names the
       crossing's far-end pin and its slew. make signoff fails on a pin over
       the limit.
   * - C2
     - Spare flops off the scan chains fail the floorplan and scan check,
       which fails every flop that no chain holds, and the plan asks for full
       scan. Spares made after global placement come before the stitching,
       whose walk from the clock root stops on a tied clock. One tie cell of
       each polarity would drive 13 to 15 loads against the fanout limit of
       8. The spares add about one point of utilization, to 62.4%.
     - serious
     - Spares are made after stitching, under one name prefix. The check
       counts them apart and still fails a functional flop off a chain, and
       full scan is defined over the functional flops. A tie cell drives at
       most 8 loads, and utilization is reported with and without the
       spares.
     - The floorplan and scan check with its bad input of a functional flop
       left off a chain, the electrical check of the sign-off command, and
       the rule-compliance check.
   * - C3
     - Folding the fix of release 1.1 into the RTL drops the only runs that
       showed ``skew_full_rate`` failing with SKID_DEPTH = 4 and checked the
       cycle of each clear with the probe. The probe reads registers inside
       the RTL, so it can't join the sign-off bench, which also runs on
       netlists. Patches left in eco/ would be applied to sources that
       already hold them.
     - serious
     - A fault in the top's sign-off configuration sets SKID_DEPTH to 4 and
       must fail the bench, a CI target runs ``clear_timing`` with the probe
       on the RTL, and every target, step, configuration and level of the
       release 1.1 ECO is removed in the same change.
     - The faults check of the sign-off command with
       ``tests/cases/fault_skid_depth_4.patch``, and
       ``make clear-timing-probe`` in CI (rows E1 and E2).
   * - C4
     - The clock targets of the order named sinks that one level's script
       can't see. The spread between the top's and the partitions' leaves
       needs the trees of both levels, and the top's registers and macros
       include the partitions, which get their clock about 1.2 ns early by
       design (1.63 ns in release 1.1). If the union of leaves were meant,
       the partition's own skew of 0.218 ns would already be over the
       plan's 0.20 ns budget for the crossings.
     - serious
     - Each target names its sinks and its script. The four partitions'
       clock pins lie within 0.05 ns of each other, and the top's own
       registers and five SRAMs within 0.30 ns, from the top's clock-figures
       check. The crossing budget holds for each register pair,
       abs(capture - launch) at the slow corner without derate, from flat
       timing on the sign-off runs with the worst pair printed.
     - The clock-figures and flat-timing reports of the release run.
   * - P1
     - Synthesis infers no clock gates, so an enable on a stage register
       becomes a hold multiplexer and the flop still sees every edge. The
       evaluator's 97 flops with an enable drew what the others drew.
     - serious
     - The gates go into the RTL through txa_clock_gate, with the test
       enable on scan_en, and synthesis stays as it is (section Model
       evaluator and the plan's clock sections).
     - Equivalence of the top in the sign-off run, and the power split of
       the run record "Power of release 1.3", which gives each unit's
       gated and free flops before and after.
   * - P2
     - A gate on the whole evaluator would also stop the curve RAM's read
       port and the clear after a core reset. The bridge ends a curve read
       only on curve_rd_valid, so a read would hang, and the curves would
       not read 0 after a reset.
     - serious
     - The point pipeline and the CORDIC alone are gated. The curve RAM,
       its clock, its read register and the clear stay on the free clock.
     - ``regs`` reads every curve word after reset (check reset_curve),
       and ``hold`` reads curves while the evaluator writes them.
   * - P3
     - Area goals at release 1.2's figures left less room than one clock
       gate, and two builds of the same RTL differed by 2,473 um2.
     - moderate
     - The goals allow 0.5% over release 1.2 (876,000 um2 at the top,
       338,100 um2 in the partition, spare cells included).
     - The goals check of the sign-off runs.
   * - P4
     - A goal left in the pending list makes the verdict SIGNOFF OPEN, and
       the release bars then fail.
     - moderate
     - A goal missed after three attempts stays pending with its best
       figure, the release run is made without the bars, and the README
       and release notes say that 1.3 is not signed off.
     - The release record of 1.3.
   * - P5
     - The power table of the order left out 14.7 mW of the top, and the
       instance list alone can't split logic and tree cells by unit.
     - moderate
     - The split reads the final netlist too, and its total must agree
       with the run's power_mw within 1%.
     - ``scripts/power_split.py`` on each run of the record, and
       ``make power-split-bad-input`` in CI.
   * - A1
     - With AWVALID, WVALID and ARVALID high in one axi_clk cycle on
       registers of the AXI domain, the register file takes the write
       first, so RVALID rises one cycle after BVALID. The interface said
       that such a register answers in the cycle after its address is
       present, and listed the write-first order only for one register.
     - minor
     - The interface states the order and the latency in section Requests
       that meet. The behaviour is legal AXI4-Lite, loses nothing, and the
       RTL is unchanged.
     - Not covered: the bench checks values, not answer latency, and was
       frozen for release 1.3 (testbench notes, "What the bench does not
       check").
   * - A2
     - Synthesis, layout, the partition's timing views and the project's
       own checks timed standard cells with the kit's Liberty revision
       0.1.4, and the sign-off command with revision 0.1.3, whose cells
       are 2 to 4% faster. Flat timing read the evaluator's worst path at
       -0.079 ns where sign-off read +0.203 ns, and the flow repaired
       against slower cells than sign-off judges.
     - moderate
     - Every step reads the Liberty files that sign-off reads. The design
       is closed on revision 0.1.3; flat timing of its final layout on
       0.1.4 reads -0.250 ns of setup and -0.017 ns of fast hold (run
       record "Timing libraries of release 1.3").
     - The flat-timing check, whose worst setup now equals the top's
       sign-off slack within 1 ps.
   * - L1
     - Changing the Makefile's Liberty folder rebuilt nothing, because the
       make rules of synthesis, the layout stages and the partition's views
       tracked only RTL, SDC and Tcl files. A baseline in release 1.3's
       build folder would have timed the top with partition views written
       on revision 0.1.3.
     - serious
     - Every Liberty file that the flow reads, standard cells and SRAMs at
       every corner, is a tracked input of synthesis, of each layout stage
       and of the views (STAGE_LIBS in the Makefile, f241714). The baseline
       wrote the partition's views again on 0.1.4 (run record "Release 1.3
       on Liberty revision 0.1.4").
     - The Liberty check of row L2, and the baseline's run record, in which
       the log of each view names the kit's files.
   * - L2
     - Sign-off read the 256x32 SRAM's views from the kit but the 64x64
       SRAM's from the flow platform's copy, which writes one number
       (max_capacitance) in another format. A check of the standard-cell
       files alone would pass a build whose macro views differ, and a check
       of every file would fail a correct build.
     - serious
     - The sign-off configurations name each SRAM's Liberty files in the
       kit by corner under its [[macro]] (88a5524). The Liberty check
       compares every file of every corner with those of the sign-off run
       by path and checksum, and traces the partition's generated views to
       the step that wrote them (b89bdcd).
     - ``make liberty-check-LEVEL`` in ``make signoff`` and in CI, with
       ``make liberty-check-bad-input``.
   * - L3
     - The partition's power goal of release 1.3, 33.5 mW, was set on the
       tables of revision 0.1.3, and the same layout reads 3.2% more on
       0.1.4. Kept as it stood, the goal would tighten the budget unseen.
     - serious
     - Each level's goal is restated by the measured ratio of its own 1.3
       layout on the two revisions, with the run named beside it, and
       rounded down: 34.5 mW for the partition (1.03220) and 193.5 mW for
       the whole block (1.02971), whose ratio counts each partition at its
       own figure on 0.1.4 (48a8034, cbffd12). The area goals stay.
     - The run record "Release 1.3 on Liberty revision 0.1.4", section
       Power.
   * - L4
     - A release run again beside the development checkout is compared
       with the new locked limits, which time the cells at locked corners
       on 0.1.4, and fails the lock check. Given those limits instead,
       release 1.3 would be timed on 0.1.4, where it fails.
     - serious
     - A release is rebuilt in a clone of its own and judged by its own
       configurations and locked limits. The README names the revision that
       each release was signed off on.
     - The README, section Using the repository, on rebuilding a release.
   * - L5
     - The locked pending row ``*`` would let a lost bench run, mutant
       score or equivalence proof stand as a listed row, and the verdict
       SIGNOFF OPEN would accept it.
     - serious
     - The locked pending list of release 1.4 allows only rows of the
       slack, clocks, electrical, goals and record checks, the top's levels
       check, the project's own checks flat-timing, clock-figures-LEVEL and
       rule-compliance-LEVEL, and rows that report a fault of the sign-off
       command ('tool:').
     - The sign-off command's lock check (``signoff lock``), which compares
       the project's pending rows with the locked list.
   * - A3
     - Up to release 1.3 the standard-cell Liberty of sign-off differed
       from that of the flow or from that of the chip. Until a0f3e37 the
       flow read the kit's revision 0.1.4 while sign-off read the flow
       platform's 0.1.3. From a0f3e37, in release 1.3, both read 0.1.3,
       while the chip is timed with 0.1.4. On 0.1.4 the layouts of release
       1.3 miss setup by 0.224 ns in the partition and 0.249 ns at the top,
       and fast hold by 0.017 ns at the top.
     - serious
     - Release 1.4 reads 0.1.4 everywhere. One Makefile variable,
       CELL_LIB_DIR, names the standard-cell files of every step
       (f241714), and the locked corners of both levels name the kit's
       files (88a5524).
     - The Liberty check, with its bad input of a view's log that names the
       platform's 0.1.3 file. The figures on 0.1.4 are those of the run
       record "Release 1.3 on Liberty revision 0.1.4".
   * - A4
     - Synthesis warns that the skid buffer's read of entry[read_ptr] can
       pass the end of its 5-entry array, whose pointers are 3 bits wide.
       The netlist may give any value there, and the equivalence check
       treats that x as free.
     - minor
     - Settled by proof, and the RTL is unchanged.
       txa_skid_buffer_pointer_proof (d545d01) shows by k-induction from
       reset that both pointers stay below SKID_DEPTH and the fill level at
       most SKID_DEPTH, at a depth of 5 and also of 3 and 6. A copy whose
       read pointer wraps one entry late fails in step 17. The bound holds
       only from reset. A scan load can leave a pointer at 5 to 7 until the
       next core reset. The proof covers the RTL, and the netlist is held
       to the RTL by the equivalence check (Unit proofs, section Skid
       buffer pointer proof).
     - ``make proofs-skid`` in CI, with its task that must fail.

The first review also worked through the following and found them sound: the
P and U parity of the loop and the update of n+5 in exactly 10 cycles, the
SRAM read path (5.19 ns, about 0.45 ns left with the register at the macro
pins), the five-operand sum and the coefficient add, crossings of 1.1 mm in
one cycle, the TopMetal1 strap width of 8.2 um, the port budgets and pin
counts of each edge, the IR-drop split, the scan chains of a partition (five
in the reviewed plan, six now) and the size of each level for sign-off on the
build machine.

The review of the release 1.2 order found these sound: the cell ceiling,
since spares are placed and not synthesized, the transition limit of the
SRAMs' clock pins (0.595 ns), the scan-shift mode on the same tree without a
clock mux, chain lengths of about 357 flops of 400 after the fold, and the
partition's worst tree slew in release 1.1 (0.231 ns).

None of the covering runs and checks had been run when this table was
written, because the RTL, the testbench and the flow were still in progress.
Those of C1, C2 and C4 belong to the release 1.2 layout and had not run when
their rows were added. In the sign-off run of dc9ce45 (run record "Sign-off
of release 1.2 at dc9ce45") the clock figures gave 0.106 ns at the
crossing's far end (C1); the floorplan and scan check passed, counting 96
spare flops at the top and 30 in the partition apart, its spare-flop and
functional-flop bad inputs were rejected in CI, and rule compliance showed
no exception (C2); and the crossing register pairs came within 0.180 ns of
the 0.20 ns budget, while the top's registers spread 0.342 ns against the
target of 0.30 ns (C4). In the sign-off run of 2b3446a, on the layout of
41cb2ff (run record "Sign-off of release 1.2"), the crossing's far end had
0.106 ns (C1), the floorplan and scan check and rule compliance passed as
before (C2), and the crossing register pairs came within 0.168 ns, the
partitions' clock pins within 0.006 ns and the top's registers and SRAMs
within 0.294 ns (C4), each under its target.

The covering runs of L1 to L5, A3 and A4 are the commits and runs named in
their rows. The sign-off of release 1.4 had not run when these rows were
added.
