Rehearsal of the metal-only ECO stage: revision 3
=================================================

The ECO stage (``make eco ECO=revision_3``) was rehearsed on a scratch build
of release 1.2's top, TOP16 (build/eco_revision_3), and not released. The
patch sets the revision field of the ID register to 3 in a copy of the RTL;
the copy was synthesized as the top's synth stage does, and the stage ran on
TOP16's routed database.

What the change touched
-----------------------

The stage compared the 15,648 end points of the resynthesized netlist with
the base's and found one changed, ``u_apb.prdata[0]$_DFFE_PP_/D``. Its cone
differs only in the tie cell of revision bit 0, so the stage swapped that
net's driver from the bit's tie-low cell to its tie-high cell and used no
spare. After the edit no end point differed (3,374 solver calls).

::

  end points changed 1
  ties swapped 1
    _07896_: u_apb.u_revision.g_bit[0].u_low/L to u_apb.u_revision.g_bit[0].u_high/H
  gates onto spares 0
  net _07896_ rerouted, 2.03 um
  net _40319_ rerouted, 0.00 um
  other nets whose wire length changed 0

Sign-off
--------

``signoff run signoff/tyr_snd_eco.toml --only logic,timing,decks --out
build/eco_revision_3/signoff -j 4``: SIGNOFF PARTIAL with 16 checks passed
and none failed (size, structure, frozen, equiv, crossings, rtl, parasitics,
electrical, slack, corners, lvs, exceptions, clocks, constrained, sdc,
drc). The frozen check held base layers, ports, pins and outline against
TOP16's final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 1
   * - setup, hold (slack)
     - 0.0 ps at the borrowing lockup latch, +7.7 ps
   * - DRC
     - 693 of 3,465 windows, no judged marker

equiv proved the final netlist equal to the resynthesized one (with
``scan_en`` at 0), and rtl matched it to the patched RTL.

The function, bench and layout groups (bench, gatesim, mutants, power, IR,
routing, placement) were not run. A short gate-level testbench of its own,
kept in the scratch build and not committed, read ID through APB on the
ECO's final netlist as 0x5459_0603 (revision 3) and failed, as it should, on
the base netlist, which reads 0x5459_0602.

The rehearsal's base was TOP16 before the scan output nets were renamed
(b438b76); the release's top differs from it in those 16 net names alone.
