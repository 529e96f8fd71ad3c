Tyrannulet-SND integration
==========================

``tyr_snd`` is a hard block of the access point chip. It contains the top-level
logic, three SRAMs and four placements (``u_part0`` to ``u_part3``) of the
hardened partition ``tyr_part``, which is delivered with it and needs no separate
work at the chip. The chip connects the block's clocks, resets, ports
and supply bumps, feeds its 64 scan chains from the compressor, and starts
memory BIST through the TAP or APB. The ports and registers are specified in
the interface specification, and the structure and budgets behind them in
the plan.

Outline and placement
---------------------

The top is an L with its outer corner at the origin. The east arm holds the
feed channel with P0 and P1 above it, the north arm holds P2 and P3, and the
notch at the north-east is left for the IFFT cluster. The corner holds the
AES engines, the tone builder, the APB slave, the TAP, the BIST controller
and the three SRAMs. Every channel between partitions is at most 12 um wide.

The tables give the released layouts, PART16 and TOP29.

============  ====================================  ================  =======
level         outline (um)                          area (um2)        signal
                                                                      pins
============  ====================================  ================  =======
``tyr_part``  rectangle of 170.316 x 194.130        33,063            502
``tyr_snd``   L in a box of 536.328 x 629.910, the  189,659 (box      1,345
              notch from (183.168, 210.330) to the  337,838)
              north-east corner
============  ====================================  ================  =======

Inside the top the partitions and SRAMs are placed as follows (lower-left
corner):

============  ==================  ==============================  ===========
instance      master              origin (um)                     orientation
============  ==================  ==============================  ===========
``u_part0``   ``tyr_part``        (183.168, 11.880)               N
``u_part1``   ``tyr_part``        (365.472, 11.880)               N
``u_part2``   ``tyr_part``        (0.864, 217.890)                N
``u_part3``   ``tyr_part``        (0.864, 423.900)                N
three SRAMs   ``fakeram_256x64``  x = 7.992, y = 160.128 (base    FN
                                  LTF), 113.712 (mask) and
                                  67.248 (generator buffer)
============  ==================  ==============================  ===========

The top is delivered in orientation N and has been checked only so. Rotating
it by 90 degrees would turn its pins and supply straps against the chip's
preferred directions, as the plan explains for the partition, and a mirrored
placement moves the notch and the bump pattern with it. The partition may be
placed N or FN but never rotated. Its grid SRAMs stand in mirrored pairs (N
and FN) whose pin edges face a channel.

Pins
~~~~

============  ==========================  =====  ================================
edge          ports                       layer  position (um)
============  ==========================  =====  ================================
corner west   ``desc_*``, ``apb_*``       M4     x = 0, y = 2.0 to 208.2
corner south  clocks, resets, ``tap_*``,  M5     y = 0, x = 2.0 to 168.3
              ``test_mode``, ``scan_*``
notch south   ``ifft0_*`` to ``ifft3_*``  M5     y = 210.030, x = 201.5 to 518.3,
              (P0, P1)                           each chain above its partition's
                                                 own pins
notch west    ``ifft4_*`` to ``ifft7_*``  M4     x = 182.868, y = 405.4 to 430.4
              (P2, P3)                           and 603.2 to 628.3, at the
                                                 mouths of the channels above P2
                                                 and P3
whole L       ``VDD``, ``VSS``            M9     106 straps a rail
============  ==========================  =====  ================================

The grid pins end 0.1 um inside the notch edges, because the router treats
the notch as an obstruction and keeps its spacing rules. Inside the partition
the clock, reset, broadcast, configuration, BIST and scan pins are on the
south edge and the grid pins on the north edge (``ifft0_*`` in the west
half, ``ifft1_*`` in the east half), all on M5.

Layers
~~~~~~

============  ==========  ==========  ========================  ==================
level         signal      clock       supply                    pin layers
              routing     routing
============  ==========  ==========  ========================  ==================
``tyr_part``  M2 to M6    M4 to M6    M1 and M2 rails, M5 and   M5 signals, M6
                                      M6 straps                 supply
``tyr_snd``   M2 to M7    M4 to M7    M1 and M2 rails, M5 to    M4 and M5 signals,
                                      M7 straps, M8 and M9      M9 supply
                                      mesh
