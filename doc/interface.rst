LZC interface
=============

The ``lzc`` block compresses 64-byte flits from the protocol layer into a
token stream for the PHY adapter, and rebuilds flits from the token stream
that arrives from the far port. This document gives everything that can be
seen at the block's ports and registers. You can verify the block from it
without reading the RTL.

The RTL is frozen. A change to it from now on needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in
``runs/``.

Conventions
-----------

* A flit is 64 bytes, carried as four 16-byte beats. Beat ``b`` holds flit
  bytes ``16b`` to ``16b+15``, and byte ``i`` of a beat is on data bits
  ``8i+7:8i``.
* A transfer on a valid/ready port happens at a rising ``core_clk`` edge
  where both signals are high.
* Positions are 16-bit history byte addresses that wrap at 65,536. All
  arithmetic on positions and distances is modulo 2^16.
* ``POSITIONS`` is 16. The rate below scales as ``64 / POSITIONS`` cycles
  per flit if the parameter is changed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.475 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pl_tx_valid``
     - in
     - 1
     - ``core_clk``
     - transmit beat offered
   * - ``pl_tx_ready``
     - out
     - 1
     - ``core_clk``
     - transmit beat taken
   * - ``pl_tx_data``
     - in
     - 128
     - ``core_clk``
     - transmit beat bytes
   * - ``pl_tx_first``
     - in
     - 1
     - ``core_clk``
     - first beat of a flit
   * - ``pl_tx_last``
     - in
     - 1
     - ``core_clk``
     - fourth beat of a flit
   * - ``pl_rx_valid``
     - out
     - 1
     - ``core_clk``
     - receive beat offered
   * - ``pl_rx_ready``
     - in
     - 1
     - ``core_clk``
     - receive beat taken
   * - ``pl_rx_data``
     - out
     - 128
     - ``core_clk``
     - receive beat bytes
   * - ``pl_rx_first``
     - out
     - 1
     - ``core_clk``
     - first beat of a flit
   * - ``pl_rx_last``
     - out
     - 1
     - ``core_clk``
     - fourth beat of a flit
   * - ``ll_tx_ack``
     - in
     - 1
     - ``core_clk``
     - one pulse frees the oldest outstanding flit
   * - ``ll_tx_retry``
     - in
     - 1
     - ``core_clk``
     - one pulse starts a retry
   * - ``phy_tx0_data``, ``phy_tx1_data``
     - out
     - 64
     - ``tx_fclk0``, ``tx_fclk1``
     - link beat bytes 0 to 7 and 8 to 15
   * - ``phy_tx0_valid``, ``phy_tx1_valid``
     - out
     - 1
     - ``tx_fclk0``, ``tx_fclk1``
     - flit beat
   * - ``phy_tx0_start``, ``phy_tx1_start``
     - out
     - 1
     - ``tx_fclk0``, ``tx_fclk1``
     - flit start or marker
   * - ``tx_fclk0``, ``tx_fclk1``
     - out
     - 1
     -
     - forwarded clocks, ``core_clk`` inverted
   * - ``phy_rx0_data``, ``phy_rx1_data``
     - in
     - 64
     - ``rx_fclk0``, ``rx_fclk1``
     - link beat bytes 0 to 7 and 8 to 15
   * - ``phy_rx0_valid``, ``phy_rx1_valid``
     - in
     - 1
     - ``rx_fclk0``, ``rx_fclk1``
     - flit beat
   * - ``phy_rx0_start``, ``phy_rx1_start``
     - in
     - 1
     - ``rx_fclk0``, ``rx_fclk1``
     - flit start or marker
   * - ``rx_fclk0``, ``rx_fclk1``
     - in
     - 1
     -
     - receive clocks from the PHY, 1.475 GHz
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - in
     - 1
     - async
     - receive lane group resets, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - register ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring symbols from the previous node
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring symbols to the next node
   * - ``scan_en``
     - in
     - 1
     - every clock
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - per chain
     - scan chain outputs

The receive clocks must come from the same reference as ``core_clk``. They may
differ from it in phase, and that phase may wander, but not in frequency
(see `Receive FIFOs`_).

Transmit flits (``pl_tx``)
--------------------------

You offer a flit as four beats with ``pl_tx_first`` on the first and
``pl_tx_last`` on the fourth. Beats of one flit need not be consecutive.
The block frames flits by ``pl_tx_first`` and a count of four. A flit whose
``pl_tx_last`` is not on its fourth beat, or whose ``pl_tx_first`` is
missing from its first beat or present on another beat, sets the
``TX_FRAMING`` error flag. It is still framed by the
count, so the beat with the misplaced ``pl_tx_first`` is taken as a later
beat of the current flit.

