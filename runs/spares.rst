Spare cells in the base layers
==============================

Release 1.2 adds spare groups to both levels, placed by the placement step
after global placement (plan, Spare cells and metal-only changes). These
runs built them. Figures are from the flow's stage reports and the project's
spread check (``make check-spares``) on each final DEF.

First partition with spares (PART6)
-----------------------------------

The first step placed 47 groups at a reach of 24 um, with sites anywhere in
the logic. The partition itself closed (+13.5 ps setup, +10.1 ps hold at FF
in the flow), and the farthest logic cell lay 26.5 um from a group. Its
timing views, however, gave the IFFT outputs a clock to output 34 ps longer
at the median and 118 ps longer at worst (``ifft0_data[68]``, 380 to
498 ps), and the first top on them missed setup on ``ifft4_data[68]`` by
6.2 ps after its ECO stage.

Of the 118 ps, about 30 came from the partition's clock tree, which the
tree builder rebuilt with 14 more buffers (latency at the worst register 307
to 337 ps), and which the top's trunk alignment takes up. The rest came from
the output register's QN net, which also feeds the next scan flop. That
scan hop had taken a hold buffer, legalized 48 um away at y = 141.75 um
while both flops stand at y = 190 um, so the functional net grew from 2.2 to
11.8 fF:

::

  PART5   g_chain[0].u_reader.ifft_data[68]/QN   2.2 fF   75.0 ps
  PART6   g_chain[0].u_reader.ifft_data[68]/QN  11.8 fF  128.3 ps

A cover group stood at (17.7, 193.5 um), among the output registers at the
north-west corner. The step now keeps groups out of an 8 um band along every
edge with signal ports, and moves each cover group up to 4 um to the
sparsest spot that reaches at least 90% as much logic.

With the band (PART7) the worst IFFT clock to output was 457 ps against
PART5's 445 ps, the median still 32 ps longer, all of it the tree's.

Spare flops' clocks (PART7)
---------------------------

The spread check failed both levels on the spare flops' CLK pins, which were
on no net: the step tied only pins of signal use, and the library gives CLK
the clock use. Every input of signal or clock use is now tied, and the flops'
CLK pins sit on their group's tie-low net (PART8, TOP14).

IR drop of the partition (PART8)
--------------------------------

Sign-off of PART8 passed every check but the IR drop: 0.477% on VDD against
0.4%, 3.34 mV at ``clkbuf_leaf_190_clk`` (105.95, 163.35 um). Only six
instances lay below 0.7 x (1 - 0.0038) V, all in one 5 um bin at the west
edge of a channel between SRAM columns, where a BUFx12 (``clkbuf_3_5__f``)
and a BUFx6f of the tree stood side by side next to the row's end cap. The
rails carry their current from the last M5 via stack to the row's end. The
clock tree stage now moves every tree cell within 1.8 um (one M5 strap
pitch) of a row's end inward and legalizes (107 cells). PART9 then passed
sign-off with 0.26% on VDD and 0.25% on VSS (PART5: 0.37% and 0.34%).

Top: the band and the reach
---------------------------

At the top the first step (TOP13, reach 32 um, no band) placed 42 groups.
The farthest cell of the corner lay 39.7 um from a group (an input buffer
on the corner's edge), 0.3 um inside the 40 um limit, because port buffers
are moved after the spares are placed. With the 8 um band along the
corner's west and south edges no candidate reached some of the edge bins,
and the step stopped; a bin inside a band now also offers the nearest point
just outside it. A reach of 28 um then took 57 groups, 2.0% of the cell
area, and 30 um took 47 groups (TOP14, farthest cell 36.5 um).

On PART9's views and with the chain heads moved (TOP15), repair put two
buffers (``load_slew8162`` and ``rebuffer439``, at 178 and 216.5 um) in the
corner's empty north-east, 41.7 and 40.2 um from the nearest group, and the
check failed. The chooser now also covers points on the rows every 3 um, at
34 um and with a fifth of a cell's weight, and may place a group on such a
point (TOP16: 52 groups).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - groups
     - spare area, share
     - farthest logic cell
     - setup, hold at FF (flow)
   * - PART6
     - partition
     - 47
     - 103.6 um2
     - 26.5 um
     - +13.5, +10.1 ps
   * - PART9
     - partition
     - 49
     - 107.9 um2, 1.62%
     - 26.4 um (limit 30)
     - +14.9, +10.1 ps
   * - TOP13
     - top
     - 42
     - 92.5 um2, 1.48%
     - 39.7 um (limit 40)
     - -6.2 ps, +10.2 ps
   * - TOP14
     - top
     - 47
     - 103.5 um2, 1.66%
     - 36.5 um (limit 40)
     - 0.0 (lockup latch), +9.6 ps
   * - TOP16
     - top
     - 52
     - 114.5 um2, 1.79%
     - 34.1 um (limit 40)
     - 0.0 (lockup latch), +7.4 ps

The negative test (``make check-spares-negative``) removes the eight groups
within 60 um of the partition's centre from a copy of PART9's final DEF; the
check then fails with 1,904 logic cells beyond 30 um, the farthest 58.1 um,
and the test passes.
