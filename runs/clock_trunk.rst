Clock trunk of the top
======================

Release 1.0 clocked the top's registers 719.6 ps after the ``clk`` port at
SS (TOP5, clock report), because the tree builder balanced them against the
partitions' clock pins plus the clock tree paths of the partitions' views.
Every path whose branches part at the root, such as one from a top register
into a partition, lost about 70 ps of setup at SS to the 5% variation on
both branches. Release 1.1 builds a trunk of repeaters from a root buffer at
the port to each partition's clock pin, gives the top's registers their own
tree from the same root, and aligns the branches with delay cells (plan,
Clocks). The partition was rebuilt first (PART5) with its ``bist_mode`` and
``bist_start`` registered at the pins, and its tree came out with six levels
and 264.5 ps of insertion from its pin at SS, against eight levels and
295.5 ps on PART4.

Runs
----

TOP7 put a repeater every 180 um, aligned at SS with PART4's insertion, and
the flow read the top's registers at 529.6 ps. Its quick sign-off
(``--only slack,electrical``) failed setup at SS by 27.1 ps on the IFFT
ready inputs into the partitions, where the flow had read +13 ps. The
timer's log named the cause::

    [WARNING STA-1652] .../SS.spef line 321894, pin clk_trunk_root:119 not found.

The root's net bore the root instance's name, so the timer read the net's
internal nodes as pins of the instance and took the net without its wires.
With the same extraction read into the flow's timer, the partitions' pins
came 70 ps later than sign-off had them. The net was renamed
``clk_trunk_root_out``.

TOP8 added a head beside the root for each trunk, so that the root drives
short stubs alone, and a repeater every 100 um, and took PART5's insertion.
Sign-off passed 29 of the 30 checks that had finished (setup +9.9 ps at SS,
hold +7.5 ps at FF) and was stopped before DRC for the next layout. The
clock report read the partitions' registers 9.8 ps before the top's at SS
and 15.0 ps after them at FF. A partition's branch holds more wire, whose
delay hardly falls from SS to FF, so no delay of one kind of cell could
bring both corners within 10 ps.

TOP9 and TOP10 took the delay cells by threshold flavor, SLVT in the top's
branch and RVT in the partitions', and aimed the partitions 8 ps before the
top at SS. TOP9 added a 26 ps cell for a 7.7 ps shortfall at the global
route, and every branch followed it by 18 ps at the ECO; from TOP10 on, a
cell that would take its branch further from the target is taken out again.
Sign-off of TOP10 failed setup on one descriptor input, desc_data[18], by
7.0 ps, where the flow read +12.5 ps: its port buffer was a delay cell
driving a long wire at a slew of 140 ps. The ECO now treats descriptor
paths under 25 ps of setup, and TOP11, the same layout after that ECO,
reads +44.1 ps on that path in the flow.

