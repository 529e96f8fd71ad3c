Power by unit and idle power of release 1.3
===========================================

The figures below come from CLEAN19, the clean ``make signoff`` of commit
ab47fd9 from a fresh clone, whose power check ran at TT on the locked
testbench's workload with activity from the final netlists. The partition's
run is the level's own, and the top's is its ECO configuration. The cells'
power of a level is ``power_mw`` less ``macro_power_mw``. The macro figure
is the plan's fixed power for each SRAM (plan, section Power) plus the
SRAMs' Liberty power, and at the top it also counts each partition at the
68.21 mW that the top's configuration states.

.. list-table:: Level figures, CLEAN19 (mW)
   :header-rows: 1

   * - figure
     - tyr_part
     - tyr_snd (ECO configuration)
   * - power_mw
     - 69.045
     - 301.909
   * - internal, switching, leakage
     - 16.883, 8.342, 2.320
     - 16.436, 7.627, 0.506
   * - clock, sequential, combinational
     - 5.115, 12.288, 6.468
     - 5.583, 12.187, 5.502
   * - macro_power_mw
     - 45.173
     - 278.638
   * - cells
     - 23.871
     - 23.271

The cells of the whole block draw 4 x 23.871 + 23.271 = 118.76 mW.

Cells by unit
-------------

``make power-breakdown`` runs ``scripts/power_breakdown.py`` on each level's
sign-off run. It reads the run's per-instance power table, its per-pin
activity, its report and the netlist that the run exported, and it fails on
any line that it cannot parse, on an instance that the netlist and the table
do not share, and when the groups miss the level's cells' power by more than
0.1%. Both levels passed at 23.871 and 23.271 mW.

A cell goes to a unit by its hierarchical name. The clock tree is found by
tracing back from every clock pin through buffers, inverters and clock
gates, so it is taken by cell and by net. All 373 cells that the trace finds
in the partition and 438 at the top carry the tree builder's or the trunk's
names, and no cell with such a name lies off the clock nets. The RTL's own
clock gates stay with their unit. Repair and hold buffers and the unnamed
cells of synthesis go with the unit of the pins that they drive, by the
majority of those pins. Cells that drive only output ports are counted as
port buffers. A cell that drives SRAM pins belongs to the BIST collars,
because every SRAM's inputs come through its collar's multiplexer. At the
top, the cells that drive the partitions' ``bc_data`` pins form the
broadcast wires. The connectivity decides 6.47 mW of the partition's 23.87
mW and 5.50 mW of the top's 23.27 mW. A register's switching power includes
the wire that its output drives.

.. list-table:: tyr_part, cells by unit, CLEAN19
   :header-rows: 1

   * - unit
     - cells
     - total mW
     - share
     - registers
     - registers' mW
     - mean toggles a cycle
   * - lanes (``g_lane[*]``)
     - 21,860
     - 10.015
     - 42.0%
     - 2,352
     - 5.327
     - 0.144
   * - clock tree
     - 373
     - 5.102
     - 21.4%
     -
     -
     -
   * - grid writer
     - 6,473
     - 3.376
     - 14.1%
     - 1,216
     - 2.097
     - 0.010
   * - grid readers
     - 6,590
     - 2.707
     - 11.3%
     - 1,356
     - 2.440
     - 0.015
   * - coefficient store
     - 3,193
     - 1.452
     - 6.1%
     - 855
     - 1.445
     - 0.001
   * - input and stage registers
     - 452
     - 0.342
     - 1.4%
     - 142
     - 0.305
     - 0.159
   * - grid macro wrappers (port registers, SRAM clock gates)
     - 582
     - 0.315
     - 1.3%
     - 160
     - 0.289
     - 0.019
   * - lane control
     - 349
     - 0.235
     - 1.0%
     - 123
     - 0.228
     - 0.018
   * - BIST collars
     - 7,635
     - 0.201
     - 0.8%
     - 34
     - 0.060
     - 0.000
   * - BIST engine
     - 148
     - 0.063
     - 0.3%
     - 34
     - 0.063
     - 0.000
   * - port buffers, grid state, scan, spares
     - 1,542
     - 0.064
     - 0.3%
     - 122
     - 0.035
     -
   * - macros (Liberty; report.json 45.173)
     - 17
     - 3.673
     -
     -
     -
     -

