Release 1.5: lane counts below six, desc_ready in reset, and the drop at the NDP's power
==========================================================================================

Release 1.5 mends two faults of the RTL and takes the IR analysis at the
specified power and bump pitch. The partition's RTL and flow did not change,
so its layout is release 1.4's (PART15, signed off again as PART16); the
top is a new layout (TOP27 and TOP28, then TOP29).

Lane counts below six
---------------------

The builder's stage 4 looped over lanes 3s to 3s + 2 for s = 0 and 1, and
its output register and the fan-out's arms split the broadcast word at bits
63, 127 and 128. Below six lanes stage 4 wrote and read lanes that do not
exist, and the slices ran past the word ([65:128] at three lanes), so
synthesis's front end refused the top at three, four and five lanes::

    Warning: [SV-003/11.5.1] tyr_builder.sv:686: the part-select [65:128] runs against the range [73:0]
    ERROR: [SV-250] tyr_builder.sv:682: the select of 64 from 64 runs past [73:0]

Stage 3, stage 4 and the sine and cosine now take one gate for every three
or two lanes, stage 4 writes only the lanes that exist, and the broadcast
splits into 64-bit slices counted from LANES, the last one shorter with the
control field (commits 4f393fb and af18f9c). At six lanes the top's
synthesis gives the same netlist as before, 34,879 cells and 6,774
registers. The bench's limit on the symbol interval follows the lane count
that it reads from the ID register, 8 x ceil(4096 / lanes) + 52 cycles, which
is 5,516 at six lanes.

``make lanes-elaborate`` runs synthesis's front end on copies of rtl/ at
LANES = 3 to 6 and fails on any warning, and ``make lanes-sim LANES_SIM=3``
runs the bench's ndps, workload and stalls tests at three lanes, every IFFT
word compared with the reference model, secure NDPs included. Both run in CI
and in ``make signoff``.

.. list-table:: Lane-count checks
   :header-rows: 1

   * - RTL
     - lanes-elaborate 3, 4, 5, 6
     - lanes-sim 3, four-state
     - lanes-sim 3, compiled
   * - release 1.4
     - FAIL, FAIL, FAIL, pass
     - does not compile (part-select past the range)
     - FAIL (descriptor not taken, symbols not delivered)
   * - slices mended, stage 4 as before
     - pass at every count
     - pass
     - FAIL, 3 of 3 tests (lanes 0 and 1 lose the P-matrix sign; secure points wrong)
   * - release 1.5
     - pass at every count
     - pass, 3 of 3
     - pass, 3 of 3 (91,648 words of the workload)

The four-state run drops writes past a vector's end, as the language
standard says, so only the compiled form shows the stage-4 fault, and only
at three lanes. The elaboration check does not see stage 4, whose loop index
is not a constant; the simulation guards it. Lane counts 4 and 5 also pass
lanes-sim.

desc_ready during rst_n
-----------------------

``desc_ready`` was a register with a synchronous reset, so after ``rst_n``
fell it stayed high until the next rising edge of ``clk``. A descriptor
offered in that cycle was taken at that edge while the core was in reset,
and lost: after the release no NDP ran and ERROR stayed 0. The port is now
the ready register ANDed with a reset synchronizer of its own
(``u_core_reset_port``), whose flops clear at once when ``rst_n`` falls
(commits 986714c and eee18b8). A first version ANDed the core reset itself,
whose net feeds the flow's buffer tree to some thousands of synchronous
resets, and its path to the port was the top's worst in synthesis (-43 ps).
The ready register is held low by the core reset until that reset is
released, so the two synchronizers may release in either order.

The bench's resets test offers a descriptor (bw 1, nss 2, nltf 5) just after
a clock edge, lets ``rst_n`` fall at eight times from 150 to 560 ps after
that edge, holds it low for 64 cycles, fails any transfer at an edge with
``rst_n`` low, and expects the descriptor to be taken after the release and
its 40 symbols to match the reference. On release 1.4's RTL the descriptor
was taken at the first edge at every one of the eight times and none of its
symbols arrived; on release 1.5's every case passes.

The other ports were checked for the same cause. APB's ``pready`` can be
high at the first ``pclk`` edge after ``presetn`` falls, but only for an
access already answered, so nothing is lost. ``ifftN_valid`` can be high at
the third edge after ``rst_n`` falls, when the partition's reset reaches the
grid reader, as the interface specification states; the word then offered is
complete and correct, so the IFFT loses nothing. The TAP has no
handshake register. None was changed.

Power on the secure NDP
-----------------------

