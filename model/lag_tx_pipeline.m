const
  WINDOW: 4;
  SEQ_SPACE: 12;
  HALF_SPACE: 6;
  ALIGN_BYPASS: true;
  TAKE_EXCLUDED: true;

type
  seq_t: 0 .. SEQ_SPACE - 1;
  slot_t: 0 .. WINDOW - 1;
  search_t: 0 .. WINDOW;
  offset_t: 0 .. WINDOW + 2;
  bitmap_code_t: 0 .. WINDOW + 1;
  bitmap_t: array [slot_t] of boolean;
  mask_t: array [slot_t] of boolean;

  desc_t: enum { FREE, READY, SENT, CANDIDATE };
  table_t: array [slot_t] of desc_t;
  class_t: enum { ACK_VALID, ACK_STALE, ACK_IGNORED };

var
  align_valid: boolean;
  align_class: class_t;
  align_base: seq_t;
  align_bitmap: bitmap_t;
  align_free: mask_t;

  desc: table_t;
  aged: array [slot_t] of boolean;
  tx_base: seq_t;
  tx_next: seq_t;
  ack_limit: seq_t;
  start_base: seq_t;
  resend_valid: boolean;
  resend_slot: slot_t;

  ref_desc: table_t;
  ref_tx_base: seq_t;
  ref_tx_next: seq_t;
  ref_ack_limit: seq_t;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function plus(a: seq_t; k: offset_t): seq_t;
begin
  return (a + k) % SEQ_SPACE;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

-- sequence of a slot found by the search, from the lap of the start and the lap after it
function slot_seq(start: seq_t; s: slot_t): seq_t;
var
  lap: seq_t;
begin
  lap := start - slot_of(start);
  if s >= slot_of(start) then
    return lap + s;
  end;
  return (lap + WINDOW + s) % SEQ_SPACE;
end;

-- dual find-first over the descriptors in one state: at or above the start slot, else from slot 0
function find_first(state: desc_t; held: boolean; start: seq_t): search_t;
begin
  for s: slot_t do
    if s >= slot_of(start) & ((held & desc[s] != FREE) | (!held & desc[s] = state)) then
      return s;
    end;
  end;
  for s: slot_t do
    if (held & desc[s] != FREE) | (!held & desc[s] = state) then
      return s;
    end;
  end;
  return WINDOW;
end;

-- reference: oldest block in a given state, counted from base
function oldest(table: table_t; base: seq_t; next: seq_t; state: desc_t): search_t;
begin
  for k := 0 to WINDOW - 1 do
    if k < distance(next, base) then
      if table[slot_of(plus(base, k))] = state then
        return slot_of(plus(base, k));
      end;
    end;
  end;
  return WINDOW;
end;

function classify(base: seq_t; window_base: seq_t; window_next: seq_t): class_t;
begin
  if distance(base, window_base) <= distance(window_next, window_base) then
    return ACK_VALID;
  end;
  if distance(base, window_base) >= HALF_SPACE then
    return ACK_STALE;
  end;
  return ACK_IGNORED;
end;

-- reference: one acknowledgment applied as a whole
procedure ref_apply(base: seq_t; bitmap: bitmap_t);
var
  class: class_t;
  s: seq_t;
begin
  class := classify(base, ref_tx_base, ref_tx_next);
  if class = ACK_VALID then
    while ref_tx_base != base do
      ref_desc[slot_of(ref_tx_base)] := FREE;
      ref_tx_base := plus(ref_tx_base, 1);
    end;
    ref_ack_limit := base;
  end;
  if class != ACK_IGNORED then
    for i: slot_t do
      s := plus(base, i);
      if bitmap[i] & distance(s, ref_tx_base) < distance(ref_tx_next, ref_tx_base) then
        ref_desc[slot_of(s)] := FREE;
      end;
    end;
  end;
  while ref_tx_base != ref_tx_next & ref_desc[slot_of(ref_tx_base)] = FREE do
    ref_tx_base := plus(ref_tx_base, 1);
  end;
end;

startstate "link enabled at 8"
begin
  align_valid := false;
  undefine align_class;
  undefine align_base;
  undefine align_bitmap;
  undefine align_free;
  for s: slot_t do
    desc[s] := FREE;
    ref_desc[s] := FREE;
    aged[s] := false;
  end;
  tx_base := 8;
  tx_next := 8;
  ack_limit := 8;
  start_base := 8;
  ref_tx_base := 8;
  ref_tx_next := 8;
  ref_ack_limit := 8;
  resend_valid := false;
  undefine resend_slot;
end;

-- the aging counter of a sent block reaches the timeout
ruleset s: slot_t do
  rule "resend timer expires"
    desc[s] = SENT & !aged[s]
  ==>
  begin
    aged[s] := true;
  end;
end;

-- acknowledgment bitmaps offered: none, one bit, or all bits
function code_bit(code: bitmap_code_t; i: slot_t): boolean;
begin
  return code = WINDOW + 1 | code = i + 1;
end;

-- the peer acknowledges only sequences that were allocated
function bitmap_allowed(base: seq_t; code: bitmap_code_t): boolean;
var
  s: seq_t;
begin
  for i: slot_t do
    if code_bit(code, i) then
      s := plus(base, i);
      if distance(s, tx_base) >= distance(tx_next, tx_base) & distance(s, tx_base) < HALF_SPACE then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one core clock. the port register has no logic in front of it and ack_in_ready stays 1, so its content
