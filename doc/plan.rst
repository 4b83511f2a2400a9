LZC design plan
===============

``lzc`` is the link compression engine of one chip-to-chip port. It takes
64-byte flits from the protocol layer on the north edge, compresses each one
into literal and copy tokens against a 2 KB history, and sends it to the PHY
adapter on two 64-bit lane groups on the south edge. The receive path rebuilds
flits from the far port's token stream against a mirrored history, and a
retry rewinds both histories to the last acknowledged flit. The block is one
flat level on ASAP7 (top module ``lzc``) with about 45,000 synthesized cells
and 20 register-file macros, and it runs at 1.475 GHz (0.6779 ns) at SS, 0.63 V and
100 C.

Everything that can be seen at the ports and registers is specified in the
interface specification (doc/interface.rst). This plan is the design behind
it, with its floorplan and clocking, and it does not repeat the link format,
the token encoding or the register map.

Sizing
------

The top parameter ``POSITIONS`` is the number of byte positions that the
transmit path hashes, probes and verifies in one cycle. The design point is
16, so the transmit path takes one 16-byte beat a cycle and one flit every
four cycles. The transmit rate scales as ``64 / POSITIONS`` cycles per flit.
The macros, the history sizes, the interface widths and the receive path do
not change with it. The RTL builds only 16. The top passes ``POSITIONS`` to
the units that it sizes (``tx_hash``, ``tx_probe``, ``tx_history`` and
``tx_verify``), and elaboration stops with an error at any other value,
because no unit spreads a beat over several cycles. The README gives the
rate for the value that was built.
Trial synthesis gave about 45,000 cells at 16, the largest value allowed, so
the planned size is about 45,000 synthesized cells, and the first estimate of
82,000 no longer stands.
Every cycle count in this plan is for ``POSITIONS`` = 16. A smaller value
would spread a beat over several cycles, so the units, the transmit latency
and the distance bound below would then have to be built and derived again.

Units
-----

Each unit is one module and one instance of the top, named ``u_`` and the
module name (with the lane group number where there are two). Core units run
on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - ``tx_ingress``
     - core
     - ``pl_tx`` handshake, framing by ``pl_tx_first`` and a count of four,
       discard after a reset and at a retry, write position, window base,
       epoch, checkpoint allocation
   * - ``tx_hash``
     - core
     - history write of the beat, hash of 16 prefixes
   * - ``tx_probe``
     - core
     - bank arbitration of probes and inserts, compare with the inserts not
       yet readable
   * - ``cand_table``
     - core
     - eight table banks, bank and half selection
   * - ``tx_candidate``
     - core
     - check compare, forwarded inserts, copy rule, lowest-index search,
       history addresses
   * - ``tx_history``
     - core
     - four history copies
   * - ``tx_verify``
     - core
     - byte compare into match vectors
   * - ``tx_packer``
     - core
     - copy segment choice, token-start carry, token stream, raw or compressed
   * - ``tx_lanes``
     - core
     - output queue, markers, lane registers, forwarded clocks
   * - ``tx_checkpoint``
     - core
     - checkpoint table, acknowledges, retry
   * - ``rx_capture0``, ``rx_capture1``
     - ``rx_fclkN``
     - capture registers at the pins
   * - ``rx_fifo0``, ``rx_fifo1``
     - ``rx_fclkN`` and core
     - 16-entry FIFO with Gray pointers, write stamps and slots, overflow
       detection
   * - ``rx_merge``
     - core
     - joins the lane groups, alignment, marker search, receive reset
       handling
   * - ``rx_parser``
     - core
     - descriptor decode, carry of the next descriptor start
   * - ``rx_copy``
     - core
     - source address, three-word read, rotate and merge, forwarding of the
       two latest output beats
   * - ``rx_history``
     - core
     - four interleaved history banks
   * - ``rx_egress``
     - core
     - history write, four-flit output buffer, ``pl_rx`` handshake
   * - ``ring_node``
     - ``ring_clk``
     - ring packets, copies of the registers
   * - ``core_regs``
     - core
     - ``CONTROL``, error flags, counters, handshakes with the ring node

SRAMs, clock gates, the clock inverters and synchronizers are instantiated
only through their wrappers (``sram_128x64``, ``sram_64x64``,
``clock_gate``, ``clock_inverter``, ``synchronizer`` and ``reset_sync``).

Transmit pipeline
-----------------

Cycles count from the edge that takes a beat into the ingress register. Every
beat goes through the match engine (``tx_hash`` to ``tx_verify``) in exactly
seven cycles, and the engine never stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``tx_ingress``
     - beat registered with its position, flags, compression choice and
       epoch
   * - +1
     - ``tx_hash``
     - beat written into all four history copies, and the prefixes at
       positions ``pos - 3`` to ``pos + 12`` hashed into bank, row, half and
       a 16-bit check
   * - +2
     - ``tx_probe``
     - one probe and one insert per bank (lowest index wins each), table
       read issued, probes compared with the inserts of the window ahead,
       which are written in this cycle
   * - +3
     - ``cand_table``
     - table data steered by bank and half to each position, this window's
       inserts written
   * - +4
     - ``tx_candidate``
     - check compare, forwarded inserts substituted, copy rule, first levels
       of the lowest-index search
   * - +5
     - ``tx_candidate``
     - up to four candidates chosen, history addresses registered
   * - +6
     - ``tx_history``
     - history read, 16 bytes from each copy
   * - +7
     - ``tx_verify``
     - byte compare into one 16-bit match vector per candidate
   * - +8
     - ``tx_packer``
     - copy segment chosen for each value of the carry
   * - +9
     - ``tx_packer``
     - carry closed, descriptor and literals appended
   * - +10
     - ``tx_packer``
     - at the fourth beat, length known and raw or compressed chosen
   * - +11 to +13
     - ``tx_lanes``
     - output queue and lane registers, first link beat at the pins

With beats back to back the last beat of a flit is taken in cycle 3. A flit
cannot leave before its last beat is packed, because raw or compressed is
chosen per flit. Its first link beat is therefore at the pins after the edge
of cycle 3 + 13 = 16, against the bound of 17.

The prefixes of the last three bytes of a beat run into the next beat, so
they are hashed and probed with that beat. They are joined to it only when
its position follows by 16, so a position jump at a retry is never probed
across. The candidates they find are compared against the next beat's bytes.
Each prefix of a window is known by its index ``j``, from -3 for the first
crossing prefix to 12, and every ranking of probes, inserts and candidates
compares indices. Positions are never compared, because they wrap at 2^16.

Each history copy returns 16 bytes from an 8-byte boundary, so a new
candidate is verified for at least 9 bytes from its probe. A match that
reaches the end of its beat continues through a speculative continuation of
a candidate of the previous beat at the same distance. It is chosen before
the previous compare is known and reads 24 bytes from two copies, so that it
covers the whole beat at any alignment. The other copies take new
candidates, so each cycle verifies four new candidates, or two and the
continuation.

The compare of a continuation is registered at the end of +7 and is valid
for one cycle. In that cycle it judges the beat at +5, which is three beats
later when beats are back to back. If the compare did not reach byte 15 and
that beat would continue at the same distance, the beat drops the
continuation and takes four new candidates. The result judges no other beat,
so the next beat can continue that distance again. A refused continuation is
not compared, and a result held until the next compare could therefore
refuse a distance for good.

A new candidate probed at byte ``j`` reads 16 bytes from the 8-byte word
that holds the source of byte 0, or from the word after it when the source
of byte ``j`` lies beyond the first word. A crossing probe reads from the
word of byte 0. The read reaches byte 15 only when the source of byte ``j``
lies at an offset of at most ``j`` in its word (offset 0 for a crossing
probe). The test follows from the source offset and the choice of word, both
registered at +4. Only a candidate whose read reaches byte 15 can carry a
copy into the next beat.

The continuation of the next beat is chosen at +5 from the candidates read
for this beat, as follows:

* Of the new candidates whose read reaches byte 15, the one with the
  highest index is taken, because it is the most likely to run into the
  next beat.
* A continuation in use covers the whole beat and counts as reaching byte
  15. It yields only to a second such candidate, that is, to a new
  candidate that reaches byte 15 as well, and is otherwise carried.
* A beat with neither gives the next beat no continuation, and that beat
  takes four new candidates.

A continuation is in use in a beat when the previous beat chose it, the beat
follows that one by 16 positions, and the stale check does not refuse it.
All three are registered facts at the start of +5, so no compare result of
the beat enters the choice, and no path runs from the history macros into
the +5 address registers. The stale check does take part. A refused
continuation that was still carried would keep a broken distance for as long
as no new candidate reaches byte 15 (``runs/tx_sparse_repeats.rst``).

Copies have a minimum distance of 16 bytes. A prefix that repeats through a
beat (a run of equal bytes, say) is probed and inserted only at its lowest
index, so its candidate ranks first. In the second beat of a run the
crossing probe at byte 13 of the first beat finds the insert of that beat at
byte ``j`` through forwarding, at a distance of ``13 - j``, which is under 16
and is rejected. From the third beat on each beat finds the insert of the
beat before at the same index, at a distance of 16. A continuation that
kept such a distance breaks on repeated flits of one byte value with one
other byte, in the beat that holds the other byte and in the beat after it.

The block has two one-cycle loops. The forwarding of inserts into the probes
of the next window closes in +2, and the token-start carry closes in +9
because the choice for each carry value is ready from +8. Both must close as
they stand, and they may use SLVT cells.

Every beat carries a 2-bit epoch. At a retry the epoch changes, and the
packer drops the beats of an older epoch that are still in the engine.

Candidate table and histories
-----------------------------

Word ``w`` below is ``(position / 8) mod 256``, one 8-byte word of a 2 KB
history.

.. list-table::
   :header-rows: 1

   * - Store
     - Organisation
     - Read
     - Write
   * - candidate table
     - 2,048 entries of ``{position[15:0], check[15:0]}`` in eight banks of
       one 128x64 macro, two entries a row
     - one probe per bank a cycle
     - one insert per bank a cycle, by half-row mask, one cycle after the
       probes of the same window
   * - transmit history
     - four copies of 2 KB, each two 128x64 macros for the even and odd
       words (word ``w`` in macro ``w mod 2``, row ``w / 2``)
     - 16 bytes from any 8-byte boundary per copy
     - every beat into all four copies at +1
   * - receive history
     - 2 KB in four 64x64 macros (word ``w`` in bank ``w mod 4``, row
       ``w / 4``)
     - three consecutive words from three banks, so any 16-byte string is
       one read
     - each output beat into two banks

