Berm-TXA documentation
======================

Berm-TXA fits a memory polynomial of odd orders 1 to 7 to the output of a
broadcast transmitter, by delayed LMS at 156.25 MHz on IHP SG13G2. It reports
the AM/AM and AM/PM curves of the fitted model and splits the residual into
linear MER and nonlinear distortion.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Berm-TXA specification <spec.html>`__
     - Function, number formats, the coefficient loop, the pass schedule,
       capture and realignment, the power sums, the model evaluator and the
       resets
   * - `Berm-TXA interface <interface.html>`__
     - Ports, registers, events and the outcome of requests that meet
   * - `Berm-TXA physical plan <plan.html>`__
     - Floorplan and its sizes, layers and power grid, clocks, timing budgets,
       test, the manufacturability rules and the spare cells
   * - `Berm-TXA integration notes <integration.html>`__
     - Hand-off views, pins, port timing, the clocks, resets and supplies
       that the chip top provides, scan, and the spare cells for a metal-only
       ECO
   * - `Berm-TXA design review <design_review.html>`__
     - The review findings, their fixes and the runs that cover them
   * - `Berm-TXA release notes <release_notes.html>`__
     - What release 1.0 contains, its sign-off figures and the misses that
       stand