============  ==========  ==========  ========================  ==================

M8 and M9 carry supply only. The SRAMs block M1 to M4, so routes over them
use M5 and M6. The partition's abstract obstructs M1 to M6, so the top
crosses a partition on M7 alone, between its M7 supply straps. The top's
abstract obstructs every layer up to M9 over the L alone, so the chip routes
around the block and has every layer free in the notch.

Clocks and resets
-----------------

========  ====================  ==========  ======================================
clock     period in func,       period in   reaches
          capture and bist      shift
========  ====================  ==========  ======================================
``clk``   0.709 ns              10 ns       the top's core and all four partitions
``pclk``  5.0 ns                10 ns       the APB slave at the corner
``tck``   20.0 ns               10 ns       the TAP at the corner
========  ====================  ==========  ======================================

The three clocks are asynchronous to each other in func, capture and bist.
In shift the tester runs them at 100 MHz in phase, because they are timed
together there so that the lockup latches between domains keep their checks.
Setup uncertainty is 21 ps and hold uncertainty 8 ps on all clocks, with 5%
on-chip variation.

The port budgets are those of the plan, section Port budgets, and each port
has 4 ns in shift (3 ns on the TAP, whose TDO is launched on the falling edge
of ``tck``). Each budget counts from the mean arrival of its clock at the
block's registers, not from the clock port, with a BUFx4_ASAP7_75t_L driving
the inputs and 5 fF on the outputs. The chip must therefore bring ``clk``
to the port ahead of its reference for these interfaces by the block's
insertion delay.

The ``clk`` port drives a root buffer beside it, which feeds the local tree
of the top's registers and a trunk of repeaters to each partition's clock
pin (plan, Clocks). The top's registers are clocked 558.3 ps after the
``clk`` port at SS and 343.0 ps after it at FF (mean, late arrival, the
project's clock report on layout TOP29 with sign-off's extraction), a spread
of 215.3 ps between the corners, with a skew of 15.4 ps and 12.7 ps. The
partitions' clock pins are reached 244.9 to 252.8 ps after the port at SS
and 151.2 to 168.2 ps at FF, and the partitions' registers come 5.0 ps
before the top's at SS and 7.9 ps after them at FF on average. A
partition's registers come 303.9 ps after its clock pin at SS and 191.2 ps
at FF. The top's
timing views give the same insertion as the minimum and maximum clock tree
path of ``clk`` at each corner.

===========  ====================  ================  ==============================
reset        domain                minimum length    synchronizer
===========  ====================  ================  ==============================
``rst_n``    ``clk``, with copies  64 ``clk``        two flops in each of the three
             in ``pclk`` and       cycles            domains
             ``tck``
``presetn``  ``pclk``              4 ``pclk``        two flops in ``pclk``
                                   cycles
``trst_n``   ``tck``               20 ns, with or    two flops in ``tck``, and a
                                   without ``tck``   direct clear of the TAP
                                   running           controller, its instruction
                                                     and the TAP-to-core request
===========  ====================  ================  ==============================

All resets are active low, asserted asynchronously and released through their
synchronizers. Inside the block each reset port reaches its synchronizers
within one core period. ``trst_n`` must be released with ``tap_tms`` high,
so that the TAP controller stays in Test-Logic-Reset whichever ``tck`` edge
sees the release. The partitions take the synchronized core reset on their
synchronous ``rst_n`` pin through the same register stages as the broadcast,
so all four leave reset in the same cycle. What a reset of one domain alone
does is given in the interface specification, section Clocks and resets.

Modes
-----

=======  ===========  =============  ====================  ========================
mode     ``scan_en``  ``test_mode``  clocks                memory inputs
=======  ===========  =============  ====================  ========================
func     0            0              functional periods    datapath
bist     0            0              functional periods    BIST engines
shift    1            1              10 ns each, in phase  from the scanned-in BIST
                                                           mode register
capture  0            1              functional periods    from the scanned-in BIST
                                                           mode register
=======  ===========  =============  ====================  ========================