The hash of a 4-byte prefix into bank, row, half and check is chosen in
``tx_hash`` and is not part of the specification. A probe whose check
matches becomes a candidate at distance ``d = q - p`` modulo 2^16. A row that
is read and written in the same cycle is never trusted. The forwarded insert
replaces the entry when it is the same entry, and otherwise the probe finds
nothing.

Distances are taken modulo 2^16 and bounded by the bytes written since the
last marker or reset, so stale, aliased, never-written and rewound entries
all fail the copy rule and cost only a wasted read.

Hash
~~~~

The hash is a linear map over GF(2) from the 32 bits of a prefix to 11 index
bits and 16 check bits. Prefix bit ``8k + b`` is bit ``b`` of byte ``k``, and
byte 0 is the one at the lowest position. Index bits 0 to 2 give the bank,
bits 3 to 9 the row and bit 10 the half. Each index bit is the parity of a
fixed set of prefix bits (its taps), and check bit ``k`` is the parity of
prefix bits ``k`` and ``16 + (k + 5) mod 16``. Each entry keeps only the last
prefix inserted, so two prefixes that share an entry overwrite each other.
The map must keep these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - rank 27, so prefixes that agree on all 27 bits differ by one of 32
       fixed collision patterns
     - two prefixes in one entry pass each other's check only if they
       differ by one of the 31 patterns other than zero
   * - every collision pattern other than zero changes all four bytes and at
       least eight bits
     - prefixes that differ in one to three bytes never pass each other's
       check
   * - every index bit reads every byte
     - a change in any one byte can move a prefix to another entry
   * - no change inside one byte keeps the index
     - a type, length or counter byte that changes moves the prefix to
       another entry
   * - no two prefixes made of bytes ``b`` and ``~b`` share an index, which
       covers all 15 masks of whole bytes, the complement among them
     - runs of 0x00 and 0xff (sign-extended integers, masks, cleared and
       set fields) keep 16 entries, not 8

The taps, as 32-bit masks of prefix bits:

.. list-table::
   :header-rows: 1

   * - Index bit
     - Release 1.0
     - Release 1.1
   * - 0 to 2 (bank)
     - ``02148208``, ``444004a0``, ``100a3001``
     - unchanged
   * - 3 and 4 (row)
     - ``01214840``, ``28800112``
     - unchanged
   * - 5 (row)
     - ``a0480804``
     - ``a0490804``
   * - 6 to 9 (row)
     - ``0110028a``, ``42802030``, ``08214404``, ``14028140``
     - unchanged
   * - 10 (half)
     - ``80041029``
     - unchanged

In release 1.0 every index bit has six taps and every check bit two. A
complement flips an even number of the bits that each output reads, so a
prefix and its complement share bank, row, half and check, and each insert
of one overwrites the other. Release 1.0 also keeps the index when byte 2
changes by 0x21. Release 1.1 gives index bit 5 (row bit 2) a seventh tap,
prefix bit 16, the lowest bit of byte 2. That one odd row puts a prefix and
its complement in different rows, clears the byte-2 case and keeps the other
rules, which only hold for the listed taps: of the 26 single taps that could
be added to index bit 5, bit 16 and bit 21 are the only ones that meet all
five. ``make ECO=eco1 hash-taps`` checks the rules on the RTL of release 1.1,
and ``make hash-taps-selftest`` shows them failing on release 1.0.

Release 1.1 is a functional ECO on the release 1.0 layout, whose RTL and
scripts stay frozen. The RTL and bench change is ``eco/eco1.patch``, which
the build applies to a copy of the sources, and the layout gains one
two-input XOR a position between the parity tree and the row register at +1.
Those registers had at least 141 ps of slack at SS on the release layout
(R15), so neither one-cycle loop nor the transmit latency changes. The ECO's
netlist is proved equal to the patched RTL.

The last-insert rule still limits such data. A prefix and its complement
share a bank, because the bank bits keep six taps, so only the lower index of
the two probes and inserts in a window. A flit that repeats the flit before
it and has no shorter period goes in one beat only when its first beat finds
a candidate at distance 64, which needs a prefix of that beat that did not
occur again in the 64 bytes between and that won its bank both times. On the
bench's flits of eight 8-byte fields of ``b`` and ``~b`` that held for 52 to
58% of repeated flits (seeds 1 to 4), and a period of 1,024 bytes finds no
candidate at its period.

Distance bound
~~~~~~~~~~~~~~

The copy rule limits a copied byte ``i`` of its beat to ``d <= 1952 + i``. The
figure comes from the transmit history, which is 2,048 bytes per copy and is
written by later beats while a beat waits for its candidates' read.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - beat ``k`` at position ``P`` written into the history
     - cycle +1
   * - its candidates read
     - cycle +6
   * - beats written from +1 to +6, the read cycle counted (``k`` to
       ``k + 5``)
     - 6 x 16 = 96 bytes, newest ``P + 95``
   * - oldest position still held
     - ``P + 96 - 2048 = P - 1952``
   * - bound for byte ``i`` at ``q = P + i``
     - ``d <= 1952 + i``

The write in the read cycle is counted because a macro row read and written
in one cycle returns unknown data.

The bound is applied to each compared byte, with the index of that byte in
its own beat. A prefix at bytes 13 to 15 of beat ``k`` is probed with beat
``k + 1``, and its candidate is read in cycle +7 of beat ``k``, while beat
``k + 6`` is written. That read is the +6 read of beat ``k + 1``, and the
candidate is compared against the bytes of beat ``k + 1``, so the bound of
beat ``k + 1`` applies. Taking the index of the prefix's own byte admitted a
source that had just been overwritten. With beat ``k`` at 4,096, a prefix at
byte 13 (``q`` = 4,109) could take ``d`` = 1,965 from position 2,144, whose
slot the write of position 4,192 reuses in that cycle. Continuations follow
the same rule, so a copy of distance ``d`` starts at byte ``d - 1952`` or
later. If you change the pipeline, derive the bound again.

Receive pipeline
----------------

Cycles count from the ``rx_fclk`` edge that captures a flit's first beat, in
``core_clk`` cycles, with one cycle allowed for the phase of the crossing.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0 to 1
     - ``rx_captureN``, ``rx_fifoN``
     - capture at the pins on ``rx_fclkN``, FIFO write
   * - 2 to 4
     - ``rx_merge``
     - write pointer synchronized in two stages, both FIFOs read together
       into one link beat
   * - 5
     - ``rx_parser``
     - descriptor of the next 16 output bytes found in a byte window, carry
       of the next descriptor start
   * - 6
     - ``rx_copy``
     - source position and row address of each bank
   * - 7
     - ``rx_copy``
     - history read of three consecutive words from three banks
   * - 8
     - ``rx_copy``
     - rotate, literals merged, the two latest output beats forwarded
   * - 9 to 10
     - ``rx_egress``
     - history write, output buffer, ``pl_rx`` registers

The first beat is on ``pl_rx`` after the edge of cycle 11, or of cycle 12
when the first descriptor and its literals straddle two link beats. The bound
is 12, so the receive path has no spare cycle and any stage added to it must
be paid for elsewhere. The two latest output beats come from registers
because they may not be in the history yet.

``rx_egress`` holds four flits (16 beats). A flit whose first beat finds
fewer than four free places is dropped whole and counted, and the link layer
recovers it by retry.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The receive clocks are locked to ``core_clk`` in frequency, so the FIFOs
absorb only phase. At one beat a cycle the write side sees about five to six
entries in use: the write, two synchronizer stages into the core, the read,
and two stages of the read pointer back. Both FIFOs are read together, so
the reads follow the later lane group. On traffic without idle beats a FIFO
therefore keeps its own gain and every cycle that the other group has ever
been late since the last reset, and only idle beats drain them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - depth
     - 16 entries
   * - in use at full rate
     - 5 to 6
   * - phase that each lane group may move from its own phase at the last
       reset, whatever the other does
     - 3 cycles (2.0 ns), earlier or later
   * - skew between the lane groups' halves of one beat
     - at most 3 cycles
   * - worst use: 6 in flight, 3 of own gain, 3 of the other's lateness and
       1 of skew at the reset
     - 13 of 16
   * - worst use seen by the write side after a restart whose search took
       two entries a cycle, until a cycle without a read
     - 15 of 16

A receive clock that gains beyond that may overflow its FIFO. The overflow
resets both FIFOs, as a lane group reset does, so both restart at the phase
where their groups then stand. A frequency offset would overflow a FIFO of
any depth on sustained raw traffic, because the receiver cannot slow the far
transmitter.

Retry and rewind
----------------

``tx_checkpoint`` holds the position of each outstanding flit, at most 64, as
a FIFO in flops. The ingress allocates an entry at each first beat it keeps,
an acknowledge frees the oldest, and ``pl_tx_ready`` falls while all 64 are
in use. Every flit takes 64 positions, so the table holds what a counter
would. It stays because the statement of work asks for a checkpoint table of
the outstanding flits' positions.

On ``ll_tx_retry`` the design does the following in one cycle:

#. applies an acknowledge of the same cycle first,
#. takes the rewind point from the oldest entry, or the ingress write
   position when the table is empty,
#. empties the table, so that later acknowledges count only flits accepted
   after the retry and a full table can never block the replay,
#. steps the epoch, so that the packer drops every beat still in the engine,
#. sends the rewind point to ``tx_ingress``, which sets its write position
   and window base, and to ``tx_lanes``, which finishes the beats on the
   wire, drops every queued flit that has not started and sends the marker.

The ingress completes and discards the flit accepted in part, or offered,
in the retry cycle through its fourth beat. The next flit starts the replay.

The marker restarts the window on both sides, and the receiver takes the
marker's position as its own. The two histories never need to agree on
anything older than the last marker, so the receiver needs no acknowledge
count of its own.

Resets, scan and clock gating
-----------------------------

