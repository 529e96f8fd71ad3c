Closure of both levels
======================

This record follows the runs after TOP2 and TOP3 (top_signoff.rst), which
left the top 1.4 ps short of setup, two pins 7 ps over the slew limit, the
reset crossing failing, the partition at 60.3% utilization, and no whole
sign-off run on either final layout.

Partition
---------

The partition's floorplan assumed that cell area grows 1.2 times from
synthesis to the routed layout; the routed layout of commit 60660e5 had grown
1.166 times (5,714.5 to 6,661 um2), which left utilization at 60.3%. With a
growth of 1.165 the core is 173.77 x 193.05 um (channels between the grid
pairs 9.56 um, from 9.99), and the routed partition reaches 62.5% to 62.8%.
Repair keeps 5 ps of setup in hand and 3% of each slew limit.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
     - figures
   * - flow, hold margin 5 ps
     - b2dbd78
     - routed, GDS, views
     - setup +5.5 ps (SS), hold +5.7 ps (FF), utilization 62.8%
   * - whole sign-off
     - b2dbd78
     - FAIL on record alone: two pending rows (record, utilization) had
       nothing left under them
     - setup +4.5 ps, hold +2.8 ps, power 68.37 mW
   * - flow, hold margin 10 ps
     - 44ec6ee
     - routed, GDS, views
     - setup +7.7 ps, hold +10.1 ps, utilization 62.5%, 53,996 cells
   * - PART3, whole sign-off with --record
     - 44ec6ee
     - **SIGNOFF PASS**
     - setup +9.2 ps, hold +6.3 ps, IR 0.37% VDD and 0.30% VSS (at most
       0.4%), power 68.33 mW

The hold margin went from 5 to 10 ps because sign-off read 2.9 ps less hold
than the flow (+2.8 against +5.7 ps), and flat timing reads hold inside a
block a few ps lower than the block alone. Excerpt of PART3:
signoff_tyr_part.txt; figures: signoff.csv.

Top
---

Reset crossing
~~~~~~~~~~~~~~

The crossing check read ``rst_n`` as reaching 3,000 registers directly in
func. A timing query on the synthesized netlist found the path: synthesis
had built the reset synchronizer's choice ``test_mode ? arst_n : stage2`` as
OA222 with the consensus term ``(arst_n | stage2)``, whose input the constant
``test_mode = 0`` does not block in the timer. Keeping the module as a
hierarchy gave the same cell. The choice is now written as two kept terms,
each forced to 1 by ``test_mode`` or its complement (commit 84d94a9, the
only RTL change since the freeze); the query then found no path past the
synchronizers, and the crossing check passes (runs below).

Timing and slew
~~~~~~~~~~~~~~~

Each row is a top built on the partition of its time, then checked by the
sign-off command's slack, electrical and crossings groups (``--only``). The
flow figures are its routed report at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - change
     - flow
     - sign-off
     - diagnosis
   * - setup margin 10 ps, slew margin 3% (on the partition of b2dbd78)
     - setup +11.7 ps
     - setup -0.998 ns in func, capture and bist; hold -6.5 ps at FF on
       ifft2_ready into u_part1 (2 endpoints); slew 0.329 ns at
       rebuffer1313/A; crossings pass
     - a lockup latch of clk fed a pclk flop's scan input, timed at the
       asynchronous clocks' nearest edges (3.5 ps apart); the hold time of
       the partition's view read 8 ps longer in sign-off than in the flow;
       the slew lies at the end of 197 um of M7
   * - hold margin 25 ps on all paths
     - setup -11.8 ps, hold buffers 7.9% of cell area
     - not run
     - too costly
   * - hold margin 25 ps on descriptor and IFFT inputs alone
     - setup -47.5 ps
     - not run
     - 190 ps of hold cells on descriptor inputs with a 230 ps setup window
   * - hold margin 15, then 10 ps on the IFFT ready inputs alone
     - setup -17 ps, then -48 ps
     - not run
     - the window between setup at SS and hold at FF on these inputs is
       too narrow for hold cells, whose delay grows 2.5 times from FF to SS
   * - no port margin, partition of 44ec6ee
     - setup -28 ps
     - setup -14.9 ps on four IFFT ready endpoints, hold +9.9 ps, slew met
     - the IFFT ready inputs carry about 140 ps of hold cells at SS
       ahead of the partitions' pins; at SS the partitions' clock pins
       lie 300 ps before the top's registers, at FF only 83 ps
   * - tree buffers at most 50 um apart
     - setup -30.6 ps, TNS -549 ps
     - not run
     - the whole tree grew longer
   * - partitions' clock pins given the SRAMs' negative latency (beb2897)
     - setup -0.5 ps; IFFT ready inputs +20 to +60 ps setup, +26 to +38 ps
       hold
     - setup -2.4 ps on desc_data[50]; slew 0.331 ns at rebuffer3891/A;
       hold +7.8 ps
     - the tree builder read the latency against the views' insertion
       delay and built the partitions' pins later (444 ps at SS against
       304, the top's registers at 708 against 604), so the partitions'
       registers are clocked about 37 ps later relative to the top's,
       which the IFFT ready inputs needed for setup. The change was meant
       to make them earlier; the reasoning about the trunks' delay at FF
       that led to it was not borne out. The descriptor input had two
       delay cells that padded its hold past its setup; the slew lies at
       the end of 199 um of M7, where both extractions agree on R and C
       (2.7 kohm, 51 fF) and sign-off's delay calculation reads 1.74 times
       the flow's slew
   * - ECO stage (89b6a5e)
     - one delay cell smaller (desc_held[45] +13.9 ps setup, +10.2 ps hold),
       seven buffers before long wires made BUFx16f; no router violation
     - slack and electrical pass in every mode and corner, hold +7.8 ps
     -