.. list-table::
   :header-rows: 1

   * - figure (ps, clock report, sign-off's extraction)
     - TOP5 (1.0)
     - TOP8
     - TOP11
   * - top's registers, mean insertion at SS; at FF
     - 719.6; 427.3
     - 531.5; 314.6
     - 509.5; 311.7
   * - partitions' registers less the top's at SS; at FF
     - -33.0; -10.1
     - -9.8; +15.0
     - -6.3; +6.2
   * - worst pair at SS; at FF
     - 64.5; 37.3
     - 31.9; 41.6
     - 28.3; 37.0
   * - top's registers, skew at SS; at FF
     - 35.2; 21.3
     - 25.3; 32.3
     - 19.8; 27.6

Boundary paths
--------------

The worst path of each kind across the partitions' edges and the scan ports
(``make boundary-paths`` on sign-off's extraction of each layout; capture and
bist read as func), in ps:

.. list-table::
   :header-rows: 1

   * - kind
     - mode
     - TOP6 setup SS
     - TOP6 hold FF
     - TOP11 setup SS
     - TOP11 hold FF
   * - broadcast
     - func
     - 29.0
     - 52.4
     - 52.3
     - 52.4
   * - broadcast
     - shift
     - 9320.0
     - 52.4
     - 9343.3
     - 52.4
   * - credit
     - func
     - 49.6
     - 128.1
     - 61.5
     - 170.7
   * - credit
     - shift
     - 9340.7
     - 128.1
     - 9352.5
     - 170.8
   * - configuration
     - func
     - 11.1
     - 78.6
     - 50.9
     - 66.3
   * - configuration
     - shift
     - 9302.0
     - 78.6
     - 9341.9
     - 66.3
   * - bist control
     - func
     - 15.5
     - 55.9
     - 106.8
     - 75.1
   * - bist control
     - shift
     - 9306.5
     - 55.9
     - 9397.8
     - 75.1
   * - bist status
     - func
     - 15.3
     - 72.8
     - 67.8
     - 68.6
   * - bist status
     - shift
     - 9306.6
     - 72.8
     - 9359.0
     - 68.7
   * - reset
     - func
     - 46.1
     - 53.7
     - 85.1
     - 60.2
   * - reset
     - shift
     - 9337.1
     - 53.7
     - 9376.1
     - 60.2
   * - ifft
     - func
     - 1.1
     - 18.7
     - 41.5
     - 16.3
   * - ifft
     - shift
     - 5542.1
     - 18.7
     - 5582.5
     - 16.3
   * - scan in
     - func
     - 329.6
     - -
     - 329.2
     - -
   * - scan in
     - shift
     - 5259.7
     - 25.3
     - 5298.7
     - 14.4
   * - scan out
     - func
     - 534.5
     - 435.6
     - 523.7
     - 429.4
   * - scan out
     - shift
     - 144.6
     - 4677.4
     - 147.8
     - 4800.6

The clock report in every mode (``make clock-report-modes``) gives the same
insertion and skew in func, capture, bist and shift. Only the port registers
differ in shift, where the scan ports count among them: 11.6 ps (SS) and
13.8 ps (FF) at the top, against 7.1 and 6.2 ps in func.

TOP12 moves the north arm's fan-out registers into the corner (placement
step); its reset register had set the top's register skew at FF. The same
report on TOP12 (``make boundary-paths``, sign-off's extraction), in ps:

.. list-table::
   :header-rows: 1

   * - kind
     - mode
     - TOP12 setup SS
     - TOP12 hold FF
   * - broadcast
     - func
     - 54.5
     - 61.3
   * - broadcast
     - shift
     - 9345.5
     - 61.3
   * - credit
     - func
     - 56.6
     - 162.6
   * - credit
     - shift
     - 9347.6
     - 162.7
   * - configuration
     - func
     - 73.1
     - 62.1
   * - configuration
     - shift
     - 9364.1
     - 62.1
   * - bist control
     - func
     - 104.1
     - 81.5
   * - bist control
     - shift
     - 9395.1
     - 81.5
   * - bist status
     - func
     - 50.9
     - 63.6
   * - bist status
     - shift
     - 9341.9
     - 63.7
   * - reset
     - func
     - 20.4
     - 77.2
   * - reset
     - shift
     - 9311.4
     - 77.2
   * - ifft
     - func
     - 16.2
     - 10.6
   * - ifft
     - shift
     - 5557.2
     - 10.6
   * - scan in
     - func
     - 326.8
     - -
   * - scan in
     - shift
     - 5298.5
     - 18.9
   * - scan out
     - func
     - 543.4
     - 417.1
   * - scan out
     - shift
     - 205.1
     - 4778.1

The reset into P2 and P3 now starts in the corner and keeps 20.4 ps of
setup (85.1 ps on TOP11). The worst IFFT output path, from P3, keeps
16.2 ps (41.5 ps on TOP11); what moved it between the two layouts was not
traced. Both stay above the 5 ps of margin. On TOP12 the top's
registers have a skew of 18.0 ps (SS) and 16.6 ps (FF), within the plan's
40 and 25 ps. In shift the top's port registers spread 9.4 ps (SS) and
13.1 ps (FF), against 5.4 and 9.2 ps in func (``make clock-report-modes``).