Each clock domain has an asynchronous reset port that passes through its own
``reset_sync``, two flops that synchronize both assertion and release.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - From
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
   * - ``u_rx0_reset``, ``u_rx1_reset``
     - ``rx_fclk0``, ``rx_fclk1``
     - ``rx0_rst_n``, ``rx1_rst_n``
   * - ``u_rx0_reset_core``, ``u_rx1_reset_core``
     - ``core_clk``
     - ``rx0_rst_n``, ``rx1_rst_n``
   * - ``u_ring_reset``
     - ``ring_clk``
     - ``ring_rst_n``

Registers take the synchronized reset synchronously, because the ASAP7 scan
flops have no reset pin. The gating of ``pl_tx_ready`` and ``pl_rx_valid``
uses the same registered reset as the logic behind them, so no output
changes at the reset pin's edge and no transfer is seen by one side only.
Beats are taken normally until the synchronized reset arrives, two cycles
after the pin. A flit that the reset cuts is lost, and after the reset the
ingress discards beats until the next ``pl_tx_first``, so the first whole
flit is sent. The minimum reset lengths of the specification include the two
cycles of the synchronizer. ``test_mode`` bypasses the synchronizers.

There are 20 scan chains, each in one clock domain: 17 on ``core_clk`` and
one each on ``rx_fclk0``, ``rx_fclk1`` and ``ring_clk``. The flops are
swapped for scan flops after the floorplan and stitched by location after a
first global placement. The reset synchronizer flops stay off the chains,
and no chain ends on the first stage of a synchronizer. Shift runs at 250 MHz
on every clock pin with ``scan_en`` = 1.

Clock gates (``ICGx1`` in ``clock_gate``) sit on the history and table write
data registers and the wide pipeline registers. Their test enable is
``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Instances
     - Macro
     - Count
     - Size (um)
   * - candidate table, eight banks
     - ``u_cand_table.g_bank[b].u_ram``
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
   * - transmit history, four copies of even and odd words
     - ``u_tx_history.g_copy[c].g_half[h].u_ram``
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
   * - receive history, four interleaved banks
     - ``u_rx_history.g_bank[b].u_ram``
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0

The macros have typical views only. They are timed with a 10% derate in place
of the 5% OCV, and every figure that rests on them is an estimate. Their pins
are on the left edge on M4, with M1 to M4 blocked over them.

Period budget
-------------

Each stage must fit 0.6779 ns less 20 ps of setup uncertainty, with the 5%
OCV on its cells and wires. A scan flop at SS has about 60 ps of clock to
output and about 25 ps of setup. The macro figures are 218 ps of clock to
output and 50 ps of setup, each with the 10% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Left for logic and wire
   * - flop to flop
     - (677.9 - 20 - 25) / 1.05 - 60
     - about 540 ps, 15 levels of LVT at about 35 ps
   * - macro output to flop
     - (677.9 - 20 - 218 x 1.1 - 25) / 1.05
     - about 375 ps, 10 levels
   * - flop to macro input
     - (677.9 - 20 - 50 x 1.1) / 1.05 - 60
     - about 515 ps less the wire to the macro pin

The stages that take a macro's output (+3 and +7 on transmit, 8 on receive)
only steer, compare or rotate. The address of a macro read is registered close to the
macro, which is why the receive path has its own address stage (6). A path
between far regions can also see up to the 60 ps of clock skew, so the
crossbars between the table, the candidate logic and the history copies stay
in the band between the macro rows.

Hold into the macros is 50 ps x 1.1 = 55 ps against about 33 ps of clock to
output at FF, so each of the about 490 macro write nets needs about three
hold buffers. The cell estimate counts 1,500 to 5,000 of them.

Floorplan
---------

The outline is derived from the cell and macro area. The figures below are
the plan's estimate. The outline was fixed at RTL freeze from the frozen
netlist: its 6,927 um2 of cells, 866 um2 more once every flop is swapped for
its scan twin, and 5,431 um2 of register files need 21,327 um2 of core at 62%
utilization. At 1.5:1 with a 2.16 um margin that is a core of 439 rows of
3,332 sites (179.928 x 118.530 um) and a die of 184.248 x 122.850 um
(22,635 um2). ``flow/settings.tcl`` holds it, and the floorplan stage stops
if a netlist needs more than that core at 62%.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - 128x64 macros
     - 16 x 8.36 x 33.6
     - 4,494 um2
   * - 64x64 macros
     - 4 x 8.36 x 28.0
     - 936 um2
   * - cells and macros
     - estimate
     - 18,000 um2
   * - core at 62%
     - 18,000 / 0.62
     - about 29,000 um2
   * - outline at 1.5:1
     - width = sqrt(29,000 x 1.5), height = width / 1.5
     - about 210 x 140 um
   * - macros with 2 um halos
     - 16 x 12.36 x 37.6 + 4 x 12.36 x 32.0
     - 9,018 um2, 31% of the core

Data enters and leaves on both long edges, so the two engines run north to
south side by side. The split between the regions follows the cell areas of
the first full pass.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents, north to south
   * - receive
     - west third, about 70 um
     - egress at the ``pl_rx`` pins, parser and copy engine, the four
       receive history macros as two back-to-back pairs at mid height,
       FIFOs and capture at the receive lane pins
   * - transmit
     - east two thirds, about 140 um
     - ingress and hash band at the ``pl_tx`` pins, the row of eight table
       macros, probe, candidate and forwarding band, the row of eight
       history macros, packer and lane registers at the transmit lane pins
   * - ring and test
     - west edge
     - ring node and the test ports

A macro stands at R0 (pins west) or MY (pins east), with its pins toward the
logic that uses them. Each row is four back-to-back pairs, so two macros
share no channel where their pinless edges meet. A pair is 2 x 8.36 + 4 =
20.7 um wide with halos. Four pairs with 6 um channels where pins face take
4 x 20.7 + 3 x 6 = 101 um of the 140 um of the transmit region, and the two
pairs of the receive history take 47 um of its 70 um. The two transmit rows
take 2 x 37.6 = 75 um of the 140 um height, which leaves about 65 um for the
three logic bands. Every macro keeps a 2 um halo.

Pins
~~~~

Pins on the north and south edges are on M5 (0.048 um pitch), and on the
west edge on M4 (0.048 um pitch). At two tracks a pin, the busiest edge uses
26 um of its 210 um, so pins are spread along their region to keep routes
short.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Length at two tracks
   * - north
     - ``core_clk`` in the middle, ``pl_tx_*`` east of it, ``pl_rx_*`` over
       the receive third, ``ll_*``, ``core_rst_n``
     - 132 + 132 + 2 + 2 = 268
     - 26 um of 210 um
   * - south
     - ``phy_tx0_*``, ``tx_fclk0``, ``phy_tx1_*`` and ``tx_fclk1`` under
       transmit (67 a group), ``phy_rx0_*``, ``rx_fclk0``, ``rx0_rst_n`` and
       the same for group 1 under receive (68 a group)
     - 134 + 136 = 270
     - 26 um of 210 um
   * - west
     - ``ring_*``, ``ring_rst_n``, ``scan_*``, ``test_mode``
     - 18 + 42 = 60
     - 6 um of 140 um
   * - east
     - none
     - 0
     -

Each lane group's pins are contiguous, with its clock pin in the middle.

Clocks
------

``core_clk`` enters at the middle of the north edge and is built as one
balanced tree on M5 to M7 with LVT or SLVT clock cells, because an RVT tree
alone reaches about 380 ps. It clocks every core register and the clock pins
of all 20 macros, which hang on the register tree. The farthest sinks, in the
south-east corner, are about 105 + 140 = 245 um of wire from the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion
     - Skew
   * - ``core_clk``
     - every core register, 20 macros
     - at most 380 ps
     - at most 60 ps
   * - ``rx_fclk0``, ``rx_fclk1``
     - capture registers and FIFO write side of its group, about 600 flops
     - at most 150 ps
     - no target
   * - ``ring_clk``
     - ring node and its side of the handshakes
     - no target
     - no target

Clock slew
~~~~~~~~~~

Every pin of every clock tree is held to 80 ps of transition at SS: the tree
buffers and inverters, the clock gates, the register and register file clock
pins, and the forwarded clock outputs. The sign-off bar for register clock
pins on ASAP7 is 60 ps at the typical corner, and it is scaled to SS by the
transition tables of the leaf buffers, which drive the registers. At the
median leaf of run R7, the kit's Liberty gives the following greater of rise
and fall transition.

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Input slew, load
     - SS
     - TT
     - FF
     - SS / TT
   * - ``BUFx12f_ASAP7_75t_SL`` (273 leaves)
     - 26.8 ps, 16.3 fF
     - 20.8 ps
     - 15.1 ps
     - 12.4 ps
     - 1.37
   * - ``BUFx6f_ASAP7_75t_SL`` (246 leaves)
     - 28.1 ps, 13.7 fF
     - 28.1 ps
     - 19.6 ps
     - 15.2 ps
     - 1.44

The smaller ratio gives 60 x 1.37 = 82 ps, which is rounded down to 80 ps, so
a pin at the limit is at most 58 ps at TT. The clock gates and the lane
output buffers are RVT and slow more from TT to SS (1.6 times), so for them
the limit is tighter than the bar. Both modes' constraints set the limit on
every clock with ``set_max_transition -clock_path``, so it applies at every
corner. At FF the leaf buffers' transitions are 0.54 to 0.60 times those at
SS, so a tree that meets 80 ps at SS reads under 50 ps at FF, and the limit
never binds there.

A forwarded clock leaves through the lane output buffer into its 10 fF pin
load, and ``BUFx2`` gives 81.5 ps there at SS. The lane output buffers, data
and clocks alike, are therefore ``BUFx4``, which has about the delay of
``BUFx2`` at that load and gives about 46 ps.

Forwarded clocks
~~~~~~~~~~~~~~~~

``tx_fclkN`` is ``core_clk`` through a clock inverter (``u_fclk0_inv``,
``u_fclk1_inv`` in ``tx_lanes``) on the leaf that clocks the lane group's
launch flops. It is delayed to match their clock to output and leaves through
the same output buffer type as the data, so data-to-clock skew stays within
40 ps at SS and FF. The forwarded rising edge sits half a period (339 ps)
after the launch edge, and the PHY needs data valid 230 ps either side of it.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Setup side
     - Hold side
   * - half period less the window, 339 - 230
     - 109
     - 109
   * - data-to-clock skew
     - -40
     - -40
   * - OCV, 5% of about 200 ps of unshared data and clock path each
     - -20
     - -20
   * - uncertainty
     - -20
     - -8
   * - margin
     - 29
     - 41