``pl_tx_ready`` is low

* while the core reset is asserted, and for at most 4 cycles after its
  synchronized release,
* while 64 flits are outstanding (see `Retry`_),
* for at most 8 cycles after a retry.

``pl_tx_ready`` does not depend combinationally on ``pl_tx_valid``. It can
be high in every cycle, so back-to-back flits are taken at one beat a
cycle.

After a core reset, beats are taken and discarded up to the first beat that
has ``pl_tx_first`` high, which starts the first flit. So a flit cut by the
reset is dropped, and a whole flit offered after the reset is sent.

Transmit link (``phy_tx0``, ``phy_tx1``)
-----------------------------------------

The two lane groups carry the two halves of one 16-byte link beat, bytes 0
to 7 on lane group 0 and bytes 8 to 15 on lane group 1. Every lane group
signal is launched from ``core_clk`` and is centred on the rising edge of its
forwarded clock, which is ``core_clk`` inverted. A link beat is one of:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``valid`` 0/1
     - ``start`` 0/1
     - Data
   * - idle
     - 0 / 0
     - 0 / 0
     - zero
   * - rewind marker
     - 0 / 0
     - 1 / 1
     - bits 15:0 of each lane group carry the rewind position, the rest zero
   * - first beat of a raw flit
     - 1 / 1
     - 1 / 0
     - flit bytes 0 to 15
   * - first beat of a compressed flit
     - 1 / 1
     - 0 / 1
     - token stream bytes 0 to 15
   * - later beat of a flit
     - 1 / 1
     - 0 / 0
     - the next 16 bytes

A raw flit is exactly four beats. A compressed flit is one to three beats,
and its last beat is padded with zero bytes. Beats of one flit are sent in
consecutive cycles. Flit starts are at least four cycles apart. A marker may
be sent in any cycle outside a flit, also just before a flit's first beat or
just after its last.

A flit is sent compressed when ``CONTROL.COMPRESS`` is 1, ``CONTROL.RAW`` is
0 and its token stream is 48 bytes or less. Otherwise it is sent raw.

Token stream
~~~~~~~~~~~~

A compressed flit is a byte stream of four descriptors, one for each 16
output bytes (one output beat) of the flit, in order. Each descriptor is
followed by that output beat's literal bytes.

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Bytes
     - Byte 0
     - Byte 1
     - Byte 2
   * - literal
     - 1
     - ``0x00``
     -
     -
   * - copy
     - 3
     - ``1 0 0 0 s[3:0]``
     - ``0 d[10:8] (n-1)[3:0]``
     - ``d[7:0]``
   * - continued copy
     - 2
     - ``1 1 0 0 s[3:0]``
     - ``0 0 0 0 (n-1)[3:0]``
     -

A copy fills output bytes ``s`` to ``s+n-1`` of the output beat from the
history at distance ``d``: output byte at position ``q`` takes the byte at
position ``q - d``. A continued copy uses the distance of the previous copy
or continued copy of the same flit. The literal bytes follow the descriptor:
16 of them for a literal descriptor, and otherwise the ``16 - n`` output
bytes outside ``s`` to ``s+n-1``, in increasing order.

A descriptor is malformed when

* byte 0 is not one of the three forms above, or byte 1's unused bits are
  not zero,
* ``s + n`` is more than 16,
* ``d`` is under 16 or over 1,967,
* ``d`` is more than the number of bytes written since the last marker, so
  that the source lies before the marker,
* a continued copy has no earlier copy in the same flit, or
* the stream needs more bytes than the flit's beats carry.

The transmitter never sends a malformed descriptor. See
`Receiving a malformed flit`_ for what the receiver does with one.

Copy rule
~~~~~~~~~

The transmitter copies the byte at position ``q``, which is byte ``i`` of
its beat (``i = q mod 16``), from position ``p = q - d`` only if

* ``16 <= d``,
* ``d <= 1952 + i``, and
* ``d`` is at most the number of bytes written since the last marker or
  reset.

The bound ``1952 + i`` comes from the transmit pipeline. A beat's sources
are read five cycles after the beat's own history write, and by then the
five beats behind it have been written, the last of them in the read cycle
itself, so six beats of the 2,048-byte history are newer than the oldest
byte that can still be read (see the plan). Every byte of a copy meets the rule, continued copies included, so a
copy of distance ``d`` starts at byte ``s >= d - 1952``. The receiver checks
only the wider bounds of `Token stream`_. You can check the rule at the
link.

Candidates
~~~~~~~~~~

The transmitter finds copies through a candidate table of 2,048 entries in
eight banks. An entry holds the position of a 4-byte prefix, which is the four
bytes that start at that position, and 16 check bits computed from those four
bytes alone. A hash of the prefix, which this document does not give, selects
the bank, the row and the entry. The rules below decide which candidates a
beat has and which of them it sends. Every copied byte still meets the copy
rule.

