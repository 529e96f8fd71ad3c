Rehearsal of the metal-only ECO stage: revision 3
=================================================

The ECO stage (``make eco ECO=revision_3``) was rehearsed on a scratch build
of release 1.2's top (build/eco_revision_3), and not released. The run
recorded here took as its base the top built from b438b76, the release's
commit; an earlier full rehearsal on TOP16 gave the same results. The
patch sets the revision field of the ID register to 3 in a copy of the RTL;
the copy was synthesized as the top's synth stage does, and the stage ran on
TOP16's routed database.

What the change touched
-----------------------

The stage compared the 15,648 end points of the resynthesized netlist with
the base's. Resynthesis reshaped the netlist, so 3,374 pairs were proved by
the SAT solver, and one end point changed, ``u_apb.prdata[0]$_DFFE_PP_/D``.
Its cone differs only in the tie cell of revision bit 0, so the stage
swapped that net's driver from the bit's tie-low cell to its tie-high cell
and used no spare.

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

Limits seen in scratch runs, not recorded as rehearsals: a revision 5 build
made three tie swaps and read 0x5459_0605; a scratch change put a NAND2, an
XOR2 and a new flop onto spares of one group, the flop clocked from the
nearest leaf of its clock's tree, with 9 nets rerouted. The stage copies the
changed cone down to nets the base already has, one gate onto one spare,
and stops on a gate that no spare function covers (on an older base it
stopped at an AO21), so a read-path change through complex gates will
usually need its cone resynthesized from the spare functions first. The
testbench still expects revision 2, so a bench or gatesim run on the ECO
would need a test patch of its own in eco/. The configuration's frozen start
is the live base's final DEF, so every rebuild of the base needs the ECO and
its sign-off run again.