Receive capture
~~~~~~~~~~~~~~~

The PHY holds data valid 200 ps either side of the ``rx_fclk`` rising edge,
which is an input delay of 200 ps minimum and 677.9 - 200 = 478 ps maximum at
the pin. With ``L`` the clock insertion to the capture flop and ``D`` the data
delay from pin to flop, the setup margin is about 200 - 20 - 25 + (L - D) and
the hold margin about 200 - 8 - 10 - (L - D). The hold side sets the limit.
At the 150 ps cap, with 20 ps from pin to flop and 5% OCV on both, the hold
margin is about 45 ps and the setup margin about 280 ps. The capture flops
stand at the pins, and their tree aims well below the cap.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - rails along the standard-cell rows
   * - M5, M6
     - straps over the whole core, the macros included, where M5 meets the
       macros' M4 power stripes
   * - M8, M9
     - straps that carry power only
   * - M1 to M7
     - signals

Each rail is fed at points on its M9 straps that stand for the chip's bumps,
every 50 um in x and y, and the points of the two rails are offset by 25 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - static drop limit per rail
     - 3% x 0.63 V
     - 18.9 mV
   * - macro power
     - 16 x 1.6 mW + 4 x 0.9 mW
     - 29.2 mW
   * - macro current
     - 29.2 mW / 0.63 V
     - 46 mA
   * - one transmit macro row
     - 8 x 1.6 mW / 0.63 V
     - 20 mA
   * - feed points per rail
     - 5 columns x 3 rows at 50 um over 210 x 140 um
     - about 15
   * - macro current per feed point
     - 46 mA / 15
     - about 3 mA

The cell power comes from the activity of the bench's sustained workload, and
with the typical-only macro figures the drop is an estimate until the static
IR analysis of the routed block.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Plan
     - Measured by
   * - cells
     - about 45,000 synthesized at ``POSITIONS`` = 16, held to 90,000
     - including 1,500 to 5,000 hold buffers
     - synthesis
   * - SLVT share
     - at most 28% of cells
     - at most about 23,000 cells (loops, macro-read stages, clock tree)
     - synthesis report, project script
   * - transmit latency
     - at most 17 cycles
     - 16
     - bench FIGURE ``tx_latency_cycles``
   * - receive latency
     - at most 12 cycles
     - 11, or 12 when straddling
     - bench FIGURE ``rx_latency_cycles``
   * - rate
     - 4 cycles per flit each way
     - 4 at ``POSITIONS`` = 16
     - bench FIGUREs ``tx_cycles_per_flit``, ``rx_cycles_per_flit``
   * - ``core_clk`` insertion and skew
     - 380 ps, 60 ps
     - LVT or SLVT tree from the north middle
     - extracted timing
   * - clock slew
     - 80 ps at SS on every clock tree pin
     - SLVT leaf buffers, ``BUFx4`` lane output buffers
     - extracted timing
   * - transmit data-to-clock skew
     - 40 ps per group
     - 29 ps setup and 41 ps hold margin
     - extracted timing
   * - receive capture
     - closed per group, 150 ps insertion
     - about 45 ps hold margin at the cap
     - extracted timing
   * - static IR drop
     - 3% per rail
     - 18.9 mV
     - sign-off IR analysis

The outline, the cell count and the power figures are estimates until the
first full pass. Timing that involves a macro rests on its typical-only model
and stays an estimate after sign-off.

1.6 GHz grade
-------------

The 1.6 GHz grade is release 1.1 with ``core_clk``, ``rx_fclk0`` and
``rx_fclk1`` at 0.625 ns, in release 1.0's outline and pin positions, so that
you can swap its views for those of release 1.1 and move nothing. Its limits
are the block's, with the grade's period, a crossing bound of 0.625 ns, a
receive input budget of 200 to 425 ps at the pin and macro power scaled with
the clock rate to 1.74 and 0.98 mW. The port budgets stay absolute (270 and
340 ps north, 230 ps either side of the forwarded clock at the TX pins). The
function, the bench and the latency bounds (17 cycles TX, 12 RX) are those of
release 1.1, and both one-cycle loops stay one cycle.

``make GRADE=1600`` builds the grade in ``build/lzc_1600`` from the release
1.1 sources (release 1.0 with ``eco/eco1.patch``), with
``constraints/lzc_1600_func.sdc`` and ``lzc_1600_shift.sdc``, from synthesis
at 0.625 ns to GDS and the hand-off views. ``flow/grade_1600.tcl`` holds the
settings in which it differs from release 1.0's flow. An RTL change would
come as ``grade/lzc_1600.patch`` on the release 1.1 sources, with the report
that shows no layout change closes the path.

Period budget at 0.625 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is that of release 1.0 at the shorter period. A scan flop at SS
has about 60 ps of clock to output and 25 ps of setup, a register file 218 ps
and 50 ps, each with its derate (10% on the register files). Skew
between the launching and the capturing register comes on top of each row.
The north budgets count from the mean clock arrival at the registers, so the
capture register's insertion drops out and only its offset from the mean
counts.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Left for logic and wire
   * - flop to flop
     - (625 - 20 - 25) / 1.05 - 60
     - about 492 ps, 14 levels of LVT at 35 ps
   * - macro output to flop
     - (625 - 20 - 218 x 1.1 - 25) / 1.05
     - about 324 ps
   * - flop to macro input
     - (625 - 20 - 50 x 1.1) / 1.05 - 60
     - about 464 ps less the wire to the macro pin
   * - ``ll_tx_retry``, ``ll_tx_ack`` to a flop
     - (625 - 340 - 20 - 25) / 1.05
     - about 229 ps for the port buffer, the fan-out tree, the logic and
       about 110 um of wire from the north pin to the lane groups
   * - ``pl_*`` to a flop
     - (625 - 270 - 20 - 25) / 1.05
     - about 295 ps
   * - a flop to a ``pl_rx_*`` output
     - (625 - 270 - 20) / 1.05 - 60
     - about 259 ps for the logic, the port buffer and the wire
   * - TX lane group to its pins
     - half period 312.5 less 230 either side, less 20 ps (setup) or 8 ps
       (hold) of uncertainty
     - 62.5 ps on the setup side and 74.5 ps on the hold side for
       data-to-clock skew, with 5% OCV on both paths

The forwarded clock launches on the falling edge of ``core_clk``, so the
window assumes the 50% duty cycle of the constraints. No duty cycle error is
budgeted.

Where release 1.1 fails at 0.625 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs locate the misses. Release 1.1's routed layout was timed under the
grade's constraints on extracted wires (``make GRADE=1600 failing-paths
LAYOUT_DB=build/lzc_eco1/9_final.odb``), and release 1.1's sources were
synthesized at 0.625 ns and placed on the release 1.0 floorplan with release
1.1's flow settings (run T0 in ``runs/runs.rst``). On the routed layout only
setup at SS fails, at 457 endpoints, all on ``core_clk``. Placed timing uses
ideal clocks, so its hold figures and the PHY window are left to the built
trees.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 routed, endpoints and worst
     - T0 placed, endpoints and worst
   * - insert forwarding loop (``hash_bank`` to ``probe_forward``)
     - 46, -38.1 ps
     - 15, -55.4 ps
   * - north ports (``ll_tx_retry`` to ``rewind_flit`` and the lane
       registers, ``pl_tx_first`` to ``window_base``)
     - 170, -36.4 ps
     - 159, -48.9 ps
   * - table macro to candidate (``table_index`` to ``found``)
     - 54, -35.5 ps
     - 32, -42.8 ps
   * - history macro to verify (``ver_cand_match``)
     - 57, -35.1 ps
     - 28, -61.1 ps
   * - receive parser and copy
     - 94, -33.1 ps
     - 66, -39.9 ps
   * - verify to packer, token-start carry
     - 28, -31.4 ps
     - 1, -2.1 ps
   * - ingress window and retry checkpoint
     - 8, -25.6 ps
     - 5, -43.2 ps
   * - TX window (``tx_fclk0``, ``tx_fclk1``)
     - met, +23.7 and +7.0 ps
     - not judged before the trees
   * - RX capture
     - met, +84.0 ps worst into ``rx_fclk1``
     - met
   * - hold at FF, both modes
     - met, +6.8 ps
     - not judged before the trees
   * - clock trees
     - 199.7 ps insertion, 15.2 ps skew, unchanged by the period
     - not built

The misses are spread over every transmit stage and the receive parser. On
the routed layout each is within 6.1% of the period, and on the T0 placement
within 9.8% (the history macro path, -61.1 ps, and the forwarding loop,
-55.4 ps). No class is far ahead of the others, so no single stage sets the
grade, but the forwarding loop and the token-start carry must close as one
cycle each. Two causes stand out in the reports. The flow prices period against area low (setup repair at
placement ended 52.6 ps short with 5,247 um2 of the core free, stating that
further steps gained less than they cost), and it leaves SLVT at 8 to 10% of
cells against a limit of 28%. The north port paths also start with the held
port buffer, an RVT ``BUFx2`` of 35 ps inside the block, which is 15% of
their 229 ps. It is not the external driver of the limits, which stays
``BUFx2_ASAP7_75t_R`` in the grade's constraints.

