const
  WINDOW: 4;
  SEQ_SPACE: 12;
  HALF_SPACE: 6;
  JUNK: 12;
  ACK_REPEAT: true;

type
  seq_t: 0 .. SEQ_SPACE - 1;
  slot_t: 0 .. WINDOW - 1;
  offset_t: 0 .. WINDOW;
  data_t: 0 .. JUNK;
  lane_t: scalarset(2);

  header_fate_t: enum { ARRIVES, LOST, READS_RX_BASE, READS_OTHER_CLAIM };

  payload_t: record
    full: boolean;
    seq: seq_t;
    data: data_t;
    good: boolean;
  end;

  ack_t: record
    base: seq_t;
    bitmap: array [slot_t] of boolean;
  end;

  tx_state_t: enum { TX_FREE, TX_READY, TX_SENT };
  tx_copy_t: enum { COPY_NONE, COPY_LIVE, COPY_STALE };
  tx_lane_t: record
    copy: tx_copy_t;
    seq: seq_t;
  end;

  rx_state_t: enum { RX_FREE, RX_CLAIMED, RX_RECEIVED, RX_VALID };
  rx_slot_t: record
    state: rx_state_t;
    owner: lane_t;
    data: data_t;
  end;

  rx_lane_t: record
    claim: boolean;
    seq: seq_t;
  end;

  rx_write_t: record
    full: boolean;
    slot: slot_t;
    data: data_t;
  end;

  phase_t: enum { RUN, STOPPING, STARTING };

var
  tx_enabled: boolean;
  tx_base: seq_t;
  tx_next: seq_t;
  ack_limit: seq_t;
  tx_desc: array [slot_t] of tx_state_t;
  tx_data: array [slot_t] of data_t;
  tx_lane: array [lane_t] of tx_lane_t;

  lane_path: array [lane_t] of payload_t;

  rx_enabled: boolean;
  rx_base: seq_t;
  rx_slot: array [slot_t] of rx_slot_t;
  rx_lane: array [lane_t] of rx_lane_t;
  rx_write: array [lane_t] of rx_write_t;
  ack_pending: boolean;

  phase: phase_t;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function plus(a: seq_t; k: offset_t): seq_t;
begin
  return (a + k) % SEQ_SPACE;
end;

function minus(a: seq_t; k: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - k) % SEQ_SPACE;
end;

function minus_data(a: data_t; k: seq_t): data_t;
begin
  if a = JUNK then
    return JUNK;
  end;
  return (a + SEQ_SPACE - k) % SEQ_SPACE;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function tx_held(s: seq_t): boolean;
begin
  return distance(s, tx_base) < distance(tx_next, tx_base);
end;

-- received with a good check, or already passed to the host
function rx_has(s: seq_t): boolean;
begin
  if distance(s, rx_base) >= HALF_SPACE then
    return true;
  end;
  if distance(s, rx_base) < WINDOW then
    return rx_slot[slot_of(s)].state = RX_RECEIVED | rx_slot[slot_of(s)].state = RX_VALID;
  end;
  return false;
end;

function lanes_empty(): boolean;
begin
  return forall l: lane_t do !lane_path[l].full end;
end;

-- nothing in flight may lag tx_next by half the sequence space
function lanes_fresh(s: seq_t): boolean;
begin
  return forall l: lane_t do
    !lane_path[l].full | !lane_path[l].good | distance(s, lane_path[l].seq) < HALF_SPACE
  end;
end;

-- oldest unsent block, if it lies below the send limit
function tx_new_block(): offset_t;
begin
  for k := 0 to WINDOW - 1 do
    if k < distance(tx_next, tx_base) then
      if tx_desc[slot_of(plus(tx_base, k))] = TX_READY then
        if distance(plus(tx_base, k), ack_limit) < WINDOW then
          return k;
        end;
        return WINDOW;
      end;
    end;
  end;
  return WINDOW;
end;

function other_claim(l: lane_t): boolean;
begin
  return exists other: lane_t do other != l & rx_lane[other].claim end;
end;

function other_claim_seq(l: lane_t): seq_t;
begin
  for other: lane_t do
    if other != l & rx_lane[other].claim then
      return rx_lane[other].seq;
    end;
  end;
  return 0;
