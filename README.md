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

![Floorplan of the top level](doc/images/berm_txa_floorplan.png)

Floorplan of the top level (`make floorplan-picture-berm_txa`, commit 72ed102).

## Status

**Release 1.1, at commit 7daff17, is the signed-off release** until release
1.2 is signed off. Its release run, `make signoff` with the sign-off
command's release bars on a clean clone of 7daff17, gave SIGNOFF PASS for
every configuration, and every own check of the project passed
(`runs/release_1_1.rst`).

The main branch builds **release 1.2, a re-spin in progress** and not
signed off. It re-implements both levels from the RTL with the clock trees
of the plan, a clock-path transition limit and spare cells for metal-only
changes, and carries the fix of release 1.1 (skid buffers of 5 beats) in
the RTL itself, where release 1.1 applied it as an ECO on release 1.0. The
release notes (`doc/release_notes.rst`) give the history of each release
and what stands open.

## Targets and results of release 1.1

Release 1.1 is release 1.0 with one functional ECO on the top. The figures
below come from `make signoff SIGNOFF_RUN_FLAGS=--record` on a clean clone
of commit 66a6b71 (whole sign-off runs of both levels and the project's own
checks), unless a row names another run, and hold for release 1.1 where the
ECO left them unchanged. The ECO'd top's own figures, which differ in setup
slack, flat timing, electromigration, scan-chain length and power, are in
the release notes, section Release 1.1. The run records in `runs/` give the
details. Release 1.2 has no figures yet.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 156.25 MHz (6.4 ns), slow corner, 5% OCV | setup +0.187 ns (partition), +0.328 ns (top), both modes and all corners pass | met |
| Hold | 50 ps uncertainty, slow and fast | +0.103 ns (partition), +0.085 ns (top) | met |
| Flat timing across the hierarchy | setup and hold, slow and fast | func setup +0.132 ns, fast hold +0.076 ns; bridge axi_clk to core_clk setup +1.117 ns, hold +0.100 ns, on the sign-off command's parasitics (run record "Flat timing on the sign-off parasitics", the build of 66a6b71's design); the flow's own extraction had given +0.039 and +0.089 ns at 66a6b71 | met |
| Size | about 135,000 cells, 21 SRAMs | 4 x 20,402 + 47,057 synthesized cells (sign-off count, SRAMs and partitions included at the top), 21 SRAMs | TAPS 3 chosen from the count |
| Outline | landscape about 1.6:1, within 7 mm2; die area goal 4,800,000 um2 (top), 760,000 um2 (partition) | 2,728.96 x 1,754 um, 4,786,596 um2, 1.56:1; partition 656 x 1,149.4 um, 754,006 um2 | met |
| Starting utilization | 62% | partition 61.4%, top 62.4% at placement | met |
| Channels | at most 30 um | 26.24 um | met |
| Throughput | fit_cycles at most 1,040 | 1,035 (workload run) | met |
| Coefficient loop | e(n) updates the prediction of n+5 | only an update delay of 5 matches the model (paced run) | met |
| Router violations | none | 0 at both levels | met |
| Clock wiring on Metal4/Metal5 | no exception | 0 at both levels (128 trunk nets in the partition, 256 at the top) | met |
| One-site padding | no exception | 0 at both levels | met |
| TopMetal1 one track in four free | no exception | 0 at both levels | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.040% and 0.048% (sign-off) | met |
| DC electromigration | technology LEF limits | highest share 16.1% (top), 14.5% (partition) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 exceptions | met |
| DRC and LVS | clean | clean at both levels, the top with the signed-off partition as a black box | met |
| Scan chains | at most 400 flops, one clock each | 39 chains at the top (longest 355), 6 in the partition; shift simulation passes | met |
| Equivalence | netlist equal to the RTL | proved at both levels | met |
| Coverage | 90% lines and branches | top 99.7% and 98.9%, partition 100% and 98.5% | met |
| Mutants | 85% and 70% control | top 28 of 30 and 17 of 20, partition 29 of 30 and 19 of 20 | met, 5 top survivors, 4 shown equivalent by `make proofs` and 1 by its own text |
| Power | (no limit) | 187 mW for the whole block, 32.5 mW a partition, workload at typical | estimate at the top, which counts each partition with its own run's figure |

## Closed and open

Both levels of release 1.1 passed sign-off, and `signoff/pending` is empty.
Five mutants of the top survive the sign-off command's draw (28 of 30 and
17 of 20 caught). Four are shown equivalent by `make proofs` and one by its
own text (`tb/README.rst`, section Surviving mutants). The work of release
1.2 on the clock trees, the transition limit and the spare cells is open.

RTL freeze is declared at commit 54e6b9c. An RTL change after it needs a
reason from a report, a review or a failing test, named in its commit.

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
shift simulation and the four-state check, each with a bad input, and shows
the flow's stop on low clock wiring rejecting a bad input. `make -n ci`
lists the steps. CI on a clean clone of 7daff17, with the steps of the
release 1.1 ECO that main no longer has, took 37 minutes. The present step
list has not been timed.

Other targets:

| Target | What it does |
|---|---|
| `make finish` | Both levels to GDS, partition views included |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off of the partition and the top and the project's own checks of each, with one line for each. A row of `signoff/pending` whose own check passed fails the run; `SIGNOFF_RUN_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make signoff-pending-bad-input` | Shows that the pending-row check rejects a stale row in a copy of the list |
| `make clear-timing-probe` | The testbench run `clear_timing` on the RTL with the probe, which checks the exact cycle of every CLEAR_POWER and CLEAR_COUNT |
| `make handoff` | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC, pin order and rule-compliance report of each level in `build/handoff/`. `HANDOFF_TOP_BUILD` (default `build/berm_txa`) names the top's build folder, and the top's compliance report comes from the check named after that folder |
| `make proofs` | The SymbiYosys proofs of the testbench's equivalent mutants |
| `make picture-LEVEL` | Layout pictures of a level |
| `make doc-pictures` | Floorplan and routed pictures of both levels, stamped with the commit, copied into `doc/images/` (one level: `make floorplan-picture-LEVEL`, `make routed-picture-LEVEL`) |

A released version is rebuilt from its release commit, on a clean clone
checked out at that commit:

    git clone REPOSITORY berm-txa-1.1
    cd berm-txa-1.1
    git checkout 7daff17
    make signoff

Release 1.1 is commit 7daff17, and release 1.0 is commit 2c558bb, whose
figures are those of 66a6b71. Add `SIGNOFF_RUN_FLAGS=--release` to judge a
release with the sign-off command's release bars, and run `make handoff`
for its views.

The project needs these tools on the machine: the sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst` (which also says which tool runs each step),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, SymbiYosys
for `make proofs`, and the IHP SG13G2 PDK under `$PDK_ROOT`.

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
