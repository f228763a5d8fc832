# Berm-TXA

Berm-TXA is the transmitter-nonlinearity analyzer of a broadcast
transmitter-monitoring ASIC. It captures aligned reference and received
samples (16-bit I/Q, two a symbol) from two AXI4-Stream ports, fits a memory
polynomial of odd orders 1, 3, 5 and 7 by delayed LMS with one update every
two cycles, and gives AM/AM and AM/PM curves at 64 levels and the power sums
that split the residual into linear MER and nonlinear distortion. Control is
AXI4-Lite with an interrupt. The block is built for IHP SG13G2 at 156.25 MHz
as a top level (`berm_txa`) with four copies of a hardened order partition
(`txa_order`), 21 SRAMs in all.

![Routed top level](doc/images/berm_txa_routed.png)

Routed top level of release 1.5 (`make doc-pictures` on the build of the record run of e570cfc; the clock tree is in `doc/images/berm_txa_clock_tree.png`).

## Status

**Release 1.5 mends capture's realignment and lays the top level out again
with it, and it is signed off.** In release 1.4, two lost tlasts in a row
on one stream at the full input rate stopped pairing until a core reset.
Capture now realigns by the balance of beats discarded on the two streams
(Berm-TXA specification, section Realignment). `make signoff` with
`--record` on a clean clone of e570cfc gave SIGNOFF PASS for the partition
and the top, with every own check passing and `signoff/pending` empty, and
wrote `runs/signoff.csv`; with `--release` on a clean clone of 783ebfa,
whose flow inputs are those of the release, it gave SIGNOFF PASS at both
levels under the release bars, with the same figures (run record "Sign-off
of release 1.5" in `runs/`). Release 1.5 is commit ea39869, which adds those records, and
later commits change documents only. The
partition is that of release 1.4, unchanged. **Release 1.4, commit
21848b4, stays signed off** with the capture of release 1.3. Release
histories are in `doc/release_notes.rst`.

## Targets and results of release 1.5

Figures come from the record run of e570cfc (run record "Sign-off of release
1.5" in `runs/`) and its own checks, with the power and area goals of
release 1.4 set in `signoff/berm_txa.toml` and `signoff/txa_order.toml`.
Figures of the top that rest on the partition's timing views are estimates.
Standard cells are timed with Liberty revision 0.1.4 throughout.

| Target | Specification or plan | Measured | State |
|---|---|---|---|
| Realignment | for offsets of up to 31 beats, pairing resumes after lost tlasts and within the maximum skew, never a frame apart | resumes after two lost tlasts on either stream, 16 and 31 lost beats, and a pause of one stream; frame j pairs with frame j (`align_full_rate`) | met |
| Workload power, whole block (goal) | at most 193.5 mW | 174.6 mW, typical corner, each partition counted with the 32.47 mW of its own run (1.4: 174.4 mW) | met |
| Workload power, partition (goal) | at most 34.5 mW | 32.5 mW, the partition of 1.4 | met |
| Cell area with spare cells (goal) | at most 876,000 um2 (top), 338,100 um2 (partition) | 841,862 um2 and 336,825 um2 | met |
| Core clock, setup | 156.25 MHz, slow corner, 5% OCV | +0.046 ns (partition), +0.064 ns (top), both modes and all corners | met |
| Hold | 50 ps uncertainty, slow and fast | +0.061 ns (partition), +0.068 ns (top) | met |
| Flat timing across the hierarchy | setup and hold, slow and fast | setup +0.044 ns (u_order5/u_basis.basis_line[25]), fast hold +0.061 ns | met |
| Bridge between axi_clk and core_clk | setup at slow, hold at fast, both ways | axi_clk to core_clk +0.605 and +0.150 ns, core_clk to axi_clk +2.472 and +0.187 ns (port skew allowed in the integration notes) | met |
| Clock-path transition limit | 0.25 ns at every tree pin, corner and mode | worst 0.245 ns (top), 0.230 ns (partition), both at slow | met |
| Crossing from the N band to the S band | far-end slew within the limit | 0.144 ns at core_clk_crossing_receiver/A | met |
| Partition clock pins | within 0.05 ns | 1.709 to 1.716 ns | met |
| Top registers and SRAMs | within 0.30 ns | 0.224 ns (2.552 to 2.776 ns) | met |
| Partition registers and SRAMs | within 0.20 ns | 0.168 ns | met |
| Partition crossing pairs | at most 0.20 ns apart | worst 0.149 ns of 1,246 pairs | met |
| Size | about 135,000 cells, 21 SRAMs | 4 x 20,523 + 47,823 synthesized cells, 21 SRAMs; spare cells apart | met |
| Outline, channels | about 1.6:1, within 7 mm2; channels at most 30 um | 2,728.96 x 1,754 um, 4.79 mm2; 26.24 um | met |
| Starting utilization | 62% | partition 61.4%, top 62.9% at placement without spares (62.3% and 64.0% with them) | met |
| Throughput | fit_cycles at most 1,040 | 1,035 | met |
| Router violations, DRC, LVS | none, clean | clean at both levels | met |
| Manufacturability rules | no exception | 0, 0, 0 at both levels | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.048% and 0.057% | met |
| DC electromigration, TopMetal2 spacing | LEF limits; TM2.bR | highest share 17.5% (partition) and 18.2% (top) of a limit; 0 exceptions | met |
| Scan | chains of at most 400 flops | 39 chains at the top and 6 in each partition, longest 360 flops; shift simulation passes | met |
| Equivalence, four-state check | netlist equal to the RTL | proved at both levels; passes | met |
| Coverage, mutants | 90%; 85% and 70% | top 99.7%, 98.7%, 28 of 30 and 17 of 20; partition 100%, 98.5%, 29 of 30 and 19 of 20 | met, survivors answered in `tb/README.rst` |

## Closed and open

Closed in release 1.5: capture pairs again after any run of lost tlasts and
after up to 16 lost beats beside the maximum skew, with the failing
testbench case kept in `align_full_rate` and new cases for lost beats and
for rule 3 of the realignment; the top laid out again by its flow (not by
an ECO on the routed top of 1.4, and no ECO or metal-change script was
made, so none stands outside the build); the S band's clock regions by
unit; the top's ECO settings in one file; the bridge margins of both
directions and the chain lengths of the new layout in the integration
notes. `signoff/pending` is empty.

Open and weak, none of it a listed miss: the partition's cell area keeps 1,275 um2 (0.4%) to its goal; the top's
worst clock-path edge is 0.245 ns, 2% inside the limit of 0.25 ns, at a
leaf inverter of the east S-band region; the top's setup slack is +0.064
ns, where the build before the early-register buffers had +0.127 ns; the
top's bench runs take about 38 s of the sign-off command's 40 s, and took 43 s in the release run with CI beside it; global
routing of the top ends with 139 tracks of overflow, which detailed routing
clears; the flow's extraction reads more capacitance than sign-off's, so
the flow's slack is below sign-off's; at an offset between the streams of
more than 31 beats (the maximum skew and more than 16 lost beats) capture
may pair the streams a frame apart, with ALIGNED set, or go on realigning
until a core reset, and a tlast on a beat that ends no frame counts toward
that offset; the skid-buffer proof holds from reset only.

RTL freeze is declared at commit 54e6b9c. An RTL change after it needs a
reason from a report, a review or a failing test, named in its commit; the
realignment mend names the testbench case that failed on the frozen RTL.

## Using the repository

The test command, which CI runs, is

    make ci

It runs, on both levels: the sign-off command's source checks (lock, design
description, testbench, coverage, mutants and the planted faults, among
them skid buffers of 4 beats that `skew_full_rate` must catch), the
testbench run `clear_timing` with the probe of the clear registers on the
RTL, the flow at full size through detailed routing, the ECO stage and GDS,
the early sign-off of each placed level, the floorplan and scan check with
its bad inputs, the route check against the pending list, the bad input of
the pending-row check of `make signoff`, and the sign-off command's layout
and timing checks on each final database (macros, supplies, routing, slack
in every mode and corner, unconstrained endpoints, constraints that match
nothing). It then proves the last netlist equal to the RTL and runs the scan
shift simulation and the four-state check, each with a bad input, proves
the skid buffer's pointers in range with a bad input, and shows the flow's
stop on low clock wiring rejecting a bad input. It also compares the
Liberty files of the flow's steps with those of the layout sign-off, with
its bad inputs. `make -n ci` lists the steps. CI on a clean clone of
783ebfa, whose flow, RTL, testbench and configurations are those of
release 1.5, passed 46 of 46 steps in 64 minutes, beside the release run on
the same machine; on e570cfc it passed 46 of 46 in 61 minutes. CI on 89d4598 (release 1.4) passed 46 of 46 in 40
minutes.

Other targets:

| Target | What it does |
|---|---|
| `make finish` | Both levels to GDS, partition views included |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off of the partition and the top and the project's own checks of each, with one line for each. A row of `signoff/pending` whose own check passed fails the run; `SIGNOFF_RUN_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make signoff-pending-bad-input` | Shows that the pending-row check rejects a stale row in a copy of the list |
| `make clear-timing-probe` | The testbench run `clear_timing` on the RTL with the probe, which checks the exact cycle of every CLEAR_POWER and CLEAR_COUNT |
| `make handoff` | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC, pin order and rule-compliance report of each level in `build/handoff/`. `HANDOFF_TOP_BUILD` (default `build/berm_txa`) names the top's build folder, and the top's compliance report comes from the check named after that folder |
| `make proofs` | The SymbiYosys proofs of the testbench's equivalent mutants |
| `make proofs-gating` | SymbiYosys proofs that each unit given a clock gate in release 1.3 equals its release 1.2 version at its ports, and capture a copy of itself with its count gate held open, each with a task that must fail (`tests/proofs/README.rst`; about 20 minutes, outside CI) |
| `make proofs-skid` | SymbiYosys proof that both pointers of the skid buffer stay below SKID_DEPTH and its fill level at most SKID_DEPTH from reset, at the package's depth and at 3 and 6, with a task that must fail (`tests/proofs/README.rst`; about 1 s, in CI) |
| `make power-split-LEVEL`, `make register-activity-LEVEL` | Power of a level's sign-off run by unit and kind, and its registers' load fractions in the workload run, in `build/power/` (`POWER_SPLIT_RUN` names another build); `make power-split-bad-input` shows both reject bad inputs |
| `make picture-LEVEL` | Layout pictures of a level |
| `make doc-pictures` | Floorplan and routed pictures of both levels and the picture of the top's core_clk tree, stamped with the commit, copied into `doc/images/` (one level: `make floorplan-picture-LEVEL`, `make routed-picture-LEVEL`; the tree alone: `make clock-tree-picture`) |
| `make spares-pictures` | Pictures of both levels with their spare cells highlighted, copied into `doc/images/` |

A released version is rebuilt from its release commit, in a clone of its
own checked out at that commit, and is judged by that commit's sign-off
configurations and locked limits:

    git clone REPOSITORY berm-txa-1.2
    cd berm-txa-1.2
    git checkout 8050d4b
    make signoff

Release 1.4 is commit 21848b4, whose figures are those of the record run of
89d4598. Release 1.3 is commit e3743fc, whose figures are those of the
record run of 00a114a; commit 0880053, an earlier release 1.3 that was not signed off, is
replaced by it. Release 1.2 is commit 8050d4b, whose figures are those of
41cb2ff; release
1.1 is commit 7daff17, and release 1.0 is commit 2c558bb, whose figures
are those of 66a6b71. Add `SIGNOFF_RUN_FLAGS=--release` to judge a
release with the sign-off command's release bars, and run `make handoff`
for its views.

Don't rebuild a release beside this checkout. There the lock check compares
it with the locked limits of this release and fails it, and with those limits
copied in, release 1.3 would be timed on Liberty revision 0.1.4, where it
fails (run record "Release 1.3 on Liberty revision 0.1.4"). Each release
reads the standard-cell Liberty below:

| Release | Sign-off reads | The flow reads |
|---|---|---|
| 1.0 (2c558bb), 1.1 (7daff17), 1.2 (8050d4b) | flow platform, revision 0.1.3 | kit's `libs.ref`, revision 0.1.4 |
| 1.3 (e3743fc) | flow platform, revision 0.1.3 | flow platform, revision 0.1.3 |
| 1.4 (21848b4), 1.5 (this branch) | kit's `libs.ref`, revision 0.1.4 | kit's `libs.ref`, revision 0.1.4 |

The project needs these tools on the machine: the sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst` (which also says which tool runs each step),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and
SymbiYosys for the proofs. It reads the IHP SG13G2 PDK under `$PDK_ROOT` and
the IHP SG13G2 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
takes these files from them:

| Files | Taken from |
|---|---|
| Standard-cell Liberty, every corner | kit, `libs.ref/sg13g2_stdcell/lib` (revision 0.1.4) |
| SRAM Liberty, every corner | kit, `libs.ref/sg13g2_sram/lib` |
| Technology and standard-cell LEF | kit, `libs.ref/sg13g2_stdcell/lef` |
| SRAM LEF and GDS, standard-cell GDS | kit, `libs.ref` |
| KLayout technology and layer map | kit, `libs.tech/klayout/tech` |
| Extraction rules (`IHP_rcx_patterns.rules`) and RC script (`setRC.tcl`) | platform, `$FLOW_HOME/platforms/ihp-sg13g2` |

The RC script sets wire and via resistance for estimates and extraction.
Its via values are a tenth of the technology LEF's or less, so the flow
then gives each via layer the resistance of the technology LEF, which
sign-off extracts with (`flow_read_rc` in `flow/lib/common.tcl`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, the bit-true reference model and the mutant proofs |
| `doc/` | Specification, interface, physical plan, design review, integration notes, release notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow library and the per-level setup, floorplan, clock and ECO scripts |
| `tools/` | Tool bindings: synthesis script, make include, hooks, versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `runs/` | Table of runs, run records and the recorded sign-off figures |
| `tests/cases/` | Test inputs that the project writes, the planted faults among them |
| `tests/proofs/` | Proofs of the clock gates of release 1.3 against release 1.2, with the generated copies of the 1.2 modules, and the proof of the skid buffer's pointer range |