The workload test loads the tables, coefficients, CSD steps and key over
APB, runs the secure eight-stream 320 MHz NDP, then a one-symbol NDP and
small 20 MHz NDPs, and both levels' power had been the average of the whole
run (93,763 ns). The test now prints the cycle and time of the edge that
takes the secure descriptor and of its last IFFT word (cycles 78,135 and
122,945, 55,476.2 to 87,291.7 ns), and both configurations set the power
window to those figures.

.. list-table:: Power at TT, mW (the partition's layout is PART15's throughout)
   :header-rows: 1

   * - figure
     - partition, whole run
     - partition, NDP
     - top, whole run (TOP28)
     - top, NDP (TOP28)
   * - power_mw
     - 59.72
     - 78.87
     - 256.09
     - 347.35
   * - macro_power_mw
     - 45.17
     - 46.81
     - 244.68
     - 322.68
   * - cells
     - 14.55
     - 32.06
     - 11.41
     - 24.67

The whole-run figures come from ``make power-whole-run``, which runs the
sign-off command's power check on copies of both configurations without the
window; on release 1.4's layouts the same run gave 59.72 mW and 255.6 mW.
Over the whole run the cells draw 4 x 14.55 + 11.41 = 69.59 mW, 41.4% below
release 1.3's 118.76 mW on the same span, and during the NDP 4 x 32.06 +
24.67 = 152.91 mW. The top counts each partition at 78.87 mW, the
partition's own NDP figure (``make partition-power``).

Bumps and grid
--------------

The bump file had placed each rail on its own 50 um array, the two
interleaved, so the L carried a bump every 1,250 um2. The bumps now share
one 50 um array from (25, 25) um, VDD and VSS alternating along rows and
columns: 38 of each. On release 1.4's layout, with its M8 and M9 straps a
pair every 6.25 um, a VDD pad covered two straps of its net and a VSS pad
three, and at the NDP's power (each partition at 78.87 mW) the top dropped
beyond its share (run IR1)::

    FAIL  ir           1 of 2 items passed, 864 s
            fail drop/VDD: 2.1043 % (at most 2), 14.7 mV at u_part1 (450.63, 107.676)

VSS dropped 1.78% (12.4 mV). The M8 and M9 straps now stand a pair every
5 um, and the M9 straps a quarter pitch either side of each bump column, so
that every pad covers three straps of its net and the mesh carries a quarter
more metal.

.. list-table:: Static drop at the NDP's power
   :header-rows: 1

   * - run
     - level
     - straps M8, M9
     - bumps
     - VDD
     - VSS
     - limit
   * - PART16
     - tyr_part
     -
     - over its M6 pins
     - 0.278%
     - 0.240%
     - 0.4%
   * - IR1, release 1.4's layout, ``--only power,ir``
     - tyr_snd
     - a pair every 6.25 um
     - 38 and 38, one 50 um array
     - 2.104%
     - 1.78%
     - 2.0%
   * - TOP27
     - tyr_snd
     - a pair every 5 um
     - 38 and 38, one 50 um array
     - 1.561%
     - 1.580%
     - 2.0%
   * - TOP28
     - tyr_snd
     - a pair every 5 um
     - 38 and 38, one 50 um array
     - 1.56%
     - 1.58%
     - 2.0%

Across the levels the drop is 0.278 + 1.58 = 1.86% against 2.4%
(``make check-ir``). The drop peaks at the partitions' supply pins, at
u_part1 (450.6, 107.7) on both nets.

Layout of the top
-----------------

The first layout on release 1.5's RTL and grid missed setup by 112.6 ps at
SS after the ECO stage, from ``u_fanout.arm_b_rst_n`` to P2's ``rst_n``
pin. Global placement had put the register beside P3's pin, 207 um north of
the corner, with its output inverter; the rule that keeps the north arm's
fan-out stage in the corner moved the register back and left the inverter,
so the reset ran to P3 and back through 11 buffers (383 ps). An inverter or
buffer on a kept register's output now moves with it (commit cac1cfa); the
four moved registers took their four inverters, and setup was met.

TOP27 passed sign-off (29 checks), but the project's clock report on its
layout, with sign-off's extraction, read the partitions' registers 10.2 ps
after the top's at FF, against 10 ps. The trunk's alignment reads the
flow's extraction, on which the top's tree comes about 7 ps later, so its
aim of 8 ps early at SS came out at 0.9 ps. TOP28 aims 13 ps early; its
placement is TOP27's, and only the trunk's delay cells and what follows
them differ.

