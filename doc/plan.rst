Tyrannulet-SND plan
===================

Tyrannulet-SND builds the frequency-domain LTF symbols of a null data packet
(NDP) for the eight transmit chains of a Wi-Fi access point. The MAC scheduler
starts an NDP with a 64-bit descriptor. The top expands the session key, runs
two AES-256 engines in counter mode for the secure ranging LTF, and a tone
builder turns the base LTF, the masks, the P-matrix sign and the cyclic shift
of each stream into tone values. These are broadcast to four identical
partitions of two chains each, which apply the spatial-mapping coefficients,
sum over streams and write double-buffered grids. The IFFT reads each chain's
grid on a 128-bit valid/ready port. The block is built in ASAP7 for a 709 ps
core clock (1.41 GHz) at SS, 0.63 V, 100 C.

What is seen at the ports and registers is specified in the Tyrannulet-SND
interface document. This plan gives the structure behind it,
its budgets and its layout.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - macros
   * - top
     - ``tyr_snd``
     - 1
     - 36,000 cells of its own
     - 3 of 256x64 (base LTF, masks, generator buffer)
   * - partition
     - ``tyr_part``
     - ``u_part0`` to ``u_part3``
     - 62,000 cells at six lanes
     - 16 of 256x128 (grids), 1 of 128x64 (coefficients)

