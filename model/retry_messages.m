-- lzc retry and rewind messages

const
  FLITS: 3;
  FLIT_BYTES: 2;
  HISTORY: 4;
  POSITIONS: 4;
  REACH: 3;
  ENTRIES: 2;
  OUT_DEPTH: 2;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 2;
  LINK_FAULTS: 2;
  RX_RESETS: 1;
  GARBAGE: FLITS * FLIT_BYTES;

  -- Switches for the runs in doc/models.rst. RETRY_TIMER lets the near link
  -- layer retry on its own while flits are unacknowledged. HOLD_ACKS makes it
  -- pass an acknowledge to lzc only once the flit has been accepted again.
  -- IGNORE_UNDERFLOW drops an acknowledge with no entry instead of failing.
  -- FAULT plants an error: 1 keeps the copy window across a rewind, 2 keeps
  -- the checkpoint table across a retry.
  RETRY_TIMER: true;
  HOLD_ACKS: true;
  IGNORE_UNDERFLOW: false;
  FAULT: 0;

type
  seq_t: 0..FLITS - 1;
  count_t: 0..FLITS;
  pos_t: 0..POSITIONS - 1;
  slot_t: 0..HISTORY - 1;
  byte_t: 0..FLIT_BYTES - 1;
  distance_t: 0..REACH;
  content_t: 0..GARBAGE;
  entry_t: 0..ENTRIES - 1;
  out_t: 0..OUT_DEPTH - 1;
  link_t: 0..LINK_DEPTH - 1;
  return_t: 0..RETURN_DEPTH - 1;

  kind_t: enum { FLIT, MARKER };

  token_t: record
    distance: distance_t;
    expected: content_t;
  end;

  message_t: record
    kind: kind_t;
    seq: seq_t;
    tokens: array [byte_t] of token_t;
    damaged: boolean;
    position: pos_t;
  end;

  reply_kind_t: enum { ACK, RETRY };

  reply_t: record
    kind: reply_kind_t;
    seq: seq_t;
  end;

var
  -- transmitter
  tx_position: pos_t;
  tx_since: distance_t;
  tx_history: array [slot_t] of content_t;
  checkpoint: array [entry_t] of pos_t;
  checkpoint_count: 0..ENTRIES;
  tx_flit: message_t;
  tx_discard: boolean;
  out_queue: array [out_t] of message_t;
  out_count: 0..OUT_DEPTH;

  -- link, both directions
  link: array [link_t] of message_t;
  link_count: 0..LINK_DEPTH;
  returns: array [return_t] of reply_t;
  return_count: 0..RETURN_DEPTH;

  -- receiver
  rx_waiting: boolean;
  rx_position: pos_t;
  rx_history: array [slot_t] of content_t;
  rx_fresh: array [slot_t] of boolean;
  rx_clean: boolean;

  -- far link layer
  far_expected: count_t;
  far_requested: boolean;

  -- near link layer and the pl_tx handshake
  near_acked: count_t;
  near_base: count_t;
  near_accepted: count_t;
  near_pulsed: count_t;
  near_high: count_t;
  offer_active: boolean;
  offer_seq: seq_t;
  offer_beat: byte_t;

  -- flits that the far side lost track of since they were last sent
  faulted: array [seq_t] of boolean;
  link_faults: 0..LINK_FAULTS;
  rx_resets: 0..RX_RESETS;

-- content of one byte of one flit
function content(seq: seq_t; offset: byte_t): content_t;
begin
  return seq * FLIT_BYTES + offset;
end;

-- longest copy that the rule allows, or a literal
function farthest(copy: boolean): distance_t;
begin
  if copy then
    return tx_since;
  else
    return 0;
  end;
end;

-- pop the oldest checkpoint entry on ll_tx_ack
procedure tx_acknowledge();
begin
  if checkpoint_count = 0 then
    if IGNORE_UNDERFLOW then
      return;
    end;
    error "ll_tx_ack with no outstanding flit";
  end;
  for e: entry_t do
    if e < checkpoint_count - 1 then
      checkpoint[e] := checkpoint[e + 1];
    end;
  end;
  undefine checkpoint[checkpoint_count - 1];
  checkpoint_count := checkpoint_count - 1;
end;

-- rewind on ll_tx_retry, with the link layer restarting its replay
procedure retry();
var
  rewind: pos_t;
begin
  if checkpoint_count > 0 then
    rewind := checkpoint[0];
  else
    rewind := tx_position;
  end;

  if FAULT != 2 then
    undefine checkpoint;
    checkpoint_count := 0;
  end;

  tx_position := rewind;
  if FAULT != 1 then
    tx_since := 0;
  end;

  -- drop the flits behind the wire and queue the marker
  undefine out_queue;
  out_queue[0].kind := MARKER;
  out_queue[0].position := rewind;
  out_queue[0].damaged := false;
  out_count := 1;
  undefine tx_flit;
  tx_discard := offer_active;

  near_base := near_acked;
  near_accepted := 0;
  near_pulsed := 0;
