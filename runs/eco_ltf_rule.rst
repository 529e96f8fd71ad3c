Release 1.3: the LTF rule in metal on release 1.2's top
=======================================================

The change discards a descriptor with fewer LTF symbols than streams and
adds ERROR[2] (interface specification, Faulty descriptors). It was made by
the ECO stage (``make eco``, plan section Metal-only changes) on the top
built from release 1.2's sources, whose final DEFs ``make check-base``
found equal to release 1.2's. Timing below is the flow's own analysis of
the routed ECO at SS (setup) and FF (hold), with its own extraction;
CLEAN16 gives the sign-off command's.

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

Two end points stay open in the kept variant. ERROR[2]'s read term enters
``u_core_regs.apb_rdata[2]`` after the base's read multiplexer, whose path
arrives 1,128 ps into the cycle; the spare INV and OAI21 add 54 ps and the
end point misses by 38.2 ps. The new register's D cone reads
``desc_data[5]`` at the port, ahead of the hold buffers that the base put
on the held descriptor's inputs, so hold misses by 67.7 ps (SS) and
43.5 ps (FF); taken after those buffers, the cone's wire loads them and the
held descriptor's own inputs miss setup by up to 185 ps. A fix needs
delay from spares on the register's D path (about 70 ps) and the read term
entered ahead of the read multiplexer's last stage; neither was done.

Spares used and nets
--------------------

The stage's table of spares (``eco_spares.tsv``) lists the 24 spares that the
kept variant used, in 5 of the top's 52 groups. Places are cell centres in
um. ``gN`` is the gate of the change's cone that the spare stands for.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - group
     - place
     - stands for
   * - ``spare_001_inv_0``
     - inv
     - spare_001
     - 71.5, 110.8
     - g22 cone:_36_
   * - ``spare_001_aoi21_0``
     - aoi21
     - spare_001
     - 71.5, 109.8
     - g23 cone:_37_
   * - ``spare_001_dff_1``
     - dff
     - spare_001
     - 69.8, 110.8
     - g1 u_core_regs.error[2]$_DFF_P_
   * - ``spare_014_nand2_2``
     - nand2
     - spare_014
     - 50.9, 67.6
     - g9 cone:_23_
   * - ``spare_014_nor2_2``
     - nor2
     - spare_014
     - 53.2, 67.6
     - g4 cone:_18_
   * - ``spare_014_inv_0``
     - inv
     - spare_014
     - 52.2, 67.6
     - g11 cone:_25_
   * - ``spare_014_inv_1``
     - inv
     - spare_014
     - 52.0, 67.6
     - g8 cone:_22_
   * - ``spare_014_inv_2``
     - inv
     - spare_014
     - 52.5, 67.6
     - g10 cone:_24_
   * - ``spare_014_oai21_0``
     - oai21
     - spare_014
     - 53.7, 67.6
     - g12 cone:_26_
   * - ``spare_015_nand2_1``
     - nand2
     - spare_015
     - 35.9, 139.5
     - g6 cone:_20_
   * - ``spare_015_nand2_2``
     - nand2
     - spare_015
     - 35.6, 139.5
     - g3 cone:_17_
   * - ``spare_015_nor2_2``
     - nor2
     - spare_015
     - 38.1, 138.4
     - g5 cone:_19_
   * - ``spare_015_aoi21_0``
     - aoi21
     - spare_015
     - 37.7, 139.7
     - g7 cone:_21_
   * - ``spare_015_dff_0``
     - dff
     - spare_015
     - 38.0, 139.5
     - g2 u_sequencer.err_ltf$_SDFF_PP0_
   * - ``spare_029_nor2_0``
     - nor2
     - spare_029
     - 5.2, 172.9
     - g15 cone:_29_
   * - ``spare_029_nor2_2``
     - nor2
     - spare_029
     - 5.4, 172.9
     - g18 cone:_32_
   * - ``spare_029_inv_0``
     - inv
     - spare_029
     - 5.1, 172.1
     - g17 cone:_31_
   * - ``spare_029_inv_1``
     - inv
     - spare_029
     - 4.9, 172.1
     - g13 cone:_27_
   * - ``spare_029_inv_2``
     - inv
     - spare_029
     - 5.3, 172.1
     - g14 cone:_28_
   * - ``spare_029_aoi21_0``
     - aoi21
     - spare_029
     - 5.0, 172.7
     - g19 cone:_33_
   * - ``spare_029_aoi22_0``
     - aoi22
     - spare_029
     - 5.1, 173.2
     - g20 cone:_34_
   * - ``spare_029_oai21_0``
     - oai21
     - spare_029
     - 4.9, 172.9
     - g16 cone:_30_
   * - ``spare_029_dff_0``
     - dff
     - spare_029
     - 5.0, 173.5
     - g0 u_sequencer.few_ltf$_DFF_P_
   * - ``spare_032_aoi21_0``
     - aoi21
     - spare_032
     - 40.7, 94.1
     - g21 cone:_35_

The router rebuilt 55 nets (1436.5 um of wire), 24 of them new
(398.4 um) and 31 of the base whose pins changed, and changed the wire
of one further net (``net480``). The longest new nets:

.. list-table::
   :header-rows: 1

   * - net
     - length (um)
   * - ``eco_ltf_rule_g0``
     - 152.8
   * - ``eco_ltf_rule_g1``
     - 73.7
   * - ``eco_ltf_rule_g2``
     - 64.2
   * - ``eco_ltf_rule_g21``
     - 48.0
   * - ``eco_ltf_rule_g12``
     - 22.8
   * - ``eco_ltf_rule_old0``
     - 13.9
   * - ``eco_ltf_rule_g3``
     - 3.8
   * - ``eco_ltf_rule_g5``
     - 3.1
