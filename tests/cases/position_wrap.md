# Copies across the position wrap

Positions wrap at 65,536, and a copy may reach any byte written since the
last marker or reset within the copy rule ("Copy rule" in the interface). The
transmitter counts the beats since the marker as the difference of two
positions, so the count starts again from zero each time the position passes
the marker's position plus a multiple of 65,536. The receiver's count stops
at its limit instead and does not wrap.

## Case

- After a core reset, with compression enabled and no retry in between,
  send flits until flit 1,023 (position 65,472).
- Send two random flits and then a flit that repeats the 64 bytes written 65
  to 80 bytes before it, so that the repeat starts at position 0 after the
  wrap and its source lies before it.
- Expect: compressed, as every such flit is away from the wrap.

## Result on the current RTL

The first version of the `sizes` run sent its 64 repeats from 65 to 80
bytes back after 934 other flits, so one of them started at the wrap. With
seeds 1 to 12 that flit went raw every time and the 63 others in one beat:

    BENCH FAIL flits that repeat the 64 bytes from 65 to 80 bytes back compressed: 0.984

The transmitter takes no copy in a beat at the wrap, and the distance it
allows then grows by one beat per beat, so for about 1,950 bytes after each
64 KB without a marker it finds fewer copies than the interface allows. No
wrong byte is sent, and the receiver is not affected. The `sizes` run now
keeps its data clear of the wrap and fails if more than 1,020 flits follow
one marker. Its place sweep of `sparse_repeats.md` does not fit under the
wrap with the other data, so a core reset before the sweep starts the
positions again from 0. The outcome is reported and not settled in the
interface.
