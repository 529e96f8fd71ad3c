Sign-off of the top
===================

The first whole run of the sign-off command on ``tyr_snd`` (TOP1, the layout
of commit 9166ff4 on the partition views of PART1) passed placement, size,
design, grid, equivalence, LVS, macros, power, routing, the RTL check,
parasitics, bench, electrical, corners, coverage, gate-level runs from every
start, clocks, constrained and sdc. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - slack
     - setup/shift/SS -76 ps, rst_n to u_fanout.arm_a_bist_mode/D
     - in test mode the raw reset passes to the synchronous reset logic,
       and was held to one core period
     - in shift the tester holds every reset inactive (case analysis)
   * - slack
     - hold/shift, -34 ps at SS, scan_in[51] to u_keystream.queue/SI
     - the flow never saw the shift hold of the scan inputs
     - as at the partition
   * - slack
     - setup/capture/SS -200 ps, u_bist_ctrl.mode/QN to
       u_builder.u_ltf.u_mem/wd_in[55], 137 endpoints; setup/bist/SS
       -174 ps, u_bist_engine.check_even/QN to u_builder.u_mask_collar.fail
     - the flow freed the BIST mode register's case analysis by a name
       that matched nothing, so it never repaired the paths behind it
     - the flow frees it by its real name
   * - ir
     - drop/VDD 7.33%, VSS 9.13% (at most 2), 51.3 mV at u_part1
     - the partitions' current reaches their M6 pins from M7 straps at
       10.8 um fed by an M8 and M9 mesh at the bump pitch
     - the top's grid is redesigned
   * - exceptions
     - 5 of 22 exceptions have no reason
     - a comment between two exceptions was read as the reason of the first
     - every exception names its reason with -comment
   * - crossings
     - reset/rst_n in bist: u_bist_engine.check_valid read as a reset stage
     - with the memory multiplexers held on the engines, the engines' valid
       flags follow the synchronized reset alone
     - reset crossings checked in func, bist listed on its reason
   * - structure
     - unread inputs apb_pprot, desc_data[15:11]
     - the interface ignores them
     - listed with their reason

The top was then rebuilt on the partition's final views with these fixes
and the new grid (the files of commit dff11be): the flow's routed timing is -1.9 ps of setup at SS (TNS
-3.9 ps) and +10.2 ps of hold at FF, against 0 and +10.1 before. The BIST and
capture paths were repaired at placement.

The timing groups were repeated on that layout (TOP2). Shift now passes in
setup and hold, and the BIST and capture paths meet. What remains::

    fail setup/func/SS: -0.001436 ns (at least 0), ifft2_ready to
         u_part1/ifft0_ready; 3 of 14508 endpoints miss, by 0.002529 ns in all
    fail slew/func/SS: 2 pins over; worst rebuffer6972/A 0.3269 ns (at most 0.32)
    fail reset/rst_n: rst_n to u_bist_ctrl.cycles[0]: stage 1 of 2
         (u_bist_ctrl.cycles[0]) must feed one flip-flop of its own clock ...

The setup miss is 1.4 ps on the IFFT ready input into P1, whose route runs
from the notch edge around P0; the flow's own figure was -1.9 ps, so the
flow's repair target of zero leaves no margin for extraction. The reset
crossing passed on TOP1's netlist and fails on this one, with the same
synchronizer and constraints; its cause was not found in this session.
That layout already carries the redesigned grid (dense M8 and M9, M7 pairs
over the partitions' pins, bumps fed on three straps under each pad), whose
IR drop a build of the same files read at 1.03% (VDD) and 1.22% (VSS) against
2.0%, from 7.33% and 9.13%. Not run on this layout: DRC, LVS, gate-level runs
and the levels check.
