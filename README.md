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

![Routed top level](doc/images/berm_txa_final.png)

The routed top level (`make picture-berm_txa`, commit 929c7cd): the four order partitions in one row between the S band (streams, capture, error path, received SRAMs) and the N band (register file, evaluator, curve RAM, pass-through).

**Status: not signed off.** Both levels are synthesized, placed, routed and
streamed to GDS at full size (TAPS 3, 125,977 logic cells and 21 SRAMs), and
the testbench passes all ten runs on the RTL, with 99.6% of lines and 98.8%
of branches covered at the top and 27 of 30 (16 of 20 control) mutants
caught. The top level still has router violations and negative slack after
routing, no whole sign-off run passes at either level, mutants are not yet
in CI, and RTL freeze is not declared. `signoff/pending` lists every open item with its figure. The
figures below come from the flow at commit 929c7cd and the testbench at
540fbf1; `runs/` holds the run records.

## Targets and results

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 156.25 MHz (6.4 ns), slow corner with OCV | partition +0.168 ns setup after routing; top -0.29 ns (flow's own timing) | partition met, top open |
| Hold | 50 ps, slow and fast | partition +0.055 ns after routing | top not yet judged |
| Size | about 135,000 cells, 21 SRAMs | 125,977 logic cells (4 x 20,026 + 45,873), 21 SRAMs | TAPS 3 chosen from the count |
| Outline | landscape about 1.6:1, within 7 mm2 | 2,728.96 x 1,754 um, 4.79 mm2, 1.56:1 | met |
| Starting utilization | 62% | partition 61.4%, top 61.0% at placement | met |
| Channels | at most 30 um | 26.24 um | met |
| Throughput | fit_cycles at most 1,040 | 1,035 (workload run) | met |
| Coefficient loop | e(n) updates the prediction of n+5 | only an update delay of 5 matches the model (paced run) | met |
| Router violations | none | partition 0, top 100 | top open |
| Clock wiring on Metal4/Metal5 | no exception | partition 201 exceptions (rule-compliance report) | open |
| One-site padding | no exception | 0 exceptions at both levels | met on the databases checked |
| TopMetal1 one track in four free | no exception | 0 exceptions at both levels | met on the databases checked |
| Static IR drop, partition share | 2.0% | 0.048% (partition sign-off run at an earlier layout) | estimate |
| Scan chains | at most 400 flops | partition 6 x 313, top 13 x 352, 145 and 260; shift simulation passes | met |
| Equivalence | netlist equal to the RTL | both placed netlists proved | met at placement |


## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's source checks (lock, design description,
testbench) on both levels, the flow at full size on both levels, the early
sign-off of each placed level, the project's floorplan and scan check, and
the equivalence of the last netlist with the RTL, the route check against
the pending list, the scan shift simulation and the four-state check. A
whole sign-off run is `signoff run signoff/<level>.toml` after `make finish`.

The project needs these tools on the machine: the sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst` (which also says which tool runs each step),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and the bit-true reference model |
| `doc/` | Specification, interface, physical plan, design review, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow library and the per-level setup, floorplan, clock and ECO scripts |
| `tools/` | Tool bindings: synthesis script, make include, hooks, versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `runs/` | Table of runs and run records |
| `tests/cases/` | Test inputs that the project writes |