The block is in func after reset. The bist mode has no pin. A
taken BIST start from BIST_CTRL or MBIST_CTRL sets the BIST controller's mode
register, which switches every macro's inputs to the BIST engines (the
partitions' ``bist_mode`` pin), and done clears it. The shift and capture
modes are entered by the tester with ``test_mode`` high, which blocks the
asynchronous clears and passes each reset straight to its domain, so that
the reset synchronizers and TAP flops stay in the chains. The tester holds
all three resets high in shift and drives them as synchronous inputs in
capture. ``scan_en`` also holds every clock gate open in shift.

Scan
----

The block has 64 scan chains for the chip's compressor, each inside one
partition or the top, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The chains are inserted and stitched by placement in the
layout flow, so they exist in the final netlist alone. The RTL drives
``scan_out`` low.

================  ============================  =============  ========================
scan ports        chains                        flops a chain  lockup latches
                                                (PART16,
                                                TOP29)
================  ============================  =============  ========================
0 to 47           chain i (0 to 11) of          524            one at the chain end
                  ``u_partk`` (k = 0 to 3) on
                  port 12k + i
48 to 63          the top's own                 423 or 424     one at the chain end,
                                                               and three where chains
                                                               62 and 63 change clock
                                                               domain or edge
================  ============================  =============  ========================

Every lockup latch is a DLLx1_ASAP7_75t_L on the clock of the flop before it.
It is transparent while that clock is low, so the value that the last flop
launches on a rising edge reaches ``scan_out`` at the falling edge. The
chains are stitched through the flops' inverting outputs, so the chain map of
each level gives the polarity of every cell and of each ``scan_out`` (see
Hand-off views).

In shift all clocks run at 10 ns. ``scan_in`` may change up to 4 ns after a
shift edge and ``scan_out`` is strobed 4 ns before the next one, both counted
from the mean arrival of ``clk`` in the block, whichever domain a chain begins
or ends in. The partition's constraints give its scan pins 4.5 ns, the top's
4 ns and up to 0.5 ns of route between the top's ports and the partition.

Outside shift the partitions' scan outputs (``scan_out[0]`` to
``scan_out[47]``) are timed as a multicycle of 14 core periods with the 4 ns
scan output budget. A value that a capture edge sends to ``scan_out`` is
therefore settled at the port only 5.926 ns (8.36 core periods) after that
edge, and the tester must not strobe ``scan_out`` sooner. The tester must
also strobe only while ``scan_en`` is high. With the strobe 4 ns before each
shift edge, the first shift edge must follow the last capture edge by at
least 9.926 ns (14 core periods). ``scan_en`` must rise after the last
capture edge and at least 4 ns before the first shift edge. A first shift
edge one shift period (10 ns) after the last capture edge leaves 74 ps.
Within shift, every strobe must come at least 6 ns after the shift edge
before it. The last capture pulse may be high for no more than half a core
period, because the lockup latch at each chain end passes the captured value
on the falling edge. All times are taken at the mean clock arrival in the
block, as the port budgets are. The scan shift testbench asserts these
conditions on its tester waveforms. Chains 48 to 63 end at the top's ports
and meet one core period outside shift.

Outside shift the tester holds ``scan_in``. The inputs are still bounded by
one core period from the top's port to the first scan flop, because the
specification caps every maximum delay at one core period. The period is
split at the partition's pin, 409 ps for the top's route to the farthest
partition and 300 ps inside the partition (the plan, section Timing
exceptions). Sign-off times the whole bound flat.

Memory BIST
-----------

BIST tests all 71 macros at once with March C- on a solid and then a
checkerboard background, and overwrites all of them. A start is taken
only while no NDP or key expansion runs and every grid has been read by the
IFFT. Otherwise it is refused, and BIST_STATUS bit 2 is set. A start that
arrives during a run joins that run. ``desc_ready`` stays low while BIST
runs.

Through APB:

#. Wait until the resets are released. A core-side access whose setup phase
   ends at the second rising edge of ``pclk`` after ``rst_n`` rises, or
   earlier, ends with PSLVERR.
#. Write 1 to BIST_CTRL (0x0060).
#. Read BIST_STATUS (0x0064) until done (bit 1) or refused (bit 2) is set.
#. Read BIST_FAIL0 to BIST_FAIL2 (0x0068 to 0x0070) and BIST_CYCLES (0x0074).
#. Load the LTF and mask tables and the coefficients again.