.. list-table:: tyr_snd, cells by unit, CLEAN19
   :header-rows: 1

   * - unit
     - cells
     - total mW
     - share
     - registers
     - registers' mW
     - mean toggles a cycle
   * - AES engines (``u_keystream.u_even``, ``u_odd``)
     - 15,903
     - 5.359
     - 23.0%
     - 1,046
     - 2.536
     - 0.147
   * - clock tree of ``clk``
     - 353
     - 5.026
     - 21.6%
     -
     -
     -
   * - key expansion
     - 8,083
     - 3.343
     - 14.4%
     - 1,959
     - 3.333
     - 0.000
   * - builder
     - 6,882
     - 3.101
     - 13.3%
     - 1,186
     - 2.368
     - 0.080
   * - fan-out registers (``u_fanout``)
     - 1,782
     - 1.409
     - 6.1%
     - 446
     - 1.112
     - 0.102
   * - broadcast wires to the partitions
     - 1,450
     - 1.154
     - 5.0%
     -
     -
     -
   * - keystream
     - 2,447
     - 1.135
     - 4.9%
     - 532
     - 0.968
     - 0.041
   * - core registers
     - 1,872
     - 0.905
     - 3.9%
     - 523
     - 0.896
     - 0.001
   * - clock trunk (``clk_trunk*``, ``clk_tap*``, ``clk_delay*``, ``clk_head*``)
     - 40
     - 0.479
     - 2.1%
     -
     -
     -
   * - sequencer
     - 887
     - 0.454
     - 2.0%
     - 247
     - 0.443
     - 0.028
   * - BIST controller and engine
     - 857
     - 0.375
     - 1.6%
     - 210
     - 0.374
     - 0.000
   * - port buffers
     - 1,857
     - 0.255
     - 1.1%
     -
     -
     -
   * - APB
     - 1,727
     - 0.113
     - 0.5%
     - 436
     - 0.107
     - 0.001
   * - clock trees of ``pclk`` and ``tck``
     - 45
     - 0.075
     - 0.3%
     -
     -
     -
   * - BIST collars, scan, TAP, other wires to the partitions, spares,
       reset synchronizers
     - 3,075
     - 0.088
     - 0.4%
     - 308
     - 0.051
     -
   * - macros (Liberty; report.json 278.638)
     - 7
     - 1.298
     -
     -
     -
     -

Registers are the block's largest consumer. They draw 12.29 mW in the
partition and 12.19 mW at the top, and the clock trees a further 5.10 and
5.58 mW. The registers switch their outputs in 6.3% and 4.7% of the cycles
on average. In the partition, 3,477 of 6,394 registers toggle in fewer than
1% of the cycles, 2,925 of them with an enable in the RTL. At the top, 4,474
of 6,893 do, 3,964 with an enable. The key expansion's 1,920 round-key bits,
the coefficient store and the core registers hold through the whole
workload.

Idle power
----------

``make power-idle`` simulates the top's final netlist with four copies of
the partition's, as sign-off's gate-level runs do, on the simulator with the
kit's cell models and no specify blocks. It takes the activity of a window
of that run, reads it in a power session of the router with the TT Liberty
of all three Vt, the SRAMs' Liberty, the partition's typical view at the
top, each level's final database and sign-off's TT parasitics, and writes
``build/power/idle.rpt``. It fails when an input is missing, when the run
fails or the window is not quiet, when a cell pin takes no activity from the
dump, and when the idle cells' power exceeds 30% of the workload's.

