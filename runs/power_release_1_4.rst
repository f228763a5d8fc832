Power of release 1.4
====================

Release 1.4 closes both levels again on the kit's standard-cell Liberty,
revision 0.1.4 (run record "Closure of release 1.4 on Liberty revision
0.1.4"). This record sets its workload power beside that of release 1.3's
layouts timed on the same revision (run record "Release 1.3 on Liberty
revision 0.1.4"), so that the share of the library and the share of the
re-closure can be told apart.

Runs
----

The figures of release 1.4 come from the record run, ``make signoff
SIGNOFF_RUN_FLAGS=--record`` on a clean clone of 89d4598, which gave SIGNOFF
PASS at both levels, and every one of the project's own checks passed. The split
tables come from ``make power-split-txa_order power-split-berm_txa`` with
``POWER_SPLIT_RUN`` set to that run's build folder, and both reconcile with
the run:

.. code-block:: text

   PASS total: cells other than SRAMs and partitions 31.552 mW + macro_power_mw 0.916 mW
        = 32.468 mW against power_mw 32.468 mW (0.000%, limit 1%)
   PASS total: cells other than SRAMs and partitions 43.512 mW + macro_power_mw 130.893 mW
        = 174.405 mW against power_mw 174.405 mW (0.000%, limit 1%)
   PASS partition: share 32.468 mW against the partition's power_mw 32.468 mW (0.000%),
        activity of u_order1

The figures of release 1.3 on 0.1.4 come from the power split of the
baseline run. Its top table counted each partition with release 1.3's
30.753 mW on 0.1.3 and failed its partition check on that, so only the top's
own cells are taken from it, and the whole block's figure is that of the
baseline's later power run with the partition at 31.744 mW. Power is the
sustained workload's at the typical corner. As in release 1.3, the partition
is measured on the activity of u_order1 and counted four times at the top.

Results
-------

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1

   * - Figure
     - Release 1.3 on 0.1.3
     - Release 1.3 on 0.1.4
     - Release 1.4 on 0.1.4
     - Goal on 0.1.4
   * - Whole block
     - 166.514
     - 171.461
     - 174.405
     - 193.5
   * - Top's own cells, with its five SRAMs
     - 43.501
     - 44.487
     - 44.533
     -
   * - Partition
     - 30.753
     - 31.744
     - 32.468
     - 34.5

From release 1.3 as signed off, the whole block rises by 7.89 mW. The
library accounts for 4.95 mW of it, on unchanged layouts, and the re-closure
for 2.94 mW. Of the latter, 2.90 mW is four times the partition's rise of
0.724 mW. The top's own cells draw 0.05 mW more than release 1.3's layout on
the same revision.

.. list-table:: Power by kind on 0.1.4 (mW)
   :header-rows: 1

   * - Kind
     - Partition, 1.3
     - Partition, 1.4
     - Top, 1.3
     - Top, 1.4
   * - Clock tree
     - 3.714
     - 4.268
     - 9.982
     - 9.530
   * - Clock gates
     - 0.153
     - 0.146
     - 0.152
     - 0.126
   * - Flops behind a gate
     - 11.441
     - 11.596
     - 10.008
     - 10.349
   * - Free flops
     - 0.670
     - 0.663
     - 6.784
     - 8.057
   * - Logic
     - 11.578
     - 11.660
     - 9.434
     - 9.936
   * - Timing-repair buffers
     - 2.568
     - 2.459
     - 6.039
     - 1.073
   * - Other flow buffers
     - 0.701
     - 0.760
     - 1.067
     - 4.442
   * - SRAMs
     - 0.917
     - 0.916
     - 1.021
     - 1.021
   * - Total
     - 31.744
     - 32.468
     - 44.487
     - 44.533

.. list-table:: Partition by unit on 0.1.4 (mW)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
   * - g_tap[0], g_tap[1], g_tap[2]
     - 25.628
     - 26.202
   * - u_basis
     - 2.642
     - 2.777
   * - shared tree and repair buffers
     - 0.953
     - 1.026
   * - u_sum, u_snapshot, u_seq, port registers and gates
     - 2.521
     - 2.464
   * - all
     - 31.744
     - 32.468

.. list-table:: Top by unit on 0.1.4, without the partitions (mW)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
   * - u_power_acc
     - 11.293
     - 11.589
   * - u_basis_gen
     - 6.428
     - 6.678
   * - u_passthrough
     - 6.227
     - 6.357
   * - u_evaluator
     - 4.748
     - 4.615
   * - shared tree and repair buffers
     - 3.922
     - 3.975
   * - u_rx_buffer
     - 3.151
     - 2.939
   * - u_error_path
     - 2.648
     - 2.481
   * - u_capture
     - 2.467
     - 2.452
   * - u_fit_seq
     - 1.954
     - 1.940
   * - u_core_bridge, u_regfile, u_result_read
     - 0.672
     - 0.647
   * - cells at the partition pins
     - 0.615
     - 0.447
   * - buffers at the ports
     - 0.307
     - 0.349
   * - reset synchronizers
     - 0.057
     - 0.064
   * - all
     - 44.487
     - 44.533

The rows of each unit table are rounded separately, so they add to the
total within 0.002 mW.

The partition's clock tree
--------------------------

The partition's rise lies in its clock tree, 3.714 to 4.268 mW. Its sink
clusters are now driven by sg13g2_inv_4 and sg13g2_inv_8, because on 0.1.4
the tree builder had chosen a buffer for every cluster (519 buffers, 11,621
um2, in the first build of the run record "Closure of release 1.4 on Liberty
revision 0.1.4"). The leaves are therefore inverters again, as in release
1.3. The levels above them are not, and they hold 59 sg13g2_buf_16 where
release 1.3's tree held 7. Read from the instance lists of the two runs:

.. list-table:: Partition tree cells on 0.1.4
   :header-rows: 1

   * - Cells
     - Release 1.3
     - Release 1.4
   * - sg13g2_inv_4, inv_8, inv_16
     - 389, 61, 5
     - 338, 24, 7
   * - sg13g2_buf_4, buf_8, buf_16
     - 52, 7, 7
     - 12, 28, 59
   * - Internal power
     - 1.060 mW
     - 1.603 mW
   * - Switching power
     - 2.654 mW
     - 2.665 mW

The tree has 53 fewer cells, and the switching power of its nets is
unchanged. The rise is the internal power of the larger buffers, 0.852 mW in
the 59 sg13g2_buf_16 alone. The three taps carry 0.574 mW of the
partition's 0.724 mW, 0.371 mW of it in their share of the tree.

The top's repair buffers
------------------------

At the top, the clock stage now takes out the buffers that setup repair
put in on the placement's estimates, and repairs again on the built tree.
The final netlist holds 1,522 timing-repair buffers (1.073 mW), where release
1.3's layout held 6,225 (6.039 mW). The design repair that follows the
removal buffers the long nets by slew, capacitance and fanout instead, and
the buffers named for these three rise from 1,385 to 4,349 (0.357 to 3.502
mW). The top's buffers of all kinds draw 5.515 mW against 7.106 mW.

Part of the saving moves into the flops. 118 of the 258 pass-through flops
are now sg13g2_sdfrbpq_2, and they drive more of the bus wire themselves,
with 1.440 mW of switching power where all 258 had 0.353 mW. The free flops
of u_passthrough rise from 2.449 to 3.729 mW, and the unit as a whole from
6.227 to 6.357 mW. The top's clock tree falls by 0.452 mW (1,728 to 1,563
cells on core_clk), and its logic rises by 0.502 mW. The top's own cells
thus end within 0.05 mW of release 1.3's layout.

Not run
-------

The register activity script was not run on the record run, so the load
fractions of release 1.3's record were not measured again. The partition
copies u_order3, u_order5 and u_order7 are counted with u_order1's activity,
as in every run since release 1.2. The partition's tree with inverters at
every level stopped in routing on the clock-wiring rule (run record "Closure
of release 1.4 on Liberty revision 0.1.4"), so its power was never measured.
