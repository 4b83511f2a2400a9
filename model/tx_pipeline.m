-- lzc transmit pipeline and rewind

const
  BEAT: 2;
  FLIT_BEATS: 4;
  POSITIONS: 40;
  HISTORY: 20;
  READ_BEATS: 6;
  REACH: HISTORY - READ_BEATS * BEAT;
  FLIT_BACK_DISTANCE: BEAT * FLIT_BEATS;
  SINCE_CAP: REACH + BEAT;
  BANKS: 2;
  HALVES: 2;
  ENTRIES: 3;
  CHOICES: REACH + BEAT + 2;

  -- FAULT plants an error for the runs in doc/models.rst:
  -- 1 window kept across a rewind, 2 reach one byte longer, 3 crossing bytes
  -- bounded by their index in their own beat, 4 lower bound taken from the
  -- beat position, 5 continuation not checked again, 6 probes compared with
  -- the inserts two beats ahead, 7 discarded beats advance the position,
  -- 8 flit-back candidate free of the since bound, 9 flit-back candidate
  -- bounded by the beats since the core reset instead of the marker.
  FAULT: 0;

type
  pos_t: 0..POSITIONS - 1;
  slot_t: 0..HISTORY - 1;
  index_t: 0..FLIT_BEATS - 1;
  offset_t: 0..BEAT - 1;
  since_t: 0..SINCE_CAP;
  bank_t: scalarset(BANKS);
  half_t: scalarset(HALVES);
  stage_t: 1..6;
  entry_t: 0..ENTRIES - 1;
  choice_t: 0..CHOICES;

  probe_t: enum { ABSENT, DROPPED, READ, FORWARD };
  kind_t: enum { OWN, CROSS, CONTINUE, FLIT_BACK };

  beat_t: record
    full: boolean;
    pos: pos_t;
    index: index_t;
    since: since_t;
    reset_since: since_t;
    discard: boolean;
    has_cross: boolean;

    -- after bank arbitration
    own_probe: probe_t;
    cross_probe: probe_t;
    own_bank: bank_t;
    cross_bank: bank_t;
    insert_half: array [bank_t] of half_t;
    read_done: boolean;
  end;

  cell_t: record
    pos: pos_t;
    fresh: boolean;
  end;

var
  stage: array [stage_t] of beat_t;
  history: array [slot_t] of cell_t;
  continuation: pos_t;

  -- ingress
  offering: boolean;
  in_beat: index_t;
  in_discard: boolean;
  write_pos: pos_t;
  since: since_t;
  reset_since: since_t;
  has_previous: boolean;

  -- checkpoint table
  checkpoint: array [entry_t] of pos_t;
  checkpoint_count: 0..ENTRIES;
  sent_count: 0..ENTRIES;

  -- position at which the receiver places the next beat
  stream_pos: pos_t;

-- distance tried for a table read, the last choice standing for an entry ahead of the probe
function distance_of(choice: choice_t): pos_t;
begin
  if choice = CHOICES then
    return POSITIONS - 1;
  else
    return choice - 1;
  end;
end;

-- distance rule for one compared byte, index counted in the compared beat
function byte_allowed(distance: pos_t; index: -1..BEAT - 1; beat_since: since_t; kind: kind_t): boolean;
var
  reach: 0..HISTORY;
  lowest: pos_t;
  rule_index: -1..BEAT - 1;
  bytes_since: -1..SINCE_CAP + BEAT;
begin
  rule_index := index;
  if FAULT = 3 & index < 0 then
    rule_index := BEAT - 1;
  end;
  reach := REACH + rule_index;
  if FAULT = 2 then
    reach := reach + 1;
  end;

  -- bytes written since the marker up to this byte
  if beat_since = SINCE_CAP then
    bytes_since := SINCE_CAP + BEAT;
  else
    bytes_since := beat_since + index;
  end;

  lowest := BEAT;
  if FAULT = 4 & kind = CROSS then
    lowest := BEAT - 1;
  end;

  return distance >= lowest & distance <= reach
         & (distance <= bytes_since | FAULT = 8 & kind = FLIT_BACK);
end;

-- count that bounds a candidate by the marker
function since_of(beat: beat_t; kind: kind_t): since_t;
begin
  if FAULT = 9 & kind = FLIT_BACK then
    return beat.reset_since;
  end;
  return beat.since;
