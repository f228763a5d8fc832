Runs
====

Every run of the flow that decided something is kept in ``runs.csv``, one row
for each level that it built, failed runs included. When a run changes the
design or the flow, you also write a short record of it, ``runs/NAME.rst``,
with the failing paths or report lines, the diagnosis, the fix that followed
and the figures before and after, and note what failed or went unchecked.

Table
-----

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - run
     - Name of the run, which is also the name of its record when it has one
   * - commit
     - Commit of the repository that the run was made from
   * - level
     - ``txa_order`` or ``berm_txa``
   * - stage
     - Last stage that finished: synth, floorplan, scan, place, cts, route,
       final or signoff
   * - wns_ns
     - Worst setup slack at the slow corner in the functional mode, with OCV
       and uncertainty
   * - tns_ns
     - Sum of the negative setup slacks in the same analysis
   * - hold_ns
     - Worst hold slack at the fast corner in the functional mode
   * - overflow
     - Global routing overflow, in tracks
   * - drc
     - Violations that the detailed router's checker reports
   * - cell_area_um2
     - Standard-cell area, without fill and decap cells
   * - utilization_pct
     - Standard-cell area over the core area outside the macros and their
       keep-outs, as the floorplan check measures it, without the spare
       cells once a level has them
   * - record
     - File name of the run's record, or empty

Leave a figure empty when the run did not reach its stage, and never write a
zero for it. Mark a figure that rests on an abstract or on a typical-only SRAM
view with a trailing ``e`` (for example ``-0.12e``), because it is an estimate.

Sign-off's own figures are kept apart, in ``runs/signoff.csv``, which
``signoff run --record`` writes.
