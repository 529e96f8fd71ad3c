Further draws of the sampled checks
===================================

The sign-off command's DRC deck runs on a draw of windows and its mutant
check on a draw of mutants. On release 1.2's layouts (PART9 and TOP16, whose
final DEFs CLEAN15 rebuilt line for line apart from the renamed scan output
nets) each was run again with two other seeds, each with ``--only`` and its
own output folder, as the command offers for a review.

DRC
---

``signoff run signoff/LEVEL.toml --only drc --seed N --out build/...``

.. list-table::
   :header-rows: 1

   * - level, draw
     - windows
     - verdict
     - markers in rules that stock blocks break too (not judged)
   * - partition, default
     - 72 of 360
     - PASS
     - 62,652 in 13 rules
   * - partition, seed 2
     - 72 of 360
     - PASS
     - 64,916 in 14 rules
   * - partition, seed 3
     - 72 of 360
     - PASS
     - 61,844 in 13 rules
   * - top, default
     - 693 of 3,465
     - PASS
     - 478,048 in 18 rules
   * - top, seed 2
     - 693 of 3,465
     - PASS
     - 488,541 in 18 rules, the same 18
   * - top, seed 3
     - 693 of 3,465
     - PASS
     - 485,648 in 18 rules, the same 18

No judged marker appeared. The partition's draw of seed 2 added one rule
class, GATE.S.1, with 11 markers at (157.66, 22.88 to 22.97 um), where a
FILLERxp5 fill cell abuts an AO332x1 (``_53473_``). The rule is one that stock
blocks break too and sign-off does not judge it; the cause is the kit's
half-site filler beside that cell, and the fill list was not changed.

Mutants
-------

``signoff run signoff/tyr_snd.toml --only mutants --seed N``, with the
testbench that counts the grid macros' accesses.

.. list-table::
   :header-rows: 1

   * - draw
     - caught, all
     - caught, control
     - survivors
   * - default
     - 28 of 30
     - 19 of 20
     - M4, M7, M8
   * - seed 2, before the new cases
     - 29 of 30
     - 18 of 20
     - M9, M10, M11
   * - seed 3, before the new cases
     - 27 of 30
     - 18 of 20
     - M12 to M16
   * - seed 2, final testbench
     - 29 of 30
     - 20 of 20
     - M9
   * - seed 3, final testbench
     - 30 of 30
     - 19 of 20
     - M16

The design review gives each survivor, the case that now kills M10 to M15,
and the reasons for M4, M7, M8, M9 and M16. The default draw was not run
again with the final testbench; CLEAN15's whole sign-off ran it (see the
release's console excerpt).