end;

-- first compared index of a candidate
function first_index(kind: kind_t): -1..0;
begin
  if kind = CROSS then
    return -1;
  else
    return 0;
  end;
end;

function candidate_allowed(distance: pos_t; beat: beat_t; kind: kind_t): boolean;
begin
  if FAULT = 5 & kind = CONTINUE then
    return true;
  end;
  for index := first_index(kind) to BEAT - 1 do
    if byte_allowed(distance, index, since_of(beat, kind), kind) then
      return true;
    end;
  end;
  return false;
end;

function byte_compared(distance: pos_t; index: -1..BEAT - 1; beat: beat_t; kind: kind_t): boolean;
begin
  if FAULT = 5 & kind = CONTINUE then
    return true;
  end;
  return byte_allowed(distance, index, since_of(beat, kind), kind);
end;

function slot_of(pos: pos_t): slot_t;
begin
  return pos % HISTORY;
end;

function written_now(slot: slot_t): boolean;
begin
  if !stage[1].full then
    return false;
  end;
  for offset: offset_t do
    if slot_of((stage[1].pos + offset) % POSITIONS) = slot then
      return true;
    end;
  end;
  return false;
end;

-- history read of one candidate: the bytes the transmitter compares
procedure check_read(distance: pos_t; beat: beat_t; kind: kind_t);
var
  byte_pos: pos_t;
  source: pos_t;
  slot: slot_t;
begin
  for index := first_index(kind) to BEAT - 1 do
    if byte_compared(distance, index, beat, kind) then
      byte_pos := (beat.pos + POSITIONS + index) % POSITIONS;
      source := (byte_pos + POSITIONS - distance) % POSITIONS;
      slot := slot_of(source);
      assert distance >= BEAT "copy distance shorter than one beat";
      assert !written_now(slot) "history slot read in the cycle it is written";
      assert history[slot].fresh "copy reaches a byte not written since the marker";
      assert history[slot].pos = source "history slot overwritten before its read";
    end;
  end;
end;

function bank_written(bank: bank_t): boolean;
begin
  return stage[4].full & !isundefined(stage[4].insert_half[bank]);
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.full := false;
end;

-- bank arbitration and comparison with the inserts of the beat ahead
procedure arbitrate(var beat: beat_t; own_bank: bank_t; own_half: half_t; cross_bank: bank_t; cross_half: half_t);
var
  ahead: stage_t;
begin
  ahead := 3;
  if FAULT = 6 then
    ahead := 4;
  end;

  -- inserts, highest position wins its bank
  undefine beat.insert_half;
  if beat.has_cross then
    beat.insert_half[cross_bank] := cross_half;
  end;
  beat.insert_half[own_bank] := own_half;

  -- probes, lowest position wins its bank
  beat.own_probe := READ;
  beat.own_bank := own_bank;
  beat.cross_probe := ABSENT;
  if beat.index > 0 then
    beat.cross_probe := READ;
    beat.cross_bank := cross_bank;
    if own_bank = cross_bank then
      beat.own_probe := DROPPED;
    end;
  end;

  if stage[ahead].full then
    if beat.cross_probe = READ & !isundefined(stage[ahead].insert_half[cross_bank]) then
      if stage[ahead].insert_half[cross_bank] = cross_half then
        beat.cross_probe := FORWARD;
      else
        beat.cross_probe := DROPPED;
      end;
    end;
    if beat.own_probe = READ & !isundefined(stage[ahead].insert_half[own_bank]) then
      if stage[ahead].insert_half[own_bank] = own_half then
        beat.own_probe := FORWARD;
      else
        beat.own_probe := DROPPED;
      end;
    end;
  end;

  if beat.own_probe != READ then
    undefine beat.own_bank;
  end;
  if beat.cross_probe != READ then
    undefine beat.cross_bank;
  end;
end;

-- The rewind must be seen to pass sources that beats in flight still read.
procedure cover_rewind(rewind: pos_t);
var
  ahead: pos_t;