Fixes and the figures they must reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is closed by the implementation. An RTL change is made only where a
report shows that no layout change closes a path. Every fix keeps the outline,
so the repair may fill the core up to the placement density of 70%, and the
floorplan stage stops a netlist that needs more.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Figure to reach
   * - every ``core_clk`` class (loop, table, history, packer, parser,
       ingress)
     - setup repair at the grade's price of period (20% of area for 1% of
       period, near misses closed) and the layout tool's high effort, which
       swaps cells on failing paths to LVT and SLVT
     - setup at SS at least 0 in both modes after detailed routing, in the
       flow and in sign-off; no global route overflow and no router
       violation
   * - insert forwarding loop
     - the repair above; if the loop still fails at global route, a region
       for the ``tx_hash`` bank registers and the ``tx_probe`` compare between
       the table macro row and the ingress band, then SLVT on the loop's cells
     - setup at least 0, the loop one cycle
   * - north ports
     - SLVT port buffers inside the block (``BUFx2_ASAP7_75t_SL``, about 20 ps
       in place of 35); if ``ll_tx_retry`` still fails, the registered retry
       of ``runs/tx_registered_retry.rst`` as the RTL step (TX latency 17,
       and the retry acts one cycle later, so the interface specification
       and the retry tests change with it)
     - setup at SS and hold at FF at least 0 from ``ll_tx_retry``,
       ``ll_tx_ack`` and ``pl_tx_first`` to every register
   * - table and history macro paths
     - the repair above; macro placement and pin access stay as in release
       1.0 unless these paths lead after global route
     - setup at least 0
   * - TX window
     - the lane bands, matched lane buffers and forwarded clock delays of
       release 1.0, with repairs kept off the lane output nets and their
       drivers' inputs as there; no useful skew on the lane registers or
       the forwarded clock inverters
     - setup and hold at least 0 per group at SS and FF, data-to-clock
       skew at most 40 ps per group
   * - RX capture
     - unchanged
     - setup and hold at least 0 per group, ``rx_fclk`` insertion at most
       150 ps
   * - hold at SS and FF
     - hold repair with 5 ps of margin in both modes, as release 1.0, after
       every Vt swap
     - hold at least 0 in both modes at SS and FF, north inputs included
   * - clock trees
     - release 1.0's tree builder and settings; useful skew only on
       registers that drive no TX pin or forwarded clock, and only where
       setup repair leaves a miss
     - ``core_clk`` insertion at most 380 ps and skew at most 60 ps; the
       slew at every clock tree pin under the constraints' 80 ps at SS, FF
       and TT in both modes (``make clock-slew``)
   * - SLVT share
     - counted by the project's layout check over every standard cell of the
       final layout, taps and fillers left out, hold buffers counted
     - at most 28%
   * - static drop
     - release 1.0's grid; the macros draw 8.7% more and the cells switch
       8.5% faster, so a stronger grid only if sign-off's drop passes 3%
     - at most 3% on each rail, with the grade's macro power and the
       sustained bench's activity at 0.625 ns
   * - crossings
     - the bound of 0.625 ns on every crossing, as the limits set it
     - every ``set_max_delay`` path met in both modes

The receive parser and copy, the forwarding loop and the token-start carry
have no RTL fallback inside the latency bounds that this plan relies on. If
the implementation left them failing, the shortest period that passes would
be recorded instead.

A stronger grid above M7 would change the abstract's obstructions, and any
change of the port arcs or of the clock latency changes the timing views, so
the integration notes (doc/integration.rst) list what the grade changes for
the chip.

Power recovery of the 1.6 GHz grade
-----------------------------------

Release 1.3 is release 1.2 built again for power, with the same function,
period, outline and pins, and with spare cells for metal-only fixes. It is
built by ``make GRADE=1600_lp`` from release 1.1's sources and the build's own
patch (``grade/lzc_1600_lp.patch``). Power is sign-off's figure at SS in the
functional mode on the whole ``workload`` run of the testbench at 0.625 ns.
Sign-off counts 32.14 mW for the register files: the 31.76 mW that the
limits give the 20 of them, and 0.38 mW of switching on their output nets.
Every target below is sign-off's total less that figure, which is 40.80 mW
for release 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 72.9 mW, 40.8 mW of it outside the register files (run R17).
By class, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share of 40.8 mW
   * - sequential (flops and their clock pins)
     - 18.46
     - 45%
   * - combinational (logic, hold buffers, port buffers)
     - 14.81
     - 36%
   * - clock (tree buffers, clock gates, tree nets)
     - 7.53
     - 18%
   * - internal / switching / leakage of all cells
     - 24.65 / 15.52 / 1.01
     -

By unit, from sign-off's per-instance power (``make GRADE=1600 power-units``,
which gives each logic and hold cell the unit of the first register that it
feeds and each clock cell the unit of most of its registers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Logic
     - Hold buffers
     - Clock
     - Register file outputs
     - Total (mW)
   * - ``u_tx_packer``
     - 3.32
     - 1.78
     - 0.01
     - 1.30
     - 0.00
     - 6.41
   * - ``u_tx_hash``
     - 1.96
     - 1.61
     - 0.01
     - 0.53
     - 0.00
     - 4.11
   * - ``u_rx_copy``
     - 1.83
     - 1.41
     - 0.00
     - 0.55
     - 0.00
     - 3.79
   * - ``u_tx_probe``
     - 1.60
     - 1.39
     - 0.01
     - 0.65
     - 0.00
     - 3.65
   * - ``u_cand_table``
     - 0.95
     - 1.42
     - 0.37
     - 0.64
     - 0.07
     - 3.45
   * - ``u_tx_candidate``
     - 1.58
     - 1.00
     - 0.02
     - 0.60
     - 0.00
     - 3.20
   * - ``u_tx_verify``
     - 0.55
     - 1.61
     - 0.03
     - 0.20
     - 0.00
     - 2.40
   * - ``u_tx_history``
     - 0.74
     - 0.56
     - 0.05
     - 0.64
     - 0.26
     - 2.25
   * - ``u_rx_parser``
     - 0.90
     - 0.93
     - 0.02
     - 0.22
     - 0.00
     - 2.06
   * - ``u_tx_lanes``
     - 1.21
     - 0.49
     - 0.00
     - 0.12
     - 0.00
     - 1.82
   * - ``u_tx_checkpoint``
     - 1.00
     - 0.09
     - 0.00
     - 0.42
     - 0.00
     - 1.52
   * - ``u_rx_egress``
     - 0.74
     - 0.44
     - 0.01
     - 0.28
     - 0.00
     - 1.47
   * - ``u_tx_ingress``
     - 0.62
     - 0.19
     - 0.20
     - 0.19
     - 0.00
     - 1.20
   * - ``u_rx_fifo0``, ``u_rx_fifo1``
     - 0.50
     - 0.11
     - 0.01
     - 0.55
     - 0.00
     - 1.17
   * - the other units, ports and reset synchronizers
     - 0.96
     - 0.77
     - 0.26
     - 0.64
     - 0.05
     - 2.68
   * - all units
     - 18.46
     - 13.82
     - 1.00
     - 7.52
     - 0.38
     - 41.18

The 11,878 flops draw 45% of the power although 7,436 of them sit behind a
clock gate, because the gates of the transmit pipeline are open in 89% of the
cycles of the workload. The clock pins of a flop whose clock runs cost about
1.3 uW whether or not its data changes. The 3,050 hold buffers draw 1.0 mW,
850 of them on scan inputs. Leakage is 1.01 mW, of which the 9,265 SLVT logic
cells give 0.57 mW, the 782 SLVT clock cells 0.18 mW and the 551 SLVT flops
0.10 mW. RVT cells leak about 1.2 nW each and SLVT cells about 60 nW.

Register loads
~~~~~~~~~~~~~~

``make GRADE=1600 register-loads`` counts, on the same workload run, the share
of cycles in which each register group of 16 bits or more loads a new value
(``runs/register_loads.rst``). The groups that hold on most cycles without a
gate in release 1.2 set the RTL change:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Loads (share of cycles)
     - Gate in release 1.2
   * - ``u_tx_checkpoint.entry``
     - 640
     - 0.22, one entry of 64 a flit
     - none
   * - ``u_tx_lanes.later_beats``
     - 384
     - 0.69, but read only while a flit is sent
     - none
   * - ``u_tx_packer.raw``
     - 512
     - 0.82, one row of four each beat
     - none
   * - ``u_core_regs.status_counters``
     - 96
     - 0.05
     - none
   * - ``u_core_regs.counter``
     - 96
     - 0.44
     - none
   * - ``u_tx_packer.stream``
     - 384
     - 0.79
     - none
   * - 128-bit pipeline data of the transmit engine and receive copy
     - 128 each
     - 0.74
     - open 0.89

The pipeline gates open on every valid beat. Their registers change on 0.74
of the cycles because some beats repeat the data before them, which no enable
can see, so they are left as they are. ``u_tx_packer.stream`` loads on most
cycles and is left too.

Fixes
~~~~~