Through the TAP:

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tap_tms``
   high. IDCODE (0x1000_5A53) is then selected.
#. Shift the instruction MBIST_CTRL (1000), then a 1 into its one-bit data
   register. Update-DR starts BIST.
#. Shift the instruction MBIST_STATUS (1001), then capture and shift its
   register until done or refused is set. The first four bits are enough
   while polling.
#. Shift all 75 bits for the fail bits.
#. Load the tables and coefficients again through APB.

The instruction register captures 0101, and data registers shift from TDI
towards bit 0, least significant bit first. The TAP status is at most 8
``tck`` cycles old when it is captured.

==========================  ==========================  ======================
field                       APB                         TAP
==========================  ==========================  ======================
running                     BIST_STATUS bit 0           MBIST_STATUS bit 0
done                        BIST_STATUS bit 1           MBIST_STATUS bit 1
last start refused          BIST_STATUS bit 2           MBIST_STATUS bit 2
any fail                    BIST_STATUS bit 3           MBIST_STATUS bit 3
fail bit n (0 to 70)        BIST_FAILm bit n - 32m,     MBIST_STATUS bit n + 4
                            where m is n / 32 rounded
                            down
cycles from start to done   BIST_CYCLES bits 15:0
==========================  ==========================  ======================

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
     - instance
   * - 0
     - base LTF table
     - ``u_builder.u_ltf.u_mem``
   * - 1
     - mask table
     - ``u_builder.u_mask.u_mem``
   * - 2
     - generator buffer
     - ``u_keystream.u_buffer.u_mem``
   * - 3 + 17k + 8c + 4b + j
     - partition k, chain c, buffer b, bank j
     - ``u_partk/g_chain[c].g_buffer[b].g_bank[j].u_grid.u_mem.u_mem``
   * - 3 + 17k + 16
     - partition k, coefficients
     - ``u_partk/u_coef.u_mem.u_mem``

The BIST map of the hand-off gives one row for each fail bit, traced from the
final databases: the macro's path and master, its BIST engine and collar, its
place in its level and on the top's die, and the APB and TAP fields that
start it and report it. It is written only when every macro's address comes
from its level's engine and every fail bit reaches one macro and no other.

A run takes 5,129 core cycles from the synchronized start to done, as
BIST_CYCLES reads it (bench figure ``bist_cycles``, sign-off run PART16).
March C- on the 256-word macros needs 2 x 10 x 256 = 5,120 cycles and 9 more
start the engines and collect their done, against a limit of 20,000. The gate-level run of the BIST testbench on the final
netlists starts BIST through the TAP and then through APB, and counts the
core cycles from each start to done as seen at that port: at most 5,445
through the TAP, polled every 254 core cycles, and at most 5,233 through APB on the
netlists of PART16 and TOP29 (``make bist-sim``, run CLEAN23). Two more runs start from
random two-state states with the resets at their minimum lengths, one taking
BIST through APB alone and the other through the TAP alone.

Supply
------

The block has one supply domain (VDD and VSS). The partition's supply pins
are its M6 straps (0.16 um every 5.4 um, 36 a rail). The top crosses each
partition with M7 straps on a 10.8 um pitch, a VSS and a VDD strap standing
either side of the middle of the partition's pin shapes. Its M8 and M9 straps
are 1.48 um wide, a VDD and a VSS strap every 5 um, and the M9 straps are the
top's supply pins.

The bumps are 16 um pads on one 50 um array that VDD and VSS share, the nets
alternating along rows and columns. In the top's coordinates the pads are
centred at x = 25 + 50i and y = 25 + 50j um, VDD where i + j is even and VSS
where it is odd, wherever the L has straps under the whole pad: 38 of each
net (layout TOP29). Each pad stands midway between a VDD and a VSS M9 strap
and feeds the three straps of its net under it. The IR analysis of the top
takes this map from the bumps file of the sign-off configuration, which is
written from the routed DEF and the array's pitch and origin in the top's
settings. The chip's bump map must place a bump of the same net at each of
these positions, or the drop below does not hold.

The static drop is limited to 3% a rail at 1.25 times the power of a secure,
eight-stream, 320 MHz NDP with the grids written and read at once. It is
divided as 0.5% in the partition and 2.5% at the top, which at the NDP's own
power are 0.4% and 2.0%. The drops of the two levels add.

