# Copies across the position wrap

Positions wrap at 65,536, and a copy may reach any byte written since the
last marker or reset within the copy rule ("Copy rule" in the interface). A
hit is a candidate at distance `d` when `16 <= d <= 16 r + 15`, where `r` is
the number of beats written since the last marker or reset, at most 122
("Candidates"). Nothing in that rule changes when the position wraps.

## Case

- After a core reset, with compression enabled and no retry or reset in
  between, send flits until 18 flits are left before a multiple of 1,024
  flits (a multiple of 64 KB).
- Send 49 flits of a 16-flit pattern, period 1,024 bytes. In each period,
  flits 3, 6, 9, 12 and 15 repeat the 64 bytes written 65, 69, 72, 76 and
  80 bytes before them, and flit 16 repeats flit 15. The other ten are
  random and occur earlier only one period back. Flit 19 of the 49, a
  repeat from 65 bytes back, starts at position 0 after the wrap.
- Judge flit 19 and the 30 after it.
- Expect: the twelve repeats among them compressed every time and in one
  beat in at least 9 of 10, and the 31 flits compressed in at least 9 of 10
  ("Sizes").

## Result

The `sizes` run sends this case at the end, after its place sweep, at the
second wrap after the reset (flits 2,030 to 2,078, with 249 random flits
ahead of it). Its earlier data crosses the first wrap in the place sweep.

Before commit `d5d3950` the transmitter took `r` as the difference of two
16-bit positions, so `r` fell back to 0 at each wrap. The wrap flit then
went raw, and each random flit of the first period after the wrap too,
because its source 1,024 bytes back was out of reach. The run failed with
every seed from 1 to 12 except 11:

    BENCH FAIL flits that repeat recent data at and after the position wrap compressed: 0.917

Since `d5d3950` the count saturates, and the run passes with the same seeds.
Both columns below are from `sizes` in the four-state simulator, with the
transmit ingress of commit `e9e8b96` put into a copy of the file list
outside the repository for the old RTL.

| Seed | Repeats compressed, old RTL | Period flits raw, old RTL | Repeats compressed, `d5d3950` | Period flits in one beat, `d5d3950` |
| --- | --- | --- | --- | --- |
| 1 | 11 of 12 | 10 of 31 | 12 of 12 | 31 of 31 |
| 2, 6 | 11 of 12 | 10 of 31 | 12 of 12 | 29 of 31 (2 in two beats) |
| 3 to 5, 7 to 10, 12 | 11 of 12 | 10 of 31 | 12 of 12 | 31 of 31 |

In Verilator, seed 1 gave the same counts on both RTLs, and the old RTL
failed with the same line (`size_wrap_period_compressed_share` 0.677).

Seed 11 fails earlier in `sizes` on both RTLs, with "flits of period 23 in
one beat: 0.500, under 0.9", before the wrap flits are judged. The bench
before this case fails the same way with that seed, so the failure is not
due to the wrap.

The first version of the `sizes` data had run across the wrap at flit
1,024 by chance, and its repeat from 65 to 80 bytes back that started
there went raw with seeds 1 to 12. The run was then kept below 1,020 flits
after a marker and reset the core before its place sweep. Neither is
needed now, so both were removed.
