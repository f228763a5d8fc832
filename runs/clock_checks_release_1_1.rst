Clock checks on the release 1.1 layout
======================================

The clock-figures and flat-timing checks of release 1.2 hold the clock-path
transition limit of 0.25 ns and the four clock targets of the plan (section
Clocks). They were run at commit 32a964c on the layout of release 1.1: the
partition and the released top of release 1.0, before the functional ECO of
release 1.1 added its leaf buffers. These figures are the ones that release
1.2 is measured against. Nothing in the design changed.

What was run
------------

The partition's parasitics come from its sign-off run of the release 1.1
build. The top's were extracted afresh on its final DEF, and the constraints
with the new limit were read by sign-off at both levels::

  signoff run signoff/berm_txa.toml --only timing -j 4 --out build/signoff/berm_txa
  signoff run signoff/LEVEL.toml --only sdc,constrained,exceptions -j 4 --out OUT
  signoff run signoff/LEVEL.toml --only electrical -j 4 --out OUT
  make clock-figures-LEVEL CHECK_CORNERS="slow typical fast"
  make clock-figures-bad-input-LEVEL
  make ci-clock-figures-bad-input-LEVEL
  make flat-timing
  make flat-timing-bad-input

The checks sdc, constrained and exceptions passed at both levels with the
limit in place. A first timing run of the top failed exceptions on three
comments, because the constraints were edited while it ran and it read the
comments at shifted lines. The run repeated on the finished files passed.
Every bad input failed its item: five for the clock figures at each level,
on both sign-off runs that make and CI give, and six for flat timing.

Figures
-------

Slews are the worst pin of each tree. Spreads and skews are late arrivals of
the rising edge without derate. The clock figures of the shift mode equal
those of the functional mode at every corner, and flat timing in the shift
mode finds 1,242 pairs with the same worst pair.

.. list-table::
   :header-rows: 1
   :widths: 46 38 16

   * - Figure
     - Release 1.1
     - Target
   * - Top, core_clk slew at slow, typical and fast
     - 0.727, 0.589, 0.486 ns (97, 2 and 2 pins over)
     - 0.25 ns
   * - Top, far end of the root net (``clkbuf_1_1_0_core_clk/A``)
     - 0.568, 0.494, 0.446 ns
     - 0.25 ns
   * - Top, axi_clk, fe_clk and fe_clk_out slew at slow
     - 0.161, 0.176, 0.144 ns
     - 0.25 ns
   * - Partition, core_clk slew at slow, typical and fast
     - 0.257, 0.211, 0.180 ns (1 pin over at slow)
     - 0.25 ns
   * - Crossing pin ``core_clk_crossing_receiver/A``
     - not in the layout
     - 0.25 ns
   * - Top registers and SRAMs
     - 2.176 to 2.607 ns, 0.431 ns
     - 0.30 ns
   * - Partition clock pins
     - 0.953 (u_order1) to 1.278 ns (u_order5), 0.325 ns
     - 0.05 ns
   * - Partition registers and SRAMs
     - 1.116 to 1.327 ns, 0.211 ns
     - 0.20 ns
   * - Crossing register pairs, worst of 1,246
     - 0.593 ns, ``u_fit_seq.seq_mu[3]`` (2.584) to ``u_order1/mu_q[3]``
       (1.991) through ``u_order1/cfg_mu[3]``
     - 0.20 ns
   * - Pairs captured by a clock gate, worst of 12
     - 0.842 ns, ``u_basis_gen.bw_valid`` to ``u_order1/u_bw_gate``
     - not judged
   * - axi_clk and fe_clk register spread
     - 0.011 and 0.021 ns
     - not judged

The checks read the kit's Liberty. With the older copy in the open flow's
platform, which sign-off reads, the same session gives 2.146 to 2.567 ns for
the top's registers, 0.933 to 1.252 ns for the partition pins and 0.217 ns
for the partition, which are sign-off's own figures. The kit's capacitance
ranges make the check about 0.01 ns more pessimistic.

What the checks found
---------------------

The worst pin of the top is not the root's far end. The leaf buffer
``clkbuf_leaf_78_core_clk`` (sg13g2_buf_1 at 1285, 346 um in the S band)
hangs on ``clknet_7_10__f_core_clk``, driven by an sg13g2_buf_8 at
1333, 1525 um in the N band. That net carries 0.40 pF of wire across the
partition row, and its far end sees 0.727 ns::

  FAIL  berm_txa/slow/func/core_clk/clock_slew: worst 0.727 ns at clkbuf_leaf_78_core_clk/A (1284.0, 346.0 um), 6337 pins, 97 over the limit of 0.25 ns

The partition's worst pin is the input of a first-level buffer,
``clkbuf_1_1__f_core_clk/A``, at 0.257 ns on sign-off's parasitics. The
flow's own extraction gives 0.231 ns at a leaf buffer, because it takes vias
at a tenth of the technology LEF's resistance. A tree aimed at 0.20 ns on the
flow's extraction therefore lands above 0.25 ns at sign-off.

The sign-off command's electrical check passed both levels with the limit in
place, the top with 97 clock pins over it at the slow corner. OpenROAD, the timer that sign-off runs, reported no clock pin over
the limit in a separate session on the same files, and none with the limit
lowered to 0.10 ns, where the router's timer lists 1,627 pins. The limit is held only
by the clock-figures check, which make signoff runs at every corner and mode.

What failed or went unchecked
-----------------------------

- The top's check fails on the crossing pin, which the release 1.1 tree does
  not have. Named by hand as the crossing pin, the root's far end gives
  ``FAIL  berm_txa/slow/func/crossing: clkbuf_1_1_0_core_clk/A of core_clk
  at (1370.0, 360.0 um), slew 0.568 ns, limit 0.25 ns``.
- Pairs captured by a clock gate are not judged against the skew budget.
- The ECO'd top of release 1.1 was not run. Its clock-figures target
  (``make clock-figures-berm_txa_eco``) passes none of the new settings, so
  it fails until it is removed.
- ``make signoff`` and CI were not run.
