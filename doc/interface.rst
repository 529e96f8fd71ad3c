Tyrannulet-SND interface
========================

Tyrannulet-SND takes NDP descriptors from the MAC scheduler and delivers the
frequency-domain LTF symbols of each NDP to the IFFT of eight transmit chains.
Software configures it over APB4, and memory BIST is started and read through
APB or an IEEE 1149.1 TAP. This document gives everything that can be seen at
the ports of the top ``tyr_snd`` and of the partition ``tyr_part``. Numbers
that a test needs are given here once.

The sizing parameter ``LANES`` (3 to 6) is the number of tones that a
partition builds per cycle. Where a width depends on it, it is written
``L``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - reset kind
     - minimum reset length
   * - ``clk``
     - 0.709 ns
     - ``rst_n``
     - asynchronous assertion, synchronized release
     - 64 ``clk`` cycles
   * - ``pclk``
     - 5.0 ns
     - ``presetn``
     - asynchronous assertion, synchronized release
     - 4 ``pclk`` cycles
   * - ``tck``
     - 20.0 ns
     - ``trst_n``
     - asynchronous
     - 20 ns, with or without ``tck`` running

The three clocks are asynchronous to each other. All resets are active low.
In scan shift every clock runs at 100 MHz.

Reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Ends any NDP and BIST run. ``desc_ready`` is low while ``rst_n`` is
       low, falling with it. The partitions take the
       reset through the broadcast's register stages, so every
       ``ifftN_valid`` is low from the third rising edge after ``rst_n``
       falls. Both stay low until the reset has been released through the
       same stages. Grid buffers are emptied (their contents are never
       read), credits return to 2, round keys are cleared and ``key_loaded``
       falls; the CSD steps, ERROR, BIST_STATUS, BIST_FAIL0 to BIST_FAIL2,
       BIST_CYCLES and SYMBOL_CYCLES return to 0. Memory contents are
       kept. In the ``pclk`` and ``tck`` domains a synchronized copy of
       ``rst_n`` ends every access to a core-side register or memory at
       once: APB completes it with PSLVERR and read data 0, and a TAP BIST
       start is dropped. An access whose answer is already on the bus
       (PREADY high) when ``rst_n`` asserts completes with that answer. A
       table or coefficient write ended by the reset can still have been
       written (see Writes ended by rst_n). The ``pclk`` copy is released at
       the second rising edge of ``pclk`` after ``rst_n`` rises, and an
       access whose setup phase ends at that edge or earlier ends with
       PSLVERR. ``desc_ready`` rises at the third rising edge of ``clk``
       after ``rst_n`` rises. The APB key and nonce holding registers keep
       their values.
   * - ``presetn``
     - Resets the APB holding registers (key and nonce to 0) and drops a
       core-side request in flight. A request that the core has already
       taken completes in the core; its APB transfer is not completed.
       The core and TAP are not affected. The APB slave leaves reset at the
       second rising edge of ``pclk`` after ``presetn`` rises; an access
       begun earlier takes up to two wait states, registers marked ``apb``
       included.
   * - ``trst_n``
     - Puts the TAP controller into Test-Logic-Reset, loads IDCODE into the
       instruction register and clears the TAP-to-core request, without any
       ``tck`` edge. A BIST run already started goes on.

The TAP-to-core request flop is also cleared asynchronously by ``rst_n``, so
that a request left pending while ``tck`` is stopped can never start BIST
after a core reset. Both asynchronous clears are blocked by ``test_mode``.

With ``test_mode`` high each reset reaches its domain straight, without its
synchronizer: the APB slave leaves reset at the first rising edge of
``pclk`` after ``presetn`` rises, and ``desc_ready`` rises at the first
rising edge of ``clk`` after ``rst_n`` rises. ``test_mode`` also blocks the
synchronizers' asynchronous clears, so once each clock has had two rising
edges in test mode their flops hold 1, and ``test_mode`` may fall with the
resets high without resetting any domain.

