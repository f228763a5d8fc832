Power of release 1.3
====================

Release 1.2 draws 202.9 mW in the workload run at the typical corner, the
whole block with its four partitions, and 34.4 mW a partition. This record
gives where that power went, the register activity that decided the changes
of release 1.3, the trial builds, and the gain of each change.

Every table of power comes from ``scripts/power_split.py`` on a sign-off run's
instance list and the level's final netlist, and every activity figure from
``scripts/register_activity.py`` on the same run's workload activity. The
sign-off command runs the partition on the activity of u_order1 alone and
counts that partition's power four times at the top, so every top figure
that includes the partitions rests on one copy's activity. The other copies'
input pins toggle at 0.94, 0.86 and 0.77 times u_order1's rate in the top's
run, so the four shares overstate the top.

Release 1.2
-----------

Release run of 8050d4b (layout of 41cb2ff). At the top, the cells other than
SRAMs and partitions give 61.17 mW and ``macro_power_mw`` 141.77 mW, so 202.94
mW in all, equal to the run's ``power_mw``. The partition's list gives 34.40
mW, equal to its run.

.. list-table:: Top, by unit (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Flops behind a gate
     - Free flops
     - Logic
     - Repair buffers
     - SRAMs
     - Total
   * - u_evaluator
     - 4.18
     - 0
     - 9.99
     - 0.83
     - 0.27
     - 0.44
     - 15.75
   * - u_power_acc
     - 1.78
     - 3.33
     - 0.03
     - 5.82
     - 1.50
     - 0
     - 12.57
   * - u_basis_gen
     - 1.20
     - 2.74
     - 0.12
     - 2.02
     - 0.40
     - 0
     - 6.70
   * - u_passthrough
     - 0.44
     - 0
     - 2.60
     - 0
     - 2.80
     - 0
     - 6.16
   * - u_rx_buffer
     - 0.53
     - 0.22
     - 0.88
     - 0.06
     - 0.45
     - 3.71
     - 5.93
   * - shared tree and repair buffers
     - 4.78
     - 0
     - 0
     - 0.02
     - 0.64
     - 0
     - 5.47
   * - u_capture
     - 1.15
     - 0
     - 3.98
     - 0.07
     - 0
     - 0
     - 5.40
   * - u_error_path
     - 0.66
     - 1.38
     - 0.08
     - 0.24
     - 0.39
     - 0
     - 2.87
   * - u_fit_seq
     - 0.20
     - 0
     - 1.25
     - 0.10
     - 0.08
     - 0
     - 1.66
   * - u_regfile, u_core_bridge, u_result_read
     - 0.40
     - 0
     - 1.53
     - 0
     - 0
     - 0
     - 1.94
   * - four partitions (u_order1's activity)
     - 0.21
     - 0
     - 0
     - 0
     - 0.31
     - 0
     - 138.13
   * - all
     - 15.53
     - 7.66
     - 20.48
     - 9.16
     - 6.86
     - 4.15
     - 202.94

Other flow buffers (1.38 mW) and clock gates (0.11 mW) are in the totals
only, as are the partition's other flow buffers (0.69 mW), gates (0.14 mW)
and port buffers in the table below.

.. list-table:: Partition, by unit (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Flops behind a gate
     - Free flops
     - Logic
     - Repair buffers
     - SRAMs
     - Total
   * - g_tap[0], g_tap[1], g_tap[2]
     - 2.80
     - 9.41
     - 0
     - 10.44
     - 1.91
     - 0
     - 25.10
   * - u_basis
     - 0.34
     - 1.10
     - 0.05
     - 0.11
     - 0.12
     - 3.72
     - 5.55
   * - shared tree and repair buffers
     - 0.88
     - 0
     - 0
     - 0.06
     - 0.38
     - 0
     - 1.36
   * - u_sum, u_snapshot, u_seq, port registers
     - 0.37
     - 0.80
     - 0.62
     - 0.41
     - 0.02
     - 0
     - 2.31
   * - all
     - 4.43
     - 11.31
     - 0.67
     - 11.02
     - 2.43
     - 3.72
     - 34.40

Register activity
-----------------

The load fraction of a flop is its Q toggles over its clock's cycles in the
workload run. A load of the same value leaves Q still, so each fraction is a
lower bound. The estimate counts only the clock part of the free flops and
their own tree cells, takes a gate to stay open twice the busiest flop's
fraction, and subtracts one gate.

.. list-table:: Top, free-running flops
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Mean load
     - Busiest flop
     - Estimated gain (mW)
   * - u_evaluator
     - 1,587
     - none
     - 0.032
     - 0.106
     - 11.02
   * - u_capture
     - 563
     - none
     - 0.045
     - 0.450
     - 0.48
   * - u_passthrough
     - 258
     - none
     - 0.499
     - 0.513
     - 0
   * - u_fit_seq
     - 179
     - none
     - 0.057
     - 0.831
     - 0
   * - u_rx_buffer
     - 177
     - 42
     - 0.083
     - 0.818
     - 0
   * - u_core_bridge
     - 92
     - none
     - 0.000
     - 0.002
     - 0.65
   * - u_regfile
     - 143
     - none
     - 0.000
     - 0.005
     - 0.73
   * - u_result_read
     - 66
     - none
     - 0.000
     - 0.001
     - 0.52

u_power_acc, u_basis_gen and u_error_path already have all but 2, 18 and 5
flops behind gates. In the partition the three taps are gated throughout
(385 flops each, busiest 0.813), and the whole partition offers 0.25 mW by
this estimate, 0.22 mW of it in u_snapshot's read register.

The estimate for u_capture is low because one register group loads often
(the boundary registers and the alignment state), while the skid-buffer
entries (264 flops) and the three 32-bit counters load in under 5% of the
cycles. A gate for each of those groups, rather than one for the unit, was
therefore tried.