A beat written at position ``P`` completes the 16 prefixes that start at
``P - 3`` to ``P + 12``, which take the indexes -3 to 12 in that order.
Every rule below ranks prefixes and candidates by this index and never by
position, because positions wrap. The three that start at ``P - 3`` to
``P - 1`` cross from the previous beat. A beat has them only when it follows
the previous beat in position (``P`` is 16 more), which holds inside a flit
and from one flit to the next, but not after a marker that moves the
position or after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Rule
   * - insert
     - Each beat inserts into each bank the prefix with the lowest index
       among its prefixes that fall in that bank, with the prefix's position
       and its own check bits. The crossing prefixes are inserted in every
       beat that has them, the first beat of a flit included. The other 13
       are inserted where the beat probes them.
   * - probe
     - Each beat probes each bank with the prefix with the lowest index
       among its prefixes that fall in that bank. The first beat of a flit
       does not probe its crossing prefixes, because no copy crosses a flit.
       A flit whose first beat is accepted while the table is cleared after
       a reset probes nothing.
   * - hit
     - A probe finds the entry it reads when the entry's check bits equal
       those of the probed prefix. A probe of the entry that is written in
       the same cycle takes the written entry (see `Where requests meet`_).
       The hit is a candidate at distance ``d``, from the probed prefix's
       position to the entry's, when ``16 <= d <= 16 r + 15``, where ``r`` is
       the number of beats written since the last marker or reset, at most
       122.
   * - compare
     - A hit at the distance of a hit with a lower index, or of the
       continued copy that the beat uses, is dropped. The four remaining
       candidates with the lowest indexes are compared with the beat, byte
       by byte, against the history at their distances, or the two lowest
       when the beat uses a continued copy, which takes the other two
       places. Where the last place is left free, it takes the flit-back
       candidate: distance 64, the same place in the flit before, when
       ``64 <= 16 r + 15`` and neither the continued copy in use nor a
       compared candidate has distance 64. Every history byte that meets
       the copy rule takes part. None is withheld as overwritten, because
       the copy rule keeps every source out of the row that is written
       while the candidate reads it. Releases 1.0 to 1.5 drop no hit for
       its distance and have no flit-back candidate.
   * - continued copy
     - Each beat hands at most one continued copy to the next beat, at one
       distance, and chooses it before any compare of its own is known. A
       new candidate can be chosen only if its read reaches byte 15. A
       candidate reads 16 bytes from the 8-byte word that holds the source
       of byte 0, at offset ``o`` in that word, or from the next word where
       ``o`` is not 0 and ``o + i`` is 8 or more, with ``i`` the place of
       the prefix in the beat (0 to 12). That read holds the source of the
       prefix and of byte 15, so the read reaches byte 15 if ``o`` is 0, or
       if ``o + i`` is 8 or more. A candidate of a crossing prefix reads
       from the word of byte 0 and reaches byte 15 only if ``o`` is 0. A hit
       that is not compared reaches byte 15 as if it were read. The
       flit-back candidate reads from the word of byte 0 at offset 0 and
       reaches byte 15. A beat that uses no continued copy hands on the hit
       with the highest index that reaches byte 15, whether it is compared
       or not, or the flit-back candidate where it is compared and no hit
       reaches. A beat that uses a continued copy hands on the compared new
       candidate of the table with the highest index that reaches byte 15.
       The continued copy counts as reaching byte 15 and yields to any such
       candidate, but not to the flit-back candidate, so it is handed on
       again only when none reaches. A beat with neither hands on none.
       Releases 1.0 to 1.4 hand on only compared candidates, also without a
       continued copy in use. Releases 1.0 to 1.5 form the word from a
       4-bit sum, so where ``o + i`` is 16 or more (a prefix at place 9 to
       12) they read from the word of byte 0, which holds neither the prefix
       nor byte 15, and never hand such a candidate on.
   * - continued copy, use
     - The next beat uses the continued copy only if it follows in position
       (``P`` is 16 more), so the first beat after a marker that moves the
       position, or after a core reset, has four new candidates. A compare
       that finds byte 15 of a continued copy different refuses that
       distance to one beat only, the beat whose candidates are chosen in
       the cycle after the compare, which is three beats later when beats
       come back to back. That beat takes four new candidates, and the beat
       after it may continue the same distance again.
   * - choice
     - Each output beat takes the candidate whose longest run of matching
       bytes saves the most token bytes. A candidate at the distance of the
       copy before it in the same flit counts one byte more, as a continued
       copy. A tie goes to the continued copy and then to the lower index,
       and a beat for which no candidate saves a byte is sent as a literal.