No port accepts a transfer while the logic behind it is in reset:
``desc_ready`` is low during ``rst_n`` and APB accesses to core-side targets
end with PSLVERR. While ``presetn`` is low the APB slave takes no access, and
a TAP request is dropped while ``trst_n`` or ``rst_n`` is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock and reset
   * - ``tck``, ``trst_n``
     - in
     - 1
     -
     - TAP clock and reset
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - NDP descriptor, transferred when valid and ready are high at a
       rising edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 1, 1, 1, 16, 32, 4, 3
     - ``pclk``
     - APB4 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB4 response
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - ``tck``
     - TAP; TDO changes on the falling edge of ``tck``
   * - ``ifftN_valid``, ``ifftN_ready``, ``ifftN_data``, ``ifftN_last``,
       N = 0 to 7
     - out, in, out, out
     - 1, 1, 128, 1
     - ``clk``
     - grid read port of chain N
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64
     - all
     - scan chains; ``scan_out`` is driven low in the RTL
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, which also opens every clock gate; test mode, which
       blocks the asynchronous resets and bypasses the reset synchronizers

Chains 2k and 2k+1 are served by partition k (``u_partk``). Scan chains 0 to
47 lie in the partitions, twelve each (chain 12k + i is chain i of partition
k), and chains 48 to 63 lie in the top.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``bw``
     - bandwidth 20 x 2^bw MHz: 0 to 4 for 20, 40, 80, 160 and 320 MHz
   * - 5:3
     - ``nss``
     - streams minus 1 (1 to 8 streams)
   * - 8:6
     - ``nltf``
     - LTF symbols minus 1 (1 to 8 symbols)
   * - 9
     - ``secure``
     - secure ranging LTF (8-PSK points from the keystream)
   * - 10
     - ``smooth``
     - cyclic-shift phase held over each smoothing group
   * - 15:11
     -
     - reserved, ignored
   * - 31:16
     - ``punct``
     - puncturing bitmap, bit i for 20 MHz subchannel i
   * - 63:32
     - ``ctr``
     - initial AES counter of the NDP

``desc_ready`` comes from a register and falls with ``rst_n``. It is high
when the core is out of reset, no NDP is running, no key load or key
expansion is in progress, no BIST run is in progress, and no core-side APB
or TAP request is waiting. A descriptor is taken in the cycle in which
``desc_valid`` and ``desc_ready`` are both high, and ``desc_ready`` is low
in the next cycle.

An NDP runs from the cycle after its descriptor is taken until the builder
has sent the last broadcast word of its last symbol. Its last symbols may
still be in the grids, waiting for the IFFT, when the next NDP starts.

Faulty descriptors
~~~~~~~~~~~~~~~~~~

A descriptor is faulty when its ``bw`` is above 4, when it is secure while no
key is loaded, or when it has fewer LTF symbols than streams (``nltf`` below
``nss``). A receiver cannot separate more streams than there are LTF symbols,
so ``nltf`` = ``nss`` is the least that runs. A faulty descriptor is taken and
discarded. It starts no NDP, so no broadcast word, grid access or IFFT word
follows from it, and ``desc_ready`` is high again in the second cycle after it
was taken unless something else holds it low. The next descriptor runs as if
the faulty one had never been sent.

Each faulty descriptor sets exactly one ERROR bit, that of its first fault in
the order of the table below.

.. list-table::
   :header-rows: 1

   * - ``bw`` above 4
     - secure without a key
     - ``nltf`` below ``nss``
     - outcome
   * - no
     - no
     - no
     - the NDP runs, ERROR is unchanged
   * - no
     - no
     - yes
     - discarded, bit 2
   * - no
     - yes
     - no
     - discarded, bit 1
   * - no
     - yes
     - yes
     - discarded, bit 1
   * - yes
     - no
     - no
     - discarded, bit 0
   * - yes
     - no
     - yes
     - discarded, bit 0
   * - yes
     - yes
     - no
     - discarded, bit 0
   * - yes
     - yes
     - yes
     - discarded, bit 0

The bit is set at the second rising edge of ``clk`` after the one at which
the descriptor was taken. A read of ERROR that starts after ``desc_ready``
has risen again returns it.

A write of one clears an ERROR bit at the edge at which the write takes
effect in the core. Where a faulty descriptor sets the same bit at that edge,
the bit is set afterwards, so a fault is never lost to a write that clears
ERROR at the same time. That edge cannot be seen at the ports, so a faulty
descriptor taken while a write of one to its bit is in progress leaves the
bit set or clear, and clear only if the write took effect after the fault was
recorded. After a ``rst_n`` asserted at any time after a faulty descriptor was
taken, ERROR reads 0, and the fault is never recorded later.

Tone values
-----------

