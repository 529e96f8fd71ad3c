Sign-off of the partition
=========================

The first whole run of the sign-off command on ``tyr_part`` (PART1, the
layout of commit f557194, RTL of 72f3a1e) passed 20 checks and failed eight.
The causes and the fixes that followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - ir
     - drop/VDD 1.68%, VSS 1.69% (at most 0.4), 11.8 mV at
       clkbuf_leaf_1_clk (18.9, 190.89)
     - the rows above the last M6 strap hung on M5 alone, and M5 ran at
       5.4 um between M6 straps at 10.8 um
     - M5 straps at 1.8 um, M6 at 5.4 um, 0.16 um wide
   * - slack
     - output_setup/shift/SS -130 ps, scan_lockup_9/Q to scan_out[9];
       hold/shift/SS -32 ps, scan_in[0] to bc_word[14]/SI
     - the lockup latch at each scan output launches on the falling edge,
       and the 5 ns output budget left it less than that half period; the
       flow never saw the shift hold of the scan inputs
     - a 4.5 ns budget (the top's 4 ns and its route); the flow gives scan
       inputs the hold check of shift, from the mean register clock
   * - electrical
     - port_buffers: 12 scan outputs with no buffer
     - the port repair skips nets behind the kept lockup latches
     - a buffer after each lockup latch
   * - structure
     - unread_input test_mode
     - the partition has no asynchronous reset for test mode to block
     - listed with its reason
   * - crossings
     - static/scan_in* matches nothing
     - the partition's scan inputs are timed as synchronous
     - entry removed
   * - gatesim
     - apb: "APB read of 1800: expected 00000000"; bist_fault: the stuck bit
       not found
     - the bench expected unwritten memory words to read 0, and the models
       did not find the flattened instance name of the netlist
     - the bench compares only written words; the models match the
       flattened name
   * - coverage
     - run test=bist failed
     - the bench was being edited while the run took its copy
     - none needed
   * - record
     - no row in runs/signoff.csv
     - no run was recorded yet
     - open until a whole passing run

After the fixes, the checks that the layout and the constraints decide were
repeated on the final layout (PART2, commit 466ebfa): slack, electrical,
clocks, power, ir, routing, placement and grid passed first on the layout
built in a separate folder, then structure, LVS and equivalence on the final
layout, and gate-level runs from every start, IR, DRC, crossings,
coverage, slack and electrical passed on the final layout too (run folder
so_part_final). Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - PART1
     - PART2
   * - IR VDD / VSS
     - 1.68% / 1.69%
     - 0.33% / 0.33%
   * - setup / hold, func, SS
     - +9.5 / +22.9 ps
     - +10.1 / +24.9 ps
   * - hold, func, FF
     - +5.6 ps
     - +7.6 ps
   * - setup / hold, shift, SS
     - -130 / -32 ps
     - +358 / +24.9 ps
   * - power
     - 67.9 mW
     - 67.8 mW
   * - cell area
     - 6,475 um2
     - 6,493 um2
   * - router DRC
     - 0
     - 0

The IR drop now lies 16% under its limit, and the worst points are clock leaf
buffers at the ends of channel rows. M5 at 1.8 um takes about a fifth of its
tracks, and wire length rose 3.4%.