For example, six bytes that occur earlier only where one flit meets the next,
three on each side, can still be copied, because the crossing prefixes of the
later flit's first beat hold them. A flit that repeats 64 earlier bytes from
an offset that is not a multiple of eight is covered by the continued copy in
its last three beats, because only a continued copy reads three words.

Sizes
~~~~~

The transmitter finds a copy only where the 4-byte prefix at some byte has
been seen before and its candidate-table entry survived, so the compressed
size depends on the data and on the hash. The sizes below are targets that
the testbench measures on its own data. Only the first two are exact, but
releases 1.0 to 1.5 send the second raw while the candidate table is cleared
after a core reset (see `Retry`_).

.. list-table::
   :header-rows: 1

   * - Data, with compression enabled and no retry or reset in between
     - Sent as
   * - a flit of random bytes that occur nowhere earlier
     - raw, always
   * - a flit of 64 equal bytes after a flit of the same bytes
     - one beat
   * - a flit that repeats the flit just before it
     - compressed every time, and one beat in at least 9 of 10 flits
   * - a flit that repeats the 64 bytes written 64 to 80 bytes before it
     - compressed every time, and one beat in at least 9 of 10 flits
   * - a flit whose bytes repeat with a period of 16 to 24, 64 or 1,024
       bytes, with the pattern running since at least one period plus 64
       bytes before the flit and after the last marker
     - compressed in at least 9 of 10 flits
   * - a flit of eight 8-byte fields, each all ``b`` or all ``~b`` in any
       order, after a flit with the same fields
     - compressed every time, and one beat in at least 9 of 10 flits
   * - a flit that repeats the 64 bytes written 64 to 80 bytes before it,
       where the two flits before it are made of such fields on one ``b``
     - compressed every time, and one beat in at least 9 of 10 flits
   * - a flit whose bytes repeat with a period of 16 to 24, 64 or 1,024
       bytes, with a pattern of ``b`` and ``~b`` only, running since at
       least one period plus 64 bytes before the flit and after the last
       marker
     - compressed in at least 9 of 10 flits

In the last three rows ``b`` is any byte value and ``~b`` its bitwise
complement, as in runs of 0x00 and 0xff, sign-extended integers or masks.
They are targets from release 1.1 on. Release 1.0 misses all three, because
its hash gives a prefix and its complement one table entry, and can send such
flits raw. Release 1.1 compresses every flit of the first two rows, and
misses their one-beat shares and the period of 1,024 bytes, as the README
lists.

Receive link (``phy_rx0``, ``phy_rx1``)
---------------------------------------

The receive link carries the same beats as the transmit link, from the far
port's transmitter. Each lane group is captured on the rising edge of its own
``rx_fclk``, where the PHY holds data valid from 200 ps before to 200 ps
after that edge. Idle beats (``valid`` and ``start`` low) are not stored.

Receive FIFOs
~~~~~~~~~~~~~

Each lane group writes its beats into its own 16-entry FIFO on its own clock,
and each entry keeps the ``core_clk`` cycle in which it was written. That
count runs through a core reset and starts from the reset of every domain at
power-up. Each entry also keeps its slot: the number of edges of its receive
clock from the first edge at which the write side may store after its last
reset to the edge of the write, counted up to 7. The core
side reads both FIFOs together, one entry of each, and joins them into one
link beat. Because the receive clocks are locked to ``core_clk`` in
frequency, the FIFOs absorb only phase.

Each lane group may move by up to three cycles, earlier or later, from its own
phase at the last reset of the FIFOs, whatever the other lane group does. The
two lane groups must capture the halves of one beat within three cycles of
each other. The testbench holds the three cycles during raw flits back to back
at 12 pairs of receive clock phases (run ``reset_all``). The three cycles
count from the last reset and not from the present phase, because the FIFOs
are read together: while one lane group is late, the other FIFO keeps the
beats that arrive, and on traffic without idle beats it keeps them after the
late group has come back. Idle beats drain them.

A FIFO that overflows anyway loses the beat and sets ``RX_OVERFLOW0`` or
``RX_OVERFLOW1``. The core then resets both FIFOs for ten ``core_clk`` cycles,
as a lane group reset does (see `Resets`_). The flit in progress is cut,
both FIFOs restart empty at the phase where their lane groups now stand, and
decoding restarts at the next marker.

Lane alignment
~~~~~~~~~~~~~~

The two entries read together must be halves of one beat. While the FIFOs
stream, two marker halves are one marker when they carry the same position
and were written within four ``core_clk`` cycles of each other.

