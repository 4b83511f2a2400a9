# Repeated flits of two byte values

A flit that repeats the flit just before it is to be compressed every time
and sent in one link beat in at least 9 of 10 flits ("Sizes" in the
interface). The case below sends repeats with few distinct prefixes, where a
beat finds little in the candidate table but the copy continued from the
beat before.

## Case

- Once the candidate table clear after a reset is over (after at least 40
  random flits, or 140 idle cycles after the release), pick two byte values `a` and `b`, with `b` not equal to `a`.
- Build one flit of 63 bytes `a` and one byte `b` at place `k`.
- Offer it eight times back to back, with compression enabled and no retry
  or reset in between. Judge flits 3 to 8.
- Send four random flits, then repeat for the next `k`, from 0 to 63.
- Expect: every judged flit compressed, and at least 9 of 10 of them in one
  link beat.

## Result

The `sizes` run sends this case for every `k` from 0 to 63 and judges the
one-beat share over all 384 judged flits of the 64 places. It sends them
after 1,013 other flits and no reset, so the first position wrap falls
among them (`position_wrap.md`). Before that it
sends 22 flits with `b` at place 63 and 22 flits in halves of 32 bytes `a`
and 32 bytes `b`, and judges those 40 on their own. Before commit `cd09eca`
every judged flit was compressed, but with `b` at some places every judged
flit went in two link beats, so the share was under the target and the run
failed:

| RTL | Run | Places sent in two beats | Flits in one beat |
| --- | --- | --- | --- |
| `6b69d2b` | `sizes`, seed 1, Verilator | 6, 8, 21 to 23, 25, 31, 37 to 39, 41, 52, 54, 55 | 300 of 384 (78.1%) |
| `6b69d2b` | `sizes`, seeds 2 to 8, four-state simulator | not listed | 282 to 300 of 384 (73.4% to 78.1%) |
| `6b69d2b` | probe of `runs/tx_sparse_repeats.rst`, seed 1 | 6, 8, 21 to 24, 26, 31, 37 to 39, 41, 52, 54, 55 | 294 of 384 (77%) |
| `cd09eca` | the same probe, seeds 1 to 10 | none | 384 of 384 with each seed |
| `cd09eca` | `sizes`, seeds 1 to 3, the simulator | none | 384 of 384 with each seed |
| `cd09eca` | `sizes`, seed 1, Verilator | none | 384 of 384, share 1.000 |

The places differ a little between the runs because the byte values
differ. Every judged flit was compressed with `cd09eca` as well. The cause
and the change are in `runs/tx_sparse_repeats.rst`, which also gives the
halves sent after random flits, a shape that the change first made worse
and commit `d57f29b` then improved.