begin
  for s: stage_t do
    if stage[s].full & !stage[s].discard & !stage[s].read_done then
      ahead := (stage[s].pos + POSITIONS - rewind) % POSITIONS;
      cover "rewind past a flit-back source"
        ahead >= FLIT_BACK_DISTANCE
        & candidate_allowed(FLIT_BACK_DISTANCE, stage[s], FLIT_BACK);
    end;
  end;

  if stage[5].full & !stage[5].discard & stage[5].index > 0 & !isundefined(continuation) then
    ahead := (stage[5].pos + POSITIONS - rewind) % POSITIONS;
    cover "rewind past a continuation source"
      ahead >= continuation & candidate_allowed(continuation, stage[5], CONTINUE);
  end;
end;

function rewind_point(): pos_t;
begin
  if checkpoint_count > 0 then
    return checkpoint[0];
  else
    return write_pos;
  end;
end;

startstate "core reset"
begin
  for s: stage_t do
    clear_beat(stage[s]);
  end;
  undefine history;
  for s: slot_t do
    history[s].fresh := false;
  end;
  undefine continuation;

  offering := false;
  in_beat := 0;
  in_discard := false;
  write_pos := 0;
  since := 0;
  undefine reset_since;
  if FAULT = 9 then
    reset_since := 0;
  end;
  has_previous := false;

  undefine checkpoint;
  checkpoint_count := 0;
  sent_count := 0;
  stream_pos := 0;
end;

function probed(probe: probe_t): boolean;
begin
  return probe = READ | probe = FORWARD;
end;

function may_continue(): boolean;
begin
  return stage[6].index > 0 & !isundefined(continuation)
         & candidate_allowed(continuation, stage[6], CONTINUE);
end;

-- The last beat of a flit hands on nothing. A discarded beat is followed only
-- by discarded beats or the first beat of a flit, so its choice is never used
-- and is not explored.
function may_hand_on(): boolean;
begin
  return !stage[6].discard & stage[6].index < FLIT_BEATS - 1;
end;

function may_flit_back(): boolean;
begin
  return candidate_allowed(FLIT_BACK_DISTANCE, stage[6], FLIT_BACK);
end;

-- history read at +6
-- A table entry or forwarded insert that passes the check can hold any
-- position, so every distance is tried for each probe that was not dropped.
-- The flit-back candidate is offered in every beat that the rule allows,
-- whether or not the table leaves its place free.
-- Only the first-ranked distance is kept, for the next beat of the flit.
ruleset ranked: choice_t do
  rule "history read"
    stage[6].full & !stage[6].read_done
    & (ranked = 0
       | may_hand_on()
         & (probed(stage[6].own_probe) & candidate_allowed(distance_of(ranked), stage[6], OWN)
            | probed(stage[6].cross_probe) & candidate_allowed(distance_of(ranked), stage[6], CROSS)
            | may_flit_back() & distance_of(ranked) = FLIT_BACK_DISTANCE
            | may_continue() & continuation = distance_of(ranked)))
  ==>
  begin
    if !stage[6].discard then
      for choice := 1 to CHOICES do
        if probed(stage[6].own_probe) & candidate_allowed(distance_of(choice), stage[6], OWN) then
          check_read(distance_of(choice), stage[6], OWN);
        end;
        if probed(stage[6].cross_probe) & candidate_allowed(distance_of(choice), stage[6], CROSS) then
          check_read(distance_of(choice), stage[6], CROSS);
        end;
      end;
      if may_flit_back() then
        check_read(FLIT_BACK_DISTANCE, stage[6], FLIT_BACK);
      end;
      if may_continue() then
        check_read(continuation, stage[6], CONTINUE);
      end;
    end;

    if ranked > 0 & stage[6].index < FLIT_BEATS - 1 then
      continuation := distance_of(ranked);
    else
      undefine continuation;
    end;
    stage[6].read_done := true;
  end;
end;