The receiver learns the skew of the lane groups from every pair that it
takes, as the difference of the two entries' write stamps. For the halves of
one beat that difference stays within one cycle of the skew, while the
halves of two beats differ from it by about the number of beats between
them. The skew is kept through a lane group reset, a core reset and an
overflow, because these leave the lane groups where they stand. It is
forgotten where all three resets are asserted at once (as at power-up), at
``RX_ALIGN``, and where a pair taken was written more than four cycles
apart.

During the search for a marker the receiver judges with the skew where it
knows it. Two marker halves are then one marker when they carry the same
position and their stamps differ by the skew within one cycle. Two markers
with the same position and a flit between them lie three beats apart or
more, so their halves are never taken as one, whatever the skew. Without the
skew, two marker halves are one marker in the search when they carry the
same position, were written within four cycles and lie at most one slot
apart.

A pair that is not one beat sets ``RX_ALIGN``, cuts the flit in progress and
starts a search for the next marker. Such a pair has one half a marker and
the other not, two marker halves that are not one marker, or ``valid`` or
``start`` unequal in a way the table above does not allow. Of the pair, the
receiver drops

* one entry of the lane group without the marker half, if the entry behind it
  is that group's own marker half, so the marker is taken at once. This
  realigns a lane group that lost or repeated the half of a later beat just
  before a marker.
* of two marker halves, the half of the lane group whose next entry is a
  marker half where the other group's next entry is of another kind,
  otherwise the older half, and where both are of one beat, both halves
  once the entries behind them have been written.
* both halves otherwise.

During the search each lane group discards entries up to its own half of the
next marker, and two marker halves that are not one marker are dropped as
above, without a flag. A marker half is also dropped without a flag where
the other lane group holds an entry of another kind written more than four
cycles later, or where it has waited 16 cycles for its partner.

After a restart a marker half can lack its partner, where the other lane
group captured that beat before its own write side started. With the skew
known, such a half is dropped without a flag as soon as the other lane
group's head is a later beat that is not a marker half, and against a
marker half of a later beat it is dropped as the older half. A restart
leaves at most one such half, in the first six slots of its FIFO. So where
the skew parts two marker halves of one position for the second time before
a marker is taken, or where the older of them lies in slot 6 or 7, the skew
has changed, and the receiver forgets it and judges the pair again without
it. Without the skew, only a half in slot 0 or 1 is taken as lone, once the
other lane group's head lies more than one slot later, or one slot later
with an entry that is not a marker half.

While a head lies in slots 0 to 3, the search drops that entry and the one
behind it in one cycle where neither is a marker half, and takes the entry
behind one head as the partner of the other head's marker half where the
head itself is not. A lane group that kept a lone half so drops it and the
beats behind it before the other group's half of the next marker arrives,
and that marker is taken in the cycle in which it would be taken without
the restart.

A marker half that carries the position of the marker taken last, at the
head of its FIFO while the other lane group's head is an entry of another
kind, is dropped without a flag. Against an empty FIFO it is dropped once it
has waited six cycles, because the other lane group's half of the same beat
can arrive up to three cycles later and take a few cycles to cross. It is
the later of two markers with the same position and no flit between them,
or a half that its lane group repeated. Such markers restart the window at
the same place, so the receiver takes them as one. The search also drops
such a half together with the marker it takes.

A slip is seen only at a pair that the table does not allow: a marker half
against a half that is not a marker, two marker halves that are not one
marker, or the first half of a raw flit against the first half of a
compressed flit. Pairs before that are taken as link beats and decoded, so a
flit made of halves of different beats can reach ``pl_rx``.

Receive flits (``pl_rx``)
-------------------------

Receive flits come out as four beats with ``pl_rx_first`` on the first and
``pl_rx_last`` on the fourth. ``pl_rx_valid`` stays high and the beat stays
unchanged until it is taken. ``pl_rx_valid`` is low while the core reset is
asserted.

A flit can be cut: it then has ``pl_rx_first`` and fewer than four beats,
and no ``pl_rx_last``. You must drop an unfinished flit when the next
``pl_rx_first`` arrives. This happens only after a reset, an overflow, a lane
misalignment or a malformed flit.

The output buffer holds four flits. A flit whose first beat is decoded while
fewer than four beat places are free is dropped whole, so a flit is never
cut for lack of room. It counts in ``RX_DROPPED`` and sets ``RX_EGRESS``. The
link layer recovers it by retry.

Receive decoding
~~~~~~~~~~~~~~~~

After a core reset the receiver decodes nothing until a marker arrives. On a
marker it takes the marker's position, from lane group 0 with its low six
bits ignored, as the position of the next flit. It restarts its window
there, so no copy may reach a byte written before the marker. Every flit
then takes the next 64 positions, whether it was sent raw or compressed.

