Whole sign-off after the clock-wiring closure
=============================================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8`` was run on a
clean clone of 66a6b71, which holds the clock-wiring fixes, the top's
buffered clock trunks, the antenna round and the outline goals of the
limits. It took 48 minutes on 8 cores, the flow itself 3 of them. The layout
of both levels equals that of the build in the working tree (same DEF
checksums), from which the pictures of the plan were drawn.

Verdicts::

  SIGNOFF PASS txa_order: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS berm_txa: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 0 failed

Some of the check lines of each run::

  berm_txa: PASS  antenna      1 of 1 items passed, 54 s
  berm_txa: PASS  slack        48 of 48 items passed, 178 s
  berm_txa: PASS  routing      6 of 6 items passed, 382 s
  berm_txa: PASS  lvs          12 of 12 items passed, 564 s
  berm_txa: PASS  ir           2 of 2 items passed, 607 s
  berm_txa: PASS  drc          3 of 3 items passed, 2042 s
  berm_txa: PASS  goals        2 of 2 items passed, 0 s
  txa_order: PASS  antenna      1 of 1 items passed, 21 s
  txa_order: PASS  lvs          10 of 10 items passed, 372 s
  txa_order: PASS  drc          3 of 3 items passed, 375 s
  txa_order: PASS  goals        1 of 1 items passed, 0 s

The partition now also passes its goal on die area (754,006 um2 against
760,000), and the top its own (4,786,596 um2 against 4,800,000). The run
figures are in ``signoff.csv``.

Own checks
----------

Every own check printed PASS. Lines from their logs::

  PASS  clock_layers: 0 exceptions in 256 clock nets from the roots to the last buffers (10078 shapes, 4936 of them pin access below Metal4)
  PASS  padding: 0 neighbour pairs closer than one site, 11801 cells that need padding
  PASS  tm1_tracks: 0 TopMetal1 shapes in the corridors of 208 free tracks at 1.64 + 13.12 k um, 25609 shapes in all
  PASS  berm_txa/slow/func/core_clk/latency/registers: insertion delay 1.934 to 2.597 ns, mean 2.369, skew 0.663 ns, 4608 pins
  PASS  current_density: 0 wires or via arrays over the LEF's limits; highest share 16.1% on Metal1
  PASS  func/slow/setup/all: WNS 0.039 ns, u_error_path.g_order[3].pp_hold[25]$_DFF_PP0_/Q to u_error_path.err_im[0]$_DFF_PP0_/D
  PASS  func/fast/hold/all: WNS 0.089 ns, u_order1/bw_data_q[19]$_DFF_PP0_/Q to u_order1/u_basis.g_bank[1].g_half[1].u_ram.u_macro/A_DIN[19]
  PASS  func/slow/setup/axi_clk-core_clk: WNS 1.054 ns, u_regfile.br_write$_DFFE_PP0P_/Q to u_result_read.result_data[3]$_DFFE_PP0P_/D
  PASS  func/fast/hold/axi_clk-core_clk: WNS 0.164 ns, u_regfile.br_req$_DFF_PP0_/Q to u_core_bridge.req_sampled$_DFF_PP0_/D
  SCAN SHIFT PASS: txa_order berm_txa

The clock-figures check ran the slow, typical and fast corners in both
modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 615c026
     - 66a6b71
   * - Top setup, hold (sign-off)
     - +0.313, +0.098 ns
     - +0.328, +0.085 ns
   * - Partition setup, hold (sign-off)
     - +0.187, +0.103 ns
     - +0.187, +0.103 ns
   * - Flat timing, func setup and fast hold
     - not recorded (+0.192, +0.089 ns at 428db81)
     - +0.039, +0.089 ns
   * - Clock-wiring exceptions, top and partition
     - 3 and 0
     - 0 and 0
   * - Static IR drop, top and partition
     - 0.057% and 0.040%
     - 0.048% and 0.040%
   * - Highest electromigration share, top
     - 17.9%
     - 16.1%
   * - Power, whole block at typical
     - 187.3 mW
     - 187.2 mW

The flat setup slack fell from +0.192 to +0.039 ns. Its worst path lies in
the top's error path, inside the top alone, where the sign-off command's
own slack of the top is +0.328 ns. The flat check times the parasitics of
the flow's own extraction (``final_slow.spef`` of each level), whose clock
delays differ from the sign-off command's by up to 0.3 ns on long runs (run
record "Clock wiring closure at the top"). The margin is small but met, and
the path was not traced further.

What went unchecked
-------------------

As before, the top's DRC reads the signed-off partition as a black box, and
the top's IR drop and power count each partition with its own run's power
as one instance. The three surviving mutants of the top are shown
equivalent by ``make proofs``, which the sign-off command does not read.
