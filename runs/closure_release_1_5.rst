Top level laid out again with the mended capture
================================================

The mend of capture's realignment (c60d458, with the limit of 31 beats of
7e13ced) changes the top's RTL after the RTL freeze. The reason is the bench
run that failed on the frozen RTL (run record "Realignment after two lost
tlasts"). The top was built again by a new run of its flow, not by an ECO
on the routed top of release 1.4. The change replaces capture's window
counter by a balance counter and its compares, a few dozen cells in the
middle of the S band, and a functional ECO on a routed database would have
needed the same repair, rerouting and sign-off as a new run, without the
flow's own checks. The partition was not built again: its synthesis, whose
package file changed, gives the same netlist byte for byte, so no stage of
its layout is redone.

This record gives the builds that led to a320fe0, 85ec2b6 and b58b9c3, with
the cause found at each step.

Builds
------

Every build ran the top's flow at 4 threads in a build folder of its own,
on the partition views of release 1.4. Slacks are the flow's own, on its
extraction, unless the row says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Build
     - Flow
     - Result
   * - 0
     - 751604a, release 1.4's flow and RTL
     - The ECO stage ends at +0.014 ns, global routing at 68 tracks of
       overflow, as in the record run of 89d4598
   * - 1
     - c60d458 (limit 15) with a320fe0
     - Route stage -0.414 ns, 714 tracks of overflow. The ECO stage ends at
       -0.377 ns on u_error_path.err_im
   * - 2
     - Build 1 with each unit's clock gates moved to the region of most of
       their registers
     - Route stage -0.025 ns, 451 tracks. The ECO stage ends at -0.086 ns
       on u_power_acc.first_q and u_rx_buffer.read_q. Not kept
   * - 3
     - Build 1's routed design with the ECO repair allowed to spend more
       area on slack
     - The ECO stage ends at -0.378 ns. Not kept
   * - 4
     - 7e13ced (limit 31) with 85ec2b6
     - Route stage +0.197 ns, 139 tracks. The ECO stage ends at +0.056 ns
       with six clock pins at 0.251 ns. Sign-off on this build: setup
       +0.127 ns, hold +0.085 ns, slack, clocks and electrical pass
   * - 5
     - Build 4's routed design with b58b9c3
     - The ECO stage ends after two rounds at +0.053 ns of setup and +0.074
       ns of hold, with no limit violation

The first build
---------------

The trunk script of release 1.4 stopped in build 1's clock stage: the
north band's region over u_order1 had held two core_clk sinks in 1.4 and
held none on the new placement, and a driver with no loads can't be
inserted. a320fe0 gives such a region no driver and leaves its branch out
of the matched distribution.

With that, the ECO stage ended at -0.377 ns. The worst path ran from the
error path's partial-sum registers to its error registers::

    Startpoint: u_error_path.g_order[2].pp_hold[26]$_DFF_PP0_
    Endpoint: u_error_path.err_im[2]$_DFF_PP0_
      3.335 ^ u_error_path.g_order[2].pp_hold[26]$_DFF_PP0_/CLK
      9.048   data arrival time
      9.132 ^ u_error_path.err_im[2]$_DFF_PP0_/CLK
     -0.377   slack (VIOLATED)

The capture clock arrived 0.60 ns before the launch clock (0.44 ns in
1.4, where the same path had +0.087 ns). The error path's registers lie
along the west half of the S band (x from 0 to 1,250 um), across the
region edge at the channel beside u_order1. Its error registers' clock
gate stood west of the edge and hung from the west region's tree, and its
partial-sum gates hung from the middle one. The data path was 0.31 ns
longer than in 1.4 as well, through an sg13g2_xnor2_1 (the kit's only
size) that drove 0.11 pF with 1.1 ns of delay. The ECO stage's repair only
resized cells, and build 3 showed that with more area allowed its buffering
steps were all taken back, so the skew was the cause to remove.

Build 2 kept each unit's gates in one region, which took the error path
to the west tree and closed it. The power accumulators' gates went to the
middle tree while their ungated registers stayed west (valid_a launched
0.45 ns after first_q captured), and the basis generator's gates went east,
which made the east tree deeper, so an east SRAM's clock arrived 0.6 ns
after its read registers on the middle tree.

The end regions of the S band were made for the received buffer's SRAMs,
which stand at both ends, and the middle region for the rest of the band's
logic. 85ec2b6 keeps that by unit rather than by position: only the
received buffer's sinks stay in the end regions, each SRAM's read
registers join its SRAM's region, and every other unit hangs from the
middle tree wherever placement put it. The regions then held 66, 373 and
66 sinks, where build 1's held 83, 366 and 56.

Build 4 closed setup and hold, but six leaf inverters of the end regions
saw clock edges of 0.251 ns on the flow's extraction, behind sg13g2_inv_4
drivers that each drove seven of them. b58b9c3 sets the top's ECO slew aim
to 0.235 ns, as the partition's, and build 5 resized those six drivers to
sg13g2_inv_8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (build 0)
     - Build 1
     - Build 5
   * - Route stage setup slack (flow)
     - +0.051 ns
     - -0.414 ns
     - +0.197 ns
   * - Global routing overflow
     - 68 tracks
     - 714 tracks
     - 139 tracks
   * - ECO stage setup and hold slack (flow)
     - +0.014 and +0.092 ns
     - -0.377 and +0.067 ns
     - +0.053 and +0.074 ns
   * - S band region sinks (west, middle, east)
     - 81, 355, 67
     - 83, 366, 56
     - 66, 373, 66

What was not checked: build 2 and build 3 had no sign-off run. Builds 4
and 5 were judged on the slack, clocks and electrical checks of sign-off
(build 4) and the flow's reports (build 5). The whole sign-off of the
result is in the run record "Sign-off of release 1.5".