A fix is taken only where the figures above show its cause. Each was judged
at placement or global route with the flow's own power on the workload
(``make GRADE=1600_lp flow-power-ports``, which plays the RTL run's dump of the
ports through the stage's netlist), then on the routed layout with sign-off's
power. The runs L1 to L6 are in ``runs/release_1_3.rst``, and L6 is the
release layout: 36.49 mW without the register files and 0.566 mW of leakage
at sign-off. The power needed is
40.8 - 36.7 = 4.1 mW without the register files, and 0.31 mW of leakage.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Saving, measured
     - Price, measured
   * - sequential and clock
     - clock gates in the RTL (the build's patch) on each checkpoint entry,
       each raw beat row of the packer, the later beats of the lanes (open
       while a flit may start or is sent), each core counter and the status
       snapshot; 76 gates, test enable on ``scan_en``
     - 1.6 mW at sign-off (L1 against release 1.2): sequential -1.98 mW,
       clock -0.09 mW, since the 76 gates clock every cycle and the later
       beats' gated tree drew 0.22 mW more than its registers saved
     - 895 more hold buffers (3,945), 850 of them more on scan inputs
       between gated and free branches; routed setup +6.5 ps against
       +15.8 ps; leakage +0.15 mW from the repair's SLVT cells
   * - leakage, internal and combinational
     - threshold recovery by slack in the routed repair stage: SLVT to LVT,
       then LVT to RVT, in batches by slack, with setup kept at the margin in
       every scene and hold, slew and capacitance held; lane launch cells,
       clock cells and held cells stay
     - 3.6 mW at sign-off with delay cells for hold (L4 against L1),
       leakage 1.15 to 0.56 mW, combinational 15.27 to 12.31 mW
     - the setup slack above the margin (+10.8 to +5.0 ps in the flow, +3.0
       ps at sign-off in L4, so the release keeps 8 ps in the flow); no
       area, no route
   * - combinational
     - hold repair with the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
       which the placement list otherwise bars
     - 3,546 hold cells in place of 3,945 for the same hold at the clock
       tree stage; in L4 3,050, 2,904 of them delay cells
     - none found at hold; the delay cells have weak drive and serve hold
       alone
   * - combinational and sequential
     - the workload's power priced in every repair (2% of area for 1% of
       power, from the RTL run's dump of the ports) and the slack beyond the
       target given to area and power
     - 1.1 mW at placement (29.1 against 30.2 mW) and 1.7 mW at routing
       (35.3 against 36.9 mW) in the flow's own figure (L3 against L4)
     - placed setup -20.6 against -10.6 ps, routed +7.3 against +10.8 ps;
       the clock tree stage takes about twice as long
   * - clock
     - the core tree in LVT; the receive trees stay SLVT for their 150 ps
       insertion limit
     - 0.82 mW of clock power at sign-off (L2 against L4)
     - ``core_clk`` insertion 226.7 ps against 195.7 ps; the lane registers
       of group 1 ended 5.5 ps short after routing and the routed repair
       left -3.8 ps, so it is not taken; only the ring tree is LVT
   * - clock
     - the tree builder allowed to copy clock gates, to take a level off
       the receive trees (tried on the release layout's placement)
     - none: 395 gate copies, and 39.43 against 35.44 mW in the flow's
       own figure at the clock tree stage
     - not taken, so ``rx_fclk1`` keeps its 152.1 ps
   * - leakage
     - spare cells in RVT, inputs tied low
     - adds about 0.4 uW at SS
     - 39 um2

Not taken, and why:

- Synthesis clock gating of the remaining enable registers: after the patch
  no enable group of 64 bits or more is left ungated but
  ``u_tx_packer.stream``, which loads on 79% of cycles.
- Downsizing off the critical paths on the routed layout: a cell of another
  size has another footprint, so it needs new routes. The threshold swap
  takes the same slack without them, and the priced repair downsizes before
  routing.
- A lower repair price for period than release 1.2's: the grade met
  0.625 ns with 13 ps of margin at that price, and the threshold recovery
  spends what is left.
- Gate placement and cloning in the tree: the tree builder already places
  each gate by its registers, and the gates that matter are open on 89% of
  cycles.
- Gates on the 128-bit pipeline registers' repeated beats: these change on
  0.74 of cycles against 0.89 open, and no enable sees the repeat.

Spare cells
~~~~~~~~~~~

The base carries 30 clusters of spare cells for metal-only fixes. Each
cluster holds two ``INVx1`` and one each of ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and ``AO22x1``,
all RVT, and every second cluster a ``DFFHQNx1``: 315 spare cells in all. The
kit has no 2:1 multiplexer, so an ``AO22x1`` with one of the inverters stands
in for one. One ``TIELOx1`` per cluster ties every spare input, the flop's
clock pin included, so no spare is on a clock tree or a scan chain. The
outputs are left open, and every spare is ``dont_touch``.

The clusters are denser by the transmit and receive datapaths. The receive
third of the core has seven clusters in its north band (parser and copy) and
seven in its south band (FIFOs and capture), on a grid of about 20 x 14.5 um.
The transmit south band (packer and lanes) has seven at about 20 um, the
transmit north band (ingress and hash) four at 30 um, the band between the
transmit macro rows two at 60 um, and each macro row one. Every cluster keeps
10 um from the lane bands. The spares are added after setup repair at
placement, because placed before it they left the lane registers 5 ps worse.
The hand-off file ``lzc_spares.tsv`` lists each spare by name, cell and
place, and ``make GRADE=1600_lp check-spares`` holds the layout to it.

Receive tree repair (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 reaches the latest register of ``rx_fclk1`` 152.1 ps after the
pin at SS, against 150 ps, while ``rx_fclk0`` reaches 110.8 ps. The tree
builder builds each receive tree in two parts. The eight FIFO entry gates of
a group are sinks of the top tree, beside the 66 capture registers and the 19
pointer, synchronizer and reset registers. Under each gate it builds a
subtree of two buffer levels, or three, to the gate's 66 registers, about
60 ps from the gate's clock pin. It then pads every branch of the top tree to
the latest subtree. The level at which the gates sit in the top tree follows
the spread of the other sinks, and that comes from placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels above the gates
     - Gate clock pin at SS
     - Latest register at SS
   * - ``rx_fclk0``, release 1.3
     - 1 (the root buffer)
     - 45 to 49 ps
     - 110.8 ps
   * - ``rx_fclk1``, release 1.3
     - 3
     - 76 to 90 ps
     - 152.1 ps
   * - ``rx_fclk0``, release 1.2
     - 3
     - 74 to 75 ps
     - 134.3 ps
   * - ``rx_fclk1``, release 1.2
     - 2
     - 64 to 69 ps
     - 130.0 ps

In release 1.3 the pointer and synchronizer registers of group 1 were placed
about 55 um north of the pin and the capture registers at its south edge, so
the top tree of ``rx_fclk1`` took five levels. Each gate then hung behind a
single-load ``BUFx4`` or ``BUFx12f`` leaf, and the capture branch went through
five ``BUFx4``-sized levels of about 28 ps each. So a new draw moves the
insertion by a level or two, 20 ps or more, and the tree builder's target
and skew bound do not limit it.

The fix is an ECO on release 1.3's routed database, in a stage of its own
(``flow/rx_tree.tcl``, settings in ``flow/grade_1600_lp_rx.tcl``):

- Hang the eight FIFO entry gates of group 1 on the net of the root buffer, as
  in group 0, and remove the 12 buffers that then drive nothing.
- Remove the levels that only padded a branch to the gates' old depth. Their
  loads move up to the net that drives them: one and three ``BUFx4`` levels on
  the capture branch, two on the pointer branch, and the middle level of the
  two gate subtrees that had three (11 buffers).
- Route the changed nets again, with every other cell and wire in place.

A trial of these edits on release 1.3's database gave ``rx_fclk1`` 116.4 to
126.5 ps at SS and 71.9 to 79.8 ps at FF, with the worst slack of every scene
unchanged. The capture registers then reach 120.7 to 124.8 ps, 25 to 30 ps
earlier, which adds that much to the capture hold against the PHY's window
and takes it from the setup side, which had 176.7 ps. The hold between the
capture registers and the FIFO entries stays at 12.4 ps at FF (12.1 ps
before). The price is none in area or cells: 23 clock buffers fewer, no cell
added, sized or moved, and only the tree's changed nets routed again, so the
clock power falls a little and nothing else changes. Group 0 is left as it
is. The gates add their clock pins to the root net, whose slew must stay
within the plan's 80 ps.

Metal-only ECO (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the continued copy rule of the interface: a beat that
uses no continued copy hands on the candidate with the highest index that
reaches byte 15, whether it is compared or not (`Period 23 with seed 11` in
doc/verification.rst gives the cause). The RTL change is in
``grade/lzc_1600_lp_rx_cont.patch``. It touches only the next state of the 12
continuation registers of ``tx_candidate`` (``continue_dist`` and
``continue_valid``), and every input that it needs is a register of the +4
stage: ``found``, ``found_shift``, ``found_upper``, ``found_earlier`` and
``found_dist``, with ``continue_valid``, ``found_contiguous``,
``found_valid`` and the continuation compare result of ``tx_verify`` for the
test of a continuation in use. So the new gates sit between the registered
hits and the continuation registers, in the +5 stage, and no register or
memory is added. The logic difference is written as a module of its own,
``eco/far_continuation.sv``, whose ports are nets of release 1.4's layout:
the registers' inverting outputs, the reset, and the present inputs of the 12
registers, which give release 1.4's next state. Its outputs replace those
inputs. With ``take_far`` the found stage's valid beat without a
continuation in use, the gates are::

    continue_dist_next  = take_far ? far_dist : continue_dist_next_old
    continue_valid_next = continue_valid_next_old | (rst_n & found_valid & |reach)

A first choice of the highest-index reaching hit, an 8-to-1 select of 11
bits, and an 11-bit compare for the continuation in use make it up.

Synthesis of the module alone at 625 ps (``make GRADE=1600_lp_rx_cont
spare-fit``) gives 202 cells in SLVT, or 400 cells in the spare cells' mix
of RVT inverters, NAND2, NOR2, AOI22, OAI22, AO22, XOR2 and XNOR2. The mix
has no wide AND-OR cell, so the first choice and the select take 159
inverters, 90 NOR2 and 61 NAND2. The spares near the registers that the
gates join (482 registers, centre at 151.4, 67.1 um) are:

.. list-table::
   :header-rows: 1

   * - Cell
     - Needed
     - Within 20 um
     - Within 40 um
     - Within 60 um
     - Die
   * - INVx1
     - 159
     - 2
     - 6
     - 18
     - 60
   * - NOR2x1
     - 90
     - 1
     - 3
     - 9
     - 30
   * - NAND2x1
     - 61
     - 1
     - 3
     - 9
     - 30
   * - OAI22x1
     - 38
     - 1
     - 3
     - 9
     - 30
   * - AOI22x1
     - 24
     - 1
     - 3
     - 9
     - 30
   * - AO22x1
     - 17
     - 1
     - 3
     - 10
     - 30
   * - XOR2x1, XNOR2x1
     - 11
     - 2
     - 6
     - 19
     - 60
   * - all
     - 400
     - 10
     - 31
     - 97
     - 315

The spares cannot carry the change. The whole die is short of 99 inverters,
60 NOR2, 31 NAND2 and 8 OAI22, and the 31 spares within 40 um are under a
tenth of what the gates need. The period would not allow the rest either:
the continuation registers had 10 to 21 ps of setup slack at SS in release
1.4 (the layout tool's timing), and release 1.4's 8.0 ps is the block's
worst, so a path of about 20 RVT levels through spares 40 to 60 um apart
cannot meet 625 ps. No spare is used, and all 315 stay tied.

The edit is therefore made on the base layers, as release 1.1's was, in a
scripted stage on release 1.4's routed database (``flow/far_continuation.tcl``,
settings in ``flow/grade_1600_lp_rx_cont.tcl``):

- Create the gates as new cells, connect their inputs to the registers'
  nets, and move the 12 registers' inputs onto their outputs. The reset is
  taken from the copy of the core reset whose driver has the most setup
  slack, because the copies that feed the candidate stage are near the
  limit.
- Place each new cell at the mean of the pins that it joins, then size and
  buffer the new cells alone on placement estimates, with every cell of
  release 1.4 locked and untouched, and legalize them in free sites. The
  fill is taken out for this and put back by the final stage.
- Route the changed and new nets alone, with 0 router violations.
- The continuation registers' inputs then meet 20 to 40 ps late, because
  release 1.4's logic ahead of them had only 10 to 21 ps and the new output
  gate takes about 25 ps. Give each cell on the worst path into an end that
  misses its goal the SLVT flavour of the same cell, until every end meets
  it: 10 ps at the continuation registers, and elsewhere the lesser of
  10 ps and the end's slack before the edit. A flavour keeps the footprint
  and the pins, so no cell moves and no wire changes.

A trial of the stage added 316 cells (the 202 gates and 114 buffers from
their sizing) and changed the flavour of 235 cells, and routed 540 nets
again. The layout tool then gave the continuation registers 10.0 ps at SS
and the block 8.1 ps (release 1.4: 8.0 ps), with hold at FF 7.1 ps in both
modes. Sign-off's figures for both modes at SS, TT and FF are in
runs/release_1_5.rst.

For the next base, the spare plan should hold the cells that such a change
needs near the stages that are most likely to change. The candidate stage
is the first, with clusters within 20 um of its registers. The mix should
add wide AND-OR cells (AO222, OA222) and three-input NAND and NOR, since a
select over eight banks took most of its 400 cells in inverters and
two-input gates; how far such a mix shrinks it was not synthesized. A change
of this width would still need slack ahead of the registers that it joins,
which the +5 stage does not have at 625 ps.

Next base (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is built anew from its sources at 625 ps, in release 1.0's
outline and pins, with release 1.5's function and three changes: a
candidate at the same place in the flit before, the drop of hits that repeat
a distance, and the read word of a candidate at place 9 to 12. Its sources
are release 1.5's with ``grade/lzc_1600_lp_rx_cont_flit.patch``, and its
settings are ``flow/grade_1600_lp_rx_cont_flit.tcl`` over release 1.3's.

Why the table cannot keep the sources
`````````````````````````````````````

Release 1.1's three size rows for data of bytes ``b`` and ``~b`` need a
source 64, 65 to 80 or 1,024 bytes back. Such data holds about 16 prefixes,
and each comes back in most beats. ``make candidate-trials`` dumps the beats
of ``sizes`` (seed 1) at the probe stage, and ``scripts/prefix_count.py``
counts for each probe of a judged flit how many inserts of the same prefix
lie between the source and the probe. An entry that keeps the latest insert
sees the source only when that count is 0:

.. list-table::
   :header-rows: 1

   * - Row
     - Probes
     - Source inserted
     - Newer inserts 0
     - 1
     - 2
     - 3
     - 4 or more
     - First beats that see the source, latest 1, 2 or 4 kept
   * - repeat, 64 bytes back
     - 370
     - 348
     - 75
     - 173
     - 84
     - 16
     - 0
     - 0.100, 0.550, 0.825
   * - shifted, 65 to 80 bytes back
     - 484
     - 253
     - 58
     - 137
     - 45
     - 10
     - 3
     - 0.083, 0.500, 0.688
   * - period 1,024
     - 132
     - 109
     - 0
     - 2
     - 0
     - 0
     - 107
     - 0, 0, 0

A probe sees at most the two entries of its row. Even an entry that kept the
latest four inserts of its prefix would show the source to the first beat of
at most 0.825, 0.688 and 0 of the judged flits, before the four compare
places are counted, so no replacement rule of the table passes the count.
Only a candidate whose distance does not come from the table can offer these
sources.

Organisations tried
```````````````````

Each organisation is a set of defines of ``tests/trials/candidate_trials.patch``
over release 1.5's sources, run through ``sizes`` at seeds 1 to 20 (``make
candidate-trials``, figures as minimum and mean, ``build/candidate_trials``,
kept in ``runs/candidate_trials/``). The history reads are the copies read a
beat, over the whole run. The cells are the candidate stage alone,
synthesized at SS in RVT (``make candidate-cost``); the probe stage and the
table are the same in every trial.

.. list-table::
   :header-rows: 1

   * - Organisation
     - Seeds passed
     - Repeats in one beat
     - Shifted in one beat
     - Period 1,024
     - Reads a beat
     - Cells, registers
   * - release 1.5 with the read-word fix
     - 20
     - 0.300, 0.539
     - 0.104, 0.173
     - 0.200, 0.645
     - 2.43
     - 4,033, 749
   * - flit-back candidate in copy 3 always
     - 19
     - 1.000, 1.000
     - 0.021, 0.106
     - 0.200, 0.445
     - 3.08
     - 4,120, 750
   * - the same, handed on before the continuation
     - 0
     - stops at period 17
     -
     -
     - 2.82
     -
   * - candidate at the last copy's distance (a copy that matched the whole
       beat), in copy 3
     - 18
     - 0.425, 0.566
     - 0.062, 0.111
     - 0.200, 0.575
     - 2.81
     - 4,303, 762
   * - flit-back candidate where copy 3 is free
     - 20
     - 0.600, 0.774
     - 0.208, 0.265
     - 0.300, 0.650
     - 3.06
     - 4,062, 750
   * - the same, with hits that repeat a distance dropped (chosen)
     - 20
     - 0.900, 0.951
     - 0.229, 0.283
     - 0.500, 0.705
     - 2.73
     - 4,966, 750
   * - the same, without the drop of a hit at the continuation's distance
     - 20
     - 0.875, 0.950
     - 0.208, 0.271
     - 0.500, 0.700
     - 2.92
     -
   * - the same, flit-back candidate in the first beat always
     - 20
     - 0.875, 0.931
     - 0.125, 0.195
     - 0.400, 0.605
     - 2.77
     -
   * - the chosen one with a candidate at 1,024 in a free copy too
     - 20
     - 0.875, 0.950
     - 0.229, 0.283
     - 0.600, 0.760
     - 3.44
     -
   * - the chosen one with the last copy's distance in a free copy too
     - 17
     - 0.900, 0.957
     - 0.229, 0.294
     - 0.500, 0.712
     - 2.92
     -

The flit-back candidate meets the repeated flits, because the source of a
repeated flit is always 64 bytes back, at offset 0, so its read covers the
beat. Taking a copy from the table for it every beat costs the other rows:
periodic data needs all four of the table's candidates, and one seed fails
``shifted`` compressed. In a free copy only, it costs nothing, and
b and ``~b`` data leaves copies free once hits of one distance are dropped,
since such data finds the same source through several banks. A candidate
at the last copy's distance takes a copy from the table too, and its
distance is first found only by a table hit or a continuation that matched
a whole beat, which such data does not give for the shifted and periodic
rows. A fixed candidate at 1,024 bytes lifts the periodic row to 0.600 at
worst, still short of 0.9, costs the repeated flits a seed under 0.9, and
stands only for the bench's period. So the chosen organisation meets the
repeated flits at every seed from 1 to 20 and leaves the shifted and
periodic rows open, as the count above says any organisation within the
interface's four candidates and eight banks must.

The chosen organisation
```````````````````````

The rules are in the Candidates section of doc/interface.rst. In the RTL
(``tx_candidate``):

- Two hits of one beat have the same distance when their sources lie the
  same number of bytes before their prefixes. The +4 stage compares source
  minus index of every pair of banks (eight 11-bit subtracts and 28
  compares) beside the distance itself, and registers the 28 results. The +5
  stage drops a hit that matches a hit of lower index, or whose distance
  equals the continuation's, before the ranking.
- The flit-back candidate needs no table: its distance is 64, its read
  starts at the even word ``(P - 64) / 8``, and it is legal once 4 beats are
  written since the marker. It joins copy 3 by an OR, since copy 3 is then
  empty. Where copy 3 is free every remaining hit is compared, so "no
  compared candidate at 64" is any legal hit at 64.
- The read word takes a 5-bit sum of offset and place.

The candidate stage grows from 4,021 cells and 749 registers (release 1.5)
to 4,937 cells and 777 registers alone at SS. No cycle is added: the rate,
both latencies, the copy distance bound and the hit rule are release 1.5's.
The two one-cycle loops keep their logic. The forwarding of inserts into the
next probes and the token start carry had 18.2 and 19.2 ps of setup slack
at placement (release 1.3: 9.5 and 10.7 ps), and the continuation's own loop
in +5 had 15.0 ps. The +4 and +5 registers had -2.3 and -0.4 ps at
placement, against 4.4 and 4.5 ps in release 1.3, with the whole design at
-8.8 ps (release 1.3: -8.6 ps); ``make GRADE=... stage-slack`` gives these
figures at SS with the constraints' OCV and uncertainty and ideal clocks.

The layout
``````````

The outline, pins, bumps and macro placement are release 1.0's, as in
release 1.3. The organisation adds no macro and moves no read, so the
register files stay where they were. Release 1.3's power methods carry over:
its clock gating patch with its proofs, the workload's power priced in every
repair, and threshold recovery on the routed database down to 8 ps of setup
slack. Four methods are new, each a setting of
``flow/grade_1600_lp_rx_cont_flit.tcl`` that earlier releases leave off:

- Receive trees by their plan. A band of 12 rows over each receive lane
  group's pins holds the capture registers, the write pointer, the read
  pointer's synchronizer, the overflow toggle and the eight entry gates of
  its FIFO (93 cells a group). After the tree builder, the clock stage hangs
  the eight gates on the net of the buffer at the pin and removes the
  buffers that then drive nothing and the links of single-load chains. Both
  trees then have the gates at level 1, as group 0 had in release 1.3, and
  the capture branch is no longer padded to a deep gate.
- Spare cells for the next change. The mix adds NAND3, NOR3, AO222 and
  OA222 to release 1.3's cells and takes five inverters and two each of
  NAND2 and OA222 a cluster, from the 251 cells that release 1.5's gates map
  to in this mix. Beside the 30 clusters spread over the die, 24 sit on
  k-means centres of the candidate stage's registers, between the transmit
  macro rows.
- The routed repair times one corner a session: setup repair and threshold
  recovery at the slow corner, hold repair at the fast one, then one more
  session of each that only checks (``ROUTED_SESSIONS``).
- The repair on global routes aims at 10 ps of setup slack, and the price of
  power in repair is 3% of area for 1% of power.

Two runs before the release layout showed why the last two are needed.
With the repair's own aim, the routes ended at +1.4 ps, which left the
threshold recovery no room, and sign-off read +0.8 ps (run N1). With the aim
of 10 ps alone, sign-off read +4.1 ps but 37.32 mW without the register
files and 0.730 mW of leakage, over both goals (run N2): the candidate
stage drew 1.1 mW more than release 1.5's, and 9.8% of the cells were SLVT
after recovery, against 7.5% in release 1.5. Registering only the 28 pairs that the drop reads, and a
price of 3% for power, gave the routes +21.1 ps before recovery and the
release layout (run N3) in ``runs/release_1_6.rst``.

Receive lanes, FIFOs and ring reset (release 1.7)
-------------------------------------------------

Release 1.7 is release 1.6 with four faults of the receive path and the
ring node mended in the RTL, laid out once from its sources in release 1.0's
outline and pins with release 1.6's settings. The transmitter, the token
format, the rate and both latencies are unchanged.

Both FIFOs restart together. The core reset, either lane group reset and an
overflow reset both FIFOs, each write side through two flops of its own
receive clock and both read pointers in the core. The two write sides thus
leave the reset within a cycle of each other and cut the lane groups'
streams at the same beat but for a marker at that very edge. Before, the
core reset and a lane group reset emptied the other FIFO by reading it, which
stopped at the release in the core and left beats captured before the
release, so a marker half stored by one group only paired with the other
group's half of a later marker. Reading never empties a FIFO on traffic
without idle beats, so an overflow now resets both FIFOs too, for ten
``core_clk`` cycles, which covers the two crossings each way.

Each entry carries the ``core_clk`` cycle of its write, a 6-bit count in Gray
code synchronized into each receive clock and stored in binary. The merge
takes two marker halves as one marker only where they were written within
four cycles (three of skew between the groups and one of the synchronizer),
and otherwise drops the older. A marker half facing a later entry of another
kind, or waiting 16 cycles, has lost its partner and is dropped. On a
misaligned pair with one marker half, the merge looks at the entry behind
the other half: where that is the other group's marker half, one entry goes
and the marker is taken at once, as before, so a lost or repeated half of a
later beat costs nothing more. Otherwise both halves go and both groups
search. Lane group 1's marker position is not compared, because the
receiver ignores it. The pointer one ahead of the read pointer is kept in
both codes, so that the look at the next entry and a pop add no adder to the
read path.

The depth goes from 8 to 16 entries, for the count in `Receive FIFO
depth`_. That adds about 560 um2 of cells inside release 1.0's outline,
which the grade keeps, so the netlist fills 64.8% of the core against the
62% at which the outline was sized.

The layout keeps release 1.6's settings and adds three for the receive
trees, which now hold 1,152 entry registers a group under 16 gates. The
entries are held in 108 rows over their lane group, so that each gate's
registers lie within about 30 um. After the tree builder, the clock stage
drives the registers outside the gates from the buffer at the pin through
two middle buffers and a leaf buffer for each run of at most 16 registers,
which lands the port registers near the tree's mean arrival, where the
constraints time the pins. It also splits the buffer at the pin in two, one
for each side's gates, since one took 44 ps to its 18 loads.

The ring node frames packets through its reset, from four idle symbols in a
row at power-up. Its output passes a packet whose header left before the
reset acted to its end and drives idle for every packet whose header
arrives while the reset stands, the one still arriving at the release
included. A write carried by a lost packet is not made. The data symbols of
an answer that leaves while the reset stands are sent as 0. From power-up the
node's framing registers hold any value, and every symbol but an answer's
data is forwarded from ``ring_in``, so with ``ring_in`` idle the output is
idle from the first edge at which the reset has reached the node.


Power of the receive mends (release 1.8)
----------------------------------------

Release 1.7's 16-entry FIFOs, their write stamps and synchronizers added
about 1.3 mW on the workload, which took the power without the register
files to 37.36 mW against the 36.7 mW goal. Release 1.8 takes it back in
three places, none of which changes a cycle at the ports:

- The transmit stream of 384 bits is six registers of eight bytes, each on a
  gated clock that runs at a flit's first beat, which clears the stream, and
  where the beat's token has a byte that is not 0. A token of at most 17
  bytes touches three of the six.
- The 15 entries of the receive egress take their data through an AND with
  the store strobe. They are written only while ``pl_rx_ready`` holds a
  flit back, but their 1,950 data inputs followed every beat.
- The buffers under the core clock's gates are LVT. No lane register hangs
  under a gate, so the lanes keep their SLVT tree. The gates themselves stay
  SLVT, because moving them too put the gated registers 22 ps later than the
  others.

The first two took 0.73 mW off the registers in the first layout. The AND
puts ``pl_rx_ready`` on the path to 130 more loads, which made the egress
entry gates the worst setup endpoint of the routed design, so the routed
repair aims for 3 ps of setup.


Marker pairing after a restart (releases 1.9 and 1.10)
------------------------------------------------------

A core reset, a lane group reset and an overflow restart both FIFOs. Each
write side leaves the reset at the second edge of its own receive clock
after one release, so the two start at one beat but for a marker captured
at the edge where they start, which one lane group may store alone. Such a
lone half must pair with no half of another marker, and the next marker
must be taken in the cycle in which it would be taken without the restart,
because under traffic without idle beats every cycle that the merge loses
stays in the FIFOs.

Write stamps cannot tell the lone half from the next marker. The halves of
one beat may be written four cycles apart, and two markers with the same
position, as two retries send with the replayed flit between them, may
follow three beats apart. Release 1.9 added the position to the pairing,
which parts markers of different positions only, and dropped the lone half
and the beats behind it one a cycle, which left the flits behind the next
marker up to three cycles late.

Release 1.10 gives every entry its slot, the count of its write side's
edges since the restart, up to 7. Both write sides count from one release,
so the halves of one beat lie at most one slot apart while the two lane
groups capture them less than a cycle apart, and a flit of two beats or
more keeps two markers of one position three slots apart. The merge then
works as follows.

- Two marker halves are one marker where they carry the same position,
  were written within four cycles and lie at most one slot apart.
- A lone half can only lie in slot 0 or 1, and its partner at most one slot
  later in the other lane group. The half is dropped once the other group's
  head lies past that slot, or at it with an entry that is not a marker
  half, which is known two cycles after the lone half arrives.
- While a head lies in slots 0 to 3, the search drops it and the entry
  behind it in one cycle where neither is a marker half, and takes the entry
  behind one head as the partner of the other head's marker half where the
  head is not. Two such cycles take the lone half and two beats behind it,
  so the lane group is back at its newest entry when the next marker's half
  arrives, three beats after the lone one at the earliest.
- A marker half that repeats the position of the marker just taken is
  dropped against an entry of another kind or an empty FIFO, and with the
  marker that the search takes. Two markers of one position with nothing
  but idle beats between restart the window at the same place, so taking
  the lone half with the later one changes nothing on ``pl_rx``.

The read pointer that the write side sees advances one entry a cycle, so
that it stays a Gray count, and follows a double drop when the core reads
nothing. At most two double drops fall in the slots 0 to 3 of a restart,
so the write side sees at most two entries more in use, 15 of 16 at the
worst use of the depth table. Each FIFO offers the fields of the entry
behind its head only during the search, and holds its multiplexer on entry
0 otherwise, so the added compare does not switch with the traffic.

The slots of one beat's halves lie about as many slots apart as the lane
groups lie cycles apart, so these rules hold only while the two groups
capture the halves less than a cycle apart at the restart. Release 1.11
keeps them for the search before the receiver knows the skew and judges by
the skew otherwise (section "Pairing by the learned skew (release 1.11)").

The ring node sent an answer's data symbols as 0 while its reset stood, so
an answer whose header was taken just before the reset arrived carried 0
instead of the register's value. It now sends the value read at the address
symbol. A write whose low data symbol meets the reset is not made, and its
answer carries the register's reset value. From a random start state with
``ring_in`` idle, the framing reaches a header phase within three edges, so
``ring_out`` is idle from the fourth edge of the power-up reset instead of
the third.

Pairing by the learned skew (release 1.11)
------------------------------------------

Every beat reaches the two lane groups at the same offset, and both write
stamps count ``core_clk`` cycles, so the stamps of one beat's halves differ
by the same amount in every beat. That amount is the skew of the lane
groups in whole cycles, and a reset leaves it as it was, because the clocks
keep running. The stamps of two beats n beats apart differ from it by about
n. The merge keeps the stamp difference of the last pair that it took (four
bits and a valid flag), so after a restart it can tell one beat's halves,
within one cycle of the skew, from a lone half and a marker of the same
position three beats later, whatever the skew within the three cycles.

- The search takes two marker halves as one marker where they carry the
  same position and their stamps differ by the skew within one cycle. A
  marker half is lone once the other group's head is a later beat that is
  not a marker half. The entry behind a head is matched by its stamp too,
  so each FIFO also offers the stamp of that entry during the search.
- While the FIFOs stream, the halves come in order, and a lane group may
  have moved since the last pair, so a marker is judged there by position
  and the stamp window of four cycles, as before. Every pair taken updates
  the skew, so it follows a lane group that moves.
- The skew is forgotten where all three resets are asserted at once, at
  ``RX_ALIGN``, and where a pair taken was written more than four cycles
  apart. A lane that moved while no pair was taken, or a PHY that came back
  from its reset at another phase, leaves a skew that is wrong. A restart
  yields at most one lone half, in the first six slots, so a second pair of
  one position that the skew parts before a marker is taken, or one whose
  older half lies in a later slot, makes the merge forget the skew and judge
  again by the rules of release 1.10.
- A marker half that repeats the marker just taken is dropped against an
  empty FIFO only after six cycles at the head. Release 1.10 dropped it at
  once, which took the leading group's half of the second of two markers P
  while the lagging group's half was still on its way. That group's half of
  P then met the leading group's half of the next marker Q and set
  ``RX_ALIGN``, and the flits behind Q were lost. The six cycles cover the
  three cycles of skew and the crossing of the write pointer.

The search keeps release 1.10's double drop in the slots 0 to 3 and the
take of the entry behind a head, which keep the latency after a restart
where the leading group holds the lone half. Where the lagging group holds
it, the other group's head is already a later beat when the lone half
reaches the head, so the half is dropped in the cycle in which it is read
and the beats behind it one a cycle as they arrive.

