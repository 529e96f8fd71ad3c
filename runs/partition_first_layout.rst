First layout of the partition
=============================

The first run of the flow took ``tyr_part`` from synthesis to GDS and its
views (about 6 minutes at 4 threads, 1.8 GB at most).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
     - SLVT
   * - synthesis
     - 41,131
     -
     - -16 (estimate)
     -
     - 9.8%
   * - placement
     - 51,413
     - 58.8%
     - +20.2 / 0
     - -9.0 (no tree yet)
     - 11.1%
   * - clock tree
     - 52,250
     - 59.6%
     - +2.2 / 0
     - +6.0
     - 12.6%
   * - global route
     - 52,897
     - 60.1%
     - -23.2 / -98
     - +7.7
     - 15.0%
   * - detailed route
     - 52,897
     - 60.1%
     - +1.8 / 0
     - +5.8
     - 15.0%

The core is 175.5 by 193.05 um. The two rows of 84 um grid macros fix its
height, and its width follows from the utilization target. Cell area grew
1.16 times from synthesis to the routed layout against the 1.2 assumed, so
utilization ended at 60.1% against the 62% target.

The ten worst routed paths all end in the lane multipliers, from the Booth
digits and the lane value to the carry-save product register, with +1.4 to
+7 ps of slack. The SRAM clocks arrive 30 to 42 ps before the registers'
(registers 317.5 ps, SRAMs 275 to 287 ps). They were first held off the tree
and hung on it afterwards, which spread them from 50 ps early to 70 ps late
and took 1,937 hold buffers; a latency of -40 ps on their clock pins, which
the tree builder delivers as skew, gave a lead of 32 to 38 ps and about 700
hold buffers, 1.3% of cell area.

The router left no DRC violation. Twelve scan chains of 523 and 524 flops
end in a DLLx1 lockup latch each. Not yet run: sign-off, IR drop.