A start beat while a flit is in progress cuts that flit, sets ``RX_MALFORMED``
and makes the receiver discard everything up to the next marker. A marker
inside a flit cuts the flit and sets ``RX_MALFORMED``, and decoding restarts
at that marker.

Once the receiver has taken a marker, a link beat that is not a start beat
and arrives while no flit is in progress is dropped, sets ``RX_MALFORMED``
and makes the receiver discard everything up to the next marker, because a
start beat has been lost and the two histories no longer agree. It is not
counted in ``RX_DROPPED``, because no flit was open. Before the first marker
after a reset, and while the receiver discards beats up to the next marker,
such beats are dropped without a flag. Flits discarded while the receiver
waits for a marker are not counted in ``RX_DROPPED``.

Receiving a malformed flit
~~~~~~~~~~~~~~~~~~~~~~~~~~

At a malformed descriptor the receiver stops the flit, so its remaining beats
never appear on ``pl_rx`` and it has no ``pl_rx_last``. It sets
``RX_MALFORMED``, counts the flit in ``RX_DROPPED``, and discards every beat
up to the next marker, because its history no longer matches the
transmitter's.

Retry
-----

A flit is outstanding from the acceptance of its first beat until its
acknowledge. The checkpoint table holds the position of each outstanding
flit, at most 64. ``pl_tx_ready`` is low while 64 flits are outstanding.

Each cycle with ``ll_tx_ack`` high frees the oldest outstanding flit. An
acknowledge with no flit outstanding sets ``TX_ACK_UNDERFLOW`` and is
otherwise ignored.

The link layer must keep two rules, because the block cannot recover
without them.

* It asserts ``ll_tx_retry`` when no acknowledge has come for a time. A far
  receiver that lost a marker, was reset, or met a malformed flit decodes
  nothing until the next marker, so it reports no gap and no retry request
  would otherwise come.
* An acknowledge counts only flits accepted since the last retry. The link
  layer passes on no acknowledge for a flit until that flit's first beat has
  been accepted again after the retry. An acknowledge that was in flight
  across a retry would otherwise free a replayed flit that the far side
  drops as a duplicate, and such entries would add up until 64 of them hold
  ``pl_tx_ready`` low.

In a cycle with ``ll_tx_retry`` high the transmitter

#. applies an acknowledge of the same cycle first,
#. takes the rewind point: the position of the oldest outstanding flit, or
   the position of the next flit when none is outstanding,
#. empties the checkpoint table; acknowledges after the retry refer only to
   flits accepted after it,
#. finishes the flit or marker now on the link, and discards every flit
   behind it that has not started on the link. A flit or marker whose first
   beat would leave at the edge that takes the retry counts as not started.
   The flit is discarded and the marker is replaced. No marker leaves while
   ``ll_tx_retry`` is held high.
#. sets its write position to the rewind point,
#. sends a marker with the rewind point, and then the flits accepted after
   the retry, starting at the rewind point.

The flit accepted in part, or offered with ``pl_tx_valid`` high, in the
retry cycle is taken to its fourth beat and discarded. The next flit offered
starts the replay. With no such flit, nothing is discarded. A retry that
arrives before the marker of an earlier retry has been sent replaces it, so
one marker goes out, with the later rewind point.

The marker restarts the window on both sides, so the two histories never
need to agree on anything older than the last marker. A receiver that
decoded flits which the transmitter still counts as outstanding stays
correct.

After a core reset the checkpoint table is empty, the write position is 0,
and the first thing sent on the link is a marker with position 0. The
candidate table is cleared in the 128 cycles after the reset's synchronized
release, and a flit whose first beat is accepted in that time probes nothing,
so it is sent raw or, in release 1.6 and later, with copies of the flit-back
candidate alone.

Register ring
-------------

The register ring links the six ports' nodes in a daisy chain on
``ring_clk``, 8 bits each way. Each node forwards every symbol from
``ring_in`` to ``ring_out`` with one ``ring_clk`` cycle of delay. Symbol
``0x00`` is idle. A packet is four consecutive symbols:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Bits
   * - header
     - ``1 R W h[4:0]``: ``R`` is 0 for a request and 1 for a response, ``W``
       is 1 for a write, ``h`` is the hop count
   * - address
     - register address
   * - data low
     - bits 7:0
   * - data high
     - bits 15:8

