Partition through clock tree, routing and GDS
=============================================

The order partition was taken from its placed database through the new
stages (``make finish-txa_order``, 4 threads): clock tree with repair at the
slow and fast corners, global route with repair, antenna repair, detailed
route and fill, the ECO stage on extracted wires, then the GDS merge, the
LEF abstract, a timing view and a SPEF for each corner. The whole sign-off
was then run on the result (``signoff run signoff/txa_order.toml``).

Clock tree
----------

The tree has clusters of at most eight sinks, a skew bound of 0.15 ns and a
slew aim of 0.20 ns at the slow corner. From ``logs/cts.log``::

  [INFO CTS-0901]  Latency 1078.9 - 1211.0 ps, skew 132.1 ps, largest slew at a register 187.8 ps, wire 45056 um
  [INFO CTS-0018]     Created 371 clock buffers.
  cts.tree: worst setup slack 0.205 ns, TNS 0.000 ns, worst hold slack -0.189 ns, hold TNS -1.523 ns

Hold repair with 0.1 ns in hand added 51 buffers after the tree. The SRAM
address inputs were the worst hold ends (-0.188 ns at ``A_ADDR[4]``).

Global route
------------

With the layer adjustments that the closing notes give for speed (0.65 on
Metal2, 0.5 on Metal3, 0.15 above), global routing ended 1,082 tracks over
the adjusted capacity, though every edge still had free tracks::

  [INFO GRT-9010] 612 gcell edges exceed the adjusted capacity by 1082 tracks; all have free tracks.

Detailed routing takes under 15 s on this block, so nothing is gained by the
large adjustments. At 0.35, 0.3, 0.15 and 0.15 the overflow fell to 69
tracks, and at 0.3, 0.2, 0.15 and 0.1 to 21 tracks, all in the 37.8 um read
channel between the SRAM pairs, where the read registers and the address
and data wires meet (tightest gcell 107% of what detailed routing can fill).
Detailed routing ends with no violation at either setting. The last setting
is kept. With the clock nets held to Metal4 and Metal5 (below) the overflow
is 38 tracks on 35 edges, again in the read channel; it is a floorplan
matter (a taller read channel) and is left open.

Clock wiring
------------

The rule-compliance report on the first routed partition showed 201
exceptions to the clock-layer rule, all on nets behind clock gates that
drive tree buffers::

  FAIL  clock_layers: 201 exceptions in 128 clock nets from the roots to the last buffers

The clock layer range did not hold those nets, so the route stage now gives
every clock net up to the last buffer the Metal4 to Metal5 range by name
(``tools/hooks/route_setup.tcl``). After that::

  PASS  clock_layers: 0 exceptions in 128 clock nets from the roots to the last buffers
  PASS  padding: 0 neighbour pairs closer than one site, 4148 cells that need padding
  PASS  tm1_tracks: 0 TopMetal1 shapes in the corridors of 50 free tracks at 1.64 + 13.12 k um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Routed (flow)
     - Sign-off
   * - Worst setup slack, slow (ns)
     - +0.451
     - +0.327
     - +0.159
     - +0.187
   * - Worst hold slack, fast (ns)
     -
     - +0.100
     - +0.052
     - +0.103
   * - Router violations
     -
     -
     - 0
     - 0
   * - Clock skew / latency (ns)
     -
     - 0.132 / 1.21
     -
     - 0.218 / 1.168
   * - Clock pin slew (ps)
     -
     - 188 (slow)
     - 212 (slow)
     - 124 (typical)
   * - Cell area (um2)
     - 322,306
     - 326,554
     - 328,400
     - 328,400

The routed figures come from the ECO stage on the extracted wires; that
stage found nothing to repair. The final database is the same, byte for
byte, at 4 and at 8 threads and in two runs at 4. Sign-off (last run on the
final database with the clock nets held) passed placement, grid, antenna, macros,
parasitics, corners, electrical, slack, clocks, exceptions, constrained,
sdc, routing, power, IR drop (0.04%), LVS and DRC.

Not passing in that run: the gate-level simulations of both netlists stop
on an assertion in ``txa_error_path.sv`` line 176 for every test, the same on
the synthesized and the final netlist, so it is not caused by the layout;
equiv, rtl, structure and crossings pass their items but fail only on
pending rows that no longer apply; the record check waits for
``runs/signoff.csv``.
