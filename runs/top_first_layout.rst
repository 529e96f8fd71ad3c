First layout of the top
=======================

The first run of the flow took ``tyr_snd`` to GDS on the partition's views,
in an L-shaped die of 554.7 by 629.9 um with channels of 11.77 to 11.99 um.
The router left no DRC violation, and the global route had 7 edges over
their adjusted capacity, none short of tracks. Setup missed by 159 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
   * - placement
     - 55,151
     - -270.3 / -5,811
     - -2.4
   * - clock tree
     - 56,283
     - -245.7 / -18,620
     - +5.7
   * - detailed route
     - 59,074
     - -159.2 / -9,285
     - +6.1

The worst paths::

    Startpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[47] (output port)
                                   -159.22   slack (VIOLATED)

    u_key_expand.round_key (S-box, then the chained XORs)        -87 ps
    desc_valid to u_sequencer.state (7 levels after 390 ps)       -72 ps

The first is a constraint, not a functional path. Outside shift mode the
scan outputs carry a maximum delay of one core period, which the chains of
the far partitions cannot meet (573 to 625 ps inside the partition and 300 to
600 um of route). The tester reads them only in shift, at 10 ns. The other two
are RTL paths: the key expansion does an S-box and four XORs in one cycle,
and the descriptor's valid reaches the sequencer state through seven levels
after its 390 ps budget.

The fix that followed: a bound on the scan outputs outside shift taken from
the shift period, the key-expansion step split over two cycles, and the
descriptor registered at the port.
