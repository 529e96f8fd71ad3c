Trial synthesis and the choice of LANES
=======================================

The partition was synthesized at 709 ps (SS, LVT, RVT and SLVT, macros by
their Liberty) with three lane counts before scan insertion.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - 709 ps
   * - 6
     - 39,482
     - 6,067
     - 27,320
     - met
   * - 5
     - 36,014
     - 5,756
     - 26,906
     - met
   * - 4
     - 27,236
     - 5,025
     - 25,978
     - met

The plan's estimate is 62,000 cells a partition at six lanes. Every count
lies below it, so LANES is 6, the value nearest the estimate, and the
partition is neither padded nor cut. The step from four to five lanes is
mostly the grid writer, which needs no carry of partial words when every
tone group is word aligned. After scan, the clock tree and repair the routed
partition holds 52,897 cells, 85% of the estimate.

The first multiplier (a plain product of 11 by 10 bits) missed 600 ps by
36 ps in a trial at that period, so the lanes use Booth-coded partial products
summed in carry-save form, which met 560 ps without port delays.

The top's own logic synthesized to 39,424 cells with 6,677 flops, against
an estimate of 36,000.