A whole run on that layout failed the sdc check: the bounds of 4 ns that
the scan inputs and the domain lockups had been given outside shift break
the specification's cap of one core period on a maximum delay. Both went
back to one core period, which the lockup hops meet (about 460 ps); the top
was built again on those constraints.

TOP4, the whole run
~~~~~~~~~~~~~~~~~~~

The whole run on that layout (``signoff run signoff/tyr_snd.toml -j 14
--record``; excerpt in signoff_tyr_snd.txt) passed 28 checks, among them
slack in every mode and corner (0.0 ps on a lockup latch that borrows time,
+1.6 ps on the worst flop path at SS, hold +7.8 ps at FF), electrical,
crossings, IR (1.14% VDD, 1.18% VSS against 2.0%), power (299.6 mW at TT on
the workload), LVS, gate-level runs, coverage, mutants and levels, which
reads the partition's PASS of PART3. It failed drc alone::

    fail rule/M4.S.2: 82 of 'Min. horizontal spacing between M4 : 40nm' at
         (158.50, 297.91) in tyr_snd, (158.46, 297.91) in tyr_snd ...

Diagnosis: every marker lies inside a partition at x = 157.6 um of the
partition, the west edge of the easternmost grid SRAMs (placed at 157.572
um, orientation N, pins on that edge on M4). A partition M5 strap of the
1.8 um pitch lies on that edge (157.572 to 157.692 um), and the grid drops
a VIA45 there onto the SRAM's M4; its M4 enclosure starts at 157.633 um,
while a signal wire into the neighbouring SRAM pin ends at 157.596 um:
37 nm against 40. The partition's own run (PART3) listed markers of this
rule at every SRAM pin edge in its deck output but counted none; the top's
run counts them inside the partition's layout. The fix is in the partition:
a strap offset or SRAM position that keeps the M5 straps off the SRAMs'
pin edges, then the partition's and the top's layouts and whole runs again.
It was not made in this session. The item stands in signoff/pending, so
that the same results read OPEN.

Own checks on the final layouts: hold buffers 1.40% and 1.60% of cell
area, SLVT 22.0% and 7.9% of cells, channels 11.77 to 11.88 um, 64 scan
chains (12 of 523 to 524 flops in each partition, 16 of at most 424 at the
top), the scan shift simulation through all 64 chains, the four-state run
from reset on the RTL and both synthesized netlists, equivalence of both
final netlists with the RTL, port-register skew within 20.3 ps (SS) and
17.8 ps (FF) of the mean, and the routed-database check of both levels
(the top's after its ECO stage): all pass. Flat timing across the hierarchy
(own extraction, both netlists, each mode at SS and FF): every path meets
(worst +7.7 ps, hold +6.95 ps) but two held scan inputs into u_part3,
-103.2 ps and -21.0 ps against one core period.
