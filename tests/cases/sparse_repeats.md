# Repeated flits of two byte values

A flit that repeats the flit just before it is to be compressed every time
and sent in one link beat in at least 9 of 10 flits ("Sizes" in the
interface). The case below sends repeats with few distinct prefixes, where a
beat finds little in the candidate table but the copy continued from the
beat before.

## Case

- After at least 40 random flits, so the candidate table clear is over,
  pick two byte values `a` and `b`, with `b` not equal to `a`.
- Build one flit of 63 bytes `a` and one byte `b` at place `k`.
- Offer it eight times back to back, with compression enabled and no retry
  or reset in between. Judge flits 3 to 8.
- Send four random flits, then repeat for the next `k`, from 0 to 63.
- Expect: every judged flit compressed, and at least 9 of 10 of them in one
  link beat.

## Result on the current RTL

The `sizes` run sends this case for every `k` from 0 to 63 and judges the
one-beat share over all 384 judged flits of the 64 places. Before that it
sends 22 flits with `b` at place 63 and 22 flits in halves of 32 bytes `a`
and 32 bytes `b`, and judges those 40 on their own. Every judged flit was
compressed. With `b` at some places every judged flit went in two link
beats, so the share was under the target and the run fails:

| Run | Places sent in two beats | Flits in one beat |
| --- | --- | --- |
| `sizes`, seed 1, Verilator | 6, 8, 21 to 23, 25, 31, 37 to 39, 41, 52, 54, 55 | 300 of 384 (78.1%) |
| `sizes`, seeds 2 to 8, four-state simulator | not listed | 282 to 300 of 384 (73.4% to 78.1%) |

A copy of the bench made before this run, not kept, gave 300 of 384 (78%)
with seed 1 and 294 of 384 (77%) with seed 2, with slightly different
places, because the byte values differ. The 40 flits of place 63 and of
the halves met the target (40 of 40 in one beat). The failure is listed in `signoff/pending`.
