Repeated flits of two byte values
=================================

A flit of 63 bytes ``a`` and one byte ``b`` at place ``k``, offered eight
times back to back, went in two link beats at every judged flit for 14 to
16 of the 64 places (``tests/cases/sparse_repeats.md``). The cause was in
which candidate the transmitter continues from one beat into the next.
Commit ``cd09eca`` continues another candidate and puts every judged flit in
one link beat, within the existing pipeline, table and four candidates.
Commit ``d57f29b`` then limits the stale check to one beat, which had turned
a wrong continuation into a lasting loss on flits in halves (`Stale check`_).
Commit ``c987013`` continues only a candidate whose read reaches byte 15
(`Reach of the continuation`_).

The figures come from a copy of the top-level testbench with a run of its
own, kept in the build folder and not committed. It sends 40 random flits,
then for each ``k`` from 0 to 63 eight equal flits with new ``a`` and ``b``
and four random flits, and judges flits 3 to 8 (384 flits in all). The
bench's ``sizes`` run, extended in the same way and merged after the
change, gave 384 of 384 as well (below).

Cause
-----

The trace below is seed 1, ``k`` = 6 (``a`` = 0x6a, ``b`` = 0xac), on the
unchanged RTL (``6b69d2b``), for the flit at position 7424, the fifth of its
eight. The other flits of the run go the same way.

A prefix that repeats through a beat (``aaaa`` here) hashes to one bank, so
it is probed and inserted only at its lowest position in the window. Each
beat therefore finds the ``aaaa`` entry inserted by the beat before at the
same place, at a distance of 16, or 19 at a flit's first beat, whose
crossing positions are not probed. Only the four prefixes that hold ``b``
occur once per flit, and they find the flit before at a distance of 64.
Ranked by probe position, the ``aaaa`` candidate comes first unless ``b``
is among the first bytes of the beat.

The continuation took the first-ranked candidate of a beat without one,
and then kept its distance for as long as its compare reached byte 15. A
distance of 16 reaches byte 15 in every beat of these flits unless ``b`` is
byte 15 of a beat, so it was never dropped, although it breaks inside the
beat that holds ``b`` and inside the beat after it.

.. list-table::
   :header-rows: 1

   * - Beat
     - Candidates read (+5)
     - Compare (+7)
     - Packer (+9)
     - Token bytes
   * - 0 (7424, ``b`` at byte 6)
     - continuation 16, new ``aaaa`` at 19 (probe at byte 0) and a ``b``
       prefix at 64 (probe at byte 3)
     - 16 breaks at byte 6, 19 matches bytes 0 to 5 and 7 to 10 (its read
       ends there), 64 matches all 16
     - first beat, copy at 64, bytes 0 to 15
     - 3
   * - 1 (7440)
     - continuation 16, new ``aaaa`` at 16 (crossing probe at 7437)
     - both break at byte 6, where the source is beat 0's ``b``
     - no candidate at 64, so a new copy at 16 of bytes 7 to 15
     - 10
   * - 2 (7456)
     - continuation 16, new ``aaaa`` at 16
     - both whole
     - continued copy at 16
     - 2
   * - 3 (7472)
     - continuation 16, new ``aaaa`` at 16
     - both whole
     - continued copy at 16
     - 2

The stream is 17 bytes, one more than a link beat. Beat 1 needs a distance
of 32, 48 or 64, which no probe of an all-``a`` beat can find, so only the
continuation can bring it, and the packer's choice of 64 at beat 0 (+9)
comes four cycles after beat 1's continuation is fixed (its +5). Whether a
place failed depended on the distance that the continuation had locked on
to and on where its break fell. At ``k`` = 7 the continuation had locked on
to 19, beat 1 then took a copy of bytes 0 to 9 with six literals, and the
flit fitted in exactly 16 bytes.

Attempts
--------

Attempt 1 let every beat hand the continuation to the read candidate with
the highest probe position, which in a beat that holds ``b`` is a ``b``
prefix at 64. It failed the bench's ``sizes`` run ("repeated flits of two
byte values in one beat: 0.500, under 0.9") and was not placed. In the flit
of 32 bytes ``a`` and 32 bytes ``b`` the highest candidate is itself a run:
``aaaa`` at 51 is the only candidate of beat 0, and ``bbbb`` at 51 is probed
behind the three prefixes across the change in beat 2. A continuation at 51
breaks in beats 1 and 3, which find nothing else, and once one compare has
shown it broken, the stale check refuses it from then on.

