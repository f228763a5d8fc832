First synthesis and the choice of TAPS
======================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
project's synthesis script, first with TAPS at the plan's 4 and then at 3.
The counts leave out buffers and ties, as the sign-off size check does
(``make counts``, ``build/cell_counts.txt``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Partition logic cells
     - Partition registers
     - Top logic cells
     - Top registers
     - 4 x partition + top
   * - 4
     - 26,888
     - 2,443
     - 46,035
     - 4,988
     - 153,587
   * - 3
     - 20,026
     - 1,873
     - 45,873
     - 4,978
     - 125,977

The partition lands on the plan's estimate of 27,000 cells at four taps, but
the top is 64% over its estimate of 28,000. Most of the top is arithmetic
that the function needs: the model evaluator and its CORDIC take about
17,900 cells, the power accumulators 11,800 and the basis generator 10,600,
because the kit has no full-adder cell and every multiplier is built from
simple gates. The top stays under its ceiling of 56,000 cells.

TAPS 3 gives 125,977 cells, 9,000 under the target of 135,000, and TAPS 4
gives 153,587, 18,600 over, so TAPS is set to 3. At four taps the partition's
2,443 flops would also not fit six scan chains of 400.

The top's 4,978 flops (plan: about 3,000) need 15 chains of their own: 13 on
core_clk (351 or 352 flops each), one on axi_clk (145) and one on fe_clk
(260). The package constant TOP_SCAN_CHAINS went from 12 to 15.