================  ==========  ========  ========  ===========  =====
level             drop limit  VDD drop  VSS drop  power at TT  run
================  ==========  ========  ========  ===========  =====
``tyr_part``      0.4%        0.28%     0.24%     78.87 mW     PART16
``tyr_snd``       2.0%        1.86%     1.92%     346.63 mW    TOP29
================  ==========  ========  ========  ===========  =====

The power is that of the NDP alone, the span of the workload test from the
edge that takes its descriptor to its last IFFT word (cycles 78,135 to
122,945 of the test). The top's figures include its four partitions, each
counted at 78.87 mW (the partition's figure in PART16). The SRAMs' power is
added as 2.5 mW for each 256x128 macro and 1.5 mW for each other one, and
their timing views are typical only, so power and drop are estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels under build/handoff/LEVEL/,
and the BIST map and a SHA256SUMS file under build/handoff/. It reads the
finished builds and never starts the flow.

==========================  ====================================================
file                        contents
==========================  ====================================================
``LEVEL.gds``               layout, the top's with the partition's in it. The
                            SRAMs are empty cells named after their masters,
                            because the kit has abstracts of them alone.
``LEVEL.lef``               abstract with the outline, signal and supply pins
                            and an obstruction on every layer, cut to the L at
                            the top (see Abstract of the top)
``LEVEL_CORNER.lib``        timing model of each corner (slow, typical and fast
                            for SS, TT and FF)
``LEVEL.v``                 final netlist, with the scan chains, lockup latches,
                            clock tree and hold buffers
``LEVEL_CORNER.spef``       parasitics of each corner
``LEVEL_MODE.sdc``          constraints of each mode (func, shift, capture and
                            bist), in ps and fF
``chain_map.tsv``           each chain with its ports, length, lockup latches,
                            domains and ``scan_out`` polarity, and every cell in
                            shift order from ``scan_in``
``bist_map.tsv``            one for the whole block, see Memory BIST
``spare_map.tsv``           one for the whole block, see Spare cells
==========================  ====================================================

The partition's abstract and Liberty views are the ones that the top was
built and checked on, and the top's are written at hand-off. At both levels
each corner is written by a timer that has that corner alone loaded, because
a view written with several corners loaded takes the slow corner's clock to
output. No driving cell is set on the clock ports while a view is written,
because the view would count it into every arc. Parasitics are extracted
with the kit's extraction rules and the via resistances that sign-off uses,
since the kit's technology LEF gives the cut layers none. Each SDC is written
from the level's constraints on the routed database, with each port budget
referred to the register clock pin nearest the mean clock arrival at both
corners, so one file serves all corners.

Sign-off reads none of these files. It checks each level's DEF, GDS and
netlist and the partition's views from its build. ``make check-handoff``
checks the hand-off itself: the LEF outline against the GDS boundary, the
top's outline and notch against the die area of its routed DEF, the LEF
and Liberty pins and their directions against the netlist's ports, the supply
pins, each GDS pin label within its LEF shape, the arcs of the top's
slow view against the routed database (within 10 ps or 3%), and the top's
abstract beside a block in its notch. It does not compare the SDC or SPEF
files with sign-off.

Abstract of the top
~~~~~~~~~~~~~~~~~~~

The top's abstract describes the L. Its SIZE is the bounding box, and the
outline is a polygon on the OVERLAP layer equal to the die area of the routed
DEF. Every layer that the block uses (the implant and well layers, Gate,
Active, M1 to M9 and Pad) is obstructed over the L alone, so the notch is
free on every layer. The pins and supply straps are those of the layout. The
grid ports stand on the notch's south edge (M5) and west edge (M4) and end
0.1 um inside the die, and no M9 strap enters the notch. The abstract
writer draws the bounding box, and the hand-off cuts its draft to the die
area before the abstract is delivered.

The outline is the last layer of the obstruction section, because a reader
whose technology has no OVERLAP layer drops the obstructions that follow
it. The kit's technology LEF has that layer commented out, so the router
reads the obstructions with a warning and without the outline. A macro
placer that compares bounding boxes refuses a block in the notch (the
router's ``place_macro`` does), so the chip places the IFFT cluster there by
its coordinates.

``make check-handoff`` fails when the OVERLAP outline differs from the die
area, when any obstruction, outline or pin shape enters the notch, or when an
obstruction follows the outline. It then runs ``make check-abstract-fit``,
which reads the technology LEF (with the OVERLAP layer), the cell LEFs and
both abstracts into the router, places the top and a stand-in block that
fills the notch less 1 um on each side, and fails on any overlap of the two
on any layer. ``ABSTRACT_FIT_SHIFT`` (x and y in um) moves the stand-in,
and ``ABSTRACT_FIT_LEF`` replaces the top's abstract.

Timing views and the SDC
~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty views are written in the func mode, one corner each. They
time ``scan_in``, ``scan_out`` and the resets as ordinary ports of their
clocks, because Liberty cannot carry a multicycle or a delay bound that
ignores clock latency. The chip must take these exceptions from the SDC of
the mode that it times, or it times these ports as single-cycle paths.

===========================  ===================  ==========================================
ports                        modes                exception in the SDC
===========================  ===================  ==========================================
``scan_out[0]`` to           func, capture, bist  setup multicycle of 14 core periods with
``scan_out[47]``                                  the 4 ns scan output budget, hold at the
                                                  launching edge (see Scan)
``scan_out[48]`` to          func, capture, bist  at most 709 ps to the port, clock latency
``scan_out[63]``                                  ignored
``scan_in``                  func, capture, bist  held by the tester, at most 709 ps to the
                                                  first scan flop, clock latency ignored,
                                                  no hold check
``rst_n``, ``presetn``,      func, capture, bist  release settles within 709 ps, clock
``trst_n``                                        latency ignored, no hold or removal
                                                  check
===========================  ===================  ==========================================

In shift every scan port has the 4 ns budget of the SDC and the resets are
held inactive.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a
change of function can be made in metal alone. Each group holds three
NAND2, three NOR2 and three inverters, an AOI21, an AOI22, an OAI21 and an
OAI22, two XNOR2 and an XOR2, two AO22, two flops (DFFHQNx1), a BUFx2, a
BUFx4f, two delay cells (HB1xp67 and HB4xp67) and a tie-high and a tie-low
cell that hold every spare input. Outputs are open. One group, or two
neighbouring ones, builds a change the size of a 3-bit comparison that sets
a write-one-to-clear status bit, with its read path, and the delay cells and
the BUFx4f pad its hold and drive its long nets. The table gives the groups
of the released layouts, PART16 and TOP29 (``make check-spares``).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - farthest logic cell from a group
     - where
   * - partition
     - 50
     - 1,300
     - 29.2 um (limit 30 um)
     - at the lane control, grid writer, readers and macro collars, and
       spread over the logic
   * - top
     - 41
     - 1,066
     - 34.3 um (limit 40 um, over the corner); 17.2 um from the registers
       fed from the descriptor input (limit 23 um) and 10.5 um from the read
       multiplexer's last stage (limit 15 um)
     - at the APB slave and registers, BIST controller and TAP, near the
       descriptor input registers and the read multiplexer, in the channel
       beside each partition edge with pins, and spread over the corner

``spare_map.tsv`` lists every spare with its level, group, instance, cell,
location (lower left, um), orientation and state, from the final DEF of each
level. A spare whose output drives a load is ``used``, and the map names the
instance of the ECO's netlist that it stands for. A tie cell is used once its
net reaches a port or a cell other than a free spare. Every other spare is
``free``. ``make check-handoff`` holds the map, states included, to each
level's hand-off netlist. The instances are named ``spare_NNN_FUNCTION_K``,
and each group's tie nets ``spare_NNN_low`` and ``spare_NNN_high``. The
spare flops' clock pins are tied low, so they are on no clock tree and in no
scan chain.

A metal fix is made on the released routed database of the level that
holds the change. The fix's RTL is kept as a patch against the release's
sources, which make applies to a copy. It is synthesized again, and the ECO
stage wires the change where it enters the base's logic, builds the
remaining cones from the spare cells alone, maps each gate onto a free spare
in reach, pads hold and drives long nets from the delay cells and buffers,
and routes only the changed nets, with every cell, fill and tap left in
place (see Metal-only changes in the plan). A spare flop that is used gets
its clock pin joined to the nearest leaf net of the level's clock tree. A
fix inside the partition changes all four instances, which share one
layout. The result is signed off with a sign-off configuration written for
the fix, whose frozen check holds the base layers, ports, pins and outline
to the release.

The ID register's low byte is the layout revision (3 in releases 1.3 to
1.5). Each
of its bits has a tie-high and a tie-low cell beside the ID read path, so a
metal fix also sets the revision that software reads.

Every stuck-at fault on a spare's pins and on its group's tie nets is
untestable, since the inputs are constant and the outputs unobserved
(154 a group, 37,114 over the 241 groups of the block, 50 in each partition
and 41 at the top). ATPG must list them as untestable, not as undetected.

Release 1.5
-----------

Release 1.5 keeps release 1.4's partition, whose views are unchanged, and
is a new layout of the top. Its ports, signal pins and outline are those of
release 1.4, and the ID register's low byte still reads 3. The chip sees
four changes.

- ``desc_ready`` falls with ``rst_n`` instead of at the next rising edge of
  ``clk``, through a reset synchronizer of its own (``u_core_reset_port``)
  whose flops clear at once. A descriptor held valid across a reset is taken
  after the release. The fall is bounded by the reset's settling to the
  synchronizer and the port's output budget, not timed from end to end.
- The bumps share one 50 um array, and the top's M8 and M9 straps, and
  with them its M9 supply pins, stand as Supply gives them.
- The power and the drop are given during the secure eight-stream 320 MHz
  NDP (see Supply). Over the whole workload run, the span of the earlier
  releases' figures, a partition draws 59.72 mW at TT with its macros'
  fixed power and the top 255.79 mW with four partitions.
- The RTL elaborates and gives the specified tone values at every lane count
  from 3 to 6; the delivered block has six lanes.

Release 1.4
-----------

Release 1.4 is a new base at both levels, with release 1.3's function in
the RTL and most registers behind clock gates (see Clock gating in the
plan). Every view is new. The ports are those of release 1.3, and the ID
register's low byte still reads 3. The partition is 4.32 um narrower than
release 1.3's (170.316 against 174.636 um), so the top's box is 12.96 um
narrower, and P0, P1, the notch and the pins on its south and west edges
lie further west.

The gates change what the chip sees in three ways.

- Power. Over the whole workload run a partition drew 69.0 mW at TT in
  release 1.3; release 1.5 keeps release 1.4's partition and gives its
  figure. Between NDPs, with ``clk`` running and APB quiet, most banks stop
  (``make power-idle`` gives the idle figures).
- Clock insertion. A partition's registers come about 29 ps later after its
  clock pin at SS and 21 ps at FF than in release 1.3, whose figures were
  275 ps and 170 ps, and the top's registers later after ``clk`` (see Clocks
  and resets). The Liberty views carry the new latencies. Some 200 of a
  partition's 1,327 clock tree cells and 60 of the top's are RVT or SLVT,
  set after routing to balance the tree (plan, Clocks).
- Test. Every gate is an ICG cell whose test enable is ``scan_en``, so all
  chains shift with every gate open. In capture the gates follow their
  functional enables, and ATPG must model them as clock gates.

The spare groups now hold two delay cells and a BUFx4f each, and at the top
groups stand beside the descriptor input registers and the APB read
multiplexer's last stage (see Spare cells).

Open items
----------

The README names the commit of release 1.5, the sign-off runs of its
layouts and their verdicts. These items stay open.

Clock skew
  The worst pair of a partition register and a top register lies 33.4 ps
  apart at FF, against 30 ps (25.9 ps at SS), and in shift the top's port
  registers spread 10.9 ps at SS, against 10 ps. A partition's registers
  spread 18.9 ps and 19.0 ps, the top's 15.4 ps and 12.7 ps, and the means
  of the two levels lie 5.0 ps apart at SS and 7.9 ps at FF (``make
  clock-report-modes``, layout TOP29).

Top-level views
  The Liberty views leave out the scan multicycle and the held-input bounds,
  which the chip takes from the SDC of each mode (see Timing views and the
  SDC).