Attempt 2, kept, also continues the read candidate with the highest probe
position, but a continuation in use yields only to a second new candidate.
A lone candidate in a beat with a continuation is most often the first
probe of a run, as in the all-``a`` beats and beat 0 of the halves. The
change is in ``tx_candidate`` alone, in the choice of the next
continuation's distance at +5. With seed 1 and ``k`` = 6 the beat that holds
``b`` hands 64 to the continuation, the lone ``aaaa`` candidates do not
displace it, and every beat is a continued copy at 64 (9 bytes a flit).

Attempt 3, not kept, marked each bank whose probe had lost to a lower
position of the same window (a prefix that repeats, or another prefix in
the same bank). The mark travelled with the candidate from ``tx_probe``
through ``cand_table`` (24 more flops), and the continuation took the first
read candidate without it, while a continuation in use yielded only to
such a candidate. It met the target with little margin, because a ``b``
prefix often shares its bank with another prefix of the window and then
counts as repeated. Its RTL is not in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged (``6b69d2b``)
     - Attempt 1
     - Attempt 2 (``cd09eca``)
     - Attempt 3
   * - one beat, 64 places, seed 1
     - 294 of 384 (76.6%)
     - 384 of 384
     - 384 of 384
     - 348 of 384 (90.6%)
   * - one beat, seeds 2, 3, 4
     - 292, 294, 300
     - 384, 378, 384
     - 384 each
     - 348 each
   * - one beat, seeds 5 to 10
     - not run
     - not run
     - 384 each
     - 360, 366, 360, 360, 372, 354
   * - bench ``sizes``, seeds 1 to 30 in the simulator
     - 30 pass
     - seed 1 fails
     - 30 pass
     - 30 pass
   * - setup WNS at SS, placement
     - +10.2 ps
     - not placed
     - +11.2 ps
     - +1.3 ps
   * - TX latency, bench ``tx_latency_cycles``
     - 15
     - 15 (simulator)
     - 15
     - 15
   * - TX rate, bench ``tx_cycles_per_flit``
     - 4.000
     - 4.000 (simulator)
     - 4.000
     - 4.000
   * - synthesized cells
     - 44,828
     - not synthesized
     - 45,074
     - 44,994
   * - floorplan need of the frozen core
     - 62.00%
     - not synthesized
     - 62.09%
     - 62.12%

The placement figures are from ``make place`` with four threads. The
POSITIONS commit ``9e906f2`` synthesized to the same netlist as ``6b69d2b``
and placed to the same figures. The floorplan stage stops above 62.5%.
``make check-floorplan`` passed on the placement of ``cd09eca``. The bench
figures of attempts 2 and 3 are from the sign-off ``--only design,bench``
runs, which passed 14 of 14 and 17 of 17 for each.

From ``reports/place_summary.txt``::

   6b69d2b    setup_wns_ps 10.2  setup_tns_ps 0.0  hold_wns_ps 15.9  cells 49254  routable 1
   cd09eca    setup_wns_ps 11.2  setup_tns_ps 0.0  hold_wns_ps 16.0  cells 49748  routable 1
   attempt 3  setup_wns_ps 1.3   setup_tns_ps 0.0  hold_wns_ps 16.5  cells 49646  routable 1

Loops
~~~~~

The paths were timed on each placed database with the placement's wire
estimate and the functional constraints. ``tx_packer`` and ``tx_probe`` are
unchanged in attempt 2, so the logic of both loops is the same, and their
figures moved by synthesis and placement alone (placements of unchanged
logic spread by about 30 ps, ``runs/tx_registered_retry.rst``).

