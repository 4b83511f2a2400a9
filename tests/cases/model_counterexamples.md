# Directed cases from the protocol models

Each case below comes from a counterexample or a planted fault of the
models in doc/models.rst, written at full size. Cycle numbers count from the
accept of the first beat named in the case. The testbench plays the near
link layer (it drives `ll_tx_ack` and `ll_tx_retry`) and the far side (it
decodes the link and acknowledges). Every case also checks that each flit
out of the receiver equals the flit that went in.

## 1. Copy starting at byte 13 to 15 of a beat

- Send at least 2,048 bytes since the last marker, so the window is full.
- Then send a flit back to back with the flits after it, whose bytes 13 to
  15 of beat 1 and bytes 0 onwards of beat 2 repeat bytes from 1,950 to
  1,967 back, and whose bytes 13 to 15 and the first bytes of the beat six
  beats later differ from those old bytes.
- Keep `pl_tx_valid` high for at least eight more beats, so the source
  slots are rewritten in the cycle of the read.
- Expect: no copy segment that starts at byte 13, 14 or 15 of a beat has a
  distance over 1,949, 1,950 or 1,951. A segment that starts earlier in the
  beat may run through byte 15 at up to 1,952 plus its start byte.
- Repeat with each start byte 13, 14, 15 and each distance from 1,949 to
  1,967.

## 2. Acknowledge in flight across a retry

- Send flit A and let the far side decode it.
- Cycle n: assert `ll_tx_retry` (the link layer's timer) with no
  acknowledge.
- Cycle n+1 to n+3: assert `ll_tx_ack` once, before the first beat of the
  replay is offered.
- Expect: `TX_ACK_UNDERFLOW` is set and the acknowledge has no other effect.
  The marker carries A's position, and the replay of A is accepted.
- Then drive the acknowledges the way the specification asks of the link
  layer (held until the replayed flit is accepted) and check that after 64
  more outstanding flits `pl_tx_ready` drops exactly at the 64th.

## 3. Receiver reset alone, recovered by the link layer's timer

- With traffic running, reset the far receiver only (hold its reset for the
  minimum length).
- Expect: nothing on `pl_rx` and no error flag other than what the reset
  sets, however many flits follow.
- Assert `ll_tx_retry` after the bench's timeout.
- Expect: a marker with the oldest outstanding position, then the replayed
  flits on `pl_rx`, decoded correctly, in order.

## 4. First marker lost after a core reset

- Release `core_rst_n` and drop the first marker at the far side (both lane
  groups).
- Send three flits with copies.
- Expect: nothing on `pl_rx`.
- Assert `ll_tx_retry`.
- Expect: marker at position 0, then the three flits, correct.

## 5. Last flit lost

- Send flits 0 to 2, drop every beat of flit 2 at the far side, and send
  nothing more.
- Expect: flits 0 and 1 out, no gap seen by the far side.
- Assert `ll_tx_retry` after the timeout.
- Expect: marker at flit 2's position (or flit 0's if none was
  acknowledged), then the replay, correct.

## 6. Damaged marker position

- Send flits, then retry. Flip one or more bits of the marker's position on
  both lane groups (for example bit 10, and separately bit 3).
- Send a replay whose flits copy from distances up to the bytes written
  since the marker.
- Expect: every replayed flit out correct.

## 7. Lost marker after a retry

- Send flits 0 to 3, retry with none acknowledged, drop the marker, and let
  the replay through.
- Expect: flits decoded correctly, duplicates included (the far side
  drops them by sequence).

## 8. Retry with the table full and a first beat offered

- Fill 64 outstanding flits so that `pl_tx_ready` is low, and hold
  `pl_tx_valid` high with the first beat of flit 65.
- Cycle n: assert `ll_tx_retry`.
- Expect: flit 65 is accepted through its fourth beat and discarded (never
  on the link), the marker carries the oldest flit's position, and the next
  flit offered is written at that position. `pl_tx_ready` is high within 8
  cycles.

## 9. Retry during a half-accepted flit

- Cycle 0 and 1: accept beats 0 and 1 of flit B.
- Cycle 1: assert `ll_tx_retry`.
- Cycle 2 and 3: beats 2 and 3 of B are accepted and discarded.
- Cycle 4: the first beat of the replay is accepted.
- Expect: the replay's first flit is written at the marker's position, and
  no copy after the marker reaches bytes of B.

## 10. Acknowledge and retry in one cycle

- Send flits 0 to 2 and let them reach the far side.
- Cycle n: assert `ll_tx_ack` and `ll_tx_retry` together.
- Expect: the marker carries flit 1's position.

## 11. Window after a rewind

- Send flits of equal bytes, retry with the oldest outstanding flit at
  position P, and replay flits of the same bytes.
- Expect: no copy in the replay has a distance over the number of bytes
  written since P, so the first beat after the marker has no copy and no
  copy reaches a byte before P.

## 12. Table row read while written

- Send data whose prefixes in consecutive beats hash to the same bank, once
  to the same entry of a row and once to the other entry of that row.
- Expect: no unknown value reaches the candidate logic in four-state
  simulation, the same entry is taken from the forwarded insert, and the
  other entry gives no candidate.
