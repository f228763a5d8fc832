Whole sign-off of both levels
=============================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8`` was run twice on
clean clones: at 428db81, and at 615c026 after the fanout repair of
5eb7917. Each run builds both levels from synthesis, runs the sign-off
command whole on the partition and then on the top, and then the project's
own checks.

First run, 428db81
------------------

The partition passed (``SIGNOFF PASS txa_order: 28 passed``). The top passed
29 checks and failed one::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst axi_clk_delay115174/X 21 (at most 8)

The clock stage delays axi_clk at its root with a chain of buffers, so that
its registers at the bridge meet the core leaves (finding R12). Each buffer
goes in next to the port, so the first one ends the chain, and it took over
all 21 loads that the tree builder had left on the port. The clock stage now
shares those loads out among buffers in groups of at most eight, in order of
position (5eb7917). On a build of that commit the top's electrical, slack,
clocks, routing and antenna checks all passed, with setup +0.313 ns and hold
+0.098 ns.

The top's DRC found no marker once the partition had passed its own run in
the same build, because the command then reads the partition as a signed-off
black box. The rule-compliance report showed no exception at either level,
so the pending list was emptied.

The own checks all printed PASS. The clock-figures check had run no corner,
because ``mk/signoff.mk`` was included ahead of the corner list and passed
an empty one (mended in f057c26, where the check now fails without a
corner). It was run by hand on the same layout and passed at every corner
and mode, for example at the fast corner::

  PASS  berm_txa/fast/func/core_clk/latency/registers: insertion delay 0.957 to 1.296 ns, mean 1.172, skew 0.340 ns, 4608 pins
  PASS  berm_txa/fast/func/axi_clk/latency/registers: insertion delay 0.952 to 1.096 ns, mean 1.089, skew 0.144 ns, 145 pins

Flat timing across the hierarchy (top and four partition netlists with
their parasitics)::

  PASS  func/slow/setup/all: WNS 0.192 ns
  PASS  func/fast/hold/all: WNS 0.089 ns
  PASS  func/slow/setup/axi_clk-core_clk: WNS 0.580 ns, u_regfile.br_addr[8] to u_core_bridge.cmd_clear_coef
  PASS  func/fast/hold/axi_clk-core_clk: WNS 0.320 ns, u_regfile.mu[13] to u_fit_seq.seq_mu[13]

Second run, 615c026
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - txa_order
     - berm_txa
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack, slow, func (ns)
     - +0.187
     - +0.313
   * - Hold slack (ns)
     - +0.103
     - +0.098
   * - Static IR drop, worst rail
     - 0.040% (limit 2.0%)
     - 0.057% (limit 1.0%)
   * - Power, workload, typical
     - 32.5 mW
     - 187 mW
   * - Coverage, lines and branches
     - 100%, 98.5%
     - 99.7%, 98.9%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 17 of 20

The top's DRC took 36 minutes of the run. ``--record`` wrote the figures of
this run into ``runs/signoff.csv``, so its record checks were not compared.
The own checks of this run passed, apart from two. The top's
rule-compliance report shows 3 exceptions to the clock-wiring rule, all on
one net::

  clknet_leaf_1_core_clk (core_clk): wire on Metal3 at (977.705, 364.880) to (980.395, 365.080), outside pin access
  FAIL  clock_layers: 3 exceptions in 215 clock nets from the roots to the last buffers

The 428db81 layout had none, so the buffers that 5eb7917 adds under
axi_clk's chain moved this core_clk leaf's route; it is not mended yet. The
clock-figures check failed there because it was given no corner, the
fault of ``make signoff`` that f057c26 mends. Run by hand on this layout at
the slow, typical and fast corners in both modes, it passes at both levels.