A node that receives a request with ``h`` not zero forwards it with ``h``
less one. A request with ``h`` zero is for this node. The node performs the
access and forwards a response in its place: the header with ``R`` set and
``h`` zero, the same address, and the register's value after the access. A
response is forwarded unchanged. A read request's data symbols are ignored.
Packets need no gap between them. Each node frames packets from the symbols
it sees, also while it is held in reset. It finds the framing from four idle
symbols in a row, so the ring must carry four idle symbols after power-up
before its first packet. With ``ring_in`` idle from power-up, ``ring_out`` is
idle from the fourth ``ring_clk`` edge, whatever state the node powered up
in. Before that it may carry the end of a packet that the start state
framed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``ID``
     - read
     - ``0x4C5A``
     - block identifier
   * - ``0x01``
     - ``CONTROL``
     - read, write
     - ``0x0001``
     - bit 0 ``COMPRESS``, bit 1 ``RAW``
   * - ``0x02``
     - ``ERROR``
     - read, write 1 to clear
     - ``0x0000``
     - sticky error flags, below
   * - ``0x03``
     - ``TX_FLITS``
     - read
     - 0
     - flits sent on the link
   * - ``0x04``
     - ``TX_COMPRESSED``
     - read
     - 0
     - flits sent compressed
   * - ``0x05``
     - ``TX_RETRIES``
     - read
     - 0
     - retries taken
   * - ``0x06``
     - ``RX_FLITS``
     - read
     - 0
     - flits delivered whole on ``pl_rx``
   * - ``0x07``
     - ``RX_DROPPED``
     - read
     - 0
     - flits dropped by the receiver (see `Receive decoding`_)
   * - ``0x08``
     - ``RX_MARKERS``
     - read
     - 0
     - markers received

Other addresses read 0 and ignore writes. Counters are 16 bits and wrap.

.. list-table::
   :header-rows: 1

   * - ``ERROR`` bit
     - Name
     - Set by
   * - 0
     - ``TX_FRAMING``
     - a transmit flit with ``pl_tx_first`` or ``pl_tx_last`` misplaced
   * - 1
     - ``TX_ACK_UNDERFLOW``
     - an acknowledge with no flit outstanding
   * - 2
     - ``RX_MALFORMED``
     - a malformed descriptor, a start beat or marker inside a flit, or a
       later beat outside a flit after a marker
   * - 3
     - ``RX_OVERFLOW0``
     - an overflow of lane group 0's FIFO
   * - 4
     - ``RX_OVERFLOW1``
     - an overflow of lane group 1's FIFO
   * - 5
     - ``RX_ALIGN``
     - a lane pair that is not one beat
   * - 6
     - ``RX_EGRESS``
     - a flit dropped for lack of room in the output buffer

Bits that the tables do not name read 0 and ignore writes.

``CONTROL``, the error flags and the counters live in the core. The ring
node keeps a copy of the status that is refreshed by a handshake into the
ring clock domain, so a read returns values at most 64 ``ring_clk`` cycles
old. After a ring reset, ``ERROR`` and the counters read 0 until the first
refresh, at most 64 ``ring_clk`` cycles after the release while the core is
out of reset. A write to ``CONTROL``, and the clear of a written ``ERROR``
bit, reach the core by a second handshake within 64 ``ring_clk`` cycles. When
two writes to ``CONTROL`` follow each other closely, the core takes the later
value, and may or may not see the earlier one for a while. A flag that is set
in the core in the same handshake as its clear may stay set or be cleared. A
cleared flag reads clear from the response to the clearing write on, until an
event sets it again. The ring node keeps the flag masked in its status copy
until a refresh taken after the core applied the clear has arrived, so no read
shows a snapshot from before the clear. A change of ``CONTROL`` applies to
flits whose first beat is accepted after it reaches the core.

Resets
------

Each clock domain has its own asynchronous active-low reset. Assertion and
release are both synchronized to the domain's clock by two flops, so
outputs change only after a clock edge. ``test_mode`` bypasses the
synchronizers. The clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Other domains see
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the transmit pipeline, checkpoint table and write position; the
       receive decoder, copy engine and output buffer; the core's
       ``CONTROL``, flags and counters; both receive FIFOs, as a lane group
       reset does
     - the link goes idle, then carries a marker with position 0; the ring
       node reads reset values, and sends ``CONTROL`` again within 64
       ``ring_clk`` cycles of the release, so that the core takes the ring's
       value; until then the core uses 0x0001
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - 16 cycles of both ``rx_fclkN`` and ``core_clk``
     - that lane group's capture registers, and both receive FIFOs: the write
       side of each in its own receive clock domain and both read pointers in
       ``core_clk``, where reads of both FIFOs stop while it is asserted
     - a flit in progress on ``pl_rx`` is cut, and decoding restarts at the
       next marker
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - the ring node, its copy of ``CONTROL`` (back to its reset value) and
       its status copy, but not its packet framing; ``ring_out`` is idle but
       for the end of a packet that has begun to leave. An answer of this
       node that has begun to leave carries the value read at its address
       symbol. A write whose low data symbol meets the reset is not made, and
       its answer carries the register's reset value
     - every packet whose header reaches the node while the reset stands is
       lost whole; the core takes the reset value of ``CONTROL`` by the next
       handshake