end;

function fate_possible(l: lane_t; seq: seq_t; fate: header_fate_t): boolean;
begin
  switch fate
  case READS_RX_BASE:
    return rx_enabled & rx_base != seq;
  case READS_OTHER_CLAIM:
    return rx_enabled & other_claim(l) & other_claim_seq(l) != seq;
  else
    return true;
  end;
end;

-- lane paths

procedure drop_payload(l: lane_t);
begin
  lane_path[l].full := false;
  undefine lane_path[l].seq;
  undefine lane_path[l].data;
  undefine lane_path[l].good;
end;

procedure corrupt_payload(l: lane_t);
begin
  lane_path[l].good := false;
  undefine lane_path[l].seq;
  undefine lane_path[l].data;
end;

-- transmit side

procedure tx_lane_idle(l: lane_t);
begin
  tx_lane[l].copy := COPY_NONE;
  undefine tx_lane[l].seq;
end;

-- a copy whose block is freed or given to another lane ends with an inverted check sequence
procedure tx_copy_stale(s: slot_t);
begin
  for l: lane_t do
    if tx_lane[l].copy = COPY_LIVE then
      if slot_of(tx_lane[l].seq) = s then
        tx_lane[l].copy := COPY_STALE;
        undefine tx_lane[l].seq;
      end;
    end;
  end;
end;

procedure tx_free(s: slot_t);
begin
  tx_desc[s] := TX_FREE;
  tx_copy_stale(s);
end;

procedure tx_clear();
begin
  tx_enabled := false;
  undefine tx_base;
  undefine tx_next;
  undefine ack_limit;
  for s: slot_t do
    tx_desc[s] := TX_FREE;
    undefine tx_data[s];
  end;
  for l: lane_t do
    tx_lane_idle(l);
  end;
end;

procedure tx_apply(ack: ack_t);
var
  d: seq_t;
  n: seq_t;
  s: seq_t;
begin
  d := distance(ack.base, tx_base);
  n := distance(tx_next, tx_base);
  assert d <= n | d >= HALF_SPACE "acknowledgment base after tx_next";

  if d <= n then
    for k := 0 to WINDOW - 1 do
      if k < d then
        s := plus(tx_base, k);
        assert phase != RUN | rx_has(s) "block freed that the receiver lacks";
        tx_free(slot_of(s));
      end;
    end;
    tx_base := ack.base;
    ack_limit := ack.base;
  end;

  for k: slot_t do
    if ack.bitmap[k] then
      s := plus(ack.base, k);
      assert tx_held(s) | distance(s, tx_base) >= HALF_SPACE "bit set for a block never sent";
      if tx_held(s) then
        assert tx_desc[slot_of(s)] != TX_READY "bit set for a block never sent";
        assert phase != RUN | rx_has(s) "block freed that the receiver lacks";
        tx_free(slot_of(s));
      end;
    end;
  end;

  while tx_base != tx_next & tx_desc[slot_of(tx_base)] = TX_FREE do
    tx_base := plus(tx_base, 1);
  end;
end;

-- receive side

procedure rx_lane_idle(l: lane_t);
begin
  rx_lane[l].claim := false;
  undefine rx_lane[l].seq;
end;

procedure rx_slot_free(s: slot_t);
begin
  rx_slot[s].state := RX_FREE;
  undefine rx_slot[s].owner;
  undefine rx_slot[s].data;
end;

procedure rx_write_idle(l: lane_t);
begin
  rx_write[l].full := false;
  undefine rx_write[l].slot;
  undefine rx_write[l].data;
end;

-- with the repeat interval running an acknowledgment can go out at any time, so no reason is kept
procedure set_ack_pending();
begin
  if !ACK_REPEAT then
    ack_pending := true;
  end;
end;

procedure rx_clear();
begin
  rx_enabled := false;
  undefine rx_base;
  for s: slot_t do
    rx_slot_free(s);
  end;
  for l: lane_t do
    rx_lane_idle(l);
    rx_write_idle(l);
  end;
  ack_pending := false;
end;

procedure rx_header(l: lane_t; seq: seq_t; good: boolean);
var
  s: slot_t;
  d: seq_t;