ruleset offer: boolean; ack: boolean; retry: boolean;
        own_bank: bank_t; own_half: half_t; cross_bank: bank_t; cross_half: half_t do
  rule "clock"
    !(stage[6].full & !stage[6].read_done)
    & (!offer | !offering & in_beat = 0) & (!ack | sent_count > 0)
  ==>
  var
    offered: boolean;
    ready: boolean;
    rewind: pos_t;
    written: pos_t;
    incoming: beat_t;
  begin
    -- the protocol layer may pause between flits, never within one
    offered := offering | offer | in_beat > 0;
    ready := in_discard | in_beat > 0 | checkpoint_count < ENTRIES;

    -- flit finished at +6 is sent
    if stage[6].full & !stage[6].discard & stage[6].index = FLIT_BEATS - 1 then
      assert sent_count < checkpoint_count "flit sent without a checkpoint entry";
      sent_count := sent_count + 1;
    end;

    -- acknowledge before a retry in the same cycle
    if ack then
      for e: entry_t do
        if e < checkpoint_count - 1 then
          checkpoint[e] := checkpoint[e + 1];
        end;
      end;
      undefine checkpoint[checkpoint_count - 1];
      checkpoint_count := checkpoint_count - 1;
      sent_count := sent_count - 1;
    end;

    -- rewind
    if retry then
      rewind := rewind_point();
      cover_rewind(rewind);
      undefine checkpoint;
      checkpoint_count := 0;
      sent_count := 0;
      write_pos := rewind;
      stream_pos := rewind;
      if FAULT != 1 then
        since := 0;
      end;
      -- Discarded beats and stale slots keep only what a later step reads, to
      -- merge states that differ in nothing else.
      for s: stage_t do
        if stage[s].full then
          stage[s].discard := true;
          undefine stage[s].since;
          undefine stage[s].reset_since;
        end;
      end;
      for s: slot_t do
        history[s].fresh := false;
        undefine history[s].pos;
      end;
      in_discard := offered | in_beat > 0;
    end;

    -- table read at +3, while the beat ahead writes its inserts
    if stage[3].full then
      if stage[3].own_probe = READ then
        assert !bank_written(stage[3].own_bank) "table row read while it is written";
      end;
      if stage[3].cross_probe = READ then
        assert !bank_written(stage[3].cross_bank) "table row read while it is written";
      end;
    end;

    -- bank arbitration at +2
    if stage[2].full then
      arbitrate(stage[2], own_bank, own_half, cross_bank, cross_half);
    end;

    -- history write at +1
    if stage[1].full then
      for offset: offset_t do
        written := (stage[1].pos + offset) % POSITIONS;
        history[slot_of(written)].pos := written;
        history[slot_of(written)].fresh := !stage[1].discard;
        if stage[1].discard then
          undefine history[slot_of(written)].pos;
        end;
      end;
    end;

    -- ingress
    clear_beat(incoming);
    if offered & ready then
      offering := false;
      if in_discard then
        if FAULT = 7 then
          write_pos := (write_pos + BEAT) % POSITIONS;
          if since < SINCE_CAP then
            since := since + BEAT;
          end;
        end;
        if in_beat = FLIT_BEATS - 1 then
          in_discard := false;
          in_beat := 0;
        else
          in_beat := in_beat + 1;
        end;
      else
        assert write_pos = stream_pos "beat placed away from the marker position";
        incoming.full := true;
        incoming.pos := write_pos;
        incoming.index := in_beat;
        incoming.since := since;
        if FAULT = 9 then
          incoming.reset_since := reset_since;
          if reset_since < SINCE_CAP then
            reset_since := reset_since + BEAT;
          end;
        end;
        incoming.discard := false;
        incoming.has_cross := has_previous;
        incoming.read_done := false;
        has_previous := true;
        if in_beat = 0 then
          checkpoint[checkpoint_count] := write_pos;
          checkpoint_count := checkpoint_count + 1;
        end;
        write_pos := (write_pos + BEAT) % POSITIONS;
        stream_pos := (stream_pos + BEAT) % POSITIONS;
        if since < SINCE_CAP then
          since := since + BEAT;
        end;
        if in_beat = FLIT_BEATS - 1 then
          in_beat := 0;
        else
          in_beat := in_beat + 1;
        end;
      end;
    else
      offering := offered;
    end;

    -- advance the pipeline
    stage[6] := stage[5];
    stage[5] := stage[4];
    undefine stage[5].insert_half;
    stage[4] := stage[3];
    undefine stage[4].own_bank;
    undefine stage[4].cross_bank;
    if stage[4].full then
      if stage[4].own_probe = FORWARD then
        stage[4].own_probe := READ;
      end;
      if stage[4].cross_probe = FORWARD then
        stage[4].cross_probe := READ;
      end;
    end;
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := incoming;
    for s: stage_t do
      if !stage[s].full then
        clear_beat(stage[s]);
      end;
    end;
  end;
end;

invariant "sent flits within the checkpoint table"
  sent_count <= checkpoint_count;
