Top level with the result read-out in the S band
================================================

The first routed top (``top_route``) left about 250 signal nets crossing
between the N and S bands, more than the on-track TopMetal1 capacity over
the partitions. The largest group was the core bridge's read path. The
bridge sat in the N band with the register file and selected the counters
and the six 64-bit power sums straight from the register file's address, so
the decoded selects ran south and the selected word ran north within one
cycle. That path also failed setup::

  fail setup/func/slow_1p08V_125C: -0.20526 ns (at least 0), u_core_bridge.req_sampled$_DFF_PP0_/Q to u_core_bridge.br_rdata[19]$_DFFE_PP0P_/D

Fix
---

The RTL change at 29a5131 adds the result read-out (``txa_result_read``),
fenced into the S band beside the accumulators. It detects the request's
first core cycle from the register file's request level, selects a counter
or a power-sum half, registers the word and latches the high half of a sum
on its low-half read. The bridge takes the word one core cycle later, so
only the request, the write flag, the address and the 32-bit word cross.
Direct core reads take one more core cycle. The bench passes 15 of 15 items
with fit_cycles 1035.

Results
-------

The CI flow on a clean clone at b96b347 (4 threads), with sign-off's
``--only macros,grid,routing,slack,sdc,constrained,exceptions`` on the final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``top_route``)
     - After
   * - Worst setup slack, slow, func (ns)
     - -0.205
     - +0.007
   * - Worst hold slack, every mode and corner (ns)
     - -0.165 (shift, fast)
     - +0.016 (shift, fast, ``axi_rst_n`` into ``u_axi_reset.stage1``)
   * - Global route over 100%
     - 0.4%
     - 0.3%, overflow of 51 tracks on 51 gcell edges
   * - Router violations after the ECO stage
     - 93
     - 2
   * - Sign-off routing markers
     - 170 markers, 29 shorts
     - 4 markers, 1 short
   * - Placed utilization
     - 60.7%
     - 59.9%

The short left is one band crossing::

  fail rules/Short/TopMetal1: 4 in .../routing/violations.txt: net17024 and net17044 at 1271.000 1513.260 um, ...
  fail shorts: 1 shorts: net17024 to net17044 on TopMetal1 at 1271.000 367.500 um

Both nets run on one TopMetal1 track over u_order3, where global routing
packed a crossing off track. Every slack item of the seven checks passes,
in both modes at the slow, typical and fast corners.

Open
----

The floorplan check fails on this build: the top's supply pins stand on
TopMetal1 as well as TopMetal2, and the placed utilization of 59.9% lies
just under the window of 60 to 64%. Antennas, DRC, LVS and the electrical
checks were not run on this database.