begin
  -- block cut short
  if rx_lane[l].claim then
    s := slot_of(rx_lane[l].seq);
    if rx_slot[s].state = RX_CLAIMED then
      if rx_slot[s].owner = l then
        rx_slot_free(s);
      end;
    end;
  end;
  rx_lane_idle(l);

  d := distance(seq, rx_base);
  s := slot_of(seq);
  if d < WINDOW then
    switch rx_slot[s].state
    case RX_FREE, RX_CLAIMED:
      -- take-over: the former lane writes nothing more, so its state is dropped
      if rx_slot[s].state = RX_CLAIMED then
        rx_lane_idle(rx_slot[s].owner);
      end;
      rx_slot[s].state := RX_CLAIMED;
      rx_slot[s].owner := l;
      rx_lane[l].claim := true;
      rx_lane[l].seq := seq;
    else
      set_ack_pending();
    end;
  elsif d >= HALF_SPACE then
    set_ack_pending();
  else
    assert !good "block beyond the receive window";
  end;
end;

-- a header crosses its lane in the step that sends it, once the payload ahead of it has left the lane.
-- a corrupted one reads as rx_base or as the block another lane is filling, never as its own number, so
-- the check of its payload fails. claims at other free slots behave as the one at rx_base.
procedure tx_give(l: lane_t; seq: seq_t; fate: header_fate_t);
begin
  tx_copy_stale(slot_of(seq));
  tx_desc[slot_of(seq)] := TX_SENT;
  tx_lane[l].copy := COPY_LIVE;
  tx_lane[l].seq := seq;

  if rx_enabled then
    switch fate
    case ARRIVES:
      rx_header(l, seq, true);
    case READS_RX_BASE:
      rx_header(l, rx_base, false);
    case READS_OTHER_CLAIM:
      rx_header(l, other_claim_seq(l), false);
    else
    end;
  end;
end;

-- move every sequence number back by whole laps of the window, so that tx_base (or rx_base while the
-- transmitter is off) lies in the first lap. slots do not change, so the states are equivalent.
procedure normalize();
var
  lap: seq_t;
begin
  if tx_enabled then
    lap := tx_base - slot_of(tx_base);
  elsif rx_enabled then
    lap := rx_base - slot_of(rx_base);
  else
    return;
  end;
  if lap = 0 then
    return;
  end;

  if tx_enabled then
    tx_base := minus(tx_base, lap);
    tx_next := minus(tx_next, lap);
    ack_limit := minus(ack_limit, lap);
  end;
  for s: slot_t do
    if !isundefined(tx_data[s]) then
      tx_data[s] := minus_data(tx_data[s], lap);
    end;
  end;
  if rx_enabled then
    rx_base := minus(rx_base, lap);
  end;
  for s: slot_t do
    if rx_slot[s].state = RX_VALID then
      rx_slot[s].data := minus_data(rx_slot[s].data, lap);
    end;
  end;
  for l: lane_t do
    if tx_lane[l].copy = COPY_LIVE then
      tx_lane[l].seq := minus(tx_lane[l].seq, lap);
    end;
    if lane_path[l].full then
      if lane_path[l].good then
        lane_path[l].seq := minus(lane_path[l].seq, lap);
        lane_path[l].data := minus_data(lane_path[l].data, lap);
      end;
    end;
    if rx_lane[l].claim then
      rx_lane[l].seq := minus(rx_lane[l].seq, lap);
    end;
    if rx_write[l].full then
      rx_write[l].data := minus_data(rx_write[l].data, lap);
    end;
  end;
end;

startstate "link enabled at 0"
begin
  tx_clear();
  rx_clear();
  for l: lane_t do
    drop_payload(l);
  end;

  tx_enabled := true;
  tx_base := 0;
  tx_next := 0;
  ack_limit := 0;
  rx_enabled := true;
  rx_base := 0;
  phase := RUN;
end;

-- transmitting host and window

-- the host writes a block only when every earlier one has gone to a lane once
rule "host writes a block"
  tx_enabled
  & distance(tx_next, tx_base) < WINDOW
  & forall s: slot_t do tx_desc[s] != TX_READY end
  & lanes_fresh(plus(tx_next, 1))
