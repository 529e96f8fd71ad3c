Sign-off of both levels
=======================

This record follows Closure of both levels, which left the top failing the
DRC deck on 82 markers of M4.S.2 inside the partitions (TOP4) and flat
timing failing on two held scan inputs. Each class was fixed at its cause
and both levels were built and run whole again.

M4 spacing at the SRAM pin edges
--------------------------------

The grid SRAMs' signal pins are 24 nm squares on M4 at the pin edge, and
their M4 power rails start 24 nm further in. Where an M5 strap of the
partition's grid crossed a rail next to that edge, pdngen put a VIA45 there
whose M4 enclosure ended 37 nm from the router's wire into the neighbouring
pin. After pdngen both levels now remove each M4 power via whose enclosure
comes within 40 nm of an SRAM signal pin, found from the SRAMs' own pin
shapes (66 vias at the partition, none at the top's three SRAMs). The rail
keeps the vias of every other strap that crosses it.

The partition's deck output lists M4.S.2 markers at every SRAM pin edge
both before and after the fix (758 entries in PART3 and PART4, at the same
places). These lie between an SRAM's own pin and its own rail in the
abstract's shapes, 24 nm apart, which a stock block with these SRAMs has
too, and the command does not judge them. The 37 nm markers of TOP4 are
gone in TOP5.

Scan inputs outside shift
-------------------------

Flat timing missed by 103.2 ps from ``scan_in[47]``: the top's route took
339 ps to ``u_part3``, and the partition's path from its pin to the chain's
first flop took 441 ps, having the whole core period to itself. The
partition's constraints now bound that path by 300 ps, and the top's
route keeps the rest (plan, Timing exceptions). The top's flow now times the
sign-off bound of one core period, not the 4 ns it asked before. The
partition's repair took the worst such path to 255 ps at the tree.

Read flat, the top's constraints also took their port reference (the mean
clock arrival) over the partitions' registers, 6 ps earlier at FF than
sign-off reads it with the partitions as macros, and a descriptor input then
read -3.45 ps of hold. The flat check now leaves the partitions' registers
out of that mean while it reads the constraints.

Partition
---------

The scan-input share moved the layout. Each row is a build of the partition
checked by sign-off's slack and electrical groups, or the whole run.

.. list-table::
   :header-rows: 1

   * - build
     - flow (SS setup, FF hold)
     - sign-off
     - diagnosis
   * - scan share, grid vias (a22c1df)
     - -5.5 ps, +10.1 ps
     - not run
     - an IFFT ready path 5.5 ps short behind a hold delay cell
   * - ECO stage at the partition (61f7d4f)
     - -3.5 ps, +10.1 ps
     - setup -5.0 ps in capture, ``bist_mode`` into the grid SRAMs' write
       data, 11 endpoints
     - the delay cell was resized; the ``bist_mode`` tree was left at
       -3.5 ps by the routed repair, which weighs area
   * - another round of routed repair at 12 ps (53f55aa, first form)
     - +0.6 ps, +10.1 ps
     - setup -0.2 ps, one endpoint
     - the last stage, a BUFx3 driving two SRAM pins, was left small
   * - larger drives on paths under 6 ps (53f55aa)
     - +4.3 ps, +10.1 ps
     - PART4, whole run: **SIGNOFF PASS**
     -

PART4: setup +2.6 ps (capture SS), hold +9.7 ps (FF), IR 0.34%, power
68.21 mW, die 33,944 um2 against the goal of 34,100. Excerpt:
signoff_tyr_part.txt.

Top
---

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - sign-off
     - diagnosis
   * - on PART4, ECO with routed repair and larger drives (b894c5c)
     - flops +11.9 ps
     - slack passes; electrical fails ``port_buffers`` on four
       ``apb_pwdata`` inputs
     - placement repair hung logic on the ports' own nets beside their
       buffers
   * - port buffers don't-touch, long nets double-spaced (f8eccab)
     - -4.3 ps on two IFFT ready inputs
     - not run
     - a port buffer kept as a BUFx2 could not be resized
   * - port nets don't-touch instead (bb322db)
     - flops +6.3 ps, hold +5.1 ps
     - slack and electrical pass (hold +4.3 ps)
     -
   * - TOP5, whole run with --record
     -
     - every check passes, DRC with no marker outside the stock classes;
       FAIL on the pending row ``tyr_snd:drc`` alone, under which nothing
       failed any more
     - the row was removed

TOP5: worst flop setup +0.9 ps (``bist_start`` into ``u_part3``), the
borrowing lockup latch at 0.0 (latch_path.txt), hold +4.3 ps at FF, IR
1.19%, power 300.8 mW with each partition at PART4's 68.21 mW. Excerpt:
signoff_tyr_snd.txt. The slew over the partitions (slew_diagnosis.rst) is
now met by double spacing on 139 nets whose pins span over 150 um; the
ECO's case-by-case driver upsizing is gone.

Not checked here: the deck ran on 693 of the top's 3,465 windows, as the
command draws them. The flow's setup figure at the top (+6.3 ps) read
5.4 ps more than sign-off's (+0.9 ps) on the boundary path into
``u_part3``.

Clock alignment of the two levels
---------------------------------

The project's skew check failed on TOP5: the port registers on both sides
of the partitions' clock pins lay up to 37.1 ps from their common mean at
SS, against 35.5 ps. The tree builder balances a partition's clock pin
against the clock tree paths of its view (225 to 310 ps at SS), and the
partitions' registers came 33.0 ps before the top's at SS and 10.1 ps at FF.
The ECO stage now puts one clock buffer before each partition's clock pin,
sized so that the pin reaches the top's mean register arrival less the
partition's own insertion (295.5 ps at SS, clock report on PART4).

.. list-table::
   :header-rows: 1

   * - figure
     - TOP5
     - with the clock buffers
   * - partitions' clock pins at SS (ECO's extraction)
     - 381.4 to 390.0 ps
     - 417.8 to 420.2 ps (BUFx2 and BUFx4)
   * - port registers from their mean, SS and FF (own check-skew)
     - 37.1 and 18.7 ps
     - 21.2 and 23.2 ps
   * - flat timing, hold at FF
     - +4.81 ps
     - +4.78 ps
   * - sign-off setup on flops, hold (slack and electrical only)
     - +0.9 ps, +4.3 ps
     - +6.7 ps, +4.2 ps
