Release 1.3: the LTF rule in metal on release 1.2's top
=======================================================

The change discards a descriptor with fewer LTF symbols than streams and
adds ERROR[2] (interface specification, Faulty descriptors). It was made by
the ECO stage (``make eco``, plan section Metal-only changes) on the top
built from release 1.2's sources, whose final DEFs ``make check-base``
found equal to release 1.2's. Timing below is the flow's own analysis of
the routed ECO at SS (setup) and FF (hold), with its own extraction;
CLEAN16 gives the sign-off command's for the first layout and CLEAN18 for
the layout that the stage's timing repair made.

From one gate to the spare mix
------------------------------

The first run of the stage on this change compared 15,648 end points, of
which 566 had changed, and mapped them onto 1,626 spare gates: the change
reaches every register write that the core refuses while an NDP starts
(256 key bits, 96 nonce bits, 80 CSD bits, BIST fail bits and counters),
and each end point's cone was copied on its own. The stage now finds where
the change enters: giving one base net the new netlist's function mends 563
or all 566 end points, proved by SAT, and the read path of ERROR[2] and the
two new registers make the rest.

.. list-table::
   :header-rows: 1

   * - stage of the work
     - spares
     - what stopped it
   * - cones copied end point by end point
     - 1,626
     - no OAI22 within 40 um
   * - one base net taking the new function
     - 131
     - no OAI22 within 40 um
   * - the old function kept where the new one is it and one net more
     - 52 to 63
     - AOI21, OAI21 and then NOR2 ran out near the change
   * - ERROR[2]'s read term from two base nets and the new register, found
       from SAT models of where it is needed
     - 21 to 24
     - mapped; setup -266.4 ps

Timing
------

With the LTF comparison on the held descriptor (the RTL as first written),
the comparison's four spare gates sat on the path from ``desc_held`` to the
start, which feeds the refusal of every core-side register write:

::

  u_sequencer.desc_held[3]$_DFF_P_/QN  602.67
  _44593_/Y (INVx1)                    691.64
  spare_002_nand2_1/Y                  719.78
  spare_002_oai21_0/Y                  768.22
  spare_032_oai21_0/Y                  904.40
  spare_014_nand2_2/Y                 1042.86
  ... refusal logic of the base ...
  u_core_regs.csd_step[18]$_DFFE_PP_/D 1385.46   slack -221.64

The comparison was then moved into a register of its own beside the held
descriptor, fed from the descriptor input in the cycle in which the
descriptor is held (commit f4b35c7), which leaves one spare gate on that
path and gives the same function at every port.

.. list-table::
   :header-rows: 1

   * - variant
     - spares
     - setup WNS, TNS (ps)
     - hold WNS SS, FF (ps)
   * - comparison on the held descriptor
     - 23
     - -266.4, -107,297
     - +26.6, +7.4
   * - comparison registered from the descriptor input, nearest tap
     - 24
     - -38.2, -38.2
     - -67.7, -43.5
   * - the same, taps after the descriptor's hold buffers, AO22 on the
       read path (taken back)
     - 24
     - -185.1, -1,011
     - +24.6, +7.4

Two end points stayed open in the kept variant. ERROR[2]'s read term enters
``u_core_regs.apb_rdata[2]`` after the base's read multiplexer, whose path
arrives 1,128 ps into the cycle; the spare INV and OAI21 add 54 ps and the
end point misses by 38.2 ps. The new register's D cone reads
``desc_data[5]`` at the port, ahead of the hold buffers that the base put
on the held descriptor's inputs, so hold misses by 67.7 ps (SS) and
43.5 ps (FF); taken after those buffers, the cone's wire loads them and the
held descriptor's own inputs miss setup by up to 185 ps. A fix needs
delay from spares on the register's D path (about 70 ps), and the read
path had to lose the register's long output wire.

Timing repair in the stage
--------------------------

The stage now times what it maps (plan section Metal-only changes). Each
descriptor bit that the comparison reads reaches it through a spare inverter
or buffer of its own beside the port (``g3`` to ``g8``), so every port drives
buffers alone. The comparison's register and cone stand in group spare_019,
40 um from the ports, and the groups of the port spares keep their other
cells for hold pads. After routing, the stage buffered the register's output
(115.5 um, ``spare_019_buf_0``) and ERROR[2]'s flag (46.9 um), and padded
the descriptor bits' paths with six spares in five rounds; a seventh pad was
taken back when it cost setup its margin. Then no pin on the short path kept
25 ps of setup slack with a free spare in reach, and the stage listed the
misses as open, since signoff/pending holds the configuration's slack.