==>
begin
  assert tx_desc[slot_of(tx_next)] = TX_FREE "slot reused while its block is held";
  assert forall l: lane_t do tx_lane[l].copy != COPY_LIVE | slot_of(tx_lane[l].seq) != slot_of(tx_next) end
    "slot reused under a live copy";
  tx_desc[slot_of(tx_next)] := TX_READY;
  tx_data[slot_of(tx_next)] := tx_next;
  tx_next := plus(tx_next, 1);
end;

ruleset l: lane_t; fate: header_fate_t do
  rule "lane takes the next new block and sends its header"
    tx_enabled
    & tx_lane[l].copy = COPY_NONE
    & !lane_path[l].full
    & tx_new_block() < WINDOW
    & fate_possible(l, plus(tx_base, tx_new_block()), fate)
  ==>
  begin
    tx_give(l, plus(tx_base, tx_new_block()), fate);
  end;
end;

-- the resend timer may expire for any sent block, so any of them can be resent next
ruleset l: lane_t; k: slot_t; fate: header_fate_t do
  rule "lane resends a block whose timer expired"
    tx_enabled
    & tx_lane[l].copy = COPY_NONE
    & !lane_path[l].full
    & k < distance(tx_next, tx_base)
    & tx_desc[slot_of(plus(tx_base, k))] = TX_SENT
    & fate_possible(l, plus(tx_base, k), fate)
  ==>
  begin
    tx_give(l, plus(tx_base, k), fate);
  end;
end;

-- the payload is read from the slot as the copy goes out
ruleset l: lane_t do
  rule "lane ends its copy"
    tx_lane[l].copy != COPY_NONE & !lane_path[l].full
  ==>
  begin
    lane_path[l].full := true;
    if tx_lane[l].copy = COPY_LIVE then
      lane_path[l].seq := tx_lane[l].seq;
      lane_path[l].data := tx_data[slot_of(tx_lane[l].seq)];
      lane_path[l].good := true;
    else
      corrupt_payload(l);
    end;
    tx_lane_idle(l);
  end;
end;

-- an acknowledgment is formed and taken in one step. one held back in the path arrives later as an old
-- acknowledgment, with a base at or behind rx_base and no bits or a bit for every block the receiver has.
rule "acknowledgment arrives"
  rx_enabled & (ACK_REPEAT | ack_pending)
==>
var
  ack: ack_t;
begin
  ack.base := rx_base;
  for k: slot_t do
    ack.bitmap[k] := rx_has(plus(rx_base, k));
  end;
  ack_pending := false;
  if tx_enabled then
    tx_apply(ack);
    normalize();
  end;
end;

ruleset back: 0 .. 2; bits: boolean do
  rule "old acknowledgment arrives"
    phase = RUN
    & !(back = 0 & bits)
    & distance(tx_next, minus(rx_base, back)) < HALF_SPACE
  ==>
  var
    ack: ack_t;
  begin
    ack.base := minus(rx_base, back);
    for k: slot_t do
      ack.bitmap[k] := bits & rx_has(plus(ack.base, k));
    end;
    tx_apply(ack);
    normalize();
  end;
end;

-- receive lanes

ruleset l: lane_t do

  rule "receive lane takes a payload and its check sequence"
    lane_path[l].full & !rx_write[l].full
  ==>
  var
    good: boolean;
    s: slot_t;
  begin
    if rx_enabled & rx_lane[l].claim then
      good := lane_path[l].good;
      if good then
        good := lane_path[l].seq = rx_lane[l].seq;
      end;
      s := slot_of(rx_lane[l].seq);
      assert rx_slot[s].state = RX_CLAIMED & rx_slot[s].owner = l "lane fills a slot it does not own";

      -- only a check made under the lane's own claim marks the last word. words of a block that fails, or
      -- whose claim was taken over, are dropped at the bank and are not kept here.
      if good then
        rx_slot[s].state := RX_RECEIVED;
        rx_write[l].full := true;
        rx_write[l].slot := s;
        rx_write[l].data := lane_path[l].data;
        set_ack_pending();
      else
        rx_slot_free(s);
      end;
    end;
    drop_payload(l);
    rx_lane_idle(l);
  end;

  rule "receive lane writes the last word to its bank"
    rx_write[l].full
  ==>
  var
    s: slot_t;
  begin
    s := rx_write[l].slot;
    assert rx_slot[s].state = RX_RECEIVED & rx_slot[s].owner = l "last word written without the check";
    rx_slot[s].state := RX_VALID;
    rx_slot[s].data := rx_write[l].data;
    rx_write_idle(l);
  end;

