-- Placement lane pipeline model

const
  -- false: five two-packet messages collide in the tables, and the host keeps
  -- up. true: the other lane, a slow host and the idle close share the FIFO
  -- and the ring with fewer messages.
  POOL: false;

  CONNECTIONS: 2;
  MESSAGES: (POOL ? 2 : 3);
  WINDOW: (POOL ? 2 : 3);
  WAYS: 2;
  BUFFERS: (POOL ? 3 : 2);
  CAPACITY: (POOL ? 2 : 3);
  RING: (POOL ? 3 : 2);

  -- digit m from the right gives the packets of MSN m, 0 for no message
  LENGTHS_0: (POOL ? 12 : 222);
  LENGTHS_1: (POOL ? 1 : 22);

  -- sweep ops that may find a stamp expired, in one run from reset to the end
  SWEEPS: 1;

  -- pipeline stages after I
  A: 1;
  R1: 2;
  R2: 3;
  E: 4;
  C: 5;
  W: 6;

type
  conn_t: 0..CONNECTIONS - 1;
  msn_t: 0..MESSAGES - 1;
  base_t: 0..MESSAGES;
  count_t: 0..2;
  way_t: 0..WAYS - 1;
  buffer_t: scalarset(BUFFERS);
  position_t: 0..BUFFERS - 1;
  depth_t: 0..BUFFERS;
  fill_t: 0..CAPACITY;
  slot_t: 0..CAPACITY - 1;
  ring_t: 0..RING;
  room_t: 0..3;
  records_t: 0..2;
  result_t: 0..1;
  stage_t: R1..W;

  -- stamp a sweep op will find past its limit in C: home, base or idle for
  -- SWEEP_CONN, a way for SWEEP_SET
  aged_t: array [0..2] of boolean;

  handle_t: record
    valid: boolean;
    id: buffer_t;
    fill: fill_t;
  end;

  context_t: record
    base: base_t;
    complete: array [msn_t] of boolean;
    top: base_t;
    buffer: handle_t;
  end;

  entry_t: record
    valid: boolean;
    conn: conn_t;
    msn: msn_t;
    buffer: buffer_t;
    slot: slot_t;
    remaining: count_t;
  end;

  kind_t: enum { PACKET, SWEEP_CONN, SWEEP_SET, EXPIRE };
  status_t: enum { NONE, OK, TIMEOUT, LOST };
  nak_t: enum { NO_NAK, WINDOW_NAK, SET_FULL, NO_BUFFER, RING_FULL };
  record_kind_t: enum { CLOSE, MESSAGE };

  record_t: record
    kind: record_kind_t;
    msn: msn_t;
    status: status_t;
    buffer: buffer_t;
    fill: fill_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    conn: conn_t;
    msn: msn_t;
    aged: aged_t;
  end;

  op_t: record
    req: request_t;

    -- read at R1, replaced by the write data in C
    context: context_t;
    home: entry_t;
    ways: array [way_t] of entry_t;

    -- decided in C
    write_context: boolean;
    write_home: boolean;
    write_way: array [way_t] of boolean;
    pop: boolean;
    accepted: boolean;
    nak: nak_t;
    records: records_t;
    result: array [result_t] of record_t;
    target: buffer_t;
    expire_found: boolean;
    expire_conn: conn_t;
    expire_msn: msn_t;
  end;

  -- the other lane's op in W, decided in its C a cycle earlier
  other_t: record
    pop: boolean;
    reserve: records_t;
  end;

  -- a claim announced in E, and the answer registered for C
  claim_t: record
    pop: boolean;
    slots: boolean;
  end;

  offer_t: record
    pop: boolean;
    slots: room_t;
  end;

  owner_t: enum { POSTED, OWNED, CLOSED, OTHER };

var
  -- lane RAMs
  context: array [conn_t] of context_t;
  home: array [conn_t] of entry_t;
  ways: array [way_t] of entry_t;

  -- pipeline
  issue: request_t;
  address: request_t;
  stage: array [stage_t] of op_t;
  expire: request_t;

  -- pool: prefetch FIFO of one queue and its completion ring
  fifo: array [position_t] of buffer_t;
  fifo_count: depth_t;
  ring_used: ring_t;

  -- the pool's answers to this lane's op in C
  offer: offer_t;

  -- other lane as the pool sees it
  other_claim: claim_t;
  other_offer: offer_t;
  other_w: other_t;

  -- ghost state
  owner: array [buffer_t] of owner_t;
  owner_conn: array [buffer_t] of conn_t;
  allocated: array [buffer_t] of fill_t;
  reported: array [buffer_t] of fill_t;
  waiting: array [conn_t] of array [msn_t] of count_t;
  accepted: array [conn_t] of array [msn_t] of count_t;
  status: array [conn_t] of array [msn_t] of status_t;
  placed: array [conn_t] of array [msn_t] of buffer_t;
  placed_slot: array [conn_t] of array [msn_t] of slot_t;
  sweeps: 0..SWEEPS;