An NDP of bandwidth ``bw`` has N = 256 x 2^bw tones, numbered t = 0 to N - 1
with DC at t = N / 2. Its 20 MHz subchannel i holds tones 256i to 256i + 255.
For stream s (0 to ``nss``) of LTF symbol n (0 to ``nltf``) the value of tone
t is zero when the base LTF code of t is null or guard, or when the mask's
puncture bit of t is set and ``punct`` bit (t >> 8) is set. Otherwise it is
the unit phasor of phase

    phi = (512 b + 128 k + 512 p + c) mod 1024

in units of 2 pi / 1024, where

* b is 1 if the base LTF code of t is -1, else 0;
* k is the 3-bit keystream value of this tone, stream and symbol for a
  secure NDP, else 0;
* p is 1 if P8[s][n] is -1, with P4 = [[1, -1, 1, 1], [1, 1, -1, 1],
  [1, 1, 1, -1], [-1, 1, 1, 1]] and P8 = [[P4, P4], [P4, -P4]];
* c = ((t' - N / 2) x CSD_STEP[s]) mod 1024, where t' is t, or, when
  ``smooth`` is set, the largest t0 <= t whose mask smoothing bit is set
  (tone 0 always starts a group). A null, guard or punctured tone whose
  smoothing bit is set still starts a group.

The phasor is I = round(1023 cos(2 pi phi / 1024)), Q = round(1023
sin(2 pi phi / 1024)), 11-bit two's complement, rounded half away from zero.

Tables
~~~~~~

The base LTF table and the mask table each hold all five bandwidths, 2 bits a
tone. Tone t of bandwidth ``bw`` is entry e = 256 x (2^bw - 1) + t, which is
in 64-bit word e >> 5 at bits 2 (e & 31) + 1 and 2 (e & 31). Entries 0 to
7,935 are used.

.. list-table::
   :header-rows: 1

   * - table
     - code
     - meaning
   * - base LTF
     - 0, 1, 2, 3
     - +1, -1, null, guard
   * - mask
     - bit 0
     - puncture: the tone is zeroed when its subchannel is punctured
   * - mask
     - bit 1
     - smoothing: the tone starts a smoothing group

Keystream
~~~~~~~~~

A secure NDP encrypts the counter blocks {NONCE[95:0], ctr + i} for i = 0,
1, 2 and so on (the counter wraps at 32 bits) with AES-256 under the loaded
key. Bit 127 of a block is the most significant bit of its first input byte,
as for the key, whose bit 255 is the most significant bit of its first byte. The keystream is the concatenation of the output blocks, each taken
from bit 127 down to bit 0, where bit 127 is the most significant bit of the
first output byte. Keystream values are taken 3 bits at a time, the first
bit as the most significant, in the order symbol, tone group, stream, lane:
every data word of the broadcast uses 3 x L bits, whether its tones are in
the band, null or not. The keystream restarts at ``ctr`` with each NDP.

Spatial mapping and grids
~~~~~~~~~~~~~~~~~~~~~~~~~

Tone t of chain c (0 or 1 within its partition) is

    A = sum over s of (v_s x w_s)

where v_s = I + jQ is the stream's value and w_s is the coefficient of chain
c, subchannel t >> 8 and stream s, with 10-bit two's complement I and Q. Each
product and the sum are exact in 24 bits. The output is I16 = (Re A + 128) >>> 8
and likewise Q16. No saturation is needed, because ``|Re A|`` is at most 8 x 2 x
1023 x 512 = 8,380,416, so the output stays within -32,736 and 32,736.

A grid word holds tones 4w to 4w + 3 of one symbol. Tone slot j (t & 3) lies
at bits 32j + 15 to 32j (I16) and 32j + 31 to 32j + 16 (Q16).

IFFT ports
----------

Each chain delivers its symbols in order. A symbol is W = 64 x 2^bw words,
word w = 0 to W - 1 in order, and ``ifftN_last`` is high with word W - 1.
A word is transferred when ``ifftN_valid`` and ``ifftN_ready`` are high at a
rising edge of ``clk``. While ``ifftN_valid`` is high and ``ifftN_ready`` low,
valid, data and last hold. The two chains of a partition are read independently.
The bandwidth of each symbol is the one of the NDP that built it, held with
its grid buffer, so a symbol is read at its own length whatever NDP has
started since.

Each partition has two grid buffers per chain. A symbol can be built into a
buffer only when both chains have read the last word of the symbol that it
held before. With the IFFT ready, a symbol of ``nss`` streams is built in
(``nss`` + 1) x ceil(N / L) cycles, 5,464 for a 320 MHz, eight-stream symbol
at six lanes. With a free grid buffer in every partition, the first word of
the next symbol follows the last word of the one before by 2 cycles, so
SYMBOL_CYCLES reads (``nss`` + 1) x ceil(N / L) + 2, 5,466 for that
symbol.

APB
---

Registers marked ``apb`` answer with no wait state (except after
``presetn``, see Clocks and resets), and core-side targets with one or
more. PPROT is ignored. Every write
must have PSTRB = 4'b1111 and every address must be word aligned; any other
write, and any access to an address not listed, ends with PSLVERR, has no
effect, and reads 0. So does a write to a read-only register (R), while a
read of a write-only register (W) returns 0 without error, except as below.
Where a served write to KEY_LOAD or BIST_CTRL has bit 0 clear, it does
nothing. Bits that the register table does not list read 0. Registers marked
``apb`` are in the ``pclk`` domain. All others are core-side: the access
crosses to the ``clk`` domain by a request and acknowledge handshake with
held data, and ends when the core answers, with PSLVERR where stated.

Core-side accesses end with PSLVERR, with no effect and read data 0, when

* the ``pclk`` copy of ``rst_n`` is low (at once, without waiting for the
  core), reads of the write-only KEY_LOAD and BIST_CTRL included, except
  that an access already answered completes with its answer and a table or
  coefficient write can already have been written (see Writes ended by
  rst_n);
* they write a table, a coefficient, a CSD step or KEY_LOAD, whatever its
  bit 0, while an NDP is running, a key is being expanded or BIST is
  running;
* they read a table or a coefficient while an NDP or BIST is running.

A descriptor taken in the cycle before an access is judged in the core
counts as a running NDP, even when it is faulty.

For these refusals a BIST start from the TAP counts as running while it
waits in the core. It reaches the core within three ``clk`` cycles of the
rising ``tck`` edge that leaves Update-DR, and it is taken or refused as soon
as no core-side APB access is in the core. A table or coefficient access, a
CSD write or a KEY_LOAD that reaches the core in that time is refused, even
when the start is then refused itself (BIST_STATUS bit 2) and no run follows.
An access that the core has already taken up when the start arrives is
served, and the start waits for it to end. Once BIST_STATUS shows a run done,
tables and coefficients are served again.

The ID register's low byte R is the layout revision. It is 1 in releases 1.0
and 1.1, 2 in release 1.2 and 3 in release 1.3. Each of its bits is driven by a tie cell of
its own, so that a later revision can be set by a change of metal alone.

A refused write changes nothing. Memories read through APB take a
read-modify-write for writes, because the macros have no write mask.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x0000
     - ID
     - R
     - apb
     - 0x5459_0000 + 256 x L + R, with R the layout revision
   * - 0x0004
     - STATUS
     - R
     - core
     - [0] NDP running, [1] key loaded (0 while a key expands, a second
       load's expansion included), [2] key expanding, [3] BIST running
   * - 0x0008
     - ERROR
     - R, W1C
     - core
     - [0] descriptor with bw above 4, [1] secure descriptor without key,
       [2] descriptor with fewer LTF symbols than streams
   * - 0x0010 to 0x002C
     - KEY0 to KEY7
     - W
     - apb
     - session key, KEY0 = key[255:224] (the first four key bytes) to KEY7 =
       key[31:0]
   * - 0x0030 to 0x0038
     - NONCE0 to NONCE2
     - RW
     - apb
     - NONCE0 = NONCE[95:64] to NONCE2 = NONCE[31:0]; written as KEY
   * - 0x003C
     - KEY_LOAD
     - W
     - core
     - bit 0 = 1 loads KEY and NONCE and expands the round keys. The write
       ends when the core has taken the load, so a descriptor sent after
       it uses the new key.
   * - 0x0040 to 0x005C
     - CSD_STEP0 to CSD_STEP7
     - RW
     - core
     - [9:0] cyclic-shift phase step of stream s per tone
   * - 0x0060
     - BIST_CTRL
     - W
     - core
     - bit 0 = 1 starts memory BIST
   * - 0x0064
     - BIST_STATUS
     - R
     - core
     - [0] running, [1] done, [2] last start refused, [3] any fail
   * - 0x0068 to 0x0070
     - BIST_FAIL0 to BIST_FAIL2
     - R
     - core
     - fail bits 31:0, 63:32 and 70:64 of the macro map
   * - 0x0074
     - BIST_CYCLES
     - R
     - core
     - [15:0] core cycles from the last BIST start to done
   * - 0x0078
     - SYMBOL_CYCLES
     - R
     - core
     - [15:0] core cycles between the first broadcast words of the last two
       consecutive symbols of one NDP, saturating at 65,535
   * - 0x1000 to 0x17FC
     - LTF table
     - RW
     - core
     - APB word i is bits 32 (i & 1) + 31 to 32 (i & 1) of table word i >> 1
   * - 0x1800 to 0x1FFC
     - mask table
     - RW
     - core
     - as the LTF table
   * - 0x2000 to 0x2FFC
     - coefficients
     - RW
     - core
     - paddr[11:10] partition k, paddr[9:6] subchannel, paddr[5:3] stream,
       paddr[2] chain within the partition; bits [9:0] I and [25:16] Q

Writes ended by rst_n
~~~~~~~~~~~~~~~~~~~~~

A table or coefficient write that ``rst_n`` ends with PSLVERR can still
reach its memory, because the write can have left the register block before
the reset reaches it, and a memory port completes a write that it has
started. The outcome is set by the rising edges of ``clk`` that follow the
access edge, the rising edge of ``pclk`` at which PSEL and PENABLE are first
high together. The first ``clk`` edge after the access edge is edge 1. The
word is written if ``rst_n`` is still high at the edge that the table gives,
and the write has no effect if ``rst_n`` is low there, as it is when
``rst_n`` asserts in the setup phase. Edge N comes more than N - 1 and at
most N ``clk`` periods after the access edge, so the time from the access
edge to the assertion of ``rst_n`` decides the outcome everywhere but in one
``clk`` period, where it depends on the phase of ``clk``.

.. list-table::
   :header-rows: 1

   * - write
     - decided at ``clk`` edge
     - no effect if ``rst_n`` asserts within
     - written if ``rst_n`` asserts later than
   * - LTF or mask table
     - 7
     - 6 ``clk`` periods (4.254 ns)
     - 7 ``clk`` periods (4.963 ns)
   * - coefficient
     - 8
     - 7 ``clk`` periods (4.963 ns)
     - 8 ``clk`` periods (5.672 ns)

The word then reads either its old or its new value. Software that gets
PSLVERR on a table or coefficient write writes the word again once
core-side accesses are served, as it does after a refusal. A write that
ends without PSLVERR has always been written. The edges and bounds hold at
the ports of the RTL. In silicon a synchronizer flop whose input changes
within its setup and hold window can resolve either way, so a ``clk`` edge
that close to the access edge or to the fall of ``rst_n`` may or may not
count.

Key load
~~~~~~~~

Software writes KEY0 to KEY7 and NONCE0 to NONCE2, then KEY_LOAD. The core
takes the load only when no NDP, key expansion or BIST is running; it then
holds ``desc_ready`` low, acknowledges the APB write, and expands the 15
round keys. ``desc_ready`` is low for 29 cycles for a load, the
expansion's 26 and its hand-over. A KEY_LOAD that meets a running NDP ends
with PSLVERR and changes nothing; software retries after STATUS shows the
NDP finished. Where a descriptor and a key load reach the core in the same
cycle, the descriptor is taken first only if ``desc_ready`` was already high
in that cycle; the load then ends with PSLVERR, also when that descriptor is
faulty.

Memory BIST
-----------

BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0)
with a solid and then a checkerboard background on all 71 macros at once,
10 operations per address. Every run that no ``rst_n`` cuts short takes the
same time, 2 x 10 x 256 cycles for the 256-word macros and 9 to start the
engines and collect their done, so BIST_CYCLES reads 5,129 after each. BIST
overwrites every memory: the LTF and mask tables and the coefficients must
be loaded again after it.

A start from APB (BIST_CTRL) or TAP (MBIST_CTRL) is taken only when no NDP is
running, no key expansion is running, and every partition's credits are back
at 2 (all grids read). Otherwise it is refused: BIST_STATUS bit 2 is set and
nothing else changes. A BIST_CTRL start whose write ends before the last word
of some grid is transferred is refused; one whose setup phase begins after
that word counts the grids as read; in between either outcome is allowed. A
start that arrives while BIST runs is taken as part of that run and changes
nothing, so starts from TAP and APB at once give one run. ``desc_ready`` is low from the cycle after a start reaches the core
until the cycle after done is set. A taken start clears done, the
fail bits and the refused bit.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
   * - 0
     - base LTF table
   * - 1
     - mask table
   * - 2
     - generator buffer
   * - 3 + 17k + 8c + 4b + j
     - partition k, chain c, buffer b, bank j
   * - 3 + 17k + 16
     - partition k, coefficients

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0101) and no boundary register. After Test-Logic-Reset the instruction is
IDCODE. Codes not listed select BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1000_5A53
   * - MBIST_CTRL
     - 1000
     - 1 bit; Update-DR with 1 starts BIST as BIST_CTRL does
   * - MBIST_STATUS
     - 1001
     - 75 bits captured at Capture-DR: [0] running, [1] done, [2] refused,
       [3] any fail, [74:4] fail bits 70:0; the status is at most 8 ``tck``
       cycles old
   * - BYPASS
     - 1111
     - 1 bit, captures 0

Data registers shift from TDI towards bit 0 and out of TDO, least
significant bit first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - descriptor while an NDP runs
     - not taken (``desc_ready`` low) until the NDP ends
   * - APB and core on one memory
     - APB accesses to tables and coefficients are refused while an NDP or
       BIST runs; the core has the memories to itself
   * - table or coefficient access and a TAP BIST start
     - the access is refused if it reaches the core while the start waits
       there, whether the start is then taken or refused (see APB)
   * - faulty descriptor and a write of one to its ERROR bit
     - the order is free, and the bit is set where both act at one edge (see
       Faulty descriptors)
   * - key or coefficient write during an NDP
     - refused with PSLVERR, no effect
   * - key load and descriptor in the same cycle
     - see Key load
   * - BIST from TAP and APB at once
     - one run; whichever reaches the core first starts it
   * - BIST during an NDP or with symbols in the grids
     - refused, BIST_STATUS bit 2
   * - descriptor during BIST
     - not taken until BIST ends
   * - reset of one domain during a transfer
     - see Clocks and resets, and for a table or coefficient write Writes
       ended by rst_n

Partition ports
---------------

``tyr_part`` has ``clk`` alone. Its ``rst_n`` is synchronous and comes from the
top through the same number of register stages as the broadcast.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``bc_data``
     - in
     - 22 L + 8
     - broadcast word, registered at the partition's input
   * - ``bc_credit``
     - out
     - 1
     - one-cycle pulse for each grid buffer freed (both chains read it)
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request to this partition
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 20
     - shared along the arm; ``cfg_addr`` = {subchannel, stream, chain},
       ``cfg_wdata`` = {Q, I}
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 20
     - one-cycle completion, with read data {Q, I}
   * - ``bist_mode``
     - in
     - 1
     - memory inputs taken by the BIST engine (static while BIST runs),
       registered at the pin
   * - ``bist_start``
     - in
     - 1
     - one-cycle start of the partition's BIST engine, registered at the
       pin like ``bist_mode``
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 17
     - done (held until the next start) and a sticky fail bit per macro
       (8c + 4b + j for the grids, 16 for the coefficients)
   * - ``ifft0_*``, ``ifft1_*``
     - as the top's
     -
     - the partition's two chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as the top's

``cfg_valid`` reaches a partition only while no NDP or BIST runs, one
request at a time.

Broadcast word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22l + 10 to 22l
     - lane l value, I (11 bits)
   * - 22l + 21 to 22l + 11
     - lane l value, Q (11 bits)
   * - 22L
     - valid
   * - 22L + 1
     - header
   * - 22L + 2
     - first word of a symbol
   * - 22L + 3
     - last word of a symbol
   * - 22L + 6 to 22L + 4
     - stream s
   * - 22L + 7
     - last stream of the tone group

While valid is low the other bits are undefined (the top holds the last
valid word there), and the partition ignores them.

Each NDP begins with one header word (valid and header set), whose bits 2:0,
5:3 and 8:6 carry ``bw``, ``nss`` and ``nltf``. Its other value bits and its
first, last, stream and last-stream bits are 0. In a data word, first is set
only on the word of tone group 0 and stream 0, last only on the last stream of
the last tone group, and last-stream on the word of stream ``nss``.
At least 16 cycles follow it before the first data word. Then, for each
symbol, tone group g (0 to ceil(N / L) - 1) and stream s (0 to ``nss``), one
data word carries tones L g + l in lane l. Lanes past tone N - 1 carry 0 and
are written nowhere. A symbol starts only when every partition's credit
count is above zero; the top counts 2 credits per partition after reset.