end;

-- receiving host

rule "host takes the block at rx_base"
  rx_enabled & rx_slot[slot_of(rx_base)].state = RX_VALID
==>
begin
  assert rx_slot[slot_of(rx_base)].data = rx_base "host receives wrong data";
  rx_slot_free(slot_of(rx_base));
  rx_base := plus(rx_base, 1);
  set_ack_pending();
  normalize();
end;

-- channel faults

ruleset l: lane_t do

  rule "lane loses a payload"
    lane_path[l].full
  ==>
  begin
    drop_payload(l);
  end;

  rule "lane corrupts a payload"
    lane_path[l].full & lane_path[l].good
  ==>
  begin
    corrupt_payload(l);
  end;

end;

rule "acknowledgment lost"
  rx_enabled & ack_pending
==>
begin
  ack_pending := false;
end;

-- reset and restart

rule "transmitting end reset"
  phase = RUN
==>
begin
  tx_clear();
  phase := STOPPING;
  normalize();
end;

rule "receiving end reset"
  phase = RUN
==>
begin
  rx_clear();
  phase := STOPPING;
end;

rule "software clears LINK_EN at the transmitting end"
  phase = STOPPING & tx_enabled
==>
begin
  tx_clear();
  normalize();
end;

rule "software clears LINK_EN at the receiving end"
  phase = STOPPING & rx_enabled
==>
begin
  rx_clear();
end;

-- both ends start at 0, since other start numbers give rotations of the same states
rule "software sees the lanes drained and writes the start numbers"
  phase = STOPPING & !tx_enabled & !rx_enabled & lanes_empty()
==>
begin
  phase := STARTING;
end;

rule "software sets LINK_EN at the transmitting end"
  phase = STARTING & !tx_enabled
==>
begin
  tx_enabled := true;
  tx_base := 0;
  tx_next := 0;
  ack_limit := 0;
  if rx_enabled then
    phase := RUN;
  end;
end;

rule "software sets LINK_EN at the receiving end"
  phase = STARTING & !rx_enabled
==>
begin
  rx_enabled := true;
  rx_base := 0;
  if tx_enabled then
    phase := RUN;
  end;
end;

-- properties

invariant "claimed slot is filled by its owner alone"
  forall s: slot_t do
    (rx_slot[s].state != RX_CLAIMED
     | (rx_lane[rx_slot[s].owner].claim & slot_of(rx_lane[rx_slot[s].owner].seq) = s))
    & (rx_slot[s].state != RX_RECEIVED
     | (rx_write[rx_slot[s].owner].full & rx_write[rx_slot[s].owner].slot = s))
  end;

invariant "transmit window within its limits"
  !tx_enabled
  | (distance(tx_next, tx_base) <= WINDOW
     & distance(tx_base, ack_limit) <= WINDOW
     & (tx_base = tx_next | tx_desc[slot_of(tx_base)] != TX_FREE));

invariant "sent blocks lie below the send limit"
  !tx_enabled
  | forall k: slot_t do
      k >= distance(tx_next, tx_base)
      | tx_desc[slot_of(plus(tx_base, k))] != TX_SENT
      | distance(plus(tx_base, k), ack_limit) < WINDOW
    end;

-- each term is a step that moves the link on once the channel stops losing. without any of them the
-- link must be idle, with room below the send limit for the next block.
invariant "link is never stuck"
  phase != RUN
  | (tx_base = tx_next & rx_base = tx_next & distance(tx_next, ack_limit) < WINDOW)
  | exists l: lane_t do
      lane_path[l].full | tx_lane[l].copy != COPY_NONE | rx_write[l].full
    end
  | rx_slot[slot_of(rx_base)].state = RX_VALID
  | tx_new_block() < WINDOW
  | exists s: slot_t do tx_desc[s] = TX_SENT end
  | (ack_limit != rx_base & (ACK_REPEAT | ack_pending));