.. list-table:: Clock figures on sign-off's extraction, SS / FF (ps)
   :header-rows: 1

   * - figure
     - TOP25 (release 1.4)
     - TOP27
     - TOP28
     - limit
   * - top's registers, skew
     - 19.0 / 16.5
     - 15.9 / 14.9
     - 15.0 / 15.0
     - 40 / 25
   * - top's port registers, func; shift
     - 3.2 / 7.5; 12.3 / 11.4
     - 4.5 / 8.2; 5.5 / 8.2
     - 4.5 / 8.1; 5.9 / 8.1
     - 10
   * - partitions less top, mean
     - -1.5 / +9.0
     - -0.9 / +10.2
     - -4.0 / +8.0
     - within 10
   * - worst pair
     - 30.3 / 35.9
     - 22.5 / 37.8
     - 27.3 / 35.4
     - 30
   * - partitions' clock pins, spread
     - 18.1 / 21.3
     - 10.1 / 18.2
     - 11.6 / 15.3
     -
   * - SRAM lead, mean
     - 41.6 / 21.0
     - 43.4 / 20.8
     - 44.6 / 20.9
     - 30 to 50 / 15 to 35

The shift mode's port registers, the 15 chain heads among them, now spread
within 10 ps, on a layout whose tree differs from TOP25's; no change aimed
at them. The worst pair stays open at FF.

TOP28 passed sign-off with the record (29 checks): setup met on every flop
in every mode (0.0 at the lockup latch scan_lockup_63_3, whose next stage
keeps over 500 ps), hold +7.0 ps, power 347.35 mW, drop 1.58%, mutants 28 of
30 and 18 of 20 in control, the same four survivors as on TOP25. Its own
checks on the same layout: hold buffers 3.76%, SLVT 13.5%, spares 45 groups
within 34.4 um (descriptor registers 17.9 um, read multiplexer 9.9 um),
channels 11.88 to 11.99 um, 64 chains, the port registers within 35.5 ps of
their mean, the top's scan shift simulation and equivalence proof passing.

Not run in this release: further DRC draws (72 of 360 windows in the
partition and 681 of 3,402 at the top were drawn), a layout at lane counts
other than six, and a test for the mutants that survive.

The LEF's spacing on M8 and M9
------------------------------

CLEAN22, the clean ``make signoff`` of e5e9a63, rebuilt PART16 and TOP28 and
passed, but CI from a fresh clone of the next commit failed its route check
on the top::

    router_violations 920
    check_route: 920 router DRC markers

Every marker was Metal Spacing between VDD and VSS on M8 or M9, along the
whole length of the straps. The technology LEF asks 1.0 um between wires of
1 um or wider over a parallel run of 1.8 um, and 1.8 um straps a pair every
5 um stood 0.7 um apart. Neither sign-off's routing check nor its DRC deck
on the drawn windows flagged them, and ``make signoff`` did not read the
router's report. The straps are now 1.48 um wide, 1.02 um apart (commit
ce1dd7c), every pad still covers three straps of its net, and ``make
signoff`` runs the route check of both levels (commit 5933669). The
narrower straps moved the top's placement, so TOP29 is a new layout.

.. list-table:: TOP28 and TOP29 (clock figures on sign-off's extraction, SS / FF)
   :header-rows: 1

   * - figure
     - TOP28, 1.8 um straps
     - TOP29, 1.48 um straps
     - limit
   * - router markers
     - 920
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 1.56%, 1.58%
     - 1.86%, 1.92%
     - 2.0%
   * - across the levels
     - 1.86%
     - 2.20%
     - 2.4%
   * - top's registers, skew
     - 15.0 / 15.0 ps
     - 15.4 / 12.7 ps
     - 40 / 25
   * - top's port registers, func; shift
     - 4.5 / 8.1; 5.9 / 8.1 ps
     - 8.6 / 8.2; 10.9 / 9.6 ps
     - 10
   * - partitions less top, mean; worst pair
     - -4.0 / +8.0; 27.3 / 35.4 ps
     - -5.0 / +7.9; 25.9 / 33.4 ps
     - within 10; 30
   * - SRAM lead, mean
     - 44.6 / 20.9 ps
     - 42.1 / 19.4 ps
     - 30 to 50 / 15 to 35
   * - flat timing, flop setup and hold
     - +25.1, +7.0 ps
     - +16.2, +7.0 ps
     - 0
   * - spares: groups, area, farthest
     - 45, 1.82%, 34.4 um
     - 41, 1.69%, 34.3 um
     - 2%, 40 um

TOP29 passed sign-off with the record (29 checks): power 346.63 mW on the
NDP (own cells 23.95 mW), hold +6.9 ps, mutants 28 of 30 and 18 of 20 with
the same four survivors. Over the whole run the top draws 255.79 mW (own
cells 11.11 mW), so the cells draw 4 x 14.55 + 11.11 = 69.29 mW (WHOLE3,
the partition's figure from WHOLE1 on the same partition layout). The shift
mode's port registers spread 10.9 ps at SS, against 10 ps, and stay open. A
clean make signoff of TOP29's commit was not run in this release.
