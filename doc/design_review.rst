Design review
=============

The plan was reviewed before design work by reviewers who had taken no part
in it, working from the requirements and the plan alone. A second review
followed against the revised plan. Each finding below is a case that fails
under the plan as it then stood, with the fix now in the plan and the
interface specification and the testbench run or layout check that covers
it. Testbench runs are named as the testbench selects them (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A mask table of 4 bits a tone holds a single 4,096-tone plan. A 20 MHz
       NDP after a 320 MHz one reads the 320 MHz guard and DC tones, and a
       reload takes 512 APB writes that nothing waits for.
     - serious
     - Both tables hold all five bandwidths (7,936 tones) at 2 bits a tone.
       The base LTF codes +1, -1, null and guard, the mask holds the
       puncture and smoothing bits, and the descriptor carries a 16-bit
       puncturing bitmap.
     - ``bandwidths``, checked against the model
   * - R2
     - A 20 MHz NDP writes 64 words but the IFFT reads 1,024 and gets stale
       words. If a buffer counts as full only at its 1,024th word, the
       builder deadlocks.
     - serious
     - A header word gives the partitions the bandwidth. A symbol is read in
       64 x 2^bw words with ``ifftN_last`` on the final one, and lanes past
       the band write nothing.
     - ``bandwidths`` (word count and last on every chain)
   * - R3
     - A straddling tone group with eight streams needs two subchannels'
       coefficients in each of eight consecutive cycles, 16 reads in 8
       cycles from a one-port memory.
     - moderate
     - The current and next subchannel's words of all eight streams are
       held in 640 flops and refilled while a subchannel is in use (42
       cycles or more for 8 reads).
     - ``bandwidths`` and ``workload`` with a different coefficient in every
       subchannel and stream
   * - R4
     - With a credit per chain read, a partition returns two credits for one
       buffer, and the builder overwrites a buffer still being read.
     - moderate
     - One credit per buffer, returned when both chains have read its last
       word, with a count of 2 per partition at the top.
     - ``stalls`` (one chain held off for thousands of cycles)
   * - R5
     - 4,096 tones are 683 groups of six, so a symbol takes 5,464 cycles, not
       32,768 / 6 = 5,462.
     - moderate
     - The plan gives 8 x ceil(4,096 / ``LANES``). The margin against the
       IFFT's 19,176 cycles is 3.5 times.
     - ``workload`` (``symbol_cycles`` at most 5,516)
   * - R6
     - An APB write to a coefficient while only the core is in reset is never
       acknowledged. The bus hangs for the whole reset, and the write lands
       after it, or twice.
     - serious
     - The core reset is synchronized into ``pclk`` and ``tck``. While it is
       asserted every core-side access ends at once with PSLVERR and read
       data 0, and requests in flight are dropped.
     - ``resets``, ``apb``
   * - R7
     - With ``tck`` stopped, a ``trst_n`` pulse through a synchronizer leaves
       the TAP out of Test-Logic-Reset, and after release the TMS sequence
       lands two states off.
     - serious
     - The TAP state and instruction flops are reset asynchronously by
       ``trst_n``, with a scan multiplexer in front and the reset blocked in
       test mode.
     - ``resets`` (``trst_n`` pulsed with ``tck`` stopped, TAP access on the
       first edge after)
   * - R8
     - P2's 262 grid ports cannot pass a 12 um channel mouth, which holds 250
       M4 tracks.
     - serious
     - A notch channel beside P2 and P3 carries the grid buses on both
       layers of its direction, and their ports stand on the notch edge in a
       band at the mouth of the channel above each partition.
     - floorplan check (pin sides, channel widths), top's global route with
       no overflow
   * - R9
     - The macro Liberty charges power on every clock edge whether the macro
       is enabled or not. With the 2.5 mW added, the macros alone break the
       top's share of the IR drop.
     - serious
     - Every SRAM has its own clock gate, enabled only when accessed. The
       drop is shared as 0.5% and 2.5% at 1.25 times power (0.4% and 2.0% at
       the workload's), and each bump is fed at several points.
     - IR drop of both levels on the activity of ``workload``
   * - R10
     - 62% utilization read as cell density or as the sign-off command's
       figure (which counts macros, about 85%) moves every size of the L by
       about 17%.
     - moderate
     - Utilization is defined as cell area over the core less the macros and
       measured by the project's own script. The other figure is noted.
     - floorplan check on every placed partition
   * - R11
     - 2,281 macro inputs a partition, each needing 58 ps of hold, take three
       to five buffers each, 5.4% to 8.9% of the cell area before scan.
     - moderate
     - The macros' clock arrives about 40 ps early, so their inputs meet hold
       with few buffers.
     - hold buffer share of the routed partition (under 7%)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The TAP-to-core request flop is not reset while ``tck`` is stopped. At
       power-up with ``trst_n`` asserted and ``tck`` idle, or when a tester
       stops ``tck`` before the acknowledge and the core is then reset, the
       pending request starts memory BIST by itself in the field.
     - serious
     - The request flop is cleared asynchronously by ``trst_n`` and by the
       core reset, both blocked in test mode. A TAP request is dropped while
       either reset is low.
     - ``resets``, ``bist``
   * - S2
     - NDP A (320 MHz, two symbols) is followed by NDP B (20 MHz), taken after
       A's last broadcast word. A partition with one bandwidth register reads
       A's second symbol, still in the grid, as 64 words.
     - serious
     - The bandwidth is stored with each grid buffer, so every symbol is read
       at its own length. An NDP ends at its last broadcast word.
     - ``bandwidths``, ``stalls``
   * - S3
     - A key load that meets a secure NDP replaces round keys during the
       NDP, which then mixes old and new keys.
     - serious
     - KEY_LOAD is refused with PSLVERR while an NDP runs. A taken load holds
       ``desc_ready`` low before the APB write is acknowledged, until the
       expansion ends.
     - ``apb``, ``workload``
   * - S4
     - Separate buses for P0 and P1 put more than 510 wires into the feed
       channel, which holds about 437 tracks on M4 and M6 at 12 um.
     - serious
     - One broadcast bus and one configuration bus per arm, tapped by both
       partitions, with configuration data narrowed to 20 bits. The channel
       then carries 304 wires.
     - floorplan check, top's global route with no overflow
   * - S5
     - Nothing keeps memory BIST and an NDP apart. BIST started during an
       NDP, or with symbols still unread, overwrites the tables and grids in
       use.
     - serious
     - A BIST start is refused (BIST_STATUS bit 2) while an NDP or key
       expansion runs or any grid is unread, and ``desc_ready`` is low while
       BIST runs. Software reloads the tables and coefficients after BIST.
     - ``bist``, ``bist_fault``

Clocking review
---------------

The plan's clocking was reviewed again once the top's tree had been built
and measured, by a reviewer working from the requirements and the plan
alone. Items that the plan now answers name the layout or check that shows
it; items that stay open say so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The port budgets give no clock reference. Taken from the clock port
       with propagated clocks, ``desc_ready`` launches at about 763 ps at SS
       against a required time of 319 ps.
     - serious
     - The plan states that every budget counts from the mean clock arrival
       of the level's own registers at each corner, with the port registers'
       offset (4.4 ps at SS) and minimum delays of 0; the integration notes
       give that arrival for each corner.
     - sign-off slack in every mode and corner (TOP5), flat timing check
   * - C2
     - The worst pair of a partition register and a top register lies
       64.5 ps apart at SS, beyond the 40 ps that the target gave.
     - moderate
     - The target is stated on the partitions' mean, and the worst pair is
       reported beside it. The clock trunk of release 1.1 aligns the means
       to -3.4 ps at SS and +4.5 ps at FF; the worst pair is 26.0 ps and
       32.7 ps.
     - clock report (TOP12)
   * - C3
     - The insertion target is exceeded at the maximum (735.5 ps against
       720 at SS) and undefined as mean or maximum; there is no skew target
       at FF.
     - moderate
     - The insertion has no target; the skew targets are 40 ps at SS and
       25 ps at FF among the top's registers (35.2 and 21.3 measured).
     - clock report
   * - C4
     - The variation figure counts one branch: a path from a corner register
       into a partition loses about 70 ps at SS and 42 ps of hold at FF.
     - moderate
     - The plan gives 0.05 x (launch + capture) for branches that part at
       the root, which sign-off charges on every boundary path. The trunk of
       release 1.1 lowers the insertion from 720 ps to 510 ps at SS, and the
       loss with it to about 50 ps.
     - sign-off slack and hold (TOP12), boundary-paths
   * - C5
     - The withdrawn top lead is still set, and the top's SRAMs lead by only
       28.1 ps at SS and 17.3 ps at FF, so their read paths have 12 ps less
       than the period budget assumes.
     - minor
     - The plan gives the measured leads as the figures the design relies
       on, and the settings stay; the SRAM read paths meet in sign-off.
     - sign-off slack (TOP5), clock report

Clock distribution review
-------------------------

Release 1.1 replaced the single tree of the top with a clock trunk to the
partitions' pins and a local tree for the top's registers. The new clocking
section of the plan was reviewed by a reviewer working from the
requirements and the plan alone, before the final figures were in it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C6
     - The plan aimed the partitions 15 ps before the top at SS and expected
       them as far after it at FF, which breaks its own target of 10 ps at
       both corners, and gave no corner at which the delay cells are sized.
     - serious
     - The flow aligns at SS, and the delay cells are chosen by threshold
       flavor so that each branch scales with the corner as the others do:
       SLVT in the top's branch, RVT in the partitions'. The aim is 8 ps
       before the top at SS. TOP12 reads -3.4 ps at SS and +4.5 ps at FF;
       the worst pair (26.0 and 32.7 ps) and the spread of the pins are
       reported, without a limit of their own.
     - clock report (TOP12)
   * - C7
     - The insertion moves to the chip: the port budgets count from the
       top's mean register arrival (about 500 ps at SS, 300 ps at FF), so
       the chip must bring ``clk`` early by that much, with a 200 ps spread
       between corners and its own variation uncounted. The reviewer also
       read the requirements as asking for lockup latches at the partitions'
       scan inputs.
     - serious
     - The integration notes give the insertion at SS and FF and its spread,
       and the top's timing views carry the clock tree path as a minimum and
       maximum at each corner. Counting the budgets from the registers is the
       plan's interface (review item C1). A partition's chain starts at a top
       port that the chip's compressor drives, so the chain changes no clock
       domain there and the latch stands at each partition scan output, as
       the plan says; this reading is left as it is.
     - integration notes, hand-off views, check-handoff
   * - C8
     - The IFFT ports are registered inside the partitions, so their paths
       carry the partitions' branch, its offset and the variation on both
       branches, which the 250 ps budget does not show.
     - moderate
     - Sign-off times the IFFT ports through the partitions' views with the
       offset and the 5% variation in place, and boundary-paths lists their
       worst paths by kind.
     - sign-off slack (TOP12), boundary-paths
   * - C9
     - Hold at FF on paths from the top into a partition loses about 30 ps
       to variation on the two branches, and neither level's split budget
       holds it; the fan-out registers at the channel mouths lie close to
       the pins of P0 and P2.
     - moderate
     - The hold is repaired at the top, where the flat check and sign-off
       see it; the top's hold buffers stay under the 7% limit.
     - sign-off hold (TOP12), check-timing, check-hold
   * - C10
     - The SRAM clock lead has no FF target, and it shrinks with the corner
       because it is built of tree delay.
     - moderate
     - The lead is reported at both corners (partition grid SRAMs 36.6 ps at
       SS and 21.4 ps at FF, the top's 32.6 and 15.1 ps), and hold repair
       covers what it leaves at FF.
     - clock report, sign-off hold
   * - C11
     - No clock slew limit is stated, and P3's trunk crosses P2 unbuffered
       on about 200 um of M7, so P3's branch holds more wire than the
       others.
     - moderate
     - The Liberty limits hold on every clock pin, which sign-off checks.
       The span keeps its strong driver and the double width and spacing,
       and its branch is aligned with the others like any other.
     - sign-off electrical (TOP12), clock report
   * - C12
     - The trunks and delay cells add clock power and sit at the corner,
       where the drop is largest.
     - minor
     - Sign-off's power and IR checks run on the layout with the trunk in
       place.
     - sign-off power and ir (TOP12)
   * - C13
     - Figures in the plan came from different layouts.
     - minor
     - The plan's clock table comes from one clock report on the final
       layouts (PART5, TOP12).
     - clock report

Descriptor rule of release 1.3
------------------------------

Release 1.3 discards a descriptor with fewer LTF symbols than streams. The
cases below fail without the rule, or without the details that the
interface specification now gives for it. Row T1 records a difference
between the specification and the RTL on table reads that meet a TAP BIST
start, which was settled by bringing the specification to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A descriptor with four streams and two LTF symbols (``nss`` = 3,
       ``nltf`` = 1) is sent as an NDP. Each tone then gives a receiver two
       equations for four stream channels, so the sounding cannot be used,
       and its air time is lost without any sign to software.
     - serious
     - The descriptor is taken and discarded like the other faulty ones. It
       starts nothing and sets ERROR bit 2, which a write of one clears.
       ``nltf`` = ``nss`` is the least that runs.
     - ``apb`` (bit 2 set, read, kept by writes of zero and cleared by a
       write of one), ``workload`` (each stream count from 1 to 8 run with
       ``nltf`` = ``nss``, each after a discarded ``nltf`` = ``nss`` - 1, and
       one stream with eight symbols), ``ndps`` (discarded descriptors
       between NDPs)
   * - D2
     - A descriptor with bw 5, the secure flag with no key loaded and
       ``nltf`` below ``nss`` sets three ERROR bits if each check records its
       own, so software cannot tell how many descriptors were lost.
     - minor
     - One bit per discarded descriptor, that of its first fault: bw above
       4, then a missing key, then ``nltf`` below ``nss``.
     - ``apb`` (all eight combinations of the three faults, with
       ``desc_ready`` high again in the second cycle and no grid access
       after each discarded one)
   * - D3
     - Software writes one to ERROR bit 2 while a faulty descriptor is taken.
       If the write's mask is applied after the new fault is merged, a fault
       recorded at the edge of the write is lost.
     - moderate
     - The fault is merged after the mask, so it stays set. Otherwise the
       order of the two is free, as the specification states.
     - ``apb`` (a faulty descriptor swept over 60 cycles against a clearing
       write, both orders seen). The edge itself cannot be seen at APB.
   * - D4
     - A core reset in the cycle after a faulty descriptor is taken lets the
       fault set ERROR after the reset, from a flag still in flight.
     - minor
     - The fault flags are reset with the core, and ERROR reads 0 after any
       ``rst_n``.
     - ``resets`` (``rst_n`` 0 to 3 cycles after a faulty descriptor, then an
       NDP)
   * - T1
     - A table read that reaches the core while a TAP BIST start waits there
       ends with PSLVERR, even when the start is then refused (a symbol
       unread) and no run follows. The specification refused table reads only
       while BIST runs.
     - minor
     - The specification states that a TAP start counts as running for the
       refusals from the cycle in which it reaches the core until it is taken
       or refused. Software retries as after any refusal.
     - ``bist`` (table reads against TAP starts refused with a symbol unread,
       at each of 20 phases of ``tck`` against ``pclk``, and table and
       coefficient reads as soon as BIST_STATUS shows a run done)

Mutant survivors
----------------

The sign-off command's mutant check on ``tyr_snd`` left the mutants below,
each drawn in one instance. Five of them (M1, M2, M3, M5 and M6)
change no port and alter only how often a grid macro is enabled, written or
clocked. The power and IR figures of the Tyrannulet-SND plan (section Power)
assume that each grid macro is enabled, written and clocked only in the
cycles of the access scheme of its section Grids, so the testbench now
counts these accesses. The macro model counts the enables, the writes and
the rising edges at the clock pin of each of the 64 grid macros, and the
testbench compares them with what its own reference expects.

* Once a chain has read the last word of a symbol of W words, each of its
  four banks in that buffer has had W / 2 enables, W / 4 writes and W / 2
  clock edges since its last check.
* Each BIST run gives every grid macro 5,120 enables, 2,560 writes and 5,120
  clock edges.
* No grid macro is enabled or clocked while ``rst_n`` is held, from its 16th
  cycle on. Over the cycles in which it falls, a macro does no more than the
  symbols in its buffer and a BIST run that may have been cut short.
* Nothing is left over at the end of a run.

The counts are kept in the model, which every simulation of the design
uses, so they work on the RTL and on the netlists of both levels.

Each mutant below was applied to a copy of the RTL, in the one instance
named, through a parameter that only that instance sets, and every case of
the testbench was run on it. Without the counts every case passed on each
of the five. With them, each is caught by the runs listed, and the message
quoted is the first of the run named. M4, M7 and M8 keep the reasons
given. The mutant check drew all three again once the counts were in place,
and they survived. M4 had been applied to a copy of the RTL and run before
the counts. M7 and M8 were read against the RTL and the requirements' clocks
and resets, and not applied.

.. list-table::
   :header-rows: 1
   :widths: 5 25 25 45

   * - item
     - mutant
     - effect
     - outcome
   * - M1
     - ``u_part3.u_writer``: the lane comparison of ``second_done`` inverted
       for lane 4 (``tyr_grid_writer.sv``, line 35)
     - A group that starts at slot 0 also writes its second word early, with
       lanes 4 and 5 in slots 0 and 1 and zeros in slots 2 and 3. The next
       group completes the same word and writes it again, so the data read
       are right.
     - Caught in ``workload``, ``ndps``, ``stalls``, ``apb``, ``bist`` and
       ``resets``, at the first symbol that partition 3 builds. In
       ``workload``: ``grid macro of partition 3 chain 0 buffer 0 bank 0,
       NDP 0 symbol 0 read on chain 6: 597 enables, 341 writes and 597 clock
       edges, expected 512, 256 and 512``. The two ``bist_fault`` runs build
       no symbol.
   * - M2
     - ``u_part1``, chain 0, buffer 0, bank 1: the term ``read_req &&
       read_buffer == b`` of the macro's read request stuck at 1
       (``tyr_part.sv``, line 187)
     - The bank is read in every cycle in which the reader's bank is 1, also
       while the reader reads buffer 1 or waits. The reader takes only the
       output of its own reads, so only the macro's enable and power change.
     - Caught in ``workload``, ``ndps``, ``stalls``, ``apb``, ``bist`` and
       ``resets``, at the first symbol of buffer 0 read after one of buffer
       1. In ``workload``: ``grid macro of partition 1 chain 0 buffer 0 bank
       1, NDP 0 symbol 2 read on chain 2: 720 enables, 256 writes and 720
       clock edges, expected 512, 256 and 512``.
   * - M3
     - ``u_part2``, chain 0, buffer 0, bank 0: ``read_buffer`` taken as 0 in
       the macro's read request (``tyr_part.sv``, line 187)
     - The bank is also read whenever the reader reads bank 0 of buffer 1,
       with the same effect as M2.
     - Caught in ``workload``, ``ndps``, ``stalls``, ``apb``, ``bist`` and
       ``resets``. In ``workload``: ``grid macro of partition 2 chain 0
       buffer 0 bank 0, NDP 0 symbol 2 read on chain 4: 768 enables, 256
       writes and 768 clock edges, expected 512, 256 and 512``.
   * - M4
     - ``u_part3.u_control``: the first-word flag of the coefficient stage's
       tag (bit 24) stuck at 1
     - Every data word, not only the first of a symbol, writes the
       bandwidth into the buffer being built.
     - Survives, and no port shows it. The value written differs only when
       a header changes the bandwidth while a data word of the last NDP is
       still in the four tag stages, that is within 3 cycles of that word.
       The sequencer takes the next descriptor only once the tone builder is
       empty, so a header reaches the partitions at least 11 cycles after
       the last data word (the shortest gap in the ``ndps`` run, whose
       descriptors follow each other at once).
   * - M5
     - ``u_part2``, chain 1, buffer 0, bank 3: the collar's macro enable
       ``m_ce`` stuck at 1 (``tyr_bist_collar.sv``, line 36)
     - The macro is enabled in every cycle. It reads at the port register's
       address whenever the port's write enable is low. The extra reads
       return the word that the reader asks for, and BIST compares only in
       the check cycles of its own reads.
     - Caught in every run, in the first reset: ``grid macro of partition 2
       chain 1 buffer 0 bank 3, while rst_n was low: 49 enables, 0 writes and
       49 clock edges, expected 0, 0 and 0``.
   * - M6
     - ``u_part0``, chain 0, buffer 0, bank 2: the enable of the macro's
       clock gate stuck at 1 (``tyr_clock_gate.sv``, line 8)
     - The macro's clock runs in every cycle. The macro acts on an edge only
       with its own enable high, so only its clock power changes.
     - Caught in every run, in the first reset: ``grid macro of partition 0
       chain 0 buffer 0 bank 2, while rst_n was low: 0 enables, 0 writes and
       49 clock edges, expected 0, 0 and 0``.
   * - M7
     - the second stage of the TAP's acknowledge synchronizer stuck at 1
       (``tyr_sync.sv``, line 12, in ``u_tap.u_ack_sync``)
     - The TAP drops its BIST request at the first ``tck`` edge after
       Update-DR instead of holding it until the core acknowledges.
     - Survives, and no port shows it. At the requirements' clocks (TCK
       50 MHz at most, the core at 1.41 GHz) one ``tck`` period holds 28
       core cycles, and the core takes the request through its two-flop
       synchronizer within three. A core reset clears the request in both
       cases, and with ``tck`` stopped after Update-DR the request stays in
       both. Only a ``tck`` faster than about a third of the core clock,
       outside the requirements, would show it. The testbench has no such
       run.
   * - M8
     - ``u_part0.u_control``: the reset of the last tag stage's valid bit
       (``tag_sum``) taken away (``tyr_lane_control.sv``, line 119)
     - After reset begins, ``tag_sum`` takes the previous stage's valid bit
       for one more cycle instead of clearing at once.
     - Survives, and no port shows it. The previous stage clears on the
       first edge of reset, and the reset synchronizer holds the core reset
       for at least two edges, so the bit is clear from the second edge on,
       as without the mutant. During that one cycle the grid writer's port
       registers are held in reset, so no write reaches a macro.

The mutant check was then run on the testbench with the counts, with its
own draw and with seeds 2 and 3. Their survivors are M4, M7 and M8 above and
M9 to M16 below. The draws with seeds 2 and 3 were run once more with the
cases that answer M10 to M15. The own draw was not run again.

.. list-table::
   :header-rows: 1

   * - testbench
     - draw
     - all mutants caught
     - control mutants caught
     - survivors
   * - with the counts
     - own
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - M4, M7, M8
   * - with the counts
     - seed 2
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - M9, M10, M11
   * - with the counts
     - seed 3
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - M12 to M16
   * - with the added cases
     - seed 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - M9
   * - with the added cases
     - seed 3
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - M16

Each of M9 to M16 was applied to a copy of the RTL and run as above. Six of
them are caught by cases added to the testbench:

* Both ``bist_fault`` runs start a second BIST run, whose status and fail
  bits they read while it runs, and a third with a stuck bit in every macro.
* ``bist`` reads IDCODE through scans that pause in Pause-IR and Pause-DR,
  and it starts BIST from the TAP against a table read that begins at each
  ``pclk`` edge before the request, with a symbol unread so that each start
  is refused.
* ``workload`` reads SYMBOL_CYCLES again after an NDP of one symbol.

M9 and M16 change no port, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 5 25 25 45

   * - item
     - mutant
     - effect
     - outcome
   * - M9
     - ``u_part2.u_coef``: ``cfg_done`` also set when the read of a
       coefficient write's read-modify-write returns (``tyr_coef_store.sv``,
       line 125)
     - The partition answers a coefficient write twice, after its read and
       again after its write, so the write ends in the register block one
       cycle before the macro is written.
     - Survives, and no port shows it. The acknowledge needs at least two
       ``pclk`` edges (seven core cycles) to reach APB, by which time the
       word has been written, so every later access finds it. The second
       answer reaches the register block while it waits for the request to
       fall, where it is ignored. A core reset that stops the write reaches
       APB at once, before the acknowledge, so the transfer ends with
       PSLVERR.
   * - M10
     - ``u_core_regs``: the match of state DECIDE inverted in the logic of
       ``apb_rdata`` (``tyr_core_regs.sv``, line 194)
     - The read data are loaded in every cycle outside DECIDE and MEMORY
       instead of once in DECIDE. During the acknowledge they follow the
       refusal term, which a BIST start request raises while it waits for
       the access to end, so a table read that meets a TAP start returns 0
       without PSLVERR.
     - Caught in ``bist``, by the TAP starts against table reads: ``table
       read 100 ns into a TAP start read 00000000, not 5a5aa5a5``.
   * - M11
     - ``u_bist_ctrl``: ``decide`` stuck at 0 in the logic of ``fail``
       (``tyr_bist_ctrl.sv``, line 100)
     - A taken start does not clear the fail bits, which keep the last
       run's until the new run ends.
     - Caught in both ``bist_fault`` runs, by the second BIST run:
       ``APB read of 0064: expected 00000001, seen 00000009 (mask
       0000000f)``.
   * - M12
     - ``u_tap``: bit 3 of ``state`` stuck at 1 in the match of EXIT2_DR
       (``tyr_tap.sv``, line 69)
     - The match never holds, so Exit2-DR leads to Select-DR-Scan or
       Run-Test/Idle instead of Update-DR or Shift-DR.
     - Caught in ``bist``: ``IDCODE read through Pause-DR 00001a53``.
   * - M13
     - ``u_bist_ctrl``: bit 0 of the code of LAUNCH inverted in the logic
       of ``fail`` (``tyr_bist_ctrl.sv``, line 110)
     - In the cycle after a taken start the fail bits take the engines'
       bits, which still hold the last run's.
     - Caught in both ``bist_fault`` runs, by the second BIST run, with the
       message of M11.
   * - M14
     - ``u_part2.u_coef.u_collar``: ``mode_before`` inverted
       (``tyr_bist_collar.sv``, line 45)
     - The collar clears its fail flag in every cycle of a BIST run after
       the first, so partition 2's coefficient memory is never reported.
     - Caught in both ``bist_fault`` runs, by the third BIST run: ``BIST
       fail bits 7fffdfffffffffffff, expected 7fffffffffffffffff``.
   * - M15
     - ``u_sequencer``: ``symbol != 0`` stuck at 1 where
       ``symbol_cycles`` is loaded (``tyr_sequencer.sv``, line 271)
     - SYMBOL_CYCLES is also loaded at the first symbol of an NDP, with the
       cycles since the last symbol of the NDP before.
     - Caught in ``workload``: ``APB read of 0078: expected 0000155a, seen
       000019aa (mask 0000ffff)``.
   * - M16
     - ``u_sequencer``: bit 1 of the gap counter's increment stuck at 1
       (``tyr_sequencer.sv``, line 205)
     - The gap after a header word is 8 cycles instead of 16.
     - Survives, and no top port shows it. The coefficient store fills the
       current subchannel's words from the header on, one stream a cycle,
       ahead of the data words of those streams, and the next subchannel's
       words are needed only some 40 tone groups later, so every tone is
       right. Only the NDP's timing moves, by 8 cycles, and the interface
       fixes no latency at the top's ports. The header gap of 16 cycles is
       specified at the partition's broadcast input, which lies inside the
       top. The testbench may not reach inside the design, so the gap
       cannot be checked at any port of the top.

The partition's own mutant check, whose testbench runs with the mutant in
``u_part0``, left the three survivors below on release 1.2. Each was applied
to a copy of the RTL in ``u_part0`` alone, and every case of the testbench
of release 1.2 passed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 25 45

   * - item
     - mutant
     - effect
     - outcome
   * - P1
     - ``u_part0.u_bist``: ``running`` inverted in the logic of
       ``issue_last`` (``tyr_bist_engine.sv``)
     - After a finished run the engine's last-operation flag stays set. The
       first run after a reset reports done one cycle late. After every
       later start its done falls for one cycle only, while its run goes
       on.
     - Caught on release 1.3. The controller waits for all five engines,
       and the other four end every run at the same cycle, so the fail bits
       and the end of every later run are unchanged. BIST_CYCLES reads 5,130
       for the first run after a reset and 5,129 for the others. The
       interface specification (section Memory BIST) now gives 5,129 for
       every run, and the testbench checks it.
   * - P2
     - ``u_part0.u_control``: the first-word flag of the lane stage's tag
       (``tag_lane``, bit 24) stuck at 1 (``tyr_lane_control.sv``)
     - As M4, one stage earlier: every data word writes the bandwidth into
       the buffer being built.
     - Survives, and no port shows it, for the reason given for M4.
   * - P3
     - ``u_part0``, lane 0: ``product_valid`` stuck at 1 (``tyr_lane.sv``)
     - The lane's sums also take the products of idle words. An idle word
       carries stream 0, so one inside a tone group would restart the sum.
     - Survives, and no top port shows it. The top sends the streams of a
       group in consecutive cycles, because the keystream buffer is filled
       before the first data word of a secure NDP, and the first stream of
       each group restarts the sum after any idle words between groups. The
       interface allows idle words inside a group at the partition's input,
       so a partition-level testbench could catch it.

Mutant check on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check was run on release 1.3's RTL with the
default draw and with seeds 2 and 3, first on the testbench of release 1.3
and then with the cases below added. The partition's check was run once,
with its default draw and the added cases.

.. list-table::
   :header-rows: 1

   * - check
     - draw
     - testbench
     - all mutants caught
     - control mutants caught
     - survivors
   * - ``tyr_snd``
     - default
     - release 1.3
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - M4, M7, M8
   * - ``tyr_snd``
     - seed 2
     - release 1.3
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - M9
   * - ``tyr_snd``
     - seed 3
     - release 1.3
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - M16
   * - ``tyr_snd``
     - default
     - with the added cases
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - M4, M7, M8
   * - ``tyr_snd``
     - seed 2
     - with the added cases
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - M9
   * - ``tyr_snd``
     - seed 3
     - with the added cases
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - M16
   * - ``tyr_part``
     - default
     - with the added cases
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - P2, P3

The survivors are the mutants of the same names above. M16 now stands at
line 211 of ``tyr_sequencer.sv``, and P3 is drawn as the enable of the
imaginary sum of lane 1, chain 0 (``tyr_lane.sv``, line 127). Each of
the seven was applied to a copy of the RTL in the instance named, and every
case of the testbench with the added cases passed on it, M7 and M8 among
them. They keep the reasons given above. Two figures that the reasons rest
on were measured at the broadcast arms in the simulator, outside the
testbench: in ``ndps`` a header follows the last data word of the NDP before
by 11 cycles at the least (M4 and P2), and no run has an idle word inside a
tone group (P3). With M16 the header is followed by 8 idle cycles fewer, and
every run still passes.

P1 was drawn by the partition's default draw and is caught there. Applied
to a copy of the RTL in ``u_part0`` alone, it fails ``bist``, both
``bist_fault`` runs and ``resets``, each at its first complete BIST run
after a reset. The message in ``bist`` and ``bist_fault`` is ``BIST_CYCLES
5130, expected 5129``, and in ``resets`` it is ``APB read of 0074: expected
00001409, seen 0000140a (mask 0000ffff)``.

The cases added are these.

* Every BIST run that the testbench completes is checked for the 5,129
  cycles that the interface specification now gives (section Memory BIST).
  This covers the runs that ``bist`` and ``bist_fault`` check in full, the
  TAP run polled through BIST_STATUS in ``bist`` and the TAP run across
  ``trst_n`` in ``resets``.
* The sweep of ``rst_n`` over a coefficient write in ``resets`` took each
  write's outcome from the read that follows the reset, so a write that
  ended without PSLVERR and was then lost counted as dropped. The run now
  fails on such a write. No mutant drawn shows it, because M9's early answer reaches APB
  only after the word has landed. On a copy of the RTL that answers a
  coefficient write after its read and writes the word 40 cycles later it
  fails at offsets 36 to 53: ``coefficient write at offset 36 ended without
  PSLVERR but reads 0049027e after rst_n, not 0179033f``. The testbench of
  release 1.3 failed that copy only at offset 0, whose word was neither old
  nor new, and counted the other 53 writes as dropped.

The same sweep showed that a coefficient write that ``rst_n`` ends with
PSLVERR can still be written, where the interface specification gave such
an access no effect. The specification now states the rule (section APB,
Writes ended by rst_n). The write lands if ``rst_n`` is still high at the
eighth rising ``clk`` edge after the access edge, and an LTF or mask table
write if it is still high at the seventh. Software writes such a word again,
as it does after a refusal.

The sweep now covers a table write as well as a coefficient write. From the
access edge on it places ``rst_n`` halfway between ``clk`` edges, so that
each offset passes one more edge and ``rst_n`` never falls at an edge, where
the outcome in simulation would depend on the order of events. For every
offset the testbench takes the access edge, the ``clk`` edges and the fall
of ``rst_n`` from the ports, and requires the new word where ``rst_n`` was
high at the deciding edge and the old word where it was low. The earlier
checks stay: PSLVERR within two ``pclk`` cycles of ``rst_n``, a write
without PSLVERR always written, and no word other than the old or the new.
``resets`` passed with seeds 1, 2 and 3 in the simulator and in Verilator,
with the same counts in both.

.. list-table::
   :header-rows: 1

   * - ``resets``
     - coefficient write: offsets, landed (with PSLVERR), no effect
     - table write: offsets, landed (with PSLVERR), no effect
   * - seed 1
     - 59, 44 (21), 15
     - 53, 39 (22), 14
   * - seed 2
     - 57, 42 (21), 15
     - 53, 39 (21), 14
   * - seed 3
     - 56, 41 (21), 15
     - 53, 39 (21), 14

Three copies of the RTL, each changed in ``tyr_core_regs.sv`` alone, fail
the new check in ``resets`` with seed 1. A copy that passes the coefficient
request on one cycle later fails at offset 15, and fails there with seeds 2
and 3 as well: ``coefficient write at offset 15 has no effect, but rst_n was
high at clk edge 8 after the access edge, so it lands``. A copy that does
the same to the table request fails at offset 14: ``table write at offset
14 has no effect, but rst_n was high at clk edge 7 after the access edge, so
it lands``. A copy that takes the request through one synchronizer flop
instead of two fails at offset 14 of the coefficient write and offset 13 of
the table write: ``coefficient write at offset 14 landed, but rst_n was low
at clk edge 8 after the access edge, so it has no effect``.

The sweep writes an LTF table word only. The mask table shares its access
sequence in the RTL but is not swept. The rule holds at the ports of the
RTL, and the resolution of a synchronizer in silicon, which can move the
deciding edge by one, is not simulated. The sign-off command's mutant check
has not been run with this testbench.

The eight testbench runs take 17.2 s together in Verilator without the
added cases and 14.3 s with them, by the wall-clock times that Verilator
gives in the logs of the sign-off command's bench check.

Clock gating review
-------------------

Release 1.4 put most registers of both levels behind clock gates. The
changed plan was reviewed the same way, from the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate's clock reaches it about 150 ps at SS before its registers' own
       clock. An enable formed from an input port arrives after the gate's
       latch has closed, so the bank misses the load at SS.
     - serious
     - Enables come from registers through a few gates. Ports feed only
       ungated input registers, and the descriptor port register is gated
       by the registered ``desc_ready``.
     - sign-off slack at every gate's enable, every mode and corner
   * - G2
     - A bank with a synchronous reset whose gate is closed during reset
       keeps its power-up value after ``rst_n`` rises.
     - serious
     - Such a gate has ``!rst_n`` in its enable.
     - ``resets``; the four-state run from reset (``make xcheck``)
   * - G3
     - In shift, a closed gate stops its registers, and every chain through
       them reads a stuck value.
     - serious
     - Every gate's test enable is ``scan_en``.
     - scan shift simulation through every chain of both final netlists
   * - G4
     - The coefficient store's two banks swap roles at a subchannel's end.
       A fill word that returned in the cycle of a swap would go to the bank
       that has just become current.
     - moderate
     - The word's bank is taken with the swap of its own cycle. The protocol
       puts 42 or more groups between a fill and the next swap, and the
       first word after a header never swaps, so the case cannot arise.
     - ``bandwidths``, ``ndps``, ``workload``; no proof covers the case
   * - G5
     - The IFFT data register holds on ``ifftN_ready``. Gating it on ready
       puts a port into a gate's enable (G1).
     - moderate
     - Its gate opens while the register may differ from its queue's head,
       and ready still selects the hold inside.
     - ``stalls``
   * - G6
     - The broadcast now holds its last word while invalid. A partition that
       read any field but valid while valid is low would see that word, not
       zero.
     - minor
     - The partition reads only valid while valid is low, and the interface
       specification leaves the other bits undefined then.
     - every testbench run
   * - G7
     - A gate whose registers lie along a macro edge or across the block
       gets a deep subtree, which routing makes later than the tree
       builder's estimate. The registers then spread beyond the plan's skew.
     - moderate
     - The gates are ICGx5 cells, and leaves span 20 um at most. The
       partition's skew target stays open (README, Open items).
     - the project's clock report on the final layouts