-- is a free choice of the peer in each cycle, from just behind tx_base to just beyond tx_next.
ruleset port_valid: boolean; offset: offset_t; code: bitmap_code_t; allocate: boolean; take: boolean do
  rule "clock"
    (port_valid | (offset = 0 & code = 0))
    & (!port_valid | offset <= distance(tx_next, tx_base) + 2)
    & (!port_valid | bitmap_allowed((tx_base + SEQ_SPACE - 1 + offset) % SEQ_SPACE, code))
    & (!allocate | distance(tx_next, tx_base) < WINDOW)
    & (!take | resend_valid | oldest(desc, tx_base, tx_next, READY) < WINDOW)
  ==>
  var
    port_base: seq_t;
    port_bitmap: bitmap_t;
    picked: search_t;
    new_block: search_t;
    next_tx_base: seq_t;
    next_tx_next: seq_t;
    next_ack_limit: seq_t;
    next_resend: search_t;
    found: search_t;
    window_base: seq_t;
    window_next: seq_t;
    class: class_t;
    d: seq_t;
    s: seq_t;
    k: seq_t;
  begin
    port_base := (tx_base + SEQ_SPACE - 1 + offset) % SEQ_SPACE;
    for i: slot_t do
      port_bitmap[i] := code_bit(code, i);
    end;

    -- scheduler take, decided on the registered resend slot
    picked := WINDOW;
    new_block := WINDOW;
    if take then
      if resend_valid then
        picked := resend_slot;
        assert desc[picked] = CANDIDATE "block chosen for resend after its acknowledgment";
        assert oldest(ref_desc, ref_tx_base, ref_tx_next, CANDIDATE) = picked "resend is not the oldest candidate";
      else
        assert oldest(ref_desc, ref_tx_base, ref_tx_next, CANDIDATE) = WINDOW "candidate missed";
        new_block := oldest(desc, tx_base, tx_next, READY);
        if new_block < WINDOW then
          if distance(slot_seq(tx_base, new_block), ack_limit) >= WINDOW then
            new_block := WINDOW;
          end;
        end;
      end;
    end;

    -- reference
    if align_valid then
      ref_apply(align_base, align_bitmap);
    end;
    for i: slot_t do
      if ref_desc[i] = SENT & aged[i] then
        ref_desc[i] := CANDIDATE;
      end;
    end;
    if picked < WINDOW then
      if ref_desc[picked] != FREE then
        ref_desc[picked] := SENT;
      end;
    end;
    if new_block < WINDOW then
      if ref_desc[new_block] != FREE then
        ref_desc[new_block] := SENT;
      end;
    end;
    if allocate then
      ref_desc[slot_of(ref_tx_next)] := READY;
      ref_tx_next := plus(ref_tx_next, 1);
    end;

    -- apply stage
    for i: slot_t do
      if desc[i] = SENT & aged[i] then
        desc[i] := CANDIDATE;
        aged[i] := false;
      end;
      if picked = i | new_block = i then
        desc[i] := SENT;
        aged[i] := false;
      end;
      if align_valid then
        if align_free[i] then
          desc[i] := FREE;
          aged[i] := false;
        end;
      end;
    end;

    found := find_first(FREE, true, start_base);
    if found < WINDOW then
      next_tx_base := slot_seq(start_base, found);
    else
      next_tx_base := tx_next;
    end;

    next_ack_limit := ack_limit;
    if align_valid & align_class = ACK_VALID then
      next_ack_limit := align_base;
    end;

    next_tx_next := tx_next;
    if allocate then
      assert desc[slot_of(tx_next)] = FREE "slot reused while its block is held";
      desc[slot_of(tx_next)] := READY;
      next_tx_next := plus(tx_next, 1);
    end;

    if !TAKE_EXCLUDED & picked < WINDOW then
      if desc[picked] = SENT then
        desc[picked] := CANDIDATE;
        next_resend := find_first(CANDIDATE, false, start_base);
        desc[picked] := SENT;
      else
        next_resend := find_first(CANDIDATE, false, start_base);
      end;
    else
      next_resend := find_first(CANDIDATE, false, start_base);
    end;

    -- align stage, against the window that the apply stage and the ingress leave
    window_next := next_tx_next;
    if ALIGN_BYPASS then
      window_base := next_tx_base;
    else
      window_base := tx_base;
    end;
    if port_valid then
      class := classify(port_base, window_base, window_next);
      d := distance(port_base, window_base);
      for i: slot_t do
        k := distance(i, slot_of(window_base)) % WINDOW;
        s := plus(window_base, k);
        align_free[i] := false;
        if class = ACK_VALID & k < d then
          align_free[i] := true;
        end;
        if class != ACK_IGNORED & distance(s, port_base) < WINDOW then
          if port_bitmap[distance(s, port_base)] then
            align_free[i] := true;
          end;
        end;
      end;
      align_valid := true;
      align_class := class;
      align_base := port_base;
      align_bitmap := port_bitmap;
    else
      align_valid := false;
      undefine align_class;
      undefine align_base;
      undefine align_bitmap;
      undefine align_free;
    end;

    -- registers of the window
    start_base := tx_base;
    tx_base := next_tx_base;
    tx_next := next_tx_next;
    ack_limit := next_ack_limit;
    if next_resend < WINDOW then
      resend_valid := true;
      resend_slot := next_resend;
    else
      resend_valid := false;
      undefine resend_slot;
    end;
  end;
end;

invariant "window matches the reference"
  tx_base = ref_tx_base
  & tx_next = ref_tx_next
  & ack_limit = ref_ack_limit
  & forall s: slot_t do desc[s] = ref_desc[s] end;

invariant "resend register holds the oldest candidate"
  (resend_valid & oldest(ref_desc, ref_tx_base, ref_tx_next, CANDIDATE) = resend_slot)
  | (!resend_valid & oldest(ref_desc, ref_tx_base, ref_tx_next, CANDIDATE) = WINDOW);