With 4 x 62,000 + 36,000 = 284,000 cells and 3 + 4 x 17 = 71 macros the block
is too large for one sign-off run, so the partition is hardened once and
placed four times. The estimate counted every placed cell. On the final
layouts a partition holds 52,081 placed cells and the top 55,580 of its own,
tap cells, spares and repair included (PART16, TOP29, the flow's count),
which makes 4 x 52,081 + 55,580 = 263,904, 7.1% under the estimate, at the
largest LANES of six. The corrected estimate is therefore about 264,000
placed cells, of which 178,867 come from synthesis (4 x 36,002 in the
partitions and 34,859 at the top).

The partition is placed in orientation N or FN and never rotated by 90
degrees, because that would turn the direction of its M1 to M6 pins and
straps against the top's tracks.

The sizing parameter ``LANES`` is the number of tones that a partition takes
per cycle. It is 6 as planned and may be set from 3 to 6. The broadcast word
is 22 x ``LANES`` + 8 bits wide, 140 bits at six.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - period in func, capture and bist
     - period in shift
     - reset
   * - ``clk``
     - core, both levels
     - 0.709 ns
     - 10 ns
     - ``rst_n``
   * - ``pclk``
     - APB slave at the top
     - 5.0 ns
     - 10 ns
     - ``presetn``
   * - ``tck``
     - TAP at the top
     - 20.0 ns
     - 10 ns
     - ``trst_n``

The three clocks are asynchronous to each other. The partition has ``clk``
alone. Logic is reset synchronously from its own domain's synchronized reset,
because the kit has no scan flop with an asynchronous reset. Only the reset
synchronizers, the TAP state and instruction flops and the TAP-to-core
request flop are reset asynchronously. They are asynchronous-reset flops with
a scan multiplexer in front, and ``test_mode`` blocks their reset so that they
stay in the scan chains. The top registers the synchronized core reset along
the same number of stages as the broadcast, so all four partitions leave
reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - memory inputs
   * - ``func``
     - 0
     - 0
     - functional periods
     - datapath
   * - ``shift``
     - 1
     - 1
     - 100 MHz each
     - datapath
   * - ``capture``
     - 0
     - 1
     - functional periods
     - datapath
   * - ``bist``
     - 0
     - 0
     - functional periods
     - BIST engines

In ``bist`` the memory input multiplexers are set by case analysis. Every mode
is timed at both levels, SS for setup and FF for hold, with TT for power.

Data flow
---------

Sequencer
~~~~~~~~~

A descriptor is taken when the core is idle (``desc_ready`` high). The
sequencer walks the NDP in the order symbol, tone group, stream. A tone group
is ``LANES`` consecutive tones, so each lane holds one tone for all the
streams of its group in consecutive cycles and can sum them in place. The
first word of every NDP is a header that carries the bandwidth, stream count
and symbol count to the partitions, because a partition must know the band
of a symbol before its first tone arrives.

Keystream
~~~~~~~~~

The 256-bit key is expanded into 15 round keys of 128 bits, held in flops at
the top. Each AES engine splits a round into two register stages (SubBytes,
then ShiftRows, MixColumns and AddRoundKey), so its state loop takes two
cycles per round and one block takes 14 x 2 = 28 cycles. Two blocks are
interleaved in the two stages, so each engine finishes one block every 14
cycles and the two engines together give

    2 x 128 bits / 14 cycles = 18.29 bits a cycle.

A data word takes 3 bits per lane, 18 bits at six lanes, which leaves a
margin of 1.6%. The keystream is used as one continuous bit string across
block boundaries, and lanes past the band consume their bits too, so the rate
needs no rounding. Discarding the two bits that remain of every block after
42 three-bit values would cut the supply to 2 x 126 / 14 = 18.0 bits a cycle
and leave no margin. At fewer lanes the margin grows (9 bits a cycle at
three).

The generator buffer (256x64, 16,384 bits) holds keystream ahead of the
builder. It covers the start-up of the engines, 28 cycles to the first
blocks, and the turn between symbols, so that the builder does not wait
within an NDP. With a 1.6% surplus the buffer is refilled only slowly, so it
is filled before the first data word of a secure NDP. The interface allows
this, because it sets only a lower bound of 16 cycles between the header and
the first data word.

Tone builder
~~~~~~~~~~~~

The base LTF and mask tables hold all five bandwidths at 2 bits a tone,
256 + 512 + 1,024 + 2,048 + 4,096 = 7,936 tones or 15,872 bits of a 256x64
macro's 16,384, so NDPs of different bandwidths can follow each other with no
reload. A 64-bit table word holds 32 tones, more than five groups of six, so
one read every few cycles keeps the builder supplied. The current and the
next word are held, because a group can straddle two words.

Every tone-stream value is a unit phasor or zero. The builder therefore adds
phases, not products: the BPSK code of the base LTF (0 or 512), the 8-PSK
point of the keystream (128 k), the P-matrix sign (0 or 512) and the cyclic
shift ((t' - N / 2) x step, modulo 1,024). A sine and cosine lookup of the
10-bit phase gives the 11-bit I and Q. The smoothing group start t' is kept
in a register that is loaded at every tone whose smoothing bit is set, and
must be carried between tone groups.

Broadcast
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - builder output
     - corner
   * - 1
     - fan-out, one per arm
     - corner, at the arm's channel mouth
   * - 2
     - ``bc_data`` input register
     - inside each partition, at its south edge
   * - 3
     - lane registers
     - lane area of each partition
   * - 4, 5
     - spare
     - one repeater register stage each, added to every path alike

The word reaches every lane in cycle 3, two cycles inside the allowed five.
Every partition sees a word in the same cycle, because every path has the
same number of registers. The longest unregistered wires are those of cycle
1 to 2 and are estimated in the floorplan below.

Lanes and coefficients
~~~~~~~~~~~~~~~~~~~~~~

Each lane multiplies its value by the coefficient of its tone's 20 MHz
subchannel, once for each of the partition's two chains, and adds the
products over the streams.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - derivation
   * - tone value
     - 11 + 11
     - I and Q within plus or minus 1,023
   * - coefficient
     - 10 + 10
     - -512 to 511
   * - real part of one complex product
     - 21
     - 2 x 1,023 x 512 = 1,047,552 < 2^20
   * - sum of eight streams
     - 24
     - 8 x 1,047,552 = 8,380,416 < 2^23
   * - output
     - 16 + 16
     - (sum + 128) >> 8, at most 32,736 in size

The output stays within 16 bits, so the lanes need no saturation.

The coefficient memory holds one 40-bit word per subchannel and stream, with
both chains' coefficients. A tone group can straddle two subchannels (tones
252 to 257 at six lanes) while the stream changes every cycle, so a one-port
memory cannot serve the lanes directly. The words of all eight streams of the
current and of the next subchannel are held in flops, 2 x 8 x 40 = 640 bits.
They form two banks whose roles are exchanged at a change of subchannel, so
no word is copied, and each lane selects its bank by a flag that the lane
control registers with the tone's other tags. A word returning from the
memory is written into the bank that will be current or next in the cycle it
arrives. At six lanes every subchannel is used by 43 or 44 tone groups, and
between the last group that uses subchannel i and the first that uses
subchannel i + 2 lie at least 42 groups. Each group takes one cycle per
stream, so the eight reads that refill the freed half have 42 cycles or more.

Grids
~~~~~

Each chain has two grid buffers of four 256x128 banks. A word holds four
tones of 32 bits (16-bit I and Q). Tone t is placed in

* bank (t >> 2) & 3,
* address t >> 4,
* slot t & 3,

so that consecutive words fall in consecutive banks. The macros have no write
mask, so tones are collected into whole words before they are written. At six
lanes a group starts at slot 0 or 2. It completes one word and half of the
next, or the held half and one more word, so at most two words are written a
cycle, always in two different banks. Completing three words would take at
least nine tones. Lanes past the band write nothing.

The bandwidth of each symbol is stored with its buffer and sets its read
length, 64 x 2^bw words. The IFFT reads word 0 to the last in order, from
the other buffer than the one being built, so reads and writes never meet on
one macro.

A partition returns one credit when both of its chains have read the last
word of a buffer. The builder keeps a count of 2 credits per partition and
starts a symbol only when all four counts are above zero.

Throughput
~~~~~~~~~~

A symbol of S streams and N tones takes S x ceil(N / ``LANES``) cycles. The
last group of a 4,096-tone symbol holds only 4,096 - 682 x 6 = 4 tones, so an
eight-stream, 320 MHz symbol takes 8 x 683 = 5,464 cycles, two more than
32,768 / 6.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles per symbol (8 streams, 320 MHz)
     - IFFT symbol of 19,176 cycles over it
   * - 6
     - 5,464
     - 3.51
   * - 5
     - 6,560
     - 2.92
   * - 4
     - 8,192
     - 2.34
   * - 3
     - 10,928
     - 1.75

The workload's figure ``symbol_cycles`` is held to at most 5,516, which leaves
52 cycles (about 1%) for the turn between symbols.

Timing
------

Period budget
~~~~~~~~~~~~~

The figures below are from the kit's LVT Liberty at SS for a flop to flop
path with light load, and from the SRAM abstract Liberty for the macros. The
macro figures are those of an abstract model and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - flop to flop
     - macro read to flop
     - flop to macro write
   * - period
     - 709 ps
     - 709 ps
     - 709 ps
   * - setup uncertainty
     - 21
     - 21
     - 21
   * - launch (clock to output)
     - 48
     - 218 - 40 = 178
     - 48
   * - setup
     - 16
     - 16
     - 50 + 40 = 90
   * - left for logic and wire
     - 624
     - 494
     - 550
   * - after a 5% late derate
     - about 594
     - about 470
     - about 524

The 40 ps in the macro columns is the early clock of the macros (see Clocks).
At about 20 ps a loaded gate at SS, a flop to flop stage holds some 30 gate
levels. An AES half round (SubBytes, or MixColumns with AddRoundKey and the
round key multiplexer) fits one stage, as does a 10-bit phase sum with the
sine lookup. The lane multiplier and the accumulation are given one stage
each.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay
     - left inside
   * - descriptor in
     - 390 ps
     - 709 - 390 - 21 - 16 = 282 ps to the first register
   * - ``desc_ready`` out
     - 390 ps
     - 709 - 390 - 21 - 48 = 250 ps from a register and the AND with its
       reset synchronizer
   * - IFFT data, valid, last out
     - 250 ps
     - 709 - 250 - 21 - 48 = 390 ps from the grid output register
   * - IFFT ready in
     - 250 ps
     - 709 - 250 - 21 - 16 = 422 ps to a register
   * - APB
     - 2.25 ns
     - 5 - 2.25 - 0.021 = 2.73 ns
   * - TAP
     - 8 ns
     - TDO changes on the falling edge, which leaves 20 / 2 - 8 = 2 ns for
       clock to TDO

Each budget counts from the mean clock arrival of the level's own registers
at the corner being timed. The constraints refer the port delays to the
clock pin of the register whose arrival lies nearest that mean, so that the
insertion delay is common to the port and its register, and a port register
off the mean pays only its offset (on layout TOP29 the top's port
registers lie 7.6 ps before to 1.1 ps after the mean at SS and 2.3 ps
before to 5.9 ps after it at FF). The minimum delay at every port is 0, and hold is repaired at
FF. The chip must launch and capture at the block's ports at that mean
arrival, which the integration notes give for each corner.

Descriptor and IFFT ports meet a register with at most a few gates between,
so these budgets hold without special placement. The descriptor is registered
at the port (a transfer only loads the input register and a pending flag), and
the key expansion spends two cycles on each round key, because the first
layout of the top missed by 72 ps on ``desc_valid`` and by 87 ps on the S-box
and XOR chain of one key step. An expansion takes 26 cycles, during which
``desc_ready`` stays low.

Timing exceptions
~~~~~~~~~~~~~~~~~

Crossings between the three clocks, and the asynchronous resets, are bounded
by a maximum delay of one core period with latency ignored, and have no hold
check. Outside shift, ``scan_in`` is held by the tester and is bounded the
same way, from the top's port to the first scan flop of the chain. It reaches
only the scan inputs of flops, which take it in shift alone, where the port
has its 4 ns budget, so one core period asks more than the design needs, but
the specification caps every maximum delay at one core period. The period is
split at the partition's pin, as the broadcast ports' budgets are. A
partition's own constraints bound its scan inputs by 300 ps to the first
flop, which covers the input buffer and a buffered route across the full
193 um height of the partition (the first flop of a chain can lie at the
far edge). The top's route to the farthest partition then has 409 ps, and it
took 339 ps at SS on layout TOP4 without any repair aimed at it. Without a
share of its own the partition's worst such path was 441 ps from the pin,
and flat timing missed by 103 ps. The top's own timing cannot check the
split, because a partition's view refers its scan input arcs to the
partition's clock pin, so the flat timing check holds the sum to one core
period. The
lockup latches where a top chain changes clock domain feed only the scan
input of a flop of another clock; outside shift, where the clocks are
asynchronous, that hop is bounded by one core period as the other crossings
are, and in shift it keeps its half-period check with the clocks in phase.

One exception lies inside one clock. Outside shift, the partitions' scan
outputs are timed against the 14th core edge (a multicycle of 14 for setup
and 13 for hold) with the 4 ns output budget of shift. The tester reads
``scan_out`` only while shifting, 4 ns before a shift edge, and the first
shift edge after a capture follows the last core edge by at least one shift
period (10 ns), while 14 core periods are 9.93 ns. A scan output therefore
has at least 14 core periods, less the 4 ns budget, to settle after the
capture that set it, and nothing else reads it. The scan shift testbench
asserts this on its tester waveforms: every strobe of ``scan_out`` comes with
``scan_en`` high, at least 5.926 ns after the last capture edge and at least
6 ns after the last shift edge, a falling edge counting from the rising edge
half a period before it because of the lockup latch at each chain end. With
the first shift edge one shift period after the capture the strobe has 74 ps
to spare, and a run with the first shift edge 13 core periods after the
capture fails the assertion (``make scan-timing-negative``). In shift itself
the outputs keep their ordinary budget against the 10 ns clock, which the
scan shift simulation of every chain exercises.

Test
----

Scan
~~~~

There are 64 chains to the chip's compressor, each within one partition or
the top. Each partition takes 12 and the top 16, 4 x 12 + 16 = 64. The top's
chains must not be longer than a partition's, and a partition's chains must
lie within 2% of each other. With F_p flops in a partition and F_t at the top
the split holds while F_t / 16 <= F_p / 12, that is while the top has no more
than 4 / 3 of a partition's flops. The first synthesis gave 6,677 top flops
against 6,282 in a partition, 1.06 times, so the planned split stands.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - chain length
   * - partition
     - 12
     - 6,282
     - 523 and 524
   * - top
     - 16
     - 6,677
     - 417 and 418

Chains are stitched by placement. A lockup latch stands where a chain changes
clock domain and at every partition scan output. Clock gates are the kit's
ICG cells behind a wrapper, held open by the test enable in scan. Every SRAM
has its own clock gate, enabled only in the cycles in which it is accessed,
because the macros' Liberty charges power on every clock edge, and the
register banks that hold have theirs too (see Clock gating).

Memory BIST
~~~~~~~~~~~

Each partition has a BIST engine for its 17 macros and the top has one for
its three. All run March C- at once, with a solid and then a checkerboard
background. March C- makes 10 operations per address, so the 256-word macros
need

    2 x 10 x 256 = 5,120 cycles

plus set-up, a quarter of the 20,000-cycle limit. The 128-word coefficient
memory ends after 2,560. A BIST controller in the core domain starts the
engines and collects done and one fail bit per macro (71 bits). It is started
and read from APB and from the TAP (instructions BYPASS, IDCODE, MBIST_CTRL
and MBIST_STATUS, 4-bit instruction register, no boundary register because
the block has no pads).

A start is taken only while no NDP or key expansion runs and all grids are
read. ``desc_ready`` is low while BIST runs. BIST overwrites every macro, so
the tables and coefficients must be loaded again after it. The TAP-to-core
request flop is cleared asynchronously by ``trst_n`` and by the core reset,
so that a request left while ``tck`` is stopped cannot start BIST later on
its own.

Crossings
~~~~~~~~~

APB accesses to core-side registers and memories cross by a request and
acknowledge handshake with held data, and the TAP's requests and the status
back cross the same way. The key and nonce cross as held data, qualified by
the synchronized load request. While the core is in reset, a synchronized
copy of its reset ends every core-side access at once, except one whose
answer is already on the bus, which completes with that answer.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is standard-cell area, with taps, buffers and clock tree, over the
core area less the macros. It is 62% on the final layout and is measured by
the project's own floorplan check. The sign-off command's utilization counts
the macros too and will read about 85%.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cells, 62,000 x 0.125 um2
     - 7,750 um2
   * - scan, clock tree and hold buffers, 20% more
     - 9,300 um2
   * - core less macros at 62%
     - 15,000 um2
   * - macros, 16 x 16.72 x 84 + 16.72 x 21.6
     - 22,833 um2
   * - partition core
     - 37,833 um2, about 195 x 195 um
   * - routed partition, first layout
     - 6,640 um2 of cells in a core of 175.5 x 193.05 um, 60.1%

The grid macros stand in mirrored pairs whose pin edges face a shared
channel, two rows of four pairs in the northern part (2 x 84 = 168 um of
height). The read multiplexers and grid output registers lie along the north
edge and the lanes and the coefficient memory along the south edge, where the
broadcast enters. Routing over the macros uses M5 and M6, because the macros
block M1 to M4. A square of 195 um leaves only 27 um of height beside the two
macro rows, so the floorplan takes the height from the two macro rows and the
south band and the width from the utilization target. The synthesized
partition has 41,131 cells, two thirds of the estimate, so the core is
175.5 x 193.05 um. Cell area grew 1.16 times from synthesis to the routed
layout of that first core, a little less than the 1.2 assumed, and
utilization ended at 60.1%. The floorplan now sizes the core by a growth of
1.165, which gave 173.77 x 193.05 um, and layout PART4 held
62.8% with its ECO stage.

Broadcast, configuration, BIST, clock, reset and scan pins are on the south
edge and the grid pins on the north edge, so data flows north through the
partition.

Top
~~~

The top outline is an L. With W and H the partition's width and height and c
the channel width (at most 12 um), its outer corner is at the origin, one arm
runs east and one north, and the notch at the north-east holds the IFFT
cluster.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - corner (AES, key flops, builder, APB, TAP, BIST controller, 3 macros)
     - 0 to W
     - 0 to H + c
   * - feed channel
     - W to 3W + 2c
     - 0 to c
   * - P0
     - W + c to 2W + c
     - c to H + c
   * - P1
     - 2W + 2c to 3W + 2c
     - c to H + c
   * - P2
     - 0 to W
     - H + 2c to 2H + 2c
   * - P3
     - 0 to W
     - 2H + 3c to 3H + 3c
   * - top channel
     - 0 to W + c
     - 3H + 3c to 3H + 4c
   * - notch channel
     - W to W + c
     - H + c to 3H + 4c

At W = H = 195 um and c = 12 um the arms are 609 um long and 207 um wide and
the L covers about 0.214 mm2. The corner is a whole partition footprint and
is only partly filled by the top's own logic. Its free area holds decap and
the fan-out to both arms. Descriptor, APB, TAP and scan ports sit on the west
and south edges of the corner.

In this kit M7 is vertical, so only the north arm can be crossed on M7. The
broadcast to P3 runs over P2 on M7 from the corner's north edge to P3's south
edge, c + H + c = 219 um with no repeater. From the kit's RC for M7 (12.5 ohm
and 0.147 fF per um) that wire has 2.7 kohm and 32 fF, about 33 ps of
distributed delay. About 100 ps is budgeted for it with driver and slew at SS,
well within the 594 ps of a stage. The east arm is fed along the feed
channel, where repeaters can be placed. Its longest path runs from the corner
to the middle of P1's south edge, about 2c + 1.5W = 317 um.

Feed channel
~~~~~~~~~~~~

A 12 um channel running east holds 250 tracks of M4 (48 nm pitch) and 187 of
M6 (64 nm pitch), 437 together. Separate broadcast and configuration buses
for P0 and P1 would need more than 510 wires. The arm therefore carries one
broadcast bus and one configuration bus, tapped by both partitions, and the
configuration data is 20 bits wide (one coefficient's I and Q).

.. list-table::
   :header-rows: 1

   * - signals
     - shared by the arm
     - per partition
   * - broadcast
     - 140
     - 1 (credit)
   * - configuration
     - 29 (write, 8 address, 20 data)
     - 22 (valid, done, 20 read data)
   * - BIST
     - 2 (mode, start)
     - 18 (done, 17 fail)
   * - scan
     - 2 (enable, test mode)
     - 24 (12 in, 12 out)
   * - reset
     - 1
     -
   * - total
     - 174
     - 65

At the west end of the channel 174 + 2 x 65 = 304 wires use 70% of the 437
tracks, which leaves room for the repeaters' pin access.

Notch channel
~~~~~~~~~~~~~

Each partition has 262 grid ports (two chains of 128 data bits, valid, ready
and last). P0 and P1 face the notch with their north edges. P2's grid wires
leave through the channel between P2 and P3, and P3's through the top
channel, into the notch channel. Their ports stand on the notch edge in a
band of about 25 um centred on the mouth of the channel above each partition,
since ports spread over the whole height of a partition took up to 360 um of
route and missed the IFFT budget by 69 ps. A 12 um mouth holds 250 tracks of
M4 alone, too few for 262, so the wires use both layers of each direction
(437 tracks).

Power
-----

Partitions use M1 to M6 for signals and supply, with their supply pins on M6.
The top routes signals up to M7, reaches the partitions' M6 pins with M7
straps, and uses M8 and M9 for the mesh under the bumps. VDD and VSS bumps
share one array on a 50 um pitch, the nets alternating along rows and
columns from a VDD bump at (25, 25) um, so that each rail has a bump every
5,000 um2 and a rail's nearest bumps stand 71 um apart. Each bump is fed at
several points on the M9 straps under it, not at one.

The static drop is limited to 3% per rail at 1.25 times the power of a
secure, eight-stream, 320 MHz NDP with the grids written and read at once.
That NDP is the workload test's third part, after the table, coefficient
and key loads, and the test prints its first and last cycles (78,135 and
122,945). Both levels' power and IR checks take that span, which is about a
third of the run and draws about twice the run's average power in the cells.
Most of the path from the bumps lies in the top's mesh, so the limit is
shared as 0.5% in the partition and 2.5% at the top. Drop is linear in
current, so at the NDP's own power the limits are 0.5 / 1.25 = 0.4% and
2.5 / 1.25 = 2.0%.

The partition's grid has M1 and M2 rails, M5 straps of 0.12 um every 1.8 um
and M6 straps of 0.16 um every 5.4 um, whose 36 shapes a rail are its supply
pins. The M5 pitch follows from the drop along the thin M1 and M2 rails
between M5 via stacks: at 5.4 um the partition dropped 1.68%, at 2.7 um
0.6%, and at 1.8 um 0.33%, for about a fifth of the M5 tracks. At the top,
M8 and M9 carry 1.48 um straps every 5 um a pair, ten a rail between bumps,
1.02 um apart, since the LEF asks 1 um between wires of 1 um or wider that
run side by side.
The M9 straps stand a quarter pitch either side of each bump column, so
that a 16 um pad covers three straps of its net whichever net it carries,
and each is fed at three points along it. With a pair every 6.25 um a VDD
pad covered only two, and the top dropped 2.10% at the NDP's power. Over
each partition a VSS and a VDD M7 strap stand either side of the middle of
its pin shapes, on a 10.8 um pitch. At the NDP's power the partition drops
0.28% and the top 1.86% (VDD) and 1.92% (VSS), 2.20% in all
against 2.4%. With 1.8 um straps, which broke that spacing, the top dropped
1.56% and 1.58%.

Macro power is added to the Liberty power as 2.5 mW for each 256x128, all of
which are active in the workload, and 1.5 mW for each other macro. That is
16 x 2.5 + 1.5 = 41.5 mW a partition and 4.5 mW at the top, 170.5 mW in all.
The per-macro clock gates keep the Liberty's charge per clock edge to the
cycles in which a macro is accessed.

Power budget
~~~~~~~~~~~~

The cells' power is the sign-off power check's total less its macro power,
at TT, summed over the four partitions and the top's own logic. The top
counts each partition at the power of the partition's own sign-off run of
the same build, which ``make check-partition-power`` compares with the
top's configuration. From release 1.4 on the cells draw at least 15% less
than release 1.3's 118.76 mW, so at most 100.95 mW, and with ``clk``
running, no NDP in flight and APB quiet at most 30% of the workload's
figure. Release 1.3's
figure is the average of the whole workload run, so the comparison takes
that span at both releases (``make power-whole-run``), while sign-off takes
the NDP's. The cells draw 69.59 mW over the whole run and 152.91 mW during
the NDP (run record, Release 1.5).

Clock gating
~~~~~~~~~~~~

A flop draws most of its power at its clock pin, on every edge, whether or
not its value changes. Register banks in the partition that hold for most
cycles are therefore clocked through ``tyr_clock_gate``, the wrapper of the
kit's ICG cell, with ``scan_en`` on its test enable as for the SRAMs. A gated
register loads at every edge of its gated clock, so it has no hold
multiplexer. One gate drives at most 64 registers, and a wider bank is split
into slices, each with its own gate on the same enable.

The gate's clock arrives ahead of the clock of the registers it drives, so
its enable has less than a cycle. Every enable is therefore formed from
registers through a few gates and never from an input port. The only
exception is ``rst_n``, because a gate over registers with a synchronous
reset is also open while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - enable
     - gates x registers
   * - each lane
     - lane register; value and Booth digits; real and imaginary products;
       sums
     - broadcast valid; stage 3 valid; stage 4 valid; stage 5 valid
     - 1 x 22; 1 x 22 and 2 x 30; 4 x 48; 2 x 48
   * - lane control
     - group position and stage 3 tags; header fields; current subchannel;
       stage 4 to 6 tags
     - data word; header; any word; valid of the stage before
     - 1 x 43, 1 x 7, 1 x 4, 3 x 25
   * - grid writer
     - bank data; open word
     - a group's end, for the two banks that it can write; a group's end
     - 16 x 64; 3 x 64
   * - each grid reader
     - queue entries; IFFT data; access and data stage tags
     - data valid and the entry's write pointer; data differs from the queue
       head; either buffer full
     - 12 x 43; 2 x 64; 1 x 8
   * - coefficient store
     - stream words; read data for the configuration path; write data;
       issue and data stage
     - data valid for that bank and stream; configuration data valid; write
       waiting; an issue, access valid
     - 16 x 40; 1 x 64 and 1 x 20; 1 x 64; 1 x 12 and 1 x 6
   * - each grid macro wrapper
     - port address
     - a group's end, or its buffer full
     - 1 x 8
   * - each BIST collar
     - mode and fail flags
     - ``bist_mode`` now or in the cycle before
     - 1 x 2
   * - BIST engine
     - all
     - busy or a start
     - 1 x 34

Registers that feed only data which is unused while its valid is low load
only with that valid, so the lanes and their tags stop between NDPs and
their products do not toggle. Registers seen at the ports keep their exact
behaviour. The IFFT data register is clocked only while it may differ from
its queue's head, and ``ifftN_ready`` still selects its hold inside, so the
port stays out of the enable. The broadcast input register and the
configuration capture registers load in the cycle that a port marks, so they
have no gate.

There is no gate over the whole partition. Between NDPs the bank gates are
closed, and the clock reaches only the gates themselves and the ungated
registers, such as the valid flags, pointers and counters.

At the top the round keys hold from one key load to the next, the
configuration registers between APB accesses, and the engines, builder and
fan-out between blocks and NDPs. The same rules apply, and the descriptor
port register is gated by the ready register behind ``desc_ready``, since
only a transfer is ever judged. Gates stay inside ``clk``: the APB slave (``pclk``) and the TAP
(``tck``) are not gated.

.. list-table::
   :header-rows: 1

   * - unit
     - bank
     - registers
     - gates
     - enable
   * - key expansion
     - round keys 13 and 14
     - 256
     - 4
     - reset, key load or a step
   * - key expansion
     - round keys 0 to 12
     - 1,664
     - 26
     - reset, or a step without a key load
   * - key expansion
     - S-box word
     - 32
     - 1
     - first cycle of a step
   * - AES engine (each of two)
     - SubBytes state and round key
     - 256
     - 4
     - a block in the round state (``mix_valid``)
   * - AES engine (each of two)
     - round state
     - 128
     - 2
     - a new block, or a block back from the SubBytes stage
   * - AES engine (each of two)
     - output block
     - 128
     - 2
     - last round of a block
   * - keystream
     - counter block nonce
     - 96
     - 2
     - keystream start
   * - keystream
     - counter block count
     - 32
     - 1
     - start or a block injected
   * - keystream
     - buffer write data
     - 64
     - 1
     - buffer write
   * - keystream
     - word queue
     - 256
     - 4
     - a read landing in the word, or a pop (the top word takes reads only)
   * - core registers
     - request address, data and direction
     - 45
     - 1
     - request taken
   * - core registers
     - key and nonce
     - 352
     - 6
     - reset or key load
   * - core registers
     - APB response (read data and error)
     - 33
     - 1
     - reset or an answer to the request
   * - core registers
     - CSD steps
     - 80
     - 8
     - reset, or a write to the stream's step one cycle after the decision
   * - BIST controller
     - cycle count
     - 16
     - 1
     - reset, launch, or a run below the count's limit
   * - BIST controller
     - fail bits
     - 71
     - 2
     - reset, launch or finish
   * - BIST controller
     - status towards the TAP
     - 75
     - 2
     - reset or a toggle sent
   * - sequencer
     - descriptor port register
     - 60
     - 1
     - ``port_ready``, the register behind ``desc_ready``
   * - sequencer
     - NDP fields and counter
     - 59
     - 1
     - descriptor pending
   * - sequencer
     - step register (all but its three flags)
     - 40
     - 1
     - state RUN
   * - fan-out
     - broadcast word, each arm
     - 139
     - 3
     - builder output valid
   * - fan-out
     - configuration request, each arm
     - 29
     - 1
     - request to that arm
   * - builder
     - table access registers
     - 35
     - 1
     - access start
   * - builder
     - read-modify-write data and read data
     - 96
     - 2
     - access data cycle
   * - builder
     - table window, low and high words
     - 256
     - 4
     - word loaded or window shifted
   * - builder
     - stages 1 to 4
     - 292
     - 7
     - data word in the stage before
   * - builder
     - phase accumulators and smoothing carries
     - 160
     - 16
     - prime or a data word of the stream
   * - builder
     - sine and cosine look-up
     - 138
     - 3
     - data word in stage 4
   * - builder
     - broadcast word
     - 139
     - 3
     - reset, data or header word

That makes 123 register gates on 5,707 of the top's 6,774 registers, besides
the three gates of the top's SRAMs. The registers left on the free-running
clock are control state, counters and pipelines that change in many cycles,
registers that sample the partitions' returns, and the registers of ``pclk``
and ``tck``.

Most enables are a register or one or two gates after registers. Some are
deeper, because the load they stand for is decided late in the cycle: the
key and nonce load and the APB response (behind the refusal of a request),
the BIST cycle count and fail bits (behind the launch), the keystream's
counter block count and round state loads (behind the injection of a block)
and the word queue (behind a pop). The CSD steps shared that refusal and are
written one cycle after the decision instead, from a registered flag. Address
and data still hold in that cycle, and no NDP can start before the request has
ended, so the delay cannot be seen.

Between words the builder clears only the valid bit of its output register.
The other fields keep the last valid word, and both fan-out stages take a
word only when it is valid, so the 139 other wires of each arm switch only
with data. A partition reads no field but valid while valid is low.

Each AES engine's round counters run in every cycle to keep the slots' turns,
so the select of the 16-way round key multiplexer is held at 0 while no block
is in the round state, and the multiplexer's 128 outputs stay still between
blocks.

Clocks
------

``clk`` enters at the corner, on its south edge. It drives one root buffer
beside the port, and the root feeds two kinds of branch: a trunk of
repeaters to the clock pin on each partition's south edge, and the local
tree of the top's own registers and SRAMs. ``pclk`` and ``tck`` reach only
the APB slave and the TAP at the corner.

Each trunk starts with a head beside the root and runs along the rows, with
a BUFx16f repeater every 100 um, to a tap 6 um below its partition's pin.
The trunks of P0 and P1 run east along the feed channel under them, those
of P2 and P3 north through the corner. No cell can stand over a partition,
so P3's trunk crosses P2 unbuffered on M7, between P2's supply straps, from
the last row below P2 to the tap in the channel between P2 and P3. Trunk
wires have twice the width and spacing of the layer. The pins are found
from the partitions' abstracts, not from coordinates.

A partition's registers are clocked at its pin plus its own insertion, which
the partition's clock report gives as 303.9 ps at SS and 191.2 ps at FF
(layout PART15, seen from the top). The trunks to P1 and P3, the farthest at
about 400 um and 420 um of wire, take about 240 ps at SS, so the
partitions' registers come about 555 ps after the port at SS. The top's
local tree covers 6,800 registers over the corner and the feed channel and
takes about 330 ps from its root. Delay cells at the local tree's root make
up the difference once for all of the top's registers, and delay cells in
front of a tap align the nearer partitions with the farthest. The flow aligns the
branches three times, on estimated wires after the tree, on the global
routes and on the extraction of the routed layout, because each step reads
the trunks' long wires differently.

Wire delay hardly changes between the corners while cell delay falls by a
factor of about 1.75 from SS to FF. A partition's branch holds more wire
(the trunk and the partition's own tree) than the
top's (47 ps of 510 ps), so a branch that is aligned at SS comes late at
FF. Two measures offset this. The delay cells differ by threshold: the
top's are SLVT buffers, whose delay falls 1.6 times from SS to FF, and the
partitions' RVT buffers, 1.85 times. The partitions' registers are aimed
8 ps before the top's at SS, so that they come about as far after them at
FF.

The targets are: insertion of the top's registers of about 560 ps at SS and
345 ps at FF, from the farthest trunk and the partition's insertion, a skew
of at most 40 ps at SS and 25 ps at FF among the top's registers, 10 ps
among its port registers and 20 ps among a partition's registers, the mean
of the partitions' registers within 10 ps of the top's mean at both
corners, and no pair of a partition register and a top register more than
30 ps apart at either corner. With
5% of variation late on the launch branch and early on the capture branch,
a path whose branches part at the root, such as one from a top register
into a partition, loses about 0.05 x (560 + 560) = 56 ps at SS, against
70 ps with the single tree of release 1.0, whose insertion was 720 ps, and
51 ps in release 1.3, whose partitions had no clock gates. On
TOP11 every target was met but the skew of the top's registers at FF,
27.6 ps, which one register set: the reset register of the north arm's
fan-out (``u_fanout.arm_b_rst_n``), which global placement had put in the
channel between P2 and P3, 84 ps of wire beyond the local tree. The
placement step now moves the north arm's fan-out registers into the corner,
where the table under Top puts them, and on TOP12 every target is met in
the functional mode.

In shift, where the scan inputs have budgets, the first register of each of
the top's chains counts among the port registers too, 77 registers instead
of 62. The chains are cut by location, so their heads lie on any leaf of the
local tree, which is balanced on late arrivals at SS. Leaves with long wires,
such as those in the feed channel, come late at FF. On TOP12 the port
registers spread 9.4 ps (SS) and 13.1 ps (FF) in shift, between
``u_bist_ctrl.fail[4]`` early and ``u_fanout.arm_a_bc_data[58]``, a chain
head in the feed channel, late. The clock tree stage now finds the chain
heads on the hold paths from the scan inputs and moves each head that lies
outside the band of the other port registers, at SS or FF, onto a leaf
within 20 um whose registers lie in the band, or else onto one or two delay
cells of its own, hung from its leaf's input net and sized for the middle
of the band.

Inside the partition the macros' clock is meant to arrive about 40 ps before
the clock of the flops that drive them. Their inputs need 50 ps of hold plus
8 ps of uncertainty, against a flop's clock to output of about 26 ps at FF.
At the same arrival every one of the 16 x 138 + 73 = 2,281 macro inputs would
need about 32 ps of delay, three to five buffers of 0.073 um2 (BUFx2). That
is 500 to 830 um2, or 5.4% to 8.9% of the 9,300 um2 of cells, against the
limit of 7% for all hold buffers. The tree builder takes the lead as a
negative latency on the macros' clock pins. The lead is built of tree delay,
so it shrinks with the corner. At FF, where hold is decided, the remaining
need is covered by hold repair. The write path pays the lead out of its
550 ps, and the read path gains it. The top's three SRAMs take the same
negative latency on the local tree.

The partition's tree reaches its registers through the bank gates (see
Clock gating). The tree builder balances the branches behind a gate against
the free ones and takes the gates as ICGx5 cells, which load the clock as
the smallest gate does but drive a leaf's load. Leaves span 20 um at most,
since PART9's tree gave one leaf registers 40 um apart. A gate's registers
lie where their data go, along a macro edge or across the block, so its
branch can hold three levels of long wires. On PART13 the routed branches
missed the builder's estimate by -15 to +25 ps, each stage by only 1 to 2
ps, and the registers spread 40.1 ps at SS and 32.8 ps at FF, against the
20 ps asked. Copying each gate for every 20 um cluster of its registers
brought the spread down to 29.6 ps (PART10), but it moved most of the tree
above the gates, which never stops: the clock power rose from 3.8 to 7.9 mW
a partition. The flow builds the tree over the RTL's gates alone and
corrects it after routing in two steps.

- Clock nets below the gates whose pins span more than 60 um
  (``clock_rule_span``) are routed on the tree's own rule, twice the width
  and spacing, which the builder gives to the upper levels alone. On PART13
  such nets on the default rule routed to 1.21 times the estimate's wire
  delay, the ruled ones to 1.13 times.
- The ECO stage sets each tree cell's threshold (buffers and bank gates,
  whose layouts are alike in every Vt, so that nothing moves) from the
  extraction of the routed layout, parents first, so that the registers
  below it fall into a window around the median register at SS and, in
  early arrivals, at FF, with the SRAMs held to their lead. Several window
  widths are tried and the tree with the smallest spread is kept. It runs
  again after the stage's repairs and then keeps a change only where setup
  and hold keep 8 ps. The flow's own extraction reads 5 to 12% more
  capacitance on the clock nets than sign-off's, and no option of the
  command moves it, so the balance reads an extraction made as sign-off
  makes it (``clock_balance_extractor``).

With these, the registers of PART15 spread 18.9 ps at SS and 19.0 ps at FF
on sign-off's extraction, for 0.2 mW of cells' power. 200 of the 1,327
tree cells take RVT or SLVT. These, the top's balanced tree cells and the
trunk's delay cells are the clock cells that are not LVT. The insertion
grew from 285 ps to about 330 ps at SS with the gates.

The top's local tree takes the same balance, which leaves the trunks'
cells alone. Built without it on PART14's views (TOP24), the descriptor
port's gated branch came 9 ps after the other port registers, which then
spread 10.4 ps at FF against 10 ps. With it (TOP25) 60 of the local tree's
cells change threshold and the port registers spread 4.1 ps at SS and
6.7 ps at FF.

In shift the first flops of the top's chains join the port registers, and
they lie anywhere on the local tree. After the balance, the top's ECO stage
therefore runs a pass over the tree cells above the port registers, found
on the port paths of ``clk`` with the chain heads among them: each takes the
threshold that narrows the port registers' band most, counting the wider
corner and half the sum of both, where the whole tree's spread at each
corner does not grow, the SRAMs stay within 0.5 ps and the slack floor
holds. On TOP29's routed layout it changed one clock gate to SLVT, which
took the band from 10.9 to 9.5 ps at SS (9.6 ps at FF, early arrivals) on
an extraction made as sign-off's (``clock_balance_port_registers``).

Inside the partition and at the top the SRAMs' clock is built to lead the
registers by 40 ps at SS (``macro_clock_lead``). The lead is tree delay, so
it shrinks with the corner. Each kind of macro's mean lead must lie within
30 to 50 ps at SS and 15 to 35 ps at FF.

The figures below come from the project's clock report on the released
layouts PART16 and TOP29 (``make clock-report``, sign-off's extraction, late
arrivals, func mode). ``make clock-report-modes`` gives the same figures in
the capture and BIST modes. In shift the top's port registers, which then
include the 15 chain heads, spread 10.9 ps at SS and 9.6 ps at FF, against
the 10 ps asked. The top's insertion and the partitions' pin arrivals, which
the chip needs, are given in the integration notes, section Clocks and
resets.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
   * - top's registers, skew; port registers, skew
     - 15.4; 8.6
     - 12.7; 8.2
   * - partition's own insertion, registers mean; skew
     - 320.9; 18.9
     - 197.7; 19.0
   * - partitions' registers less the top's, mean; worst pair
     - -5.0; 25.9
     - +7.9; 33.4
   * - top's SRAMs, lead over the top's registers
     - 42.1
     - 19.4
   * - partition's grid SRAMs and coefficient SRAM, lead over its registers
     - 39.6 and 32.9
     - 23.2 and 21.0

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layers, so that a change of
function found after tape-out can be made in metal alone. The cells stand in
groups of one mix, sized so that one group, or two neighbouring ones, can
build a 3-bit magnitude comparison that sets a status bit with
write-one-to-clear, together with its APB read path. The comparison takes
about a dozen gates (an XNOR a bit for equality, inverters, and NAND, NOR,
AOI and OAI gates to combine the bits), the status bit a flop with an AOI or
OAI for set and clear, and the read path an AO22 into the read multiplexer
behind a NAND or NOR of the address decode. Two delay cells and a strong
buffer serve the change's timing, as hold pads on its short paths and as
repeaters on its long new nets. Release 1.3's change, wired from a mix
without them, padded hold with XOR, XNOR and AO22 spares and pairs of
inverters and kept less than its 5 ps margins.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
     - area (um2)
   * - 2-input NAND
     - NAND2xp33
     - 3
     - 0.175
   * - 2-input NOR
     - NOR2xp33
     - 3
     - 0.175
   * - inverter
     - INVx1
     - 3
     - 0.131
   * - AOI21, AOI22
     - AOI21xp33, AOI22xp33
     - 1 each
     - 0.160
   * - OAI21, OAI22
     - OAI21xp33, OAI22xp33
     - 1 each
     - 0.160
   * - XNOR, XOR
     - XNOR2xp5, XOR2xp5
     - 2, 1
     - 0.394
   * - multiplexer as AND-OR
     - AO22x1
     - 2
     - 0.262
   * - flop
     - DFFHQNx1
     - 2
     - 0.583
   * - buffer
     - BUFx2
     - 1
     - 0.073
   * - strong buffer
     - BUFx4f
     - 1
     - 0.117
   * - delay cells
     - HB1xp67, HB4xp67
     - 1 each
     - 0.160
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 1 each
     - 0.087
   * - group
     -
     - 26
     - 2.479

All are LVT cells. Synthesis bars the xp cells and the flow's repair takes
the delay cells for hold alone, but a spare is placed as an instance and
only a change wires it, so neither rule reaches the spares. The kit has no
flop with a reset among the cells the flow may use, and every register of
the design resets synchronously, so a spare flop takes its reset as a gate
in its D path, as the design's own registers do. The tie-low cell holds the
inputs of the NAND, inverter, AOI, XOR, XNOR, buffer, delay cell and flop
spares, and the tie-high cell those of the NOR, OAI and AO22 spares, 30 and
21 pins. Outputs are left open.

Spares are placed by the placement step after global placement and tie
repair, ahead of legalization. Sites come from the placed logic. A group
stands at the centroid of each cluster of logic where a fix is likeliest
(partition: lane control, grid writer, the two readers and the macro
collars, with clusters closer than 12 um sharing a group; top: APB slave,
core registers, BIST controller and TAP), and at the top one more stands in
the channel beside each partition edge that has pins. Two sites that end
within 1 um of each other are one. Further groups are added, each where it
reaches the most logic left, moved up to 4 um to a sparser spot, until every
logic cell lies within 22 um (partition) or 30 um (top's corner) of a group.
No group stands within 4 um of a partition edge with ports or 8 um of the
top's, where the port registers and buffers crowd. In a first partition
layout, with a group among the output registers at the north-west corner,
one IFFT output's clock to output grew by 118 ps, because its register's scan
path took a hold buffer placed 48 um away. With the gated banks of release
1.4, a band of 8 um and a reach of 24 um left 40 output buffers at that
corner up to 32.2 um from a group, so the partition's band is 4 um and its
reach 22 um. At the top the chooser also covers points on the rows every 3 um
within 34 um, since repair later adds buffers in the corner's empty parts.

At the top two sets of cells are covered as well, each at a reach of its
own, because release 1.3's change ran out of spares near the first and found
none beside the second. Both are found in the placed netlist, and the
sequencer's cluster gave way to the first.

.. list-table::
   :header-rows: 1

   * - set
     - cells
     - reach at placement
     - reach in the check
   * - descriptor input registers
     - every register whose D cone starts at a ``desc_*`` input port
     - 18 um
     - 23 um
   * - read multiplexer's last stage
     - the cell ahead of the D pin of each ``u_core_regs.apb_rdata`` and
       ``u_apb.prdata`` register, past any buffer or delay cell
     - 10 um
     - 15 um

Chosen one at a time, the groups include some that the others make
redundant: the top's first two layouts with the new mix took 54 groups
each, 2.13% of the cell area in the first (runs SPARE1 and SPARE2). So a
group whose bins all lie within reach of other groups is dropped, and every
other one moves to the spot, no denser, that still reaches what it alone
reaches and shares the most with the others, until no group can be dropped.

The project's spread check holds every logic cell of the final layout
within 30 um of a group in the partition and within 40 um at the top's
corner, the two sets at the top within the reach of the table above, and the
spares to at most 2% of the level's standard-cell area. A copy of the top
without the groups within 15 um of the read multiplexer's last stage must
fail it (``make check-spares-negative``). On the final layouts of run SPARE3
the check reads:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um2)
     - share of cell area
     - farthest logic cell
     - farthest descriptor input register, read multiplexer cell
   * - partition
     - 43
     - 1,118
     - 106.6
     - 1.63%
     - 26.5 um
     -
   * - top
     - 49
     - 1,274
     - 121.5
     - 1.90%
     - 34.9 um
     - 17.9 um, 9.6 um

Spares are named ``spare_NNN_FUNCTION_K`` by group, and their tie nets
``spare_NNN_low`` and ``spare_NNN_high``. Gates and ties are marked
dont_touch, so that repair, the clock tree and the ECO stage keep them. The
flops are not, because the tree builder stops at a dont_touch flop. Their
clock pin is tied low, so no clock tree reaches them and they are in no scan
chain. A change that uses a spare flop joins its clock pin in metal to the
nearest leaf net of the clock tree (a leaf buffer's output at the partition,
the local tree at the top's corner). The leaf gains one sink of about
0.6 fF. The sign-off command's timing then judges the new register like any
other.

Every stuck-at fault on a spare's pins and on its group's tie nets is
untestable, since the inputs are constant and the outputs unobserved. The
spares add 154 such faults a group, 77 pins each stuck at 0 and at 1, or
34,034 over the block's 221 groups (run SPARE3). The chain rules of the scan
plan keep their figures, since no spare is in a chain.

The ID register's low byte is the layout revision. Each of its bits has a
tie-high and a tie-low cell of its own, placed side by side beside the ID
read path and kept from repair, so that a change of metal alone sets any
revision.

The base layers of the kit's layer map are the well, fin, gate, dummy gate,
gate cut, active, select, local interconnect (LIG and LISD), V0 and the
threshold-voltage and SRAM marker layers. Metal and via layers are M1 to M9
and V1 to V9. A metal-only change keeps every cell, fill and tap where it is
and rewires M1 pins through V1 and above.

Metal-only changes
------------------

``rtl/`` holds the sources of the latest base layers, from which make
builds both levels. A change made in metal alone on those layers is kept as
a patch against them, ``eco/NAME.patch``. make applies the patch forward to
a copy of ``rtl/`` in ``build/eco_NAME/rtl``, and the ECO stage
(``make eco ECO=NAME``) builds the change on the routed top from that copy.
Without ECO, ``make eco`` stops with a one-line message. Once a release
takes new base layers, its change moves into ``rtl/`` and the patch leaves,
as release 1.3's change did in release 1.4. With ECO named, the project's
checks, equivalence and hand-off read the top from ``build/eco_NAME`` and
compare its netlist with the patched copy.

The ECO stage works on the routed top in these steps.

#. The base's synthesis runs again from ``rtl/`` and must give the base's
   netlist exactly. It writes how each operator was built, and the
   change's sources are then synthesized following those choices, so that
   the two netlists differ where the RTL does and seldom elsewhere.
#. Each register input and output port of the new netlist is compared with
   the routed base's, registers paired by name and scan held off, first
   under 2,048 random patterns and then by a SAT proof.
#. Where the change fans out from one signal to many registers, it is wired
   once, where it enters. Each net of the new netlist that the base lacks is
   paired with the base nets nearest to it under the random patterns, or to
   its inverse, ties broken by the leaves that they share. A pair is judged
   by giving the base net the new function and propagating it through the
   base's fan-out, proving each end point that changes. A pair that breaks
   any end point is refused, and the pair that mends the most end points is
   taken first.
#. Where the new function is the old one combined with a single net, or the
   old one with a term of a new register added, the old driver is kept on a
   net of its own and only the difference is built. Otherwise the new
   function's cone is taken from the new netlist down to nets that the base
   has.
#. The cones are synthesized again from the spare mix's combinational logic
   cells alone, so that every cell of the result is one spare. The delay
   cells and the BUFx4f are kept for the timing repair.
#. Each gate takes a free spare of its function. A spare is in reach when it
   lies within 40 um of one of the cells that the gate connects to, which is
   the distance within which the spare placement holds a group for every
   logic cell. Of those, the one nearest the middle of the gate's
   connections is taken, and the gate with the fewest spares in reach
   chooses first. An inverter with no free INV in reach takes a NAND2 or
   NOR2 with its inputs joined. When a function runs out, it is barred from
   the cones' synthesis and the cones are built again. The stage fails, naming the
   gate, when a NAND2, NOR2, inverter or flop has no free spare in reach.
#. An input port that a cone reads reaches it through a free spare inverter
   or buffer of its own, the port with the fewest spares in reach choosing
   first, because a port may drive buffers alone. A spare within 8 um (a
   fifth of the reach) of the base's input buffer on the port is fed from
   that buffer's output, whose delay the port's hold at a new register
   needs; a spare farther away, within reach of the port, hangs on the port
   itself, so that its wire does not load the input buffer. The other gates
   leave the groups of these spares free for hold pads on the ports' paths.
#. A new register takes a spare flop, within reach of the base nets or the
   port spares that its D cone reads, so that the cone's long wire is its
   output. Its clock pin is joined to the leaf
   net of its clock's tree whose driver lies nearest, and its synchronous
   reset is part of the cone into its D pin, as for every register of the
   design.
#. The patched base netlist is proved equal to the new netlist at every end
   point that the edits reach. The router then rebuilds the touched nets
   alone, incrementally, and the report lists any other net whose wire
   length changed.
#. Every path through a cell of the change is timed at SS, TT and FF with
   the flow's constraints, which leave the scan enable free and so hold the
   paths of all four modes, and the flow's own extraction. A new net longer
   than its driver allows takes a free BUFx4f within reach of the driver,
   or else a BUFx2 or AO22x1 (its inputs joined). Hold under 5 ps is padded
   one spare at a time in front of an input pin of a mapped gate or flop on
   the short path:
   first a port's own inverter or buffer, whose pad serves every path from
   the port, then the pins whose setup slack lies within 10 ps of the most,
   nearest the path's start first, then the rest, provided that the pin
   keeps 25 ps of setup slack over the margin. The end point's short paths
   are taken worst first, and a path that no pad can serve leaves the next
   one its turn. A port's spare on the port's own net is padded after it,
   on all of its loads, because a port may drive buffers alone. The pad is
   a delay cell, HB4xp67 first for a miss of 15 ps or more and HB1xp67
   first for a smaller one. Without a delay cell in reach it is the nearer
   of a BUFx2, AO22x1, XOR2 or XNOR2 (one input tied) and a pair of
   inverting spares with their inputs joined. A pad stands within reach of
   the pin that it serves, or of the driver when it serves all of a net's
   loads, because a detour to a pad is most of its delay. A pad that leaves
   any path through it under 5 ps of setup is taken back, and its pin then
   takes only a pad that stands nearer. Each round is routed and extracted
   again, up to 40 rounds.
#. The stage fails, naming the end point and its slack, when a path of the
   change keeps less than 5 ps of setup or hold at any corner, or when no
   pin on a short path can take a pad, unless signoff/pending holds the
   stage's margins as open (``tyr_eco_margins``). It then writes the layout
   and lists every miss in its report, as the sign-off command lists an
   open item. It fails, naming the net, where a long net finds no free spare
   buffer in reach.

A new net may run the spare reach (40 um) once for each step of its
driver's drive:

.. list-table::
   :header-rows: 1

   * - driver
     - longest new net
   * - xp33, xp5 and xp67 cells, the spare flop (DFFHQNx1)
     - 40 um
   * - INVx1, AO22x1
     - 80 um
   * - BUFx2
     - 160 um
   * - BUFx4f
     - 320 um

The stage writes ``eco_spares.tsv`` (every spare, used or free, its group,
place and what it stands for), ``eco_nets.tsv`` (each rerouted net and its
length) and ``eco.rpt``. A change is signed off with a configuration of the
sign-off command written for it from the top's, which holds the base
layers, ports, pins and outline to the base's routed DEF.

Flow
----

Each stage of each level is one script that saves a checkpoint: synthesis,
floorplan (macros, pins, power grid, taps, scan flops), placement (global
placement, chain stitching by location, repair, spare cells), clock tree
(then timing repair), routing (global, antennas, detailed), ECO and
finishing (fill, GDS, DEF, abstract and one timing view per corner). The partition is built first
and the top uses its views. Flops and clock buffers are LVT (but for the
trunk's delay cells and the tree cells that the skew balance sets), SLVT is used on
critical paths only (at most 35% of cells), and hold buffers stay under 7% of
the cell area. Flat timing across the hierarchy, utilization, channel widths,
chain lengths, skew and the Vt and hold figures are measured by the
project's own scripts.

The RTL is frozen at commit 9166ff4, the last change that the first layouts
called for (the registered descriptor and the two-cycle key step). Both
levels have been routed to GDS and run through the sign-off command since.
A later RTL change needs a reason from a report, a review or a failing test,
and coverage of 90% of lines and branches is held in CI from the freeze on.

Changes since the freeze:

- The reset synchronizer's choice between the synchronized and the raw reset
  is written as two kept terms. Reason: the crossing check of the rebuilt
  top (run TOP2) read ``rst_n`` as reaching 3,000 registers directly in the
  functional mode. Synthesis had built the choice with a consensus term
  (``arst_n | stage2``), which a constant ``test_mode`` does not block in the
  timer. The function is unchanged.
- The ID register's low byte is the layout revision, driven by a tie-high
  and tie-low pair a bit (release 1.2). Reason: a later revision must be
  settable by a change of metal alone, together with the fix it marks.
- A descriptor with fewer LTF symbols than streams is discarded and sets
  ERROR[2], and the revision is 3 (release 1.3, made in metal alone on
  release 1.2's base layers). Reason: such a descriptor gives a receiver too
  few LTF symbols to separate the streams. The comparison of ``nltf`` with
  ``nss`` is registered from the descriptor input beside the held
  descriptor, because on the held descriptor it lay on the path to the
  start, which feeds every refusal of a core-side register write, and the
  spares wiring it missed setup there by 266 ps.
