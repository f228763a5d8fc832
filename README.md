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

**Release 1.0 is signed off at commit 66a6b71.** `make signoff` on a clean
clone of 66a6b71 gave SIGNOFF PASS for the partition `txa_order` (29 checks)
and for the top level `berm_txa` (30 checks, the signed-off partition read
as a black box for DRC and LVS), and every own check of the project passed
at both levels: floorplan and scan targets, rule compliance (no exception to
any of the three rules), clock figures at every corner and mode,
electromigration, TopMetal2 spacing, flat timing across the hierarchy, scan
shift, the four-state check and equivalence. The runs that closed the top's
clock wiring are in `runs/clock_wiring_closure.rst`, and the whole run in
`runs/signoff_closure.rst`.

**Release 1.1 is signed off at its release commit 7daff17.** It is release
1.0 with one functional ECO on the top level: skid buffers of 5 beats, so
that a skew of 4 beats between the streams is never throttled (section
Release 1.1 below). `make signoff` with the sign-off command's release bars
on a clean clone of 7daff17 gave SIGNOFF PASS for all three configurations,
the partition, the released top and the ECO'd top (32 checks, the frozen
table and the ECO's goals included: 2,170 cells added against its bound of
2,466, no start cell moved), with figures equal to those recorded, and every
own check of the project passed at each level (`runs/release_1_1.rst`). The
ECO'd top's figures come from its sign-off run on the build of b4b0f49,
whose DEF the release run rebuilt with the same checksum.

`signoff/pending` is empty.

Five top-level mutants survive the sign-off command's draw, which catches
28 of 30 over all modules and 17 of 20 in control logic. The list below
comes from `signoff run signoff/berm_txa.toml --only mutants -j 4` on
7007bc7, whose RTL and testbench are those of 66a6b71, and it gave the same
counts as `make signoff` at 66a6b71. Every survivor is answered in
tb/README.rst, section Surviving mutants. The sign-off command still counts
all five, because its own proof cuts out the SRAMs and gives up on a mutant
after about a minute.

| Surviving mutant of the top | Answer |
|---|---|
| Inverted clock at pin CLK of the error-operand gate of tap 1 in u_order1 (txa_clock_gate line 10) | Equivalent by `txa_error_gate_proof.sby` in `make proofs`. The proof is functional only, and the half-period path that the mutant would create is not timed. |
| Product register of u_order7, tap 2, imaginary part, without reset (txa_cmul line 192) | Equivalent by `txa_product_proof.sby` |
| read_hit[3] inverted in the enable of the upper SRAM of bank 1 in u_order3 (txa_basis_buffer line 51) | Equivalent by `txa_enable_proof.sby`, which rests on `txa_bank_proof.sby` |
| The same read_hit[3] stuck at 1 in u_order5 | As above |
| s_axil_bvalid stuck at 0 where its handshake clears it (txa_regfile line 262) | Equivalent by its own text, because that line already assigns 0 |

RTL freeze is declared at commit 54e6b9c. An RTL change after it needs a
reason from a report, a review or a failing test, named in its commit.

## Release 1.0

Release 1.0 is commit 2c558bb, which hands the signed-off block to chip
integration. Its figures are those of the run at 66a6b71 below. The release
run, `make signoff` with the sign-off command's release bars on a clean
clone of 2c558bb, gave SIGNOFF PASS at both levels with the same figures and
every own check passing (`runs/release_1_0.rst`). `make handoff` builds, for
each level, the GDS, the LEF abstract, Liberty views of the functional and
shift modes at slow, typical and fast, the final netlist, SPEF at each
corner, the SDC of each mode, the pin order and the rule-compliance report
in `build/handoff/LEVEL/`. Release 1.0 itself was handed off with the
functional views alone. The integration notes (`doc/integration.rst`) say
how to place, connect and time the block, and the release notes
(`doc/release_notes.rst`) list what stands open: the known issue below, the
five surviving top mutants, shown equivalent by proofs or by the mutant's
own text, and the top's estimated figures.

