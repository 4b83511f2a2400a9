Protocol models
===============

The retry and rewind rules of ``lzc`` are checked by two Murphi models,
explored exhaustively by the model checker Rumur. ``model/retry_messages.m``
follows the messages between the transmitter, the link, both link layers and
the receiver. ``model/tx_pipeline.m`` follows the transmit pipeline cycle by
cycle, from the accept of a beat to its history read. Both are scaled down to
the smallest sizes at which requests collide, and the scaling is given below
for each.

Running the models
------------------

You need Debian's ``rumur`` package (``apt-get install rumur``) and a C
compiler. The make include ``model/model.mk`` provides two targets.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make model``
     - builds both verifiers (C compiled with ``-O2 -mcx16``), runs each with
       4 threads, and fails unless each reports no error within 300 s
   * - ``make model-faults``
     - plants each fault listed in `Planted faults`_ into a copy of its
       model and fails unless every run reports an error

``MODEL_BUILD`` sets the build folder (default ``build/model``), and
``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` the threads and the limit in
seconds. A missing ``rumur``, a verifier that crashes or runs out of time,
and a log without the verdict all count as failures. The models are not run
in CI.

Message model
-------------

The transmitter accepts flits from the near link layer beat by beat,
allocates a checkpoint entry at the first beat, compresses each byte as a
literal or as a copy, and queues the flit for the link. The link carries
flits and markers in order and can lose a message, damage a flit, or change
the position that a marker carries. The receiver decodes each flit against
its own history. The far link layer delivers flits in sequence order,
acknowledges each one on a return path that is never lost, and asks once for
a retry when it sees a gap or a flit that fails its check. It asks again only
after the next in-order flit. The near link layer replays from its oldest
unacknowledged flit on a retry request or when its retry timer expires,
which the model allows in any state with a flit unacknowledged.

Every byte carries the identity of the flit byte that it holds, so a copy is
correct when the receiver's source byte has the identity of the byte that
the transmitter compared. A receiver that has lost or misread a flit since
its last marker is out of step. Its history is then unknown, and each copy
it decodes comes out right or wrong.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - flits offered in one run
     - 3
     - unbounded
   * - bytes per flit (one per beat)
     - 2
     - 64
   * - history bytes on each side
     - 4
     - 2,048
   * - position bits
     - 2
     - 16
   * - longest copy distance
     - 3
     - 1,967
   * - shortest copy distance
     - 1
     - 16
   * - checkpoint entries
     - 2
     - 64
   * - flits queued behind the link, messages on the link each way
     - 2, 2, 2
     - by timing
   * - link faults, receiver resets in one run
     - 2, 1
     - unbounded

Positions wrap every two flits. Each byte is a literal or the longest copy
that the rule allows, because a wrong window or a wrong rewind point shows
first at the longest distance.

Message checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - a receiver in step never copies a byte written before its last
       marker
   * - data
     - a receiver in step reads, for every copy, the byte that the
       transmitter compared
   * - order
     - the far link layer delivers in sequence, and a gap is seen only
       after the missing flit was lost, damaged, misread or discarded
   * - unexpected message
     - ``ll_tx_ack`` with no outstanding flit, an acknowledge out of order
   * - deadlock
     - from every state a state can be reached in which all flits are
       delivered and acknowledged and the checkpoint table is empty

Transmit pipeline model
-----------------------

The model holds the beats in stages +1 to +6 and performs, each cycle, the
work of those stages in the order of the plan: the history write and hash
at +1, bank arbitration and the comparison with the inserts of the beat
ahead at +2, the table read at +3 while the beat ahead writes its inserts at
+4, and the history read at +6. The distance rule is applied to every
compared byte, with the byte's index counted in the beat whose read compares
it. A new beat enters from the protocol layer when ``pl_tx_ready`` allows,
and ``ll_tx_ack`` and ``ll_tx_retry`` arrive in any cycle. A flit counts as
sent, and can be acknowledged, once its last beat has passed +6.

The table macros are not stored. A table read that passes the check, and a
forwarded insert likewise, can give any position, which covers stale,
aliased, never-written and rewound entries at once. Each probe that survives
arbitration is therefore tried at every distance, and the history read is
checked for each distance that passes the rule. The candidate that
continues into the next beat of the flit is chosen freely among them.
The model makes these choices at the read rather than at +4 and +5. That
changes nothing, because the distance rule depends only on the beat and the
distance, and the continuation is still chosen one beat ahead of its use.

Release 1.6 adds the flit-back candidate, which compares a beat with the
same place in the flit before. Its distance is one flit (``BEAT *
FLIT_BEATS``, 8 positions in the model and 64 bytes in the design). The
model offers it in every beat for which the distance rule passes at least
one byte, whether or not the table leaves the last compare place free, and
checks its read on every byte of the beat from byte 0. It can also be
handed on as the continuation. The design hands it on only where no table
hit reaches byte 15 and the beat uses no continued copy, so the free choice
allows more than the design does. The other two changes of release 1.6, the
drop of a hit at the distance of a lower one and the fix to the read word,
do not change which positions are read, and the model leaves them out.

To keep the run within the limit, the model stores no value that a later
step cannot read. A history slot that is not fresh holds no position,
because a read of it fails on freshness before the position is compared. A
discarded beat drops its count of bytes since the marker and hands on no
continuation, because the next beat to be read after it is either discarded
too or the first beat of a flit, which uses no continuation. The verdict is
the same as with those values kept, which gave 10,910,333 states and
278,939,350 rules fired in 589 s with 4 threads, past the 300 s limit.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - positions per beat
     - 2
     - 16
   * - beats per flit
     - 4
     - 4
   * - positions
     - 40
     - 65,536
   * - history bytes
     - 20
     - 2,048
   * - beats written between a beat's write and its read, read cycle included
     - 6
     - 6
   * - reach at index 0 (history less six beats)
     - 8
     - 1,952
   * - flit-back distance
     - 8
     - 64
   * - beats since the marker, counted up to
     - 5
     - 122
   * - shortest copy distance
     - 2
     - 16
   * - positions whose prefix crosses the beat
     - the last 1
     - the last 3
   * - banks, rows, entries per row
     - 2, 1, 2
     - 8, 128, 2
   * - checkpoint entries
     - 3
     - 64

Three checkpoint entries are the fewest that let six beats stand behind a
flit that has not yet been sent, so they are the fewest at which a read can
meet a write six beats later. Banks and halves are symmetric, and the
verifier merges states that differ only by their numbering.

The history holds 20 bytes, the fewest that keep the flit-back distance
within reach of byte 0, so the flit-back source of byte 0 is the oldest
byte that a read may use. The positions wrap at twice the history, so that
a slot can hold either of two positions and a read of an overwritten slot
is seen. The count of beats since the marker stops one beat after the count
at which it no longer limits any distance within reach, so that it stays
exact also for the longer reach of ``FAULT=2``. With the earlier sizes (16
history bytes, reach 4) the flit-back distance was out of reach, and the
candidate would never have been compared.

Pipeline checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - no probe uses a table row that is written in the same cycle
   * - data
     - every compared byte reads a history slot that holds its source
       position, was written after the last rewind, and is not written in
       the same cycle
   * - format
     - no copy distance is shorter than one beat
   * - rewind
     - every beat accepted after a retry is placed where the receiver will
       place it, counting from the marker's position
   * - checkpoint table
     - no flit is sent without an entry
   * - coverage
     - some retry rewinds to a point at or before the flit-back source of a
       beat in flight that has not been read, and some retry rewinds to a
       point at or before the source of the continuation that the next beat
       will use

A cover that is never reached makes the verifier report an error, so the
coverage rows fail the run like the checks above. With one checkpoint entry
instead of three, no beat in flight lies a flit past the rewind point, and
that run fails with ``cover "rewind past a flit-back source" not hit`` after
225,304 states.

Results
-------

Both runs took 4 threads on this machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - ``retry_messages``
     - 18,526,965
     - 86,833,520
     - 132 to 151 s
     - 1.1 GB
     - no error
   * - ``tx_pipeline``
     - 2,161,087
     - 58,474,652
     - 167 to 169 s
     - 0.2 GB
     - no error

Most of the message model's time goes to the deadlock check, which Rumur
makes after the states are explored. The pipeline figures are from four
runs of the release 1.6 model, and its log shows both covers reached.

.. code-block:: text

   cover "rewind past a flit-back source" hit 61327408 times
   cover "rewind past a continuation source" hit 11861760 times

With the rules as they stand, the models show the following.

* A marker whose position is damaged is harmless. Both sides copy only bytes
  written after the marker, at equal distances, so the receiver's position
  never enters a copy.
* A lost marker is harmless to the data as long as the receiver is in step,
  for the same reason. A receiver that is waiting for a marker keeps
  waiting.
* A receiver that decoded flits which the transmitter still counts as
  outstanding stays correct.
* The table must be emptied on a retry, and the window must restart at the
  marker (see `Planted faults`_).
* Beats in flight when a retry arrives can write the history and the
  table. Their writes come before every write of the replay, so the replay
  never reads them.
* The count of beats since the marker withholds the flit-back candidate for
  the first four beats after the marker (``64 <= 16 r + 15`` needs
  ``r >= 4``), so the candidate never reads a byte from before the marker.
  This holds when the rewind point lies before the flit-back source of a
  beat in flight, whose source byte the history still holds. A count that
  only a core reset restarts fails within the first flit of a replay
  (``FAULT=9``).

Counterexamples
---------------

Recovery needs a retry timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver that waits for a marker decodes nothing, so the far link layer
sees no gap and never asks for a retry. Without a timer in the near link
layer, the model deadlocks in three ways.

#. Flits 0 and 1 are accepted, the marker and flit 0 are sent. The receiver
   takes the marker, and then the receiver alone is reset. Flit 0 is
   discarded, and nothing else happens.
#. After the core reset the first marker is lost. The receiver discards
   every flit that follows.
#. The last flit that the transmitter has to send is lost. No later flit
   shows the gap.

A malformed flit, a start beat inside a flit and a receive FIFO overflow
leave the receiver waiting for a marker in the same way. Recovery therefore
depends on the link layer asserting ``ll_tx_retry`` after a time without an
acknowledge while flits are outstanding. The specification must state that
``lzc`` relies on this. With the timer, every run reaches the end state.

An acknowledge in flight across a retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the timer, a retry can overtake an acknowledge on the return path. A
link layer that passes every acknowledge on to ``ll_tx_ack`` then fails.

#. Flit 0 is accepted and sent after the marker.
#. The receiver decodes flit 0, and the far link layer delivers it and
   returns its acknowledge.
#. The timer expires first. The retry empties the checkpoint table and
   queues a marker at position 0.
#. The acknowledge arrives, and ``ll_tx_ack`` finds no outstanding flit.

If ``lzc`` ignores that acknowledge (``TX_ACK_UNDERFLOW``), the replayed copy
of flit 0 is a duplicate at the far side, is never acknowledged, and keeps
its checkpoint entry. The model then ends with every flit acknowledged and
one entry still held. Such entries add up until the next retry, and 64 of
them stop ``pl_tx_ready`` for good while the link layer sees nothing
outstanding.

The rule that passes the model is this. After a retry the link layer replays
from its oldest unacknowledged flit, flits acknowledged after the retry
included, and asserts ``ll_tx_ack`` once for each replayed flit whose first
beat ``lzc`` has accepted and which the far side has acknowledged, in order
of acceptance. An acknowledge that arrives before its flit is accepted again
is held until then.

Bytes compared with the next beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefixes at bytes 13 to 15 of a beat are hashed with the next beat, and
their candidates are read at the next beat's +6. Bounding such a byte by
``1952 + (q mod 16)``, its index in its own beat, lets it read a slot that a
later beat writes in the read cycle.

#. A flit at position 8 (beats at 8, 10, 12 and 14 in the model) is
   followed back to back by the next flit.
#. The beat at 12 probes position 11, the last position of the beat at 10.
#. With the bound taken from byte 11's own index the distance 9 passes, and
   the source is position 2.
#. The read at +6 of the beat at 12 is the cycle in which the beat at 22,
   five beats later, writes slots 2 and 3.

At full size this is byte 13 of beat ``k`` copied from 1,965 bytes back. Its
source slot is the first byte of beat ``k+6``, which is written in the cycle
of beat ``k+1``'s read. A byte compared with the next beat must be bounded by
its index in that beat, which is ``i - 16`` for byte ``i``, so the bound for
bytes 13 to 15 is ``1936 + i`` (1,949 to 1,951). As a consequence, a copy
that starts at byte 13, 14 or 15 has a distance of at most 1,949, 1,950 or
1,951. A copy that starts earlier in the beat and runs through byte 15 is
compared at the beat's own read and keeps ``1952 + i``.

The RTL avoids the case by construction rather than by the tighter bound. A
candidate found by a prefix that crosses from beat ``k`` is compared only
with the bytes of beat ``k+1``, at beat ``k+1``'s read, and each of those
bytes is bounded by its index in beat ``k+1``. Bytes 13 to 15 of beat ``k``
are copied only through candidates read at beat ``k``'s own read. So the
rule of the specification, ``1952 + i`` for each byte with its index in the
beat whose read compares it, is the one that holds. This was reasoned from
the RTL's structure and not model-checked; the bench run ``test=window``
checks the bound on every copy it sees.

Decisions
---------

The rules left these points open, and the models take them as follows.

* After a retry the rest of the flit in progress, or the flit offered in the
  retry cycle, is accepted and dropped at the input. Its beats write no
  history, insert nothing, and move neither the write position nor the count
  of bytes since the marker.
* A beat offered in the retry cycle is discarded even when ``pl_tx_ready``
  is low in that cycle, because the protocol layer cannot take it back.
* ``pl_tx_ready`` follows the checkpoint count at the start of the cycle, so
  an acknowledge reopens it in the next cycle.
* The continuation register is kept across a rewind, and the distance rule
  rejects it there. No copy continues into the first beat of a flit.
* The count of bytes since the marker saturates. A 16-bit difference from the
  marker's position would wrap after 64 KB and refuse every candidate for the
  next 2 KB.
* A history slot read and written in one cycle counts as overwritten.
* The far link layer asks for one retry per gap and asks again only after the
  next in-order flit. The receiver reset resets the receiver alone, and the
  far link layer keeps its expected sequence number.
* A retry replaces a marker that has not yet been sent.

Planted faults
--------------

``make model-faults`` runs each of these. Every run stopped with the error
shown, and the fifteen runs took 58 s with compilation. The states are
those explored up to the error. They vary from run to run, because four
threads share the search.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - First error
     - States to the error
   * - messages
     - window not restarted by a rewind (``FAULT=1``)
     - copy reads different bytes at the receiver
     - 5,856
   * - messages
     - checkpoint table kept on a retry (``FAULT=2``)
     - deadlock: with a full table the replay is never accepted
     - 6,379
   * - messages
     - every acknowledge passed on (``HOLD_ACKS=false``)
     - ``ll_tx_ack`` with no outstanding flit
     - 493
   * - messages
     - the same, with the acknowledge ignored
     - deadlock check: an entry is never freed
     - 117,289
   * - messages
     - no retry timer, with receiver resets
     - deadlock after a receiver reset
     - 582
   * - messages
     - no retry timer, with link faults
     - deadlock after a lost first marker
     - 7,428
   * - pipeline
     - window not restarted by a rewind (``FAULT=1``)
     - copy reaches a byte not written since the marker
     - 11,561
   * - pipeline
     - reach one byte longer (``FAULT=2``)
     - history slot read in the cycle it is written
     - 133,821
   * - pipeline
     - bytes compared with the next beat bounded by their own index
       (``FAULT=3``)
     - history slot read in the cycle it is written
     - 126,769
   * - pipeline
     - lower bound taken from the beat position, not the probe position
       (``FAULT=4``)
     - copy distance shorter than one beat
     - 13,284
   * - pipeline
     - continuation not checked again (``FAULT=5``)
     - history slot read in the cycle it is written
     - 129,492
   * - pipeline
     - probes compared with the inserts two beats ahead (``FAULT=6``)
     - table row read while it is written
     - 109
   * - pipeline
     - discarded beats advance the write position (``FAULT=7``)
     - beat placed away from the marker position
     - 79
   * - pipeline
     - flit-back candidate free of the count since the marker (``FAULT=8``)
     - copy reaches a byte not written since the marker
     - 1,539
   * - pipeline
     - flit-back candidate bounded by the beats since the core reset, not
       since the marker (``FAULT=9``)
     - copy reaches a byte not written since the marker
     - 30,252

Limits
------

The models leave out the following, and nothing else checks these points
against the rules.

* Lost or damaged acknowledges and retry requests, cumulative acknowledges,
  and a reset of the far link layer.
* A beat damaged into a marker, damage to ``valid`` and ``start``, the two
  lane groups and the receive FIFOs. A damaged flit is one message.
* The receive pipeline. The pipeline model takes the receiver to hold every
  byte sent since the marker.
* The packer, the token encoding, the choice between raw and compressed,
  match lengths, data values and the output lanes.
* The contents of the candidate table, more than one row per bank, and more
  than two banks.
* Whether the table leaves the last compare place free, and which candidate
  a beat hands on. The pipeline model offers the flit-back candidate in
  every beat that the distance rule allows and hands on any candidate, which
  allows more than the design does.
* The stall of ``pl_tx_ready`` after a retry and after a reset, and the
  candidate-table clear after a reset. The models accept a beat in the next
  cycle, which allows more than the design does.
* Pauses of the protocol layer inside a flit. It may pause only between
  flits.
* More than three flits, two link faults or one receiver reset in a run of
  the message model.