.. list-table::
   :header-rows: 1

   * - Path
     - ``6b69d2b``
     - ``cd09eca``
     - Attempt 3
   * - token-start carry, worst into ``b_choose``, ``b_chosen``,
       ``carry_valid``, ``carry_dist``
     - ``b_chosen`` to ``carry_dist[5]``, 15 levels, 553.9 ps, +61.9 ps
     - ``b_chosen`` to ``carry_dist[7]``, 13 levels, 575.3 ps, +40.7 ps
     - ``a_eq_prev[2][3]`` to ``carry_dist[9]``, 12 levels, 556.6 ps,
       +59.2 ps
   * - token-start carry, back into ``b_choose``, ``b_chosen``
     - ``b_chosen`` to itself, 14 levels, 507.2 ps, +119.6 ps
     - ``b_chosen`` to itself, 13 levels, 540.2 ps, +92.6 ps
     - ``b_choose[2]`` to ``b_chosen``, 12 levels, 538.7 ps, +94.2 ps
   * - insert forwarding, worst into ``probe_forward``, ``probe_conflict``
     - ``u_tx_hash.hash_bank[13]`` to ``probe_forward[5]``, 15 levels,
       602.4 ps, +16.6 ps
     - the same ends, 15 levels, 600.3 ps, +18.7 ps
     - ``u_tx_hash.hash_probe[0]`` to ``probe_forward[6]``, 16 levels,
       608.4 ps, +10.2 ps
   * - insert forwarding, from ``table_write_entry``
     - 5 levels, 379.9 ps, +249.2 ps
     - 4 levels, 354.3 ps, +274.9 ps
     - 5 levels, 403.9 ps, +214.5 ps
   * - changed logic, worst into ``u_tx_candidate.continue_dist``
     - 9 levels, 523.8 ps, +105.2 ps
     - 16 levels, 594.4 ps, +45.3 ps
     - 15 levels, 602.7 ps, +18.8 ps

The worst path out of the candidate stage's registers was +45.7 ps before
and +44.9 ps with attempt 2, so its longer continuation choice does not set
that stage. Attempt 3 loads the grant's priority chain in the forwarding
stage with its mark, and that stage's worst path took one more level.

Equivalence, coverage and mutants
---------------------------------

``make equiv EQUIV_STAGE=5_place`` proved the placed netlist of ``cd09eca``
equivalent to its RTL (exit 0, 13 s). The sign-off ``--only
coverage,mutants`` run on ``cd09eca`` passed both, with the same seven
survivors as before (3, 9, 15, 16, 96, 100 and 108). The placed netlist of
``6b69d2b`` was also proved equivalent to the RTL of ``9e906f2``.