-- Message geometry

function Packets(c: conn_t; m: msn_t): count_t;
var lengths: 0..999;
begin
  if c = 0 then
    lengths := LENGTHS_0;
  else
    lengths := LENGTHS_1;
  endif;
  for i: msn_t do
    if i < m then lengths := lengths / 10; endif;
  endfor;
  return lengths % 10;
end;

-- A message takes a stride per packet when buffers are small, else one.
function Strides(c: conn_t; m: msn_t): fill_t;
begin
  if POOL then
    return Packets(c, m);
  endif;
  return 1;
end;

-- Clearing

procedure ClearEntry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearOp(var o: op_t);
begin
  undefine o;
  o.req.valid := false;
end;

procedure ClearRequest(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- Interlock

function HasSet(k: kind_t): boolean;
begin
  return k != SWEEP_CONN;
end;

function HasConn(k: kind_t): boolean;
begin
  return k != SWEEP_SET;
end;

function Conflicts(var younger: request_t; var older: request_t): boolean;
begin
  if !older.valid then
    return false;
  endif;
  if HasConn(younger.kind) & HasConn(older.kind) & younger.conn = older.conn then
    return true;
  endif;

  -- a single overflow set, so any two ops with a set tag meet
  return HasSet(younger.kind) & HasSet(older.kind);
end;

function Blocks(var r: request_t): boolean;
begin
  if Conflicts(r, address) then
    return true;
  endif;
  return exists s: stage_t do Conflicts(r, stage[s].req) endexists;
end;

function Interlocked(): boolean;
begin
  return Blocks(issue);
end;

-- Lookups on the read data

function InHome(var o: op_t; m: msn_t): boolean;
begin
  return o.home.valid & o.home.msn = m;
end;

function InWays(var o: op_t; c: conn_t; m: msn_t): boolean;
begin
  return exists j: way_t do
    o.ways[j].valid & o.ways[j].conn = c & o.ways[j].msn = m
  endexists;
end;

function WayOf(var o: op_t; c: conn_t; m: msn_t): way_t;
begin
  for j: way_t do
    if o.ways[j].valid & o.ways[j].conn = c & o.ways[j].msn = m then
      return j;
    endif;
  endfor;
  error "no such way";
end;

-- Stage C: shared steps

procedure AddMessage(var o: op_t; m: msn_t; s: status_t);
begin
  assert o.records < 2 "more than two records in one op";
  o.result[o.records].kind := MESSAGE;
  o.result[o.records].msn := m;
  o.result[o.records].status := s;
  o.records := o.records + 1;
end;

procedure CloseBuffer(var o: op_t);
var n: records_t;
begin
  if o.context.buffer.valid then
    n := o.records;
    assert n < 2 "more than two records in one op";
    assert n = 0 | o.result[0].kind = CLOSE "CLOSE after a MESSAGE record";

    -- a buffer popped in this op gets its handle in W
    o.result[n].kind := CLOSE;
    if !o.pop then o.result[n].buffer := o.context.buffer.id; endif;
    o.result[n].fill := o.context.buffer.fill;
    o.records := n + 1;
    undefine o.context.buffer;
    o.context.buffer.valid := false;
    o.write_context := true;
  endif;
end;

procedure CompleteMessage(var o: op_t; m: msn_t; s: status_t);
begin
  AddMessage(o, m, s);
  o.context.complete[m] := true;
  while o.context.base < MESSAGES & o.context.complete[o.context.base] do
    o.context.base := o.context.base + 1;
  endwhile;
  o.write_context := true;
end;

procedure Nak(var o: op_t; reason: nak_t);
begin
  o.write_context := false;
  o.write_home := false;
  for j: way_t do o.write_way[j] := false; endfor;
  o.pop := false;
  o.accepted := false;
  o.records := 0;
  undefine o.result;
  undefine o.target;
  o.nak := reason;
end;

-- Stage C: PACKET

procedure DecidePacket(var o: op_t; pop_available: boolean; slots: room_t);
var c: conn_t;
    m: msn_t;
    j: way_t;
    placed_way: boolean;
begin
  c := o.req.conn;
  m := o.req.msn;

  -- window
  if m < o.context.base then
    cover "late packet dropped as stale" true;
    return;
  endif;
  if m >= o.context.base + WINDOW then
    Nak(o, WINDOW_NAK);
    return;
  endif;
  if o.context.complete[m] then
    return;
  endif;

  -- hit in home, then in the overflow ways
  if InHome(o, m) then
    o.accepted := true;
    o.home.remaining := o.home.remaining - 1;
    o.write_home := true;
    if o.home.remaining = 0 then
      CompleteMessage(o, m, OK);
      ClearEntry(o.home);
    endif;
  elsif InWays(o, c, m) then
    o.accepted := true;
    j := WayOf(o, c, m);
    o.ways[j].remaining := o.ways[j].remaining - 1;
    o.write_way[j] := true;
    if o.ways[j].remaining = 0 then
      CompleteMessage(o, m, OK);
      ClearEntry(o.ways[j]);
    endif;
  endif;
  if o.accepted then
    if o.records > slots then
      cover "pool: RING_FULL on the last packet" true;
      Nak(o, RING_FULL);
    endif;
    return;
  endif;

  -- a miss with packets accepted means the entry went missing
  if accepted[c][m] != 0 then
    error "partial message without entry";
  endif;

  -- fit, else close and pop
  if !o.context.buffer.valid | o.context.buffer.fill + Strides(c, m) > CAPACITY then
    CloseBuffer(o);
    if !pop_available then
      if fifo_count > 0 then
        cover "pool: NO_BUFFER with a descriptor left" true;
      endif;

      -- the close stands although the packet is NAKed
      o.nak := NO_BUFFER;
      if o.records > slots then
        Nak(o, RING_FULL);
      endif;
      return;
    endif;
    o.pop := true;
    o.context.buffer.valid := true;
    o.context.buffer.fill := 0;
  endif;

  -- entry: home, else a free way, else SET_FULL
  if Packets(c, m) > 1 then
    if !o.home.valid then
      o.home.valid := true;
      o.home.conn := c;
      o.home.msn := m;
      if !o.pop then o.home.buffer := o.context.buffer.id; endif;
      o.home.slot := o.context.buffer.fill;
      o.home.remaining := Packets(c, m) - 1;
      o.write_home := true;
    else
      placed_way := false;
      for k: way_t do
        if !placed_way & !o.ways[k].valid then
          placed_way := true;
          o.ways[k].valid := true;
          o.ways[k].conn := c;
          o.ways[k].msn := m;
          if !o.pop then o.ways[k].buffer := o.context.buffer.id; endif;
          o.ways[k].slot := o.context.buffer.fill;
          o.ways[k].remaining := Packets(c, m) - 1;
          o.write_way[k] := true;
        endif;
      endfor;
      if !placed_way then
        cover "entries: SET_FULL" true;
        Nak(o, SET_FULL);
        return;
      endif;
    endif;
  endif;

  -- strides at the fill, then close on an exact fill
  o.accepted := true;
  if !o.pop then o.target := o.context.buffer.id; endif;
  o.context.buffer.fill := o.context.buffer.fill + Strides(c, m);
  o.write_context := true;
  if m + 1 > o.context.top then
    o.context.top := m + 1;
  endif;
  if o.context.buffer.fill = CAPACITY then
    cover "exact fill closes the buffer" true;
    if o.pop & o.records = 1 then
      cover "pool: two CLOSE records in one op" true;
    endif;
    CloseBuffer(o);
  endif;
  if Packets(c, m) = 1 then
    CompleteMessage(o, m, OK);
  endif;

  -- ring slots for every record
  if o.records > slots then
    cover "pool: RING_FULL" true;
    Nak(o, RING_FULL);
  endif;
end;

-- Stage C: sweep and expiry

procedure DecideSweepConn(var o: op_t; slots: room_t);
var c: conn_t;
    b: base_t;
begin
  c := o.req.conn;
  b := o.context.base;

  -- the first that applies: home entry, base with no entry, idle buffer
  if o.home.valid & o.req.aged[0] then
    CompleteMessage(o, o.home.msn, TIMEOUT);
    ClearEntry(o.home);
    o.write_home := true;
  elsif b < MESSAGES & o.context.top > b + 1 & o.req.aged[1]
        & !InHome(o, b) & !InWays(o, c, b) then
    cover "base completed LOST" true;
    CompleteMessage(o, b, LOST);
  elsif o.context.buffer.valid & o.req.aged[2] then
    cover "pool: idle close" true;
    CloseBuffer(o);
  endif;

  -- a full ring leaves everything for the next sweep
  if o.records > slots then
    cover "pool: sweep retries on a full ring" true;
    Nak(o, NO_NAK);
  endif;
end;

procedure DecideSweepSet(var o: op_t);
begin
  for j: way_t do
    if !o.expire_found & o.ways[j].valid & o.req.aged[j] then
      o.expire_found := true;
      o.expire_conn := o.ways[j].conn;
      o.expire_msn := o.ways[j].msn;
    endif;
  endfor;
end;

procedure DecideExpire(var o: op_t; slots: room_t);
var j: way_t;
begin
  if InWays(o, o.req.conn, o.req.msn) then
    cover "entries: overflow entry expired" true;
    j := WayOf(o, o.req.conn, o.req.msn);
    CompleteMessage(o, o.req.msn, TIMEOUT);
    ClearEntry(o.ways[j]);
    o.write_way[j] := true;
    if o.records > slots then
      Nak(o, NO_NAK);
    endif;
  endif;
end;

-- Stage C: data check, then the decision

procedure CheckRead(var o: op_t);
begin
  if HasConn(o.req.kind) then
    assert o.context = context[o.req.conn] "stale context read";
    assert o.home = home[o.req.conn] "stale home entry read";
  endif;

  -- SWEEP_CONN relies only on the ways of its own connection
  for j: way_t do
    if HasSet(o.req.kind) then
      assert o.ways[j] = ways[j] "stale overflow set read";
    elsif (ways[j].valid & ways[j].conn = o.req.conn)
        | (o.ways[j].valid & o.ways[j].conn = o.req.conn) then
      assert o.ways[j] = ways[j] "stale overflow way of the connection";
    endif;
  endfor;
end;

procedure Decide(var o: op_t; pop_available: boolean; slots: room_t);
begin
  o.write_context := false;
  o.write_home := false;
  for j: way_t do o.write_way[j] := false; endfor;
  o.pop := false;
  o.accepted := false;
  o.nak := NO_NAK;
  o.records := 0;
  undefine o.target;
  o.expire_found := false;

  switch o.req.kind
  case PACKET:
    DecidePacket(o, pop_available, slots);
  case SWEEP_CONN:
    DecideSweepConn(o, slots);
  case SWEEP_SET:
    DecideSweepSet(o);
  case EXPIRE:
    DecideExpire(o, slots);
  endswitch;
end;

-- Stage W: ghost checks on the outputs

procedure CheckHeld(c: conn_t; b: buffer_t);
begin
  assert (owner[b] = OWNED | owner[b] = CLOSED) & owner_conn[b] = c
    "buffer used after its release";
end;

procedure Retire(var o: op_t; popped: buffer_t);
var c: conn_t;
    m: msn_t;
begin
  -- the set sweep only reads, and may queue an expiry
  if o.req.kind = SWEEP_SET then
    if o.expire_found & !expire.valid then
      expire.valid := true;
      expire.kind := EXPIRE;
      expire.conn := o.expire_conn;
      expire.msn := o.expire_msn;
    endif;
    return;
  endif;
  c := o.req.conn;

  -- pop: the new handle goes into the context, the new entry and its CLOSE
  if o.pop then
    assert owner[popped] = POSTED "descriptor popped twice";
    owner[popped] := OWNED;
    owner_conn[popped] := c;
    o.target := popped;
    if o.context.buffer.valid then o.context.buffer.id := popped; endif;
    for n: result_t do
      if n < o.records & o.result[n].kind = CLOSE & isundefined(o.result[n].buffer) then
        o.result[n].buffer := popped;
      endif;
    endfor;
    if o.write_home & o.home.valid & isundefined(o.home.buffer) then
      o.home.buffer := popped;
    endif;
    for j: way_t do
      if o.write_way[j] & o.ways[j].valid & isundefined(o.ways[j].buffer) then
        o.ways[j].buffer := popped;
      endif;
    endfor;
  endif;

  -- allocation of a message and the move of its payload
  if o.accepted then
    m := o.req.msn;
    if isundefined(placed[c][m]) then
      placed[c][m] := o.target;
      alias b: placed[c][m] do
        CheckHeld(c, b);
        assert owner[b] = OWNED "allocation in a closed buffer";
        placed_slot[c][m] := allocated[b];
        allocated[b] := allocated[b] + Strides(c, m);
      endalias;
    endif;
    assert accepted[c][m] < Packets(c, m) "byte counted twice";
    accepted[c][m] := accepted[c][m] + 1;
    CheckHeld(c, placed[c][m]);
  endif;

  -- CLOSE, counted after the allocation it may follow
  for n: result_t do
    if n < o.records & o.result[n].kind = CLOSE then
      alias b: o.result[n].buffer do
        CheckHeld(c, b);
        assert owner[b] = OWNED "buffer closed twice";
        assert o.result[n].fill = allocated[b] "CLOSE fill differs from the strides allocated";
        owner[b] := CLOSED;
      endalias;
    endif;
  endfor;

  -- MESSAGE records
  for n: result_t do
    if n < o.records & o.result[n].kind = MESSAGE then
      alias r: o.result[n] do
        assert status[c][r.msn] = NONE "record produced twice";
        status[c][r.msn] := r.status;
        switch r.status
        case OK:
          assert accepted[c][r.msn] = Packets(c, r.msn) "OK with packets missing";
        case TIMEOUT:
          assert accepted[c][r.msn] > 0 & accepted[c][r.msn] < Packets(c, r.msn)
            "TIMEOUT of a message that is empty or whole";
        case LOST:
          assert accepted[c][r.msn] = 0 "LOST with packets accepted";
        endswitch;
        if r.status != LOST then
          CheckHeld(c, placed[c][r.msn]);
          reported[placed[c][r.msn]] := reported[placed[c][r.msn]] + Strides(c, r.msn);
        endif;
      endalias;
    endif;
  endfor;
  if POOL then
    ring_used := ring_used + o.records;
  endif;

  -- RAM writes at the end of W
  if o.write_context then context[c] := o.context; endif;
  if o.write_home then home[c] := o.home; endif;
  for j: way_t do
    if o.write_way[j] then ways[j] := o.ways[j]; endif;
  endfor;

  -- the sender learns the outcome: accepted, NAKed or dropped
  if o.req.kind = PACKET then
    if o.nak != NO_NAK & !o.accepted then
      waiting[c][o.req.msn] := waiting[c][o.req.msn] + 1;
    endif;
  endif;
end;

-- Start

procedure Reset();
var n: depth_t;
begin
  for c: conn_t do
    undefine context[c];
    context[c].base := 0;
    context[c].top := 0;
    context[c].buffer.valid := false;
    for m: msn_t do
      context[c].complete[m] := false;
      status[c][m] := NONE;
      undefine placed[c][m];
      undefine placed_slot[c][m];
      waiting[c][m] := Packets(c, m);
      accepted[c][m] := 0;
    endfor;
    ClearEntry(home[c]);
  endfor;
  for j: way_t do
    ClearEntry(ways[j]);
  endfor;

  ClearRequest(issue);
  ClearRequest(address);
  for s: stage_t do ClearOp(stage[s]); endfor;
  ClearRequest(expire);

  -- every descriptor starts posted
  n := 0;
  for b: buffer_t do
    fifo[n] := b;
    n := n + 1;
    owner[b] := POSTED;
    undefine owner_conn[b];
    allocated[b] := 0;
    reported[b] := 0;
  endfor;
  fifo_count := BUFFERS;
  ring_used := 0;
  sweeps := 0;

  offer.pop := false;
  offer.slots := 0;
  other_claim.pop := false;
  other_claim.slots := false;
  other_offer.pop := false;
  other_offer.slots := 0;
  other_w.pop := false;
  other_w.reserve := 0;
end;

startstate "lane after reset"
begin
  Reset();
end;

-- Clock edge

-- Once an op may issue, no older op can change what it reads, so the stamp
-- of an entry or buffer that it cannot find is cleared to merge equal states.
procedure Canonical(var r: request_t);
begin
  switch r.kind
  case SWEEP_CONN:
    if !home[r.conn].valid then r.aged[0] := false; endif;
    if !(context[r.conn].top > context[r.conn].base + 1) then r.aged[1] := false; endif;
    if !context[r.conn].buffer.valid then r.aged[2] := false; endif;
  case SWEEP_SET:
    for j: way_t do
      if !ways[j].valid then r.aged[j] := false; endif;
    endfor;
  else
  endswitch;
end;

function Running(): boolean;
begin
  return address.valid | exists s: stage_t do stage[s].req.valid endexists;
end;

function Busy(): boolean;
begin
  return issue.valid | Running() | other_claim.slots | other_offer.slots > 0 | other_offer.pop
       | other_w.pop | other_w.reserve > 0;
end;

function Pops(): 0..2;
var n: 0..2;
begin
  n := 0;
  if other_w.pop then n := n + 1; endif;
  if stage[W].req.valid & stage[W].pop then n := n + 1; endif;
  return n;
end;

function Reserves(): 0..4;
var n: 0..4;
begin
  n := other_w.reserve;
  if stage[W].req.valid then n := n + stage[W].records; endif;
  return n;
end;

-- Every op but SWEEP_SET claims ring slots, and a PACKET also claims a
-- descriptor.
function Claims(var r: request_t): boolean;
begin
  return r.valid & r.kind != SWEEP_SET;
end;

-- An op in C can still take the head it was offered and two of its slots.
function Offered(): 0..2;
var n: 0..2;
begin
  n := 0;
  if stage[C].req.valid & offer.pop then n := n + 1; endif;
  if other_offer.pop then n := n + 1; endif;
  return n;
end;

function OfferedSlots(): 0..4;
var n: 0..4;
begin
  n := 0;
  if Claims(stage[C].req) then n := n + (offer.slots >= 2 ? 2 : offer.slots); endif;
  n := n + (other_offer.slots >= 2 ? 2 : other_offer.slots);
  return n;
end;

function Saturate(n: -8..8): room_t;
begin
  if n < 0 then return 0; endif;
  if n > 3 then return 3; endif;
  return n;
end;

procedure ShiftFifo(taken: 0..2);
begin
  for i: position_t do
    if i + taken < fifo_count then
      fifo[i] := fifo[i + taken];
    elsif i < fifo_count then
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := fifo_count - taken;
end;

ruleset claim_pop: boolean; claim_slots: boolean; pop_next: boolean; reserve_next: records_t;
        space: boolean do
rule "clock"
  -- out_space matters only to an op waiting in I
  (space | issue.valid)

  -- The other lane claims only where its claim or its answer can meet our op
  -- in E, and it pops or reserves only what it was offered. Whether that is
  -- legal is checked in W.
  & (!claim_slots | POOL & (stage[R1].req.valid | stage[R2].req.valid))
  & (!claim_pop | claim_slots)
  & (!pop_next | other_offer.pop)
  & (reserve_next <= other_offer.slots)
  & Busy()
==>
var heads: -2..BUFFERS;
    free_slots: -4..RING;
    answer: offer_t;
    other_answer: offer_t;
    popped: buffer_t;
    taken: 0..2;
    go: boolean;
    read: op_t;
begin
  assert ring_used + Reserves() <= RING "completion ring overrun";

  -- Registered answers of the pool for the ops entering C. They count the
  -- heads and slots left after this edge, less what the ops now in C were
  -- offered. Lane 0 is answered first, and lane 1 gets no head of a queue
  -- that lane 0 is offered in the same cycle.
  heads := fifo_count - Pops();
  free_slots := RING - ring_used - Reserves();
  other_answer.pop := other_claim.pop & heads >= Offered() + 1;
  other_answer.slots := other_claim.slots ? Saturate(free_slots - OfferedSlots()) : 0;
  if other_answer.slots > 2 then other_answer.slots := 2; endif;
  answer.pop := Claims(stage[E].req) & stage[E].req.kind = PACKET & heads >= Offered() + 1
                & !other_answer.pop;
  if !Claims(stage[E].req) then
    answer.slots := 0;
  elsif !POOL then
    answer.slots := 3;
  else
    answer.slots := Saturate(free_slots - OfferedSlots() - (other_claim.slots ? 2 : 0));
  endif;
  if other_answer.pop & Claims(stage[E].req) & stage[E].req.kind = PACKET
     & heads >= Offered() + 2 then
    cover "pool: lane 1 refused beside lane 0's offer" true;
  endif;

  -- I issues with no older op of its connection or set in A..W
  go := issue.valid & space & !Interlocked();
  if go then
    Canonical(issue);
  endif;
  if issue.valid & !space & !Interlocked() then
    cover "issue held by out_space" true;
  endif;
  if issue.valid & Running() & !Interlocked() then
    cover "two ops in flight" true;
  endif;

  -- A to R1: the RAMs are read before this edge writes them
  undefine read;
  read.req := address;
  if address.valid then
    if HasConn(address.kind) then
      read.context := context[address.conn];
      read.home := home[address.conn];
    endif;
    for j: way_t do read.ways[j] := ways[j]; endfor;
  endif;

  -- W: the two lanes never pop at the same edge
  undefine popped;
  taken := 0;
  if other_w.pop then
    assert fifo_count >= 1 "other lane pops an empty FIFO";
    assert owner[fifo[0]] = POSTED "descriptor popped twice";
    owner[fifo[0]] := OTHER;
    taken := 1;
  endif;
  if stage[W].req.valid & stage[W].pop then
    assert taken = 0 "both lanes pop at one edge";
    assert fifo_count >= 1 "pop from an empty FIFO";
    if Offered() > 0 then
      cover "pool: pop while an op in C holds an offer" true;
    endif;
    popped := fifo[0];
    taken := 1;
  endif;
  ring_used := ring_used + other_w.reserve;
  if stage[W].req.valid then
    Retire(stage[W], popped);
  endif;
  ShiftFifo(taken);

  -- C: compare the read data with every older write, then decide
  if stage[C].req.valid then
    CheckRead(stage[C]);
    Decide(stage[C], offer.pop, offer.slots);
  endif;

  -- shift
  stage[W] := stage[C];
  stage[C] := stage[E];
  stage[E] := stage[R2];
  stage[R2] := stage[R1];
  stage[R1] := read;
  if go then
    address := issue;
    ClearRequest(issue);
  else
    ClearRequest(address);
  endif;

  -- answers for the next cycle
  offer := answer;
  other_offer := other_answer;

  -- the other lane in the next cycle
  other_claim.pop := claim_pop;
  other_claim.slots := claim_slots;
  other_w.pop := pop_next;
  other_w.reserve := reserve_next;
end;
endruleset;

-- Arbiter and sweep

-- An op that will wait in I for an older op issues once that op leaves W,
-- whenever it arrived, so it is placed in I only right after the previous
-- issue or when the lane is empty.
function Meets(k: kind_t; c: conn_t; var older: request_t): boolean;
begin
  return older.valid
       & (HasConn(k) & HasConn(older.kind) & c = older.conn
          | HasSet(k) & HasSet(older.kind));
end;

function MayLoad(k: kind_t; c: conn_t): boolean;
begin
  return !Running() | address.valid
       | !(Meets(k, c, address) | exists s: stage_t do Meets(k, c, stage[s].req) endexists);
end;

function InFlight(c: conn_t): boolean;
begin
  return (address.valid & HasConn(address.kind) & address.conn = c)
       | exists s: stage_t do
           stage[s].req.valid & HasConn(stage[s].req.kind) & stage[s].req.conn = c
         endexists;
end;

ruleset c: conn_t; m: msn_t do
  rule "arbiter offers a packet"
    !issue.valid & waiting[c][m] > 0 & MayLoad(PACKET, c)
  ==>
  begin
    waiting[c][m] := waiting[c][m] - 1;
    issue.valid := true;
    issue.kind := PACKET;
    issue.conn := c;
    issue.msn := m;
  end;
endruleset;

-- Time is seen only by a sweep op in C, and any stamp may be past its limit
-- by then, so the offer picks the stamp that the op will find expired. One
-- stamp is enough, because the op acts on the first that applies. A sweep op
-- that can find nothing to do writes nothing, so it is left out.
ruleset stamp: 0..2; c: conn_t do
  rule "sweep offers SWEEP_CONN"
    (POOL | stamp < 2) & sweeps < SWEEPS
    & !issue.valid & MayLoad(SWEEP_CONN, c)
    & (stamp = 0 & home[c].valid
       | stamp = 1 & context[c].top > context[c].base + 1
       | stamp = 2 & context[c].buffer.valid
       | InFlight(c))
  ==>
  begin
    issue.valid := true;
    issue.kind := SWEEP_CONN;
    issue.conn := c;
    for k: 0..2 do issue.aged[k] := k = stamp; endfor;
    sweeps := sweeps + 1;
  end;
endruleset;

ruleset j: way_t do
  rule "sweep offers SWEEP_SET"
    sweeps < SWEEPS & !issue.valid & !expire.valid & MayLoad(SWEEP_SET, 0)
    & (ways[j].valid | Running())
  ==>
  begin
    issue.valid := true;
    issue.kind := SWEEP_SET;
    for k: 0..2 do issue.aged[k] := k = j; endfor;
    sweeps := sweeps + 1;
  end;
endruleset;

rule "sweep offers a queued EXPIRE"
  !issue.valid & expire.valid & MayLoad(EXPIRE, expire.conn)
==>
begin
  issue := expire;
  ClearRequest(expire);
end;

-- Host and other lane

-- The host only adds room to the FIFO and the ring, and the lane sees either
-- only in C, so host actions are placed while nothing is in A..W.
function HostMayAct(): boolean;
begin
  return !Running();
end;

rule "host consumes a record"
  ring_used > 0 & HostMayAct()
==>
begin
  ring_used := ring_used - 1;
end;

ruleset b: buffer_t do
  rule "host releases a buffer and posts it again"
    owner[b] = CLOSED & reported[b] = allocated[b] & HostMayAct()
  ==>
  begin
    owner[b] := POSTED;
    undefine owner_conn[b];
    allocated[b] := 0;
    reported[b] := 0;
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
  end;

  rule "other lane's buffer comes back"
    owner[b] = OTHER & HostMayAct()
  ==>
  begin
    owner[b] := POSTED;
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
  end;
endruleset;

rule "other lane pops while we are idle"
  POOL & fifo_count > 0 & !Busy()
==>
begin
  assert owner[fifo[0]] = POSTED "descriptor popped twice";
  owner[fifo[0]] := OTHER;
  ShiftFifo(1);
end;

rule "other lane reserves while we are idle"
  POOL & ring_used < RING & !Busy()
==>
begin
  ring_used := ring_used + 1;
end;

-- Restart once every message has its record

function Final(): boolean;
begin
  return !Busy() & !expire.valid
       & forall c: conn_t do forall m: msn_t do
           Packets(c, m) = 0 | status[c][m] != NONE
         endforall endforall;
end;

rule "start again"
  Final()
==>
begin
  Reset();
end;

-- Properties

function EntryCount(c: conn_t; m: msn_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if home[c].valid & home[c].msn = m then n := n + 1; endif;
  for j: way_t do
    if ways[j].valid & ways[j].conn = c & ways[j].msn = m then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "each partial message owns exactly one entry"
  forall c: conn_t do forall m: msn_t do
    EntryCount(c, m) = (status[c][m] = NONE & accepted[c][m] > 0
                        & Packets(c, m) > 1 ? 1 : 0)
  endforall endforall;

invariant "entries match the placement"
  forall c: conn_t do
    home[c].valid ->
        home[c].conn = c
      & home[c].remaining = Packets(c, home[c].msn) - accepted[c][home[c].msn]
      & home[c].buffer = placed[c][home[c].msn]
      & home[c].slot = placed_slot[c][home[c].msn]
  endforall
  & forall j: way_t do
    ways[j].valid ->
        ways[j].remaining = Packets(ways[j].conn, ways[j].msn)
                            - accepted[ways[j].conn][ways[j].msn]
      & ways[j].buffer = placed[ways[j].conn][ways[j].msn]
      & ways[j].slot = placed_slot[ways[j].conn][ways[j].msn]
  endforall;

invariant "base passes only recorded messages"
  forall c: conn_t do
    (forall m: msn_t do
       (m < context[c].base -> status[c][m] != NONE)
     & context[c].complete[m] = (status[c][m] != NONE)
     endforall)
    & (context[c].base < MESSAGES -> status[c][context[c].base] = NONE)
  endforall;

invariant "partial messages keep their buffer"
  forall c: conn_t do forall m: msn_t do
    (status[c][m] = NONE & !isundefined(placed[c][m])) ->
      ((owner[placed[c][m]] = OWNED | owner[placed[c][m]] = CLOSED)
       & owner_conn[placed[c][m]] = c)
  endforall endforall;

invariant "open buffers belong to their connection"
  forall c: conn_t do
    context[c].buffer.valid ->
      owner[context[c].buffer.id] = OWNED & owner_conn[context[c].buffer.id] = c
      & allocated[context[c].buffer.id] = context[c].buffer.fill
  endforall;

invariant "strides reported never exceed strides allocated"
  forall b: buffer_t do reported[b] <= allocated[b] endforall;

invariant "FIFO holds each posted descriptor once"
  forall b: buffer_t do
    (owner[b] = POSTED) = (exists i: position_t do i < fifo_count & fifo[i] = b endexists)
  endforall
  & forall i: position_t do forall k: position_t do
      (i < k & k < fifo_count) -> fifo[i] != fifo[k]
    endforall endforall;

liveness "every message can complete"
  Final();