.. list-table::
   :header-rows: 1

   * - end point, flow's own analysis
     - release 1.3 as first laid out
     - after the stage's repair
   * - hold at the comparison register's D, SS
     - -67.7 ps
     - -5.3 ps
   * - hold there, FF
     - -43.5 ps
     - -9.3 ps
   * - setup at ``u_core_regs.apb_rdata[2]``, SS
     - -38.2 ps
     - +0.9 ps
   * - setup from the tapped ports into the base, SS
     - not timed
     - +23.3 ps at least (+33.8 ps before the change)

The register's output buffer took the long wire off the start's path, which
had made the read path of ERROR[2] miss. The read term still enters after
the read multiplexer's last stage, and that path now keeps 0.9 ps, under the
5 ps margin. The hold miss comes from the comparison itself. From one
descriptor bit its short path reaches the register through one gate of the
cone and its long path through three, and with the pads on the long path's
branch the two differed by up to 120 ps at SS in the layouts tried, while the
port's budget leaves about 135 ps between the hold and the setup bound once
the clock's 5% derate is applied to both the reference register and the new
one. A pad serves the short path only where it stands close, since the
detour to a group 40 um away costs more setup at SS than it gains hold at
FF, and the spares within 40 um of the ports ran out after six pad spares.
Three pads' output nets run 42.1 to 43.3 um from xp33 and xp5 drivers, over
the plan's 40 um bound; the stage lists them as open too.