IDLE1 is that target on CLEAN19's build. The run is the workload test with
seed 1, the one that sign-off's power check uses. The window is cycles
131,850 to 132,010 (160 cycles, 93,613.322 to 93,726.922 ns). It lies 165
cycles after the last IFFT word, 35 cycles after the APB accesses that check
and clear ERROR, and inside the 200 cycles that the bench waits before its
last register read, as ``make power-idle-survey`` lists them (last IFFT
valid in cycle 131,685, APB from cycle 131,688 to 131,815 and from 132,019).
A module bound into the bench checks at every clock edge of the window that
``psel``, ``penable``, ``desc_valid`` and every IFFT valid are low and that
``desc_ready`` and every reset are high. ``pclk`` (22 rising edges) and
``tck`` (5) run through it. The dump holds the nets and ports of the top and
of ``u_part0``, and the session gives each net's signal to every pin on it.
All 191,160 signal pins of the partition's cells and 190,393 of the top's
took their activity from the dump. The 1,394 top nets and 228 partition nets
that are unknown at the window's start (among them the TAP's data register,
which the workload never loads) stay constant through it.

.. list-table:: Cells' power, IDLE1 against CLEAN19's workload (mW)
   :header-rows: 1

   * - level
     - idle
     - workload
     - idle share
   * - tyr_part (``u_part0``'s scope)
     - 16.498
     - 23.871
     - 69.1%
   * - tyr_snd's own logic
     - 18.040
     - 23.271
     - 77.5%
   * - 4 x tyr_part + tyr_snd
     - 84.03
     - 118.76
     - 70.8%

Release 1.3 has no idle mode, and its idle power is over the 30% limit. It
is the clocks' power. In the partition the clock tree takes 5.09 mW and the
registers' clock pins most of the 12.85 mW of internal power, and the data
switches almost nowhere. At the top the clock tree of ``clk`` takes 5.02 mW,
the key expansion 3.50 mW, the AES engines 3.00 mW, the builder 2.09 mW, and
the keystream, fan-out registers and core registers about 0.95 mW each.
Apart from the clocks, only the AES engines switch while idle (0.60 mW):
their round counters step every cycle whether a block is in flight or not,
and so does the key table's multiplexer that the counter selects. The
sequencer's symbol counter also runs until it saturates 65,535 cycles after
the last symbol.

Levers
------

.. list-table:: Estimated gains (mW, CLEAN19's workload unless marked idle)
   :header-rows: 1

   * - lever
     - tyr_part
     - tyr_snd
     - 4 x tyr_part + tyr_snd
   * - clock gates on held register banks with an enable, with their leaf
       buffers
     - 6.89
     - 8.36
     - 35.9
   * - clock gates on the lanes' pipeline, enabled by the broadcast's valid
     - 3.41
     -
     - 13.7
   * - gating above the leaves, for the same registers
     - 0.50
     - 0.79
     - 2.8
   * - idle: each partition's clock stopped at its trunk tap
     - 16.34
     - 0.48
     - 65.8 (idle)
   * - data held on the broadcast and IFFT buses while not valid
     - 0
     - 0
     - 0
   * - SRAM clocks enabled only on access
     - 0
     - 0
     - 0
   * - operand isolation in the lanes
     - 0
     -
     - 0
   * - every LVT and SLVT logic cell as RVT (leakage, at most)
     - 0.11
     - 0.10
     - 0.52

Held register banks. A register that toggles in under 1% of the cycles and
has an enable draws 1.72 uW (partition) or 1.49 uW (top), nearly all of it
at its clock pin. Gating such banks saves that and the leaf buffers' share,
0.63 uW a clock pin in the partition. The largest banks are the key
expansion (3.27 mW), the grid readers' and writer's data registers (1.82 mW
each), the coefficient store (1.29 mW) and the core registers (0.87 mW).
Synthesis infers such gates from the enables when it is given a gate cell.
Each gate draws about 0.8 uW while closed, as the SRAMs' ICGx4 gates do, so
on a bank of eight or more registers it takes back under 6% of the gain. The
figures are upper bounds at an enable duty of zero.

Lanes. The lanes' 2,352 pipeline registers have no enable and load every
cycle. The broadcast's valid bit is high in 50,725 of 132,053 cycles
(38.4%), and the lanes' broadcast inputs do not change in the other cycles.
Gating the pipeline with the valid flag that travels beside it saves 61.6%
of those registers' clock power and leaf share.

Higher in the tree. In the workload, gating above the leaves adds the upper
tree's share of the held registers' clock pins. When idle, stopping each
partition's clock at its trunk tap, unless an NDP is in flight, a
configuration access is open or BIST runs, leaves the partition its 0.16 mW
of leakage. The block would then idle at about 18.2 mW, 15.3% of the
workload's cells' power, within the 30% limit before the top's own units are
gated. Holding the AES round counters while no block is in flight takes 0.60
mW more off the top's idle power.

Held buses. The broadcast is already held when not valid: of the 2,973,060
toggles of ``u_part0``'s 132 data bits over the whole run, 29 lead into
cycles whose valid bit is low (81,328 cycles). ``ifft0_data`` has 1,039 of
650,504 toggles in its 36,944 non-valid cycles. The grid writer's data
registers toggle in 1.0% of the cycles. Holding these buses gains nothing.

SRAM enables. Each SRAM's clock gate is enabled in 2.17% of the cycles on
the grid macros, 1.36% on the coefficient SRAM, 1.53% on the LTF and mask
tables and 20.5% on the keystream buffer, and the gated clock pulses exactly
as often. The bench checks that every enabled cycle of a grid macro is an
access. The 2.5 mW and 1.5 mW for each macro are fixed figures that no
enable changes in this model.

Operand isolation. With the broadcast held, the lanes' multipliers see no
new operand in the cycles without a valid word, so their 4.69 mW of
combinational power in a partition is spent on valid data. The simulation
has no delays, so glitches are not counted here or in sign-off's activity.

Threshold and size. Cells' leakage is small at TT: 0.129 mW in the partition
and 0.120 mW at the top. LVT and SLVT make up 55% of the partition's logic
cells and 29% of the top's, and their leakage is at most what a change to
RVT could save. Registers stay LVT under the synthesis rules.

Partition power in the top's configuration
------------------------------------------

``[power] macro_mw.tyr_part`` in the top's sign-off configuration states
68.21 mW, the figure of PART4. ``make partition-power`` writes the
partition's ``power_mw`` from its sign-off report into that line, and ``make
check-partition-power`` fails when the two differ by more than 1% or the
report is missing. On CLEAN19 the partition measured 69.04 mW, so the check
fails (CLEAN19's build folder written as build/)::

    check-partition-power build/power/demo/tyr_snd.toml: FAIL, macro_mw.tyr_part = 68.21 mW against 69.04 mW in build/signoff/tyr_part/report.json (-1.21%, limit 1%)
    check-partition-power build/power/demo/tyr_snd.toml: PASS, macro_mw.tyr_part = 69.04 mW against 69.04 mW in build/signoff/tyr_part/report.json (-0.01%, limit 1%)

The second line follows ``make partition-power`` on a copy of the
configuration. The top's CLEAN19 figure of 301.9 mW therefore counts each
partition 0.83 mW low.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check and input
     - result
   * - ``make power-breakdown-negative``: the partition's power table cut at
       half its lines, cut in the middle of a line, every figure 0.2% high,
       and the activity with a foreign line
     - each fails: an instance of the netlist missing from the table, no
       final newline, groups 0.200% over the level's total, line 2 not
       understood
   * - ``make power-idle`` with ``IDLE_FROM=131700`` (IDLE2), a window over
       the APB accesses after the last IFFT word
     - FAIL: the window module reports APB access in cycle 131,700
   * - ``make power-idle`` with the top's run folder missing
     - FAIL: its report.json is missing
   * - ``make power-idle`` on CLEAN19's build (IDLE1)
     - FAIL: 70.8% against 30%
   * - ``make check-partition-power`` on CLEAN19, and with no partition run
     - FAIL: 1.21% against 1%; the report is missing

Not run
-------

Size recovery was not estimated, since it needs each cell's slack, and no
timing session was run for it. The idle window covers 160 cycles, so the
slow clocks' trees are counted by whole edges (22 of ``pclk``'s 22.7 and 5
of ``tck``'s 5.7). The other three partitions were not dumped; their scope
is taken to be ``u_part0``'s, as all four are idle. The SRAMs' idle power
was not reported, because it is a fixed figure in this model. The levers
built in release 1.4 follow.

Levers built in release 1.4
---------------------------

Each row gives the cells' power (``power_mw`` less ``macro_power_mw``,
sign-off power check at TT on the workload) of the run that first carried the
lever. A row that changes one level counts the other at the figure of the
row before it.

.. list-table::
   :header-rows: 1

   * - lever
     - run
     - partition (mW)
     - top (mW)
     - 4 x partition + top (mW)
   * - release 1.3
     - CLEAN19
     - 23.87
     - 23.27
     - 118.76
   * - release 1.3's RTL built from ``rtl/``, leaves of 20 um
     - BASE14
     - 24.40
     - 22.77
     - 120.37
   * - clock gates on the partition's banks (ICGx1), lanes stopped without
       valid data
     - GATE1
     - 15.16
     - 22.77
     - 83.41
   * - gates as ICGx5, copied for each 20 um cluster of registers
     - PART10
     - 18.63
     - 22.77
     - 97.29
   * - gates as ICGx5, copied for each 60 um cluster
     - GATE3
     - 14.67
     - 22.77
     - 81.45
   * - gates as ICGx5, no copies (release 1.4's partition)
     - PART11
     - 14.81
     - 22.77
     - 82.01
   * - clock gates on the top's banks, the broadcast held while invalid, the
       round-key select held between blocks (release 1.4's top)
     - TOP19
     - 14.81
     - 12.08
     - 71.32
   * - release 1.4's layouts: the partition's spares within 22 um, port
       nets kept to their buffers, the trunk aimed again
     - PART13, TOP22
     - 14.36
     - 12.32
     - 69.74
   * - the tree's Vt balanced after routing and long clock nets below the
       gates on the tree's rule, at both levels; scan_en connected at the
       top's BIST engine and collars (release 1.4 as signed off)
     - PART15, TOP25
     - 14.55
     - 10.91
     - 69.09

The copies cut the partition's register skew but put most of the tree
above the gates, which never stops, so the flow builds no copies. The clock
power of PART10 was 7.95 mW against 3.79 mW for GATE1. Threshold and size
recovery after routing was not run: the cells' leakage at TT is 0.17 mW a
partition and 0.12 mW at the top, so it could gain at most about 0.5 mW in
all. The SRAMs' gates already opened only on an access in release 1.3.

The idle power of release 1.4 (IDLE3, ``make power-idle`` on PART11 and
TOP19 with the runs of their power checks, the same workload, seed 1 and
window as IDLE1) is 2.81 mW for a partition and 3.93 mW for the top's own
logic, 15.15 mW in all, or 21.2% of the workload's 71.32 mW, against 84.03 mW
and 70.8% in release 1.3. On the layouts signed off (CLEAN21, each of the
four partitions measured in the same window) it is 3.54 mW a partition and
3.26 mW for the top's own logic, 17.41 mW in all, 25.2% of the workload's
69.09 mW.

.. code-block:: text

                                                   idle mW  workload mW  idle %
    partition (one instance, tyr_tb/dut/u_part0)     2.806       14.810    18.9
    top's own logic                                  3.929       12.083    32.5
    4 x partition + top                             15.153       71.322    21.2