A core reset, a lane group reset and a FIFO overflow each reset both receive
FIFOs, so that both lane groups restart at one beat. The write side of each
FIFO takes the reset through two flops of its own receive clock, and the
read side through two flops of ``core_clk``. A lane group reset cuts the flit
in progress on ``pl_rx`` once, at the first ``core_clk`` edge at which the
reset has reached the core. The cut falls behind the beats already read from
the FIFOs, so those beats still come out. While the reset stands in the core,
neither FIFO is read. Both are read again from the first ``core_clk`` cycle
after the release, with no cycle lost.

After the release each FIFO stores the beats captured from the second edge of
its own receive clock on. After a lane group reset, that lane group's FIFO
stores them from the third edge, because its capture registers leave the
reset at the same edge as the write side. A marker that both FIFOs store,
and the flits behind it, reach ``pl_rx`` with the same latency as without
the reset. A marker captured at the edge where the two write sides start may
be stored by one lane group only. Its half is then dropped (see `Lane
alignment`_) and pairs with no half of another marker, the beats between it
and the next marker are not decoded, and decoding starts at the next marker.
That marker and the flits behind it reach ``pl_rx`` no later than without
the reset, and a cycle earlier where a flit that is no longer decoded would
have delayed them. This holds for markers of any position and spacing, after
a lane group reset, a core reset and an overflow, with the lane groups
anywhere within the three cycles of `Receive FIFOs`_, once the receiver has
taken a pair at their skew (see `Lane alignment`_). At a restart before
that, as at the first one after power-up, it holds where the two lane groups
capture the halves of one beat less than a cycle apart. Otherwise a lone
half may then pair with a later marker of the same position, and markers
written in the first seven slots may be dropped.

Because the search after a restart may drop two entries of a FIFO in one
cycle, the write side of that FIFO may then see up to two entries more in
use than it holds, until a cycle in which the core reads nothing. The FIFO
still absorbs the three cycles of phase of `Receive FIFOs`_.

With ``test_mode`` set, a lane group reset pin reaches its capture registers,
both FIFOs and the core without synchronizer delay. The core stops reading both FIFOs as
soon as the pin falls, so a beat whose later half was captured less than three
``core_clk`` cycles before the fall never comes out on ``pl_rx``.

No port accepts a transfer while the logic behind it is in reset:
``pl_tx_ready`` and ``pl_rx_valid`` are low, acknowledges and retries are
ignored, and the transmit link is idle. The forwarded clocks keep running.
Once a reset has acted, every control output is 0 or 1: ``pl_rx_first`` and
``pl_rx_last`` are low until the first beat is loaded, and only
``pl_rx_data`` may hold unknown values while ``pl_rx_valid`` is low.

Rate and latency
----------------

Each direction sustains one flit every four cycles on any data, with
``pl_rx_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Cycles
   * - transmit
     - edge that accepts a flit's first beat, with the beats back to back and
       the link idle
     - edge after which the flit's first link beat is at the pins
     - at most 17
   * - receive
     - the later of the two ``rx_fclk`` edges that capture the halves of a
       flit's first beat
     - ``core_clk`` edge after which its first beat is on ``pl_rx``
     - at most 12

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a candidate-table row read and written in one cycle
     - the read data is not used; a probe of the entry being written takes
       the inserted entry, and a probe of the other entry of that row finds
       no candidate
   * - a transmit history slot read and written in one cycle
     - cannot happen for a copy that meets the copy rule
   * - a receive history word read and written in one cycle
     - cannot happen: the two most recent output beats are taken from
       registers, never from the history
   * - an acknowledge and a retry in one cycle
     - the acknowledge is applied first
   * - a retry during a flit on the link
     - the flit is finished, then the marker is sent
   * - a retry during a marker
     - the marker is finished, then a new marker with the new rewind point
   * - two retries before the first marker goes out
     - one marker, with the later rewind point
   * - a retry with 64 flits outstanding
     - the table is emptied, so the replay is accepted
   * - ``pl_rx_ready`` low past the output buffer
     - whole flits are dropped and counted
   * - a receive FIFO overflow
     - as a reset of that lane group, with its flag set
   * - a malformed descriptor
     - the flit is cut and dropped, and the receiver waits for a marker
   * - a start beat inside a flit
     - as a malformed descriptor
   * - a later beat with no flit open, after a marker
     - dropped, ``RX_MALFORMED`` set, and the receiver waits for a marker
   * - two ``CONTROL`` writes close together
     - the later value wins; the order in which the core sees them is free
