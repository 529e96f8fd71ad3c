Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is the flow's own analysis at SS (setup) and FF (hold)
unless the row says sign-off. Overflow counts global-route edges over their
adjusted capacity; none was short of real tracks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - cells
   * - trial synthesis, LANES 4, 5, 6
     - 4bba1fa
     - tyr_part
     - synthesis
     - met
     - 0
     -
     -
     -
     - 
     - 27,236, 36,014, 39,482
   * - first layout
     - f557194
     - tyr_part
     - routed, GDS
     - +1.8
     - 0
     - +5.8
     - 4
     - 0
     - 6,640
     - 52,897
   * - first layout
     - f557194
     - tyr_snd
     - routed, GDS
     - -159.2
     - -9,285
     - +6.1
     - 7
     - 0
     - 6,606
     - 59,074

Records: trial_synthesis.rst, partition_first_layout.rst,
top_first_layout.rst.