A metal fix that closes here needs base layers with delay cells (the HB
cells that the flow's hold repair uses) in the spare mix and more spare
groups near the descriptor ports, or a comparison balanced in delay, which
the xp33 cells of the present mix do not give within 40 um of the ports.

Timing repair in the stage
--------------------------

The stage now times what it maps (plan section Metal-only changes). Each
descriptor bit that the comparison reads reaches it through a spare inverter
or buffer of its own beside the port (``g3`` to ``g8``), so every port drives
buffers alone. The comparison's register and cone stand in group spare_019,
40 um from the ports, and the groups of the port spares keep their other
cells for hold pads. After routing, the stage buffered the register's output
(115.5 um, ``spare_019_buf_0``) and ERROR[2]'s flag (46.9 um), and padded
the descriptor bits' short paths with 11 spares in 12 rounds; one more pad
was taken back when it cost setup its margin. Then no pin on any short path
into the register kept 25 ps of setup slack with a free spare in reach. The
stage listed the misses of its 5 ps margin as open, since signoff/pending
holds the configuration's slack, and wrote the layout.

.. list-table::
   :header-rows: 1

   * - flow's own analysis
     - release 1.3 as first laid out
     - after the stage's repair
   * - hold at the comparison register's D, SS
     - -67.7 ps
     - +15.8 ps
   * - the same, TT
     - not timed
     - +7.7 ps
   * - the same, FF
     - -43.5 ps
     - +0.6 ps (``desc_data[6]``)
   * - setup at ``u_core_regs.apb_rdata[2]``, SS
     - -38.2 ps
     - +0.9 ps (from ``u_sequencer.desc_held[1]``)
   * - setup from the tapped ports into the base, SS
     - not timed
     - +23.4 ps at least (+27.4 ps before the change)
   * - spares used, nets rerouted
     - 24, 55
     - 46 with 5 ties, 76

The register's output buffer took the long wire off the start's path, which
had made the read path of ERROR[2] miss. The read term still enters after
the read multiplexer's last stage. The path that limits it now starts at the
held descriptor, runs through the spare that gives the start its new
function and then through the read term, and keeps 0.9 ps. The register's
hold is bound by the comparison itself. From one descriptor bit its short
path reaches the register through one gate of the cone and its long path
through three, and the port's budget leaves about 135 ps between the hold
and the setup bound once the clock's 5% derate is applied to both the
reference register and the new one. A pad on the short path costs the long
path nothing, but a pad from a group 40 um away costs more setup at SS than
it gains hold at FF, and the spares within reach of the short paths' pins
ran out after 11 pads. Two pads' output nets run 42.1 um and 77.6 um from
XNOR2xp5 drivers, over the plan's 40 um bound; the stage lists them as open
too.

A metal fix that keeps the 5 ps margins here needs base layers with delay
cells (the HB cells that the flow's hold repair uses) in the spare mix and
more spare groups near the descriptor ports, and for the read path a spare
group beside the read multiplexer's last stage, so that the read term can
enter ahead of it.

Spares used and nets
--------------------

The stage's table of spares (``eco_spares.tsv``) lists the 46 spares that
this layout uses, in 7 of the top's 52 groups, 5 ties included. Places are
cell centres in um. ``gN`` is a gate of the change, ``rN`` a spare that the
timing repair added.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - group
     - place
     - stands for
   * - ``spare_002_aoi21_0``
     - aoi21
     - spare_002
     - 33.3, 97.9
     - g27 cone:_33_
   * - ``spare_014_nand2_2``
     - nand2
     - spare_014
     - 50.9, 67.6
     - g15 cone:_21_
   * - ``spare_014_nor2_2``
     - nor2
     - spare_014
     - 53.2, 67.6
     - g19 cone:_25_
   * - ``spare_014_inv_0``
     - inv
     - spare_014
     - 52.2, 67.6
     - g18 cone:_24_
   * - ``spare_014_inv_1``
     - inv
     - spare_014
     - 52.0, 67.6
     - g14 cone:_20_
   * - ``spare_014_inv_2``
     - inv
     - spare_014
     - 52.5, 67.6
     - g21 cone:_27_
   * - ``spare_014_aoi21_0``
     - aoi21
     - spare_014
     - 53.1, 67.9
     - g20 cone:_26_
   * - ``spare_015_nand2_1``
     - nand2
     - spare_015
     - 35.9, 139.5
     - g12 cone:_18_
   * - ``spare_015_nand2_2``
     - nand2
     - spare_015
     - 35.6, 139.5
     - g10 cone:_16_
   * - ``spare_015_nor2_2``
     - nor2
     - spare_015
     - 38.1, 138.4
     - g11 cone:_17_
   * - ``spare_015_inv_2``
     - inv
     - spare_015
     - 37.0, 139.7
     - g16 cone:_22_
   * - ``spare_015_aoi21_0``
     - aoi21
     - spare_015
     - 37.7, 139.7
     - g13 cone:_19_
   * - ``spare_015_xor2_0``
     - xor2
     - spare_015
     - 36.7, 139.5
     - r10 hold of spare_019_dff_1/D, -3.1 ps at fast
   * - ``spare_015_ao22_0``
     - ao22
     - spare_015
     - 38.5, 139.7
     - r0 buffer of eco_ltf_rule_g2, 46.9 um
   * - ``spare_015_dff_0``
     - dff
     - spare_015
     - 38.0, 139.5
     - g2 u_sequencer.err_ltf$_SDFF_PP0_
   * - ``spare_015_tielo``
     - tielo
     - spare_015
     - 37.2, 139.5
     - constant
   * - ``spare_019_nor2_0``
     - nor2
     - spare_019
     - 44.1, 169.7
     - g22 cone:_28_
   * - ``spare_019_nor2_2``
     - nor2
     - spare_019
     - 44.2, 170.0
     - g17 cone:_23_
   * - ``spare_019_aoi21_0``
     - aoi21
     - spare_019
     - 43.5, 169.4
     - g24 cone:_30_
   * - ``spare_019_aoi22_0``
     - aoi22
     - spare_019
     - 43.8, 169.4
     - g25 cone:_31_
   * - ``spare_019_oai21_0``
     - oai21
     - spare_019
     - 44.5, 169.7
     - g23 cone:_29_
   * - ``spare_019_xnor2_0``
     - xnor2
     - spare_019
     - 42.5, 169.7
     - r11 hold of spare_019_dff_1/D, -2.5 ps at fast
   * - ``spare_019_xnor2_1``
     - xnor2
     - spare_019
     - 43.4, 169.7
     - r6 hold of spare_019_dff_1/D, -10.4 ps at fast
   * - ``spare_019_xor2_0``
     - xor2
     - spare_019
     - 43.3, 169.2
     - r7 hold of spare_019_dff_1/D, -8.2 ps at fast
   * - ``spare_019_ao22_0``
     - ao22
     - spare_019
     - 44.2, 169.4
     - r5 hold of spare_019_dff_1/D, -13.2 ps at fast
   * - ``spare_019_ao22_1``
     - ao22
     - spare_019
     - 44.6, 170.0
     - r8 hold of spare_019_dff_1/D, -8.3 ps at fast
   * - ``spare_019_dff_1``
     - dff
     - spare_019
     - 42.2, 170.0
     - g0 u_sequencer.few_ltf$_DFF_P_
   * - ``spare_019_buf_0``
     - buf
     - spare_019
     - 42.9, 170.0
     - r1 buffer of eco_ltf_rule_g0, 115.5 um
   * - ``spare_019_tielo``
     - tielo
     - spare_019
     - 43.1, 169.7
     - constant
   * - ``spare_019_tiehi``
     - tiehi
     - spare_019
     - 44.7, 169.7
     - constant
   * - ``spare_021_inv_1``
     - inv
     - spare_021
     - 5.0, 129.7
     - g5 port:desc_data[8]
   * - ``spare_021_xnor2_1``
     - xnor2
     - spare_021
     - 5.0, 131.9
     - r9 hold of spare_019_dff_1/D, -7.9 ps at fast
   * - ``spare_021_buf_0``
     - buf
     - spare_021
     - 5.0, 132.2
     - g4 port:desc_data[4]
   * - ``spare_021_tiehi``
     - tiehi
     - spare_021
     - 5.4, 130.8
     - constant
   * - ``spare_029_inv_0``
     - inv
     - spare_029
     - 5.1, 172.1
     - g7 port:desc_data[3]
   * - ``spare_029_inv_1``
     - inv
     - spare_029
     - 4.9, 172.1
     - g6 port:desc_data[5]
   * - ``spare_029_inv_2``
     - inv
     - spare_029
     - 5.3, 172.1
     - g3 port:desc_data[7]
   * - ``spare_029_xnor2_0``
     - xnor2
     - spare_029
     - 5.5, 174.6
     - r12 hold of spare_019_dff_1/D, 1.7 ps at fast
   * - ``spare_029_xnor2_1``
     - xnor2
     - spare_029
     - 5.5, 172.7
     - r2 hold of spare_019_dff_1/D, -21.2 ps at slow
   * - ``spare_029_ao22_0``
     - ao22
     - spare_029
     - 5.4, 174.0
     - r4 hold of spare_019_dff_1/D, -15.5 ps at fast
   * - ``spare_029_ao22_1``
     - ao22
     - spare_029
     - 4.8, 174.0
     - r3 hold of spare_019_dff_1/D, -20.5 ps at fast
   * - ``spare_029_buf_0``
     - buf
     - spare_029
     - 5.4, 174.3
     - g8 port:desc_data[6]
   * - ``spare_029_tiehi``
     - tiehi
     - spare_029
     - 5.1, 174.0
     - constant
   * - ``spare_032_inv_0``
     - inv
     - spare_032
     - 40.3, 94.9
     - g26 cone:_32_
   * - ``spare_032_aoi21_0``
     - aoi21
     - spare_032
     - 40.7, 94.1
     - g9 cone:_15_
   * - ``spare_032_dff_0``
     - dff
     - spare_032
     - 41.3, 94.9
     - g1 u_core_regs.error[2]$_DFF_P_

The router rebuilt 76 nets (1527.7 um of wire), 41 of them new
(623.0 um) and 35 of the base whose pins changed, and changed the wire of
no other net. The longest:

.. list-table::
   :header-rows: 1

   * - net
     - length (um)
   * - ``eco_ltf_rule_r1``
     - 117.8
   * - ``_06624_``
     - 102.0
   * - ``eco_ltf_rule_r9``
     - 77.6
   * - ``_08257_``
     - 75.4
   * - ``_08259_``
     - 74.2
   * - ``net3348``
     - 73.8
   * - ``net2378``
     - 71.9
   * - ``net2545``
     - 68.5
