Slew on wires over a partition
==============================

At the top, about 140 nets cross the partition u_part2 from the channel below
it to the channel above it. The partition is 194 um tall, so each of them runs
as one straight M7 wire of about 198 um between two repeaters, and no cell can
stand between them. On the layout of commit beb2897, which had no ECO stage
yet, sign-off read 0.331 ns at rebuffer3891/A where the flow read 0.190 ns
(Closure of both levels, Timing and slew). TOP4 was routed exactly as that
layout and then went through the ECO stage. The net is net1561, with 2.7 kohm
and 51 to 54 fF in both extractions, 84 to 88% of it coupling.

Cause
-----

The difference lies in the form of the network, not in its totals. Sign-off
extracts with OpenROAD, which keeps the straight wire as one resistor
(2,449 ohm) and puts all of its coupling, 46.7 fF, on the node at the far
end. The flow's extraction cuts the same wire into 55 pieces of about
200 ohm and spreads the capacitance along them. The Elmore delay to the load
is 129.5 ps in sign-off's network and 68.2 ps in the flow's.

Both timers give the same slew when they read the same parasitics, so the
delay calculation, the cut resistances (the flow's database already holds
sign-off's values from V1 to V8), the reduced form of the flow's extraction,
derates and corner are ruled out. Slews at rebuffer3891/A at SS:

.. list-table::
   :header-rows: 1

   * - parasitics
     - flow's timer
     - OpenSTA as sign-off runs it
   * - flow's extraction for timing
     - 190.5 ps
     -
   * - flow's extraction written as SPEF and read back
     - 190.5 ps
     - 190.4 ps (arnoldi 183.0)
   * - the same with sign-off's cut resistances set first
     - 190.5 ps
     -
   * - sign-off's SS.spef
     - 331.2 ps
     - 331.2 ps (arnoldi 350.1)
   * - total capacitance alone (lumped_cap)
     -
     - 73.9 ps, and 77.8 ps on SS.spef

On the 159 load pins of TOP4 whose nets are longer than 150 um, sign-off
reads a median of 1.19 and at most 1.64 times the flow's slew (143 of them
cross u_part2). On nets of 50 to 150 um the ratio is 1.31 at most.

The seven BUFx16f drivers of the ECO stage are not what cured the slew.
With sign-off's parasitics of the wiring before the ECO, rebuffer1561 as
BUFx16f_R still gives 321.4 ps and as BUFx24_SL 305.7 ps. The ECO's routing
moved net1561 to quieter tracks (coupling from 46.9 to 11.2 fF), and TOP4
read 0.122 ns there. The six other nets went from about 240 to 234 ps.
TOP4's worst pin lies on a net that the ECO left as it was::

    rebuffer3891/A                          0.320000    0.331226   -0.011226 (VIOLATED)   layout of beb2897
    rebuffer410/A                           0.320000    0.239169    0.080831 (MET)        TOP4

Neither a repair that reads sign-off's parasitics nor the repair's wire
length limit helps, because there is no room for a buffer over a partition.
A buffer put in the middle of net1561 was legalized 98 um away, and the pin
still read 329.6 ps. A wire length limit of 150 um at global routing left
the wires over the partition as they were (152 load pins on nets over
175 um), and one of them read 328.7 ps.

Fix
---

Double spacing lowers the coupling that sign-off puts at the far end. Each
trial started from the routed layout of TOP4 before its ECO (the route-stage
trial from its clock tree), and the result was read with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - change
     - nets
     - worst slew over a partition
     - cost
   * - none
     -
     - 331.2 ps
     -
   * - ECO of commit 53f55aa (seven drivers BUFx16f)
     - 7
     - 239.2 ps (rebuffer3891/A 122.4)
     - none
   * - double spacing before global routing on nets whose pins span over
       150 um
     - 147
     - 230.0 ps
     - wire +0.5%, detailed routing 31 to 34 s against 22 to 24; setup
       -0.9 ps at SS and hold +5.0 ps at FF in the flow, against -0.4 and
       +7.3
   * - ECO reads sign-off's extraction and routes each net over 288 ps
       again at double spacing
     - 1
     - 241.1 ps (rebuffer3891/A 123.3)
     - ECO 3.1 min against 1.6 (two extractions)

Either change lets the ECO stage drop its driver upsizing. Neither trial
layout went through sign-off. The partition was not examined in
this form. Its own sign-off reads at most 0.206 to 0.266 ns and has no block
to cross.