### Known issue

At a skew of exactly 4 beats between the streams, release 1.0 throttles the
leading stream once, although the Berm-TXA interface (section Streams)
promises that no stream is throttled within 4 beats. With SKID_DEPTH = 4 the
registered tready falls one cycle before the first pair pops, so when the
received stream starts 4 cycles after the reference stream, beat r5 is
refused in cycle 5. Leads of 0 to 3 beats are never throttled. The test case
`+test=skew_full_rate`, added by `eco/stream_skew_test.patch`, shows it on
the 1.0 RTL in `make eco-test-fault` (`runs/stream_skew_fault.rst`). Release
1.1 fixes it with SKID_DEPTH = 5, as an ECO on the released top.

## Release 1.1

Release 1.1 fixes the known issue of 1.0. The RTL change is one constant,
SKID_DEPTH = 5 (`eco/skid_depth.patch`, with its reason in the Berm-TXA
specification, section Changes), and the tests that show the fault and its
fix are the patch `eco/stream_skew_test.patch`. make applies both to a copy
in `build/eco/src`, so the repository's RTL, testbench and flow stay those
of release 1.0 and `make signoff` still rebuilds and signs off 1.0. The ECO
is the stage `flow/berm_txa_eco/eco.tcl` on the released top's final
database, followed by a closure stage (`flow/berm_txa_eco/closure.tcl`) on
its extracted routing, and it has its own sign-off configuration,
`signoff/berm_txa_eco.toml`, with the same locked limits and a frozen table
(`signoff/berm_txa_eco.frozen.toml`, written by make). The partitions keep
their 1.0 layout. The run record `runs/eco_release_1_1.rst` says how the
changed cones are found and placed, what failed on the way, and gives the
figures below.

![Area that the ECO touched](doc/images/berm_txa_eco_area.png)

The middle 90% of the ECO's new cells, highlighted (`make eco-picture`, commit b4b0f49).

Figures of the ECO'd top come from its own sign-off run on the working
build of commit b4b0f49 (`runs/eco_release_1_1.rst`), against the targets
of the frozen table and release 1.0's figures:

| Figure | Target | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| Start cells moved | 0 | | 0 | met |
| Cells removed | at most 1,561 (the plan's dead cells) | | 1,451 | met |
| Cells added | at most 2,466 (the plan's cells x 1.42, and leaf buffers) | | 2,170 | met |
| Nets rerouted | at most 7,934 | | 5,053 | met |
| Ports, pins, pin order, outline, clock tree | unchanged but the listed cells | | unchanged | met |
| Setup slack, slow | at least 0 | +0.328 ns | +0.201 ns | met |
| Hold slack, fast | at least 0 | +0.085 ns | +0.085 ns | met |
| Flat timing, func setup and fast hold | at least 0 | +0.132 ns, +0.076 ns | +0.133 ns, +0.076 ns | met |
| Clock slew, typical | at most 150 ps | | 119.7 ps | met |
| Rule compliance | no exception | 0, 0, 0 | 0, 0, 0 | met |
| IR drop, EM | 1.0% top, LEF limits | 0.048%, 16.1% | 0.048%, 17.0% | met |
| Scan chains | at most 400 flops | longest 355 | longest 389 | met |
| Equivalence, DRC, LVS | proved, clean | | proved, clean, clean | met |
| Mutants, coverage | 85%/70%, 90% | 28/30, 17/20; 99.7%, 98.9% | the same | met |
| Power, workload | | 187.2 mW | 188.7 mW | estimate |

The interface now also states the exact cycle in which CLEAR_POWER and
CLEAR_COUNT act, which release 1.0 documented wrongly; the RTL is
unchanged there, and `+test=clear_timing` checks it. `make handoff` builds
the views of release 1.1: the ECO'd top from `build/berm_txa_eco` with the
partitions of 1.0, and Liberty views of the shift mode beside the functional
ones.

## Targets and results

Figures come from `make signoff SIGNOFF_RUN_FLAGS=--record` on a clean
clone of commit 66a6b71 (whole sign-off runs of both levels and the
project's own checks), unless a row names another run. The run records in
`runs/` give the details.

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

## Using the repository

The test command, which CI runs, is

    make ci

It runs, on both levels: the sign-off command's source checks (lock, design
description, testbench, coverage and mutants), the flow at full size through
detailed routing, the ECO stage and GDS, the early sign-off of each placed
level, the floorplan and scan check with its bad inputs, the route check
against the pending list, the bad input of the pending-row check of
`make signoff`, and the sign-off command's layout and timing
checks on each final database (macros, supplies, routing, slack in every
mode and corner, unconstrained endpoints, constraints that match nothing).
It then proves the last netlist equal to the RTL and runs the scan shift
simulation and the four-state check, each with a bad input, and shows the
flow's stop on low clock wiring rejecting a bad input. For release 1.1 it
also runs the new testbench runs on the 1.0 RTL, where the skew run must
fail, and on the patched copy, the ECO stage with its route check and the
check of the committed frozen table, the sign-off command's source and
layout checks of the ECO's configuration, and the equivalence of the ECO'd
top with the patched RTL. A CI run on a clean clone of 7daff17 took 37 minutes (46 steps, all passed), beside a release run on the same machine.

Other targets:

| Target | What it does |
|---|---|
| `make finish` | Both levels to GDS, partition views included |
| `make signoff` | Everything from a clean checkout to GDS, the release 1.1 ECO included, then the whole sign-off of the partition, the released top and the ECO'd top and the project's own checks of each, with one line for each. A row of `signoff/pending` whose own check passed fails the run; `SIGNOFF_RUN_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make signoff-pending-bad-input` | Shows that the pending-row check rejects a stale row in a copy of the list |
| `make handoff` | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC, pin order and rule-compliance report of each level in `build/handoff/`. `HANDOFF_TOP_BUILD` (default `build/berm_txa_eco`, release 1.1) names the top's build folder, and the top's compliance report comes from the check named after that folder (`rule-compliance-berm_txa_eco`) |
| `make proofs` | The SymbiYosys proofs of the testbench's equivalent mutants |
| `make eco-route`, `make finish-berm_txa_eco` | The release 1.1 ECO on the released top (the ECO stage, then the closure stage on its extracted routing), and its GDS, parasitics, constraints and reference netlist in `build/berm_txa_eco/` |
| `make eco-tests`, `make eco-test-fault` | The new testbench runs on the patched copy, and the skew run failing on the 1.0 RTL |
| `make eco-frozen-table`, `make eco-picture` | Rewrite `signoff/berm_txa_eco.frozen.toml` from the ECO's build, and draw the touched area into `doc/images/` |
| `make picture-LEVEL` | Layout pictures of a level |
| `make doc-pictures` | Floorplan and routed pictures of both levels, stamped with the commit, copied into `doc/images/` (one level: `make floorplan-picture-LEVEL`, `make routed-picture-LEVEL`) |

The project needs these tools on the machine: the sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst` (which also says which tool runs each step),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, SymbiYosys
for `make proofs`, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, the bit-true reference model and the mutant proofs |
| `doc/` | Specification, interface, physical plan, design review, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow library, the per-level setup, floorplan, clock and ECO scripts, and the release 1.1 ECO stage (`flow/berm_txa_eco/`) |
| `tools/` | Tool bindings: synthesis script, make include, hooks, versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `runs/` | Table of runs, run records and the recorded sign-off figures |
| `tests/cases/` | Test inputs that the project writes |
| `eco/` | The patches of release 1.1: the RTL change and the new testbench runs |