end;

-- compress one byte of the offered flit
procedure compress(offset: byte_t; distance: distance_t);
var
  source: slot_t;
begin
  tx_flit.tokens[offset].distance := distance;
  if distance > 0 then
    source := (tx_position + HISTORY - distance) % HISTORY;
    if isundefined(tx_history[source]) then
      tx_flit.tokens[offset].expected := GARBAGE;
    else
      tx_flit.tokens[offset].expected := tx_history[source];
    end;
  end;
  tx_history[tx_position % HISTORY] := content(offer_seq, offset);
  tx_position := (tx_position + 1) % POSITIONS;
  if tx_since < REACH then
    tx_since := tx_since + 1;
  end;
end;

procedure end_offer();
begin
  offer_active := false;
  undefine offer_seq;
  undefine offer_beat;
end;

procedure push_reply(kind: reply_kind_t; seq: seq_t);
begin
  returns[return_count].kind := kind;
  if kind = ACK then
    returns[return_count].seq := seq;
  end;
  return_count := return_count + 1;
end;

procedure pop_link();
begin
  for l: link_t do
    if l < link_count - 1 then
      link[l] := link[l + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

-- far link layer: in-order acknowledge, one retry request per gap
procedure far_take(seq: seq_t; good: boolean);
begin
  if good & seq = far_expected then
    far_expected := far_expected + 1;
    far_requested := false;
    faulted[seq] := false;
    push_reply(ACK, seq);
  elsif good & seq < far_expected then
    -- duplicate from a replay
  else
    if good then
      assert faulted[far_expected] "flit missing at the far side without a link fault";
    end;
    if !far_requested then
      far_requested := true;
      push_reply(RETRY, 0);
    end;
  end;
end;

-- receiver out of step with the transmitter until its next marker
procedure rx_lose_track();
begin
  rx_clean := false;
  undefine rx_position;
  undefine rx_history;
  for s: slot_t do
    rx_fresh[s] := false;
  end;
end;

function has_copy(flit: message_t): boolean;
begin
  for offset: byte_t do
    if flit.tokens[offset].distance > 0 then
      return true;
    end;
  end;
  return false;
end;

-- receiver decode of one flit
procedure rx_take(flit: message_t; lucky: boolean);
var
  good: boolean;
  at: slot_t;
  source: slot_t;
  value: content_t;
begin
  if rx_waiting then
    faulted[flit.seq] := true;
    return;
  end;

  if flit.damaged then
    faulted[flit.seq] := true;
    rx_lose_track();
    far_take(flit.seq, false);
    return;
  end;

  -- out of step, copies read whatever the history holds
  if !rx_clean then
    good := lucky | !has_copy(flit);
    if !good then
      faulted[flit.seq] := true;
    end;
    far_take(flit.seq, good);
    return;
  end;

  good := true;
  for offset: byte_t do
    at := (rx_position + offset) % HISTORY;
    if flit.tokens[offset].distance = 0 then
      rx_history[at] := content(flit.seq, offset);
    else
      source := (rx_position + offset + HISTORY - flit.tokens[offset].distance) % HISTORY;
      if isundefined(rx_history[source]) then
        value := GARBAGE;
      else
        value := rx_history[source];
      end;

      -- check the copy against the bytes the transmitter compared
      assert value != GARBAGE & value = flit.tokens[offset].expected "copy reads different bytes at the receiver";
      assert rx_fresh[source] "receiver copies a byte written before its marker";
      rx_history[at] := content(flit.seq, offset);
    end;
    rx_fresh[at] := true;
  end;
  rx_position := (rx_position + FLIT_BYTES) % POSITIONS;
  far_take(flit.seq, good);
end;

startstate "core reset"
begin
  tx_position := 0;
  tx_since := 0;
  undefine tx_history;
  undefine checkpoint;
  checkpoint_count := 0;
  undefine tx_flit;
  tx_discard := false;
  undefine out_queue;
  out_queue[0].kind := MARKER;
  out_queue[0].position := 0;
  out_queue[0].damaged := false;
  out_count := 1;

  undefine link;
  link_count := 0;
  undefine returns;
  return_count := 0;

  rx_waiting := true;
  undefine rx_position;
  undefine rx_history;
  for s: slot_t do
    rx_fresh[s] := false;
  end;
  rx_clean := true;

  far_expected := 0;
  far_requested := false;

  near_acked := 0;
  near_base := 0;
  near_accepted := 0;
  near_pulsed := 0;
  near_high := 0;
  offer_active := false;
  undefine offer_seq;
  undefine offer_beat;

  for s: seq_t do
    faulted[s] := false;
  end;
  link_faults := 0;
  rx_resets := 0;
end;

-- link layer offers the next flit of its replay order
rule "link layer offers a flit"
  !offer_active & near_base + near_accepted < FLITS
==>
begin
  offer_active := true;
  offer_seq := near_base + near_accepted;
  offer_beat := 0;
end;

ruleset copy: boolean do
  rule "lzc accepts a first beat"
    offer_active & offer_beat = 0 & !tx_discard
    & checkpoint_count < ENTRIES & (!copy | tx_since > 0)
  ==>
  begin
    checkpoint[checkpoint_count] := tx_position;
    checkpoint_count := checkpoint_count + 1;
    tx_flit.kind := FLIT;
    tx_flit.seq := offer_seq;
    tx_flit.damaged := false;
    compress(0, farthest(copy));
    offer_beat := 1;
    near_accepted := near_accepted + 1;
    if offer_seq + 1 > near_high then
      near_high := offer_seq + 1;
    end;
  end;

  rule "lzc accepts a last beat"
    offer_active & offer_beat = FLIT_BYTES - 1 & !tx_discard
    & out_count < OUT_DEPTH & (!copy | tx_since > 0)
  ==>
  begin
    compress(FLIT_BYTES - 1, farthest(copy));
    out_queue[out_count] := tx_flit;
    out_count := out_count + 1;
    undefine tx_flit;
    end_offer();
  end;
end;

rule "lzc discards a beat"
  offer_active & tx_discard
==>
begin
  if offer_beat = FLIT_BYTES - 1 then
    tx_discard := false;
    end_offer();
  else
    offer_beat := offer_beat + 1;
  end;
end;

rule "lzc sends"
  out_count > 0 & link_count < LINK_DEPTH
==>
begin
  link[link_count] := out_queue[0];
  link_count := link_count + 1;
  for o: out_t do
    if o < out_count - 1 then
      out_queue[o] := out_queue[o + 1];
    end;
  end;
  undefine out_queue[out_count - 1];
  out_count := out_count - 1;
end;

-- link faults
rule "link loses a message"
  link_count > 0 & link_faults < LINK_FAULTS
==>
begin
  link_faults := link_faults + 1;
  if link[0].kind = FLIT then
    faulted[link[0].seq] := true;
    if !rx_waiting then
      rx_lose_track();
    end;
  end;
  pop_link();
end;

rule "link damages a flit"
  link_count > 0 & link[0].kind = FLIT & !link[0].damaged & link_faults < LINK_FAULTS
==>
begin
  link_faults := link_faults + 1;
  link[0].damaged := true;
  undefine link[0].tokens;
end;

ruleset position: pos_t do
  rule "link damages a marker"
    link_count > 0 & link[0].kind = MARKER & link[0].position != position
    & link_faults < LINK_FAULTS
  ==>
  begin
    link_faults := link_faults + 1;
    link[0].position := position;
  end;
end;

-- receiver
rule "receiver takes a marker"
  link_count > 0 & link[0].kind = MARKER
==>
begin
  rx_waiting := false;
  rx_position := link[0].position - link[0].position % FLIT_BYTES;
  undefine rx_history;
  for s: slot_t do
    rx_fresh[s] := false;
  end;
  rx_clean := true;
  pop_link();
end;

ruleset lucky: boolean do
  rule "receiver takes a flit"
    link_count > 0 & link[0].kind = FLIT & return_count < RETURN_DEPTH
    & (!lucky | !rx_clean & !rx_waiting & !link[0].damaged & has_copy(link[0]))
  ==>
  var
    flit: message_t;
  begin
    flit := link[0];
    pop_link();
    rx_take(flit, lucky);
  end;
end;

rule "receiver reset"
  !rx_waiting & rx_resets < RX_RESETS
==>
begin
  rx_resets := rx_resets + 1;
  rx_waiting := true;
  undefine rx_position;
  undefine rx_history;
  for s: slot_t do
    rx_fresh[s] := false;
  end;
  rx_clean := true;
end;

-- near link layer
rule "near link layer takes a reply"
  return_count > 0
==>
var
  reply: reply_t;
begin
  reply := returns[0];
  for r: return_t do
    if r < return_count - 1 then
      returns[r] := returns[r + 1];
    end;
  end;
  undefine returns[return_count - 1];
  return_count := return_count - 1;

  if reply.kind = ACK then
    assert reply.seq = near_acked "acknowledge out of order";
    near_acked := near_acked + 1;
    if !HOLD_ACKS then
      tx_acknowledge();
    end;
  else
    retry();
  end;
end;

rule "near link layer passes an acknowledge"
  HOLD_ACKS & near_pulsed < near_accepted & near_base + near_pulsed < near_acked
==>
begin
  near_pulsed := near_pulsed + 1;
  tx_acknowledge();
end;

rule "near link layer retry timer"
  RETRY_TIMER & near_acked < near_high
==>
begin
  retry();
end;

liveness "every flit delivered and its entry freed"
  far_expected = FLITS & near_acked = FLITS & checkpoint_count = 0;