After the merge of the extended ``sizes`` run, the sign-off ``--only
design,bench`` run passed 14 of 14 and 17 of 17, with
``size_sparse_one_beat_share`` and ``size_halves_one_beat_share`` at 1.000.
Before the pending row was cleared it failed only on that row ("nothing
fails under the pending row"). The run's own note read "385 of 384 repeated
flits with one other byte in one beat", because it adds a half to the share
times the count before a cast that already rounds. The sign-off ``--only
coverage,mutants`` run on the merged tree passed both again, with the same
seven survivors.

Other data
----------

The simulator's ``workload`` run (3,807 flits) gave these counts. Attempt 2
costs a few compressed flits of mixed data and gains more flits in one beat.

.. list-table::
   :header-rows: 1

   * - Seed
     - Compressed, before
     - Compressed, attempt 2
     - One beat, before
     - One beat, attempt 2
   * - 1
     - 2,398
     - 2,393
     - 1,124
     - 1,138
   * - 2
     - 2,384
     - 2,376
     - 1,159
     - 1,172
   * - 3
     - 2,302
     - 2,298
     - 1,062
     - 1,069
   * - 4
     - 2,320
     - 2,323
     - 1,119
     - 1,132

The probe also sent other repeated flits of few byte values, 48 runs of
eight flits of each shape after four random flits, with seeds 1 to 6. The
table gives the judged flits in one beat of 1,728 per shape. ``9e906f2`` is
the unchanged function.

.. list-table::
   :header-rows: 1

   * - Shape
     - ``9e906f2``
     - Attempt 2
     - Attempt 3
   * - two bytes ``b`` at random places
     - 526
     - 1,058
     - 826
   * - each byte ``b`` with 10% chance
     - 204
     - 333
     - 453
   * - runs of 1 to 24 bytes of three values
     - 1,182
     - 1,451
     - 1,432
   * - 32 bytes ``a``, 32 bytes ``c`` and one ``b``
     - 1,503 (87.0%)
     - 1,619 (93.7%)
     - 1,458 (84.4%)
   * - 32 bytes ``a`` and 32 bytes ``b``
     - 1,542 (89.2%)
     - 1,380 (79.9%)
     - 1,548 (89.6%)

Attempt 2 was kept for the target, which it meets at every place with
every seed, where attempt 3 came within one failing place of missing it
with four seeds of ten. Its weakness is the last row. After random flits,
11 of 48 runs of halves with seed 1 took three link beats at every flit,
where none did before. In run 4, traced beat by beat, beat 2 had no
continuation in use and its highest candidate was ``bbbb`` at 51, behind
one prefix across the change. The continuation at 51
was found broken at byte 15 and was then refused as stale at every beat, so
beats 1 and 3, whose only source is the continuation, had no copy. The
bench's own halves (22 flits after the flits of 63 equal bytes) passed with
seeds 1 to 30 before the merge of the extended ``sizes`` run. On the merged
bench, where the halves follow the periodic data, they fail with seeds 25
and 29 (below).

Stale check
-----------

``tx_verify`` kept the result of the last continuation compare until the
next one, and ``tx_candidate`` refused every continuation at that distance
while the result said broken at byte 15. A refused continuation is not
compared, so the result could not change. Once the run's own distance in a
flit of halves (51) had been found broken, beats 1 and 3 of every later flit
lost their only source. Run 4 of seed 1 in the shapes probe on ``f882a8a``
(the transmit RTL of ``cd09eca``), at +5, from the third flit on::

   T13 P5 pos 22192 new: | cont_valid 1 cont_d 51 stale 1 use 0 contig 1
   T14 P5 pos 22208 new: r0 d51 | cont_valid 0 cont_d 0 stale 0 use 0 contig 1
   T15 P5 pos 22224 new: | cont_valid 1 cont_d 51 stale 1 use 0 contig 1
   T16 P5 pos 22240 new: r0 d64 r1 d51 | cont_valid 0 cont_d 0 stale 0 use 0 contig 1

Commit ``d57f29b`` makes the result valid for one cycle, in which it judges
the beat at +5, three beats after the compared one when beats are back to
back. The next beat may continue the distance again. The check itself, the
choice of the next continuation and the copies are unchanged. The change is
the next-state term of one register (``verify_continue_valid``).

The figures come from the shapes probe described above, the 64-place probe,
the simulator's ``sizes`` and ``workload`` runs, and the sign-off ``--only
design,bench`` run ``build/signoff/tx_bench2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``d57f29b``
   * - halves after random flits in one beat, seeds 1 to 6
     - 1,380 of 1,728 (79.9%)
     - 1,638 of 1,728 (94.8%)
   * - the same, seeds 1 to 10
     - 2,344 of 2,880 (81.4%)
     - 2,736 of 2,880 (95.0%)
   * - runs of halves in three beats at every flit, seed 1
     - 11 of 48
     - 4 of 48
   * - 32 bytes ``a``, 32 bytes ``c`` and one ``b``, seeds 1 to 6
     - 1,619 (93.7%)
     - 1,672 (96.8%)
   * - 63 bytes ``a`` and one ``b``, 64 places, seeds 1 to 10
     - 384 of 384 each
     - 384 of 384 each
   * - bench ``sizes``, seeds 1 to 30 in the simulator
     - 28 pass, 25 and 29 fail
     - 28 pass, 25 and 29 fail
   * - ``workload``, compressed flits, seeds 1 to 4
     - 2,393, 2,376, 2,298, 2,323
     - 2,393, 2,376, 2,298, 2,323
   * - ``workload``, flits in one beat, seeds 1 to 4
     - 1,138, 1,172, 1,069, 1,132
     - 1,139, 1,172, 1,069, 1,132
   * - sign-off ``--only design,bench``
     - 14 of 14, 17 of 17
     - 14 of 14, 17 of 17
   * - TX latency and rate (``bench_tx_latency_cycles``,
       ``bench_tx_cycles_per_flit``)
     - 15, 4
     - 15, 4
   * - synthesized cells
     - 45,074
     - 44,851
   * - floorplan need of the frozen core
     - 62.09%
     - 62.00%
   * - setup WNS at SS, placement
     - +11.2 ps
     - +9.6 ps

The probe and ``sizes`` figures before the change were run again on the
merged tree (``f882a8a``), whose transmit RTL is that of ``cd09eca``. The
workload figures before are those of ``cd09eca``, the sign-off figures
those of the merged tree, and the synthesis and placement figures those of
``cd09eca``, all recorded above.
``make check-floorplan`` passed on the placement of ``d57f29b``, and ``make
equiv EQUIV_STAGE=5_place`` proved its placed netlist equivalent to its RTL
(exit 0, 19 s). From ``reports/place_summary.txt``::

   d57f29b    setup_wns_ps 9.6   setup_tns_ps 0.0  hold_wns_ps 16.5  cells 49503  routable 1

The paths below were timed as in `Loops`_. ``tx_packer`` and ``tx_probe``
are unchanged, so the figures of both loops moved by synthesis and placement
alone. The worst path of the design now ends at
``verify_continue_broken``, whose logic is also unchanged. It runs from the
history macro through the byte compare, and the compare into
``ver_cand_match`` lost 10 ps in the same placement.

.. list-table::
   :header-rows: 1

   * - Path
     - ``cd09eca``
     - ``d57f29b``
   * - token-start carry, worst into ``b_choose``, ``b_chosen``,
       ``carry_valid``, ``carry_dist``
     - 13 levels, 575.3 ps, +40.7 ps
     - ``b_chosen`` to ``carry_dist[4]``, 13 levels, 521.2 ps, +104.5 ps
   * - token-start carry, back into ``b_choose``, ``b_chosen``
     - 13 levels, 540.2 ps, +92.6 ps
     - ``b_chosen`` to itself, 12 levels, 496.1 ps, +133.0 ps
   * - insert forwarding, worst into ``probe_forward``, ``probe_conflict``
     - 15 levels, 600.3 ps, +18.7 ps
     - ``u_tx_hash.hash_probe[0]`` to ``probe_forward[2]``, 15 levels,
       597.2 ps, +21.6 ps
   * - insert forwarding, from ``table_write_entry``
     - 4 levels, 354.3 ps, +274.9 ps
     - 5 levels, 370.4 ps, +248.4 ps
   * - changed register, from ``verify_continue_valid``
     - to ``continue_dist[5]``, 9 levels, 466.9 ps, +157.2 ps
     - to ``continue_dist[5]``, 8 levels, 438.2 ps, +190.3 ps
   * - changed register, into ``verify_continue_valid`` from
       ``read_valid``
     - 2 levels, 258.3 ps, +356.7 ps
     - 3 levels, 296.3 ps, +320.2 ps
   * - stale compare, from ``verify_continue_dist``
     - 11 levels, 525.7 ps, +96.7 ps
     - 11 levels, 531.5 ps, +97.0 ps
   * - worst into ``u_tx_candidate.continue_dist``
     - 16 levels, 594.4 ps, +45.3 ps
     - from ``found[2]``, 17 levels, 598.5 ps, +19.9 ps
   * - worst into ``verify_continue_broken``
     - 8 levels, 586.8 ps, +31.5 ps
     - 9 levels, 608.9 ps, +9.6 ps
   * - worst into ``ver_cand_match``
     - 7 levels, 568.4 ps, +27.3 ps
     - 9 levels, 597.5 ps, +17.5 ps

The worst path into ``continue_dist`` starts at the ranking registers and
does not pass the changed register, whose own paths gained slack.

Four runs of seed 1 still take three beats at every flit, and 23 of 480
runs with seeds 1 to 10. In run 4 of seed 1, beat 2 reads two candidates,
``aaab`` at 64 and ``bbbb`` at 51 behind it, because the probes of ``aabb``
and ``abbb`` find no entry. Whether the continuation is refused there or
in use, the next one is 51 (the highest candidate, or the second new one),
and it breaks in beat 3. Its break refuses 51 at the next beat 2, and its
break in beat 1 at the next beat 0, so the same four beats repeat with a
copy of three bytes in beats 1 and 3::

   T10 P5 pos 22144 new: r0 d51 | cont_valid 1 cont_d 51 stale 1 use 0 contig 1
   T11 P5 pos 22160 new: | cont_valid 1 cont_d 51 stale 0 use 1 contig 1
   T12 P5 pos 22176 new: r0 d64 r1 d51 | cont_valid 1 cont_d 51 stale 1 use 0 contig 1
   T13 P5 pos 22192 new: | cont_valid 1 cont_d 51 stale 0 use 1 contig 1

The bench's halves with seed 25 fail in the same four beats after the
change, with the same two candidates in beat 2, and before it by the lasting
refusal. Seed 29 was not traced.

A further rule was tried in the probes and not committed: a beat whose
continuation is refused does not take a candidate at the refused distance as
the next continuation, unless it has no other. It gave 2,786 of 2,880
halves (96.7%, seeds 1 to 10) and 384 of 384 at each of seeds 1 to 10. The
bench ``sizes`` run still failed with seeds 25 and 29, where the
continuation at 64, now in use at beat 2, yields to ``bbbb`` at 51 as the
second new candidate. The rule adds a compare of each bank's distance to the
continuation's and was neither synthesized nor placed. Three more rules were
run in the probes only. Keeping the last broken distance and never taking a
candidate at it, either as held until the next compare or as held until the
next broken compare, gave 1,514 of 1,728 halves (87.6%) with the first and
failed the 64 places (0.859 to 0.875 in the bench ``sizes`` run) with the
second. A continuation whose compare reached byte 15 and never yields failed
the 64 places as well (0.859 to 0.891), because it keeps the continuation at
16 in the beat that holds ``b``.

Reach of the continuation
-------------------------

A review of the plan found that a continuation in use yielded to the second
new candidate whatever that candidate's read covered. A new candidate reads
16 bytes from an 8-byte boundary, so its read reaches byte 15 only when the
source of its probe byte ``j`` lies at an offset of at most ``j`` in its
word. A continuation that covered the whole beat could therefore be handed
to a candidate that cannot carry a copy into the next beat. The review's
model gave about 14 literal bytes and 3.7 copy starts a flit for a random
block repeated at a distance of 1,004 (4 mod 8), and partial losses at
periods 17 to 23 and 100. It also found "in use" undefined, and the ranking
by probe position unsafe at the position wrap.

The RTL keys the continuation by its distance alone, so a handover to a
candidate at the same distance changes nothing. The probe showed no literal
byte at 1,004 before the change, one copy start a flit, and every flit in
one beat. The loss showed instead as copy starts at periods 18 to 23 and
100, where the continuation moved among multiples of the period. A
continuation was in use (``use_continue``) when the previous beat chose it,
the beat followed by 16 positions and the stale check did not refuse it.
All three are registers at +5, the stale flag being the registered compare
of an earlier beat, so no path ran from the history macros into the +5
address registers. The ranking compares window indices, in ``cand_table``
(``probe_index``) and in the grants of ``tx_probe``, so only the plan's text
named positions.

Commit ``c987013`` marks each read that starts at the source of byte 0 or
reads the upper word, both registered at +4, and continues the highest-index read
candidate so marked. A continuation in use counts as reaching byte 15 and
yields only to such a new candidate, and a beat with neither gives the next
beat no continuation. The definition of "in use" is unchanged and is now
written in the plan, together with the ranking by index and the minimum
distance of 16.

Three other rules were run in the probe and not committed:

- Yielding only when both read new candidates reach byte 15 put 360 of 384
  flits in one beat at every seed of the 64 places (places 6 to 9 in two
  beats). The beat that holds ``b`` reads the run's crossing candidate at 19,
  which does not reach, and a ``b`` prefix at 64, which does.
- The same rule with a refused continuation still carried (the stale flag
  kept out of the choice) left 1.88 literal bytes a flit at 1,004 and lost
  flits to two beats at periods 18, 19 and 21 to 23. A continuation at 400, taken over
  from the preceding data of period 100, was carried while refused at every
  third beat. With the kept rule, carrying a refused continuation left 0.04
  to 0.20 literal bytes a flit at periods 18, 22 and 23.
- With the rule of the second item, falling back to the highest candidate
  when none reaches byte 15 gave the same figures as leaving the next beat
  without a continuation.

The probe's periodic data are 40 random flits, then for each period 40
judged flits after a warm-up of one period plus 64 bytes, each followed by
four random flits. Copy starts and literal bytes are counted from the link
by a copy of the model in the build folder. The table gives seeds 1 to 4
(160 flits a period). Every judged flit went in one beat with no literal
byte, before and after.

.. list-table::
   :header-rows: 1

   * - Period or distance
     - Copy starts a flit, before
     - Copy starts a flit, ``c987013``
   * - 17
     - 1.45
     - 1.58
   * - 18
     - 3.12
     - 1.36
   * - 19
     - 3.35
     - 1.04
   * - 20
     - 1.85
     - 1.10
   * - 21
     - 3.25
     - 1.01
   * - 22
     - 3.14
     - 1.19
   * - 23
     - 3.18
     - 1.01
   * - 100
     - 2.53
     - 1.43
   * - 1,004
     - 1.00
     - 1.00

The figures before are of ``47d2e37``, whose RTL is that of ``d57f29b``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``c987013``
   * - 63 bytes ``a`` and one ``b``, 64 places, seeds 1 to 10
     - 384 of 384 each
     - 384 of 384 each
   * - halves after random flits in one beat, seeds 1 to 6
     - 1,638 of 1,728 (94.8%)
     - 1,722 of 1,728 (99.7%)
   * - the same, seeds 1 to 10
     - 2,736 of 2,880 (95.0%)
     - 2,874 of 2,880 (99.8%)
   * - runs of halves in three beats at every flit, seed 1
     - 4 of 48
     - none
   * - two bytes ``b`` at random places, seeds 1 to 6
     - 1,059
     - 1,014
   * - each byte ``b`` with 10% chance
     - 333
     - 546
   * - runs of 1 to 24 bytes of three values
     - 1,466
     - 1,478
   * - 32 bytes ``a``, 32 bytes ``c`` and one ``b``
     - 1,672
     - 1,720
   * - repeated flits of these shapes sent raw, halves of 0x00 and 0xff
       left out
     - 12 of 8,640
     - 18 of 8,640
   * - bench ``sizes``, seeds 1 to 30 in the simulator
     - 28 pass, 25 and 29 fail
     - 30 pass
   * - ``workload``, compressed flits, seeds 1 to 4
     - 2,393, 2,376, 2,298, 2,323
     - 2,403, 2,381, 2,296, 2,326
   * - ``workload``, flits in one beat, seeds 1 to 4
     - 1,139, 1,172, 1,069, 1,132
     - 1,141, 1,161, 1,066, 1,131
   * - sign-off ``--only design,bench``
     - 14 of 14, 17 of 17
     - 14 of 14, 17 of 17 (``build/signoff/tx_bench3``)
   * - TX latency and rate (``bench_tx_latency_cycles``,
       ``bench_tx_cycles_per_flit``)
     - 15, 4
     - 15, 4
   * - synthesized cells
     - 44,851
     - 44,889
   * - floorplan need of the frozen core
     - 62.00%
     - 62.07%
   * - setup WNS at SS, placement
     - +9.6 ps
     - +8.8 ps

The sign-off, synthesis and placement figures before are those of
``d57f29b`` recorded above. ``make check-floorplan`` passed on the placement
of ``c987013``, and ``make equiv EQUIV_STAGE=5_place`` proved its placed
netlist equivalent to its RTL (exit 0, 11 s). The sign-off ``--only
coverage,mutants`` run ``build/signoff/tx_covmut3`` passed both, with the
same seven survivors (3, 9, 15, 16, 96, 100 and 108). From
``reports/place_summary.txt``::

   c987013    setup_wns_ps 8.8   setup_tns_ps 0.0  hold_wns_ps 16.6  cells 49573  routable 1

The worst endpoint is the output ``phy_tx0_data[12]`` (+8.8 ps), whose path
does not pass the change, followed by ``u_tx_checkpoint.rewind_flit[5]``
(+9.9 ps) and ``verify_continue_broken`` (+10.3 ps). The paths below were
timed as in `Loops`_. ``tx_packer`` and ``tx_probe`` are unchanged, so the
figures of both loops moved by synthesis and placement alone.

.. list-table::
   :header-rows: 1

   * - Path
     - ``d57f29b``
     - ``c987013``
   * - token-start carry, worst into ``b_choose``, ``b_chosen``,
       ``carry_valid``, ``carry_dist``
     - 13 levels, 521.2 ps, +104.5 ps
     - ``b_chosen`` to ``carry_dist[2]``, 15 levels, 521.2 ps, +94.7 ps
   * - token-start carry, back into ``b_choose``, ``b_chosen``
     - 12 levels, 496.1 ps, +133.0 ps
     - ``b_chosen`` to itself, 14 levels, 489.4 ps, +143.1 ps
   * - insert forwarding, worst into ``probe_forward``, ``probe_conflict``
     - 15 levels, 597.2 ps, +21.6 ps
     - ``u_tx_hash.hash_bank[19]`` to ``probe_forward[3]``, 15 levels,
       593.2 ps, +23.8 ps
   * - insert forwarding, from ``table_write_*``
     - 5 levels, 370.4 ps, +248.4 ps
     - ``table_write_row[31]``, 6 levels, 360.4 ps, +257.1 ps
   * - worst into ``u_tx_candidate.continue_dist``
     - from ``found[2]``, 17 levels, 598.5 ps, +19.9 ps
     - from ``found[1]``, 13 levels, 604.7 ps, +29.6 ps
   * - worst into ``u_tx_candidate.continue_valid``
     - not timed
     - from ``found[0]``, 15 levels, 519.7 ps, +97.4 ps
   * - reach mark, from ``found_shift``, ``found_upper``
     - not present
     - ``found_upper[1]`` to ``continue_dist[7]``, 11 levels, 544.1 ps,
       +90.2 ps
   * - stale compare, from ``verify_continue_dist``
     - 11 levels, 531.5 ps, +97.0 ps
     - 10 levels, 543.4 ps, +91.0 ps
   * - from ``verify_continue_valid``
     - 8 levels, 438.2 ps, +190.3 ps
     - 7 levels, 437.3 ps, +197.0 ps
   * - worst into ``verify_continue_broken``
     - 9 levels, 608.9 ps, +9.6 ps
     - 8 levels, 609.4 ps, +10.3 ps

The new raw flits are one run of each byte ``b`` with 10% chance (seed 2,
run 9), all six judged flits. Its candidates at 64 rank third and fourth
behind two that are read beside the continuation, the cause already listed
for runs of three values below. The loss on two bytes ``b`` at random places
(45 of 1,728 flits) was not traced.

Not met or not checked
----------------------

- Halves after random flits go in one beat in 94.8% of flits with
  ``d57f29b`` (seeds 1 to 6), against 79.9% with attempt 2 and 89.2% before
  it. A few runs (4 of 48 with seed 1) still take three beats at every
  flit, as described under `Stale check`_.
- The bench ``sizes`` run fails with seeds 25 and 29 in the simulator on the
  merged tree, before and after ``d57f29b``, with the halves in one beat at
  0.000. The sign-off bench run passes.
- Some repeated flits of these shapes were sent raw: 26 of 8,640 before,
  13 with attempt 2 and 25 with attempt 3 (seeds 1 to 6). The interface asks
  that every flit that repeats the flit before be compressed. Three causes
  were seen, none of them changed here. The first flit after the position
  wrapped at 65,536 went raw, because with no marker since reset the byte
  count since the window base is taken modulo 2^16, and the transmitter
  refuses every copy for the next 1,952 bytes. The halves of 0xbf and 0x40
  went raw at 4 of 6 judged flits before and at 6 of 6 after, because every
  index and check bit of the hash is the parity of an even number of prefix
  bits, so a prefix and its complement always find each other's entry.
  Halves of 0x00 and 0xff, sent the same way, were compressed in 96 of 288
  flits before and in none with attempts 2 and 3, and went in one beat in
  none (seeds 1 and 2). A flit of runs of three values went raw where its
  candidates at 64 ranked behind the four that are read. The bench sends
  none of these.
- The design was placed, not routed, and sign-off timing, the gate-level
  simulation and the mutant check of attempt 3 were not run.
- The review's loss at a distance of 1,004 was not seen in the RTL before
  the change, and the change was judged on copy starts and on the other
  probes instead.
- "In use" keeps the registered stale flag, so the compare of an earlier
  beat still enters the choice of the next continuation, although not the
  compare of the beat itself. Keeping it out cost flits at periods 18, 22
  and 23 in the probe (`Reach of the continuation`_).
- One more run of repeated flits was sent raw with ``c987013`` (seed 2 of
  the shapes probe), and two bytes ``b`` at random places lost 45 flits in
  one beat.
- For ``c987013`` the design was placed, not routed. Sign-off timing and the
  gate-level simulation were not run, and the probes ran in the simulator
  only.
- For ``d57f29b`` the design was placed, not routed. Sign-off timing, the
  gate-level simulation and the sign-off coverage and mutant checks were not
  run, and the shapes probe was not run in Verilator.
