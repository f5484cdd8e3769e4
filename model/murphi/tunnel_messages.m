-- ============================================================================
-- tunnel_messages.m : tunnel slot protocol, packet-level model
-- ============================================================================

-- Scaled matrix: 2 columns by 2 rows, 4 data slots. Sequence numbers run
-- modulo 32, so the behind half starts 16 away from the pointer.
const
  COLUMNS : 2;
  ROWS    : 2;
  SLOTS   : 4;
  WINDOW  : 4;
  AHEAD   : 8;
  SNMOD   : 32;
  HALF    : 16;
  BAG     : 2;

  -- shift every state back to matrix 0 (off only to read traces)
  NORMALISE : true;

type
  sn_t     : 0..SNMOD-1;
  slot_t   : 0..SLOTS-1;
  column_t : 0..COLUMNS-1;
  bag_t    : scalarset(BAG);
  mask_t   : 0..4294967295;

  kind_t   : enum { DATA, PARITY };
  action_t : enum { WRITE, HOLD, LOAD, RESYNC,
                    DROP_OLD, DROP_DUPLICATE, DROP_CLOSED, DROP_COMPLETE,
                    DROP_FAR, DROP_NEWER, DROP_UNLOADED };

  packet_t : record
    kind : kind_t;
    sn   : sn_t;
  end;

  data_slot_t : record
    owned   : boolean;
    tag     : sn_t;
    emitted : boolean;
    payload : mask_t;
  end;

  parity_slot_t : record
    owned   : boolean;
    base    : sn_t;
    rebuilt : boolean;
    lost    : sn_t;
    payload : mask_t;
  end;

var
  -- receiver
  synced  : boolean;
  ptr     : sn_t;
  data    : array [slot_t] of data_slot_t;
  parity  : array [column_t] of parity_slot_t;
  busy    : boolean;
  held    : packet_t;
  heldbad : boolean;

  -- network and sender
  bag     : array [bag_t] of record used : boolean; packet : packet_t; end;
  next_sn : sn_t;
  due     : boolean;

  -- ghost state for the properties
  owed    : array [sn_t] of boolean;

-- ============================================================================
-- Sequence number arithmetic
-- ============================================================================

function dist(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SNMOD - b) % SNMOD;
end;

function plus(a : sn_t; n : 0..SNMOD) : sn_t;
begin
  return (a + n) % SNMOD;
end;

function base_of(sn : sn_t) : sn_t;
begin
  return dist(sn, (sn % SLOTS) - (sn % COLUMNS));
end;

function last_of(base : sn_t) : sn_t;
begin
  return plus(base, (ROWS - 1) * COLUMNS);
end;

function closed(base : sn_t) : boolean;
begin
  return dist(ptr, last_of(base)) >= 1 & dist(ptr, last_of(base)) < HALF;
end;

function onehot(sn : sn_t) : mask_t;
begin
  return 1 << sn;
end;

function column_payload(base : sn_t) : mask_t;
var m : mask_t;
begin
  m := 0;
  for r : 0..ROWS-1 do
    m := m ^ onehot(plus(base, r * COLUMNS));
  end;
  return m;
end;

-- ============================================================================
-- Slot queries
-- ============================================================================

function holds(sn : sn_t) : boolean;
begin
  return data[sn % SLOTS].owned & data[sn % SLOTS].tag = sn;
end;

function holds_unread(sn : sn_t) : boolean;
begin
  return holds(sn) & !data[sn % SLOTS].emitted;
end;

function rebuilt(sn : sn_t) : boolean;
begin
  return parity[sn % COLUMNS].owned & parity[sn % COLUMNS].rebuilt
         & parity[sn % COLUMNS].lost = sn;
end;

function present_count(base : sn_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for r : 0..ROWS-1 do
    if holds(plus(base, r * COLUMNS)) then n := n + 1; endif;
  end;
  return n;
end;

function missing_of(base : sn_t) : sn_t;
var m : sn_t;
begin
  m := base;
  for r : 0..ROWS-1 do
    if !holds(plus(base, r * COLUMNS)) then m := plus(base, r * COLUMNS); endif;
  end;
  return m;
end;

function ingress_has(sn : sn_t) : boolean;
begin
  return busy & held.kind = DATA & held.sn = sn;
end;

-- Recovery needs the parity, every covered packet but one, and a missing
-- packet that the pointer has not passed and the ingress does not hold.
function recovery_ready(c : column_t) : boolean;
begin
  return parity[c].owned & !parity[c].rebuilt
         & present_count(parity[c].base) = ROWS - 1
         & dist(missing_of(parity[c].base), ptr) < HALF
         & !ingress_has(missing_of(parity[c].base));
end;

-- ============================================================================
-- Arrival classification
-- ============================================================================

function classify(p : packet_t) : action_t;
var d : sn_t;
var c : column_t;
begin
  if !synced then
    if p.kind = DATA then return LOAD; endif;
    return DROP_UNLOADED;
  endif;

  d := dist(p.sn, ptr);

  -- a rebuilt packet can lie in the ahead band
  if p.kind = DATA then
    if d < AHEAD & (holds(p.sn) | rebuilt(p.sn)) then
      return DROP_DUPLICATE;
    elsif d < WINDOW then
      if data[p.sn % SLOTS].owned then return HOLD; endif;
      return WRITE;
    elsif d < AHEAD then
      return HOLD;
    elsif d < HALF then
      return RESYNC;
    endif;
    return DROP_OLD;
  endif;

  -- parity, p.sn is SNBase
  c := p.sn % COLUMNS;
  if closed(p.sn) then return DROP_CLOSED; endif;
  if d >= AHEAD & d < HALF then return DROP_FAR; endif;
  if present_count(p.sn) = ROWS then return DROP_COMPLETE; endif;
  if parity[c].owned & parity[c].base = p.sn then return DROP_DUPLICATE; endif;
  if parity[c].owned & dist(parity[c].base, p.sn) < HALF then return DROP_NEWER; endif;
  -- SNBase behind the pointer with the column still open is written, so
  -- the row the pointer waits on can be rebuilt
  if parity[c].owned | (d >= WINDOW & d < HALF) then return HOLD; endif;
  return WRITE;
end;

-- ============================================================================
-- Slot updates
-- ============================================================================

procedure release_closed();
begin
  for s : slot_t do
    if data[s].owned then
      if closed(base_of(data[s].tag)) then
        assert data[s].emitted "valid packet released before it was read";
        undefine data[s];
        data[s].owned := false;
      endif;
    endif;
  end;
  for c : column_t do
    if parity[c].owned then
      if closed(parity[c].base) then
        assert !parity[c].rebuilt "rebuilt packet released before it was read";
        undefine parity[c];
        parity[c].owned := false;
      endif;
    endif;
  end;
end;

procedure emit(sn : sn_t; payload : mask_t);
begin
  assert payload = onehot(sn) "emitted data differs from the packet sent";
  owed[sn] := false;
end;

-- Emit or skip the packet at the pointer, then move on.
procedure step();
var c : column_t;
begin
  c := ptr % COLUMNS;
  if holds_unread(ptr) then
    emit(ptr, data[ptr % SLOTS].payload);
    data[ptr % SLOTS].emitted := true;
  elsif rebuilt(ptr) then
    emit(ptr, parity[c].payload);
    cover "rebuilt packet emitted" true;
    undefine parity[c];
    parity[c].owned := false;
  else
    assert !owed[ptr] "admitted packet skipped";
    cover "lost packet skipped" true;
  endif;
  ptr := plus(ptr, 1);
  release_closed();
end;

procedure write_data(sn : sn_t);
begin
  assert !data[sn % SLOTS].owned "data slot overwritten while owned";
  data[sn % SLOTS].owned := true;
  data[sn % SLOTS].tag := sn;
  data[sn % SLOTS].emitted := false;
  data[sn % SLOTS].payload := onehot(sn);
end;

procedure write_parity(base : sn_t);
begin
  assert !parity[base % COLUMNS].owned "parity slot overwritten while owned";
  parity[base % COLUMNS].owned := true;
  parity[base % COLUMNS].base := base;
  parity[base % COLUMNS].rebuilt := false;
  undefine parity[base % COLUMNS].lost;
  parity[base % COLUMNS].payload := column_payload(base);
end;

-- ============================================================================
-- Normalisation
-- ============================================================================

-- Every state is shifted by a whole matrix so that the pointer (or, before
-- the first packet, the sender) sits in matrix 0. The protocol only depends
-- on differences of sequence numbers, so this loses no behaviour.
function rotate(m : mask_t; k : sn_t) : mask_t;
begin
  return (m >> k) + (m % (1 << k)) * (1 << (SNMOD - k));
end;

procedure rebase();
var k : sn_t;
var copy : array [sn_t] of boolean;
begin
  if synced then k := ptr - ptr % SLOTS; else k := next_sn - next_sn % SLOTS; endif;
  if NORMALISE & k != 0 then
    if synced then ptr := dist(ptr, k); endif;
    next_sn := dist(next_sn, k);
    for s : slot_t do
      if data[s].owned then
        data[s].tag := dist(data[s].tag, k);
        data[s].payload := rotate(data[s].payload, k);
      endif;
    end;
    for c : column_t do
      if parity[c].owned then
        parity[c].base := dist(parity[c].base, k);
        parity[c].payload := rotate(parity[c].payload, k);
        if parity[c].rebuilt then parity[c].lost := dist(parity[c].lost, k); endif;
      endif;
    end;
    if busy then held.sn := dist(held.sn, k); endif;
    for b : bag_t do
      if bag[b].used then bag[b].packet.sn := dist(bag[b].packet.sn, k); endif;
    end;
    for n : sn_t do copy[n] := owed[plus(n, k)]; end;
    for n : sn_t do owed[n] := copy[n]; end;
  endif;
end;

function any_owned() : boolean;
begin
  return exists s : slot_t do data[s].owned end
         | exists c : column_t do parity[c].owned end;
end;

procedure clear_receiver();
begin
  for s : slot_t do
    undefine data[s];
    data[s].owned := false;
  end;
  for c : column_t do
    undefine parity[c];
    parity[c].owned := false;
  end;
  for n : sn_t do
    owed[n] := false;
  end;
  synced := false;
  undefine ptr;
  busy := false;
  undefine held;
  undefine heldbad;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

procedure release_held();
begin
  busy := false;
  undefine held;
  undefine heldbad;
end;

procedure load(sn : sn_t);
begin
  synced := true;
  ptr := sn;
  release_closed();
  owed[sn] := true;
  write_data(sn);
end;

-- A packet is judged well formed only at its tun_tlast, so a malformed
-- packet (bad) takes every verdict that its header earns but is then
-- dropped whole. Only a drain can begin before its end is seen (seen false),
-- and that drain leaves the pointer unloaded.
procedure take(p : packet_t; bad : boolean; seen : boolean; retry : boolean);
var a : action_t;
begin
  a := classify(p);

  -- nothing in the window or the ahead band is dropped unless it is owed
  if p.kind = DATA & synced & dist(p.sn, ptr) < AHEAD & !owed[p.sn] then
    assert a = WRITE | a = HOLD "admitted data packet dropped";
  endif;

  if retry then
    if p.kind = DATA then
      assert a = WRITE | a = HOLD "held data packet in unexpected state";
    else
      assert a != RESYNC & a != LOAD & a != DROP_UNLOADED "held parity packet in unexpected state";
    endif;
  endif;

  cover "data held in the ahead band" p.kind = DATA & a = HOLD & dist(p.sn, ptr) >= WINDOW;
  cover "data held behind an owned slot" p.kind = DATA & a = HOLD & dist(p.sn, ptr) < WINDOW;
  cover "parity written behind the pointer" p.kind = PARITY & a = WRITE & dist(p.sn, ptr) >= HALF;
  cover "held data written" retry & p.kind = DATA & a = WRITE & !bad;
  cover "held malformed data dropped" retry & p.kind = DATA & a = WRITE & bad;
  cover "parity held" p.kind = PARITY & a = HOLD;
  cover "held parity written" retry & p.kind = PARITY & a = WRITE;
  cover "late parity of a reused column dropped"
    a = DROP_CLOSED & holds(plus(p.sn, SLOTS));
  cover "parity dropped behind newer parity" a = DROP_NEWER;
  cover "parity of a complete column dropped" a = DROP_COMPLETE;
  cover "parity far ahead dropped" a = DROP_FAR;
  cover "parity dropped while unloaded" a = DROP_UNLOADED;
  cover "duplicate dropped" a = DROP_DUPLICATE;
  cover "duplicate of a rebuilt packet dropped" a = DROP_DUPLICATE & rebuilt(p.sn);
  cover "old packet dropped" a = DROP_OLD;
  cover "malformed packet with an old SN dropped" a = DROP_OLD & bad;
  cover "resync" a = RESYNC & !bad;
  cover "malformed packet ahead dropped before a drain" a = RESYNC & bad & seen;
  cover "pointer loaded after reset" a = LOAD & !bad;
  cover "malformed packet does not load the pointer" a = LOAD & bad;

  switch a
  case WRITE:
    if p.kind = DATA then
      if bad then
        owed[p.sn] := false;
      else
        owed[p.sn] := true;
        write_data(p.sn);
      endif;
    else
      write_parity(p.sn);
    endif;
    release_held();

  case HOLD:
    if p.kind = DATA then owed[p.sn] := true; endif;
    busy := true;
    held := p;
    heldbad := bad;

  case LOAD:
    if !bad then load(p.sn); endif;
    release_held();

  -- The drain runs through the ahead band, where a rebuilt packet can wait,
  -- and ends with the pointer unloaded. The packet then loads it.
  case RESYNC:
    if !(bad & seen) then
      for k : 1..AHEAD do
        if any_owned() then step(); endif;
      end;
      ptr := p.sn;
      release_closed();
      for s : slot_t do
        assert !data[s].owned "slot left owned after resync";
      end;
      for c : column_t do
        assert !parity[c].owned "parity slot left owned after resync";
      end;
      for n : sn_t do
        assert !owed[n] "admitted packet lost at resync";
      end;
      synced := false;
      undefine ptr;
      if bad then
        cover "drain for a malformed packet leaves the pointer unloaded" true;
      else
        load(p.sn);
      endif;
    endif;
    release_held();

  case DROP_OLD, DROP_DUPLICATE, DROP_CLOSED, DROP_COMPLETE,
       DROP_FAR, DROP_NEWER, DROP_UNLOADED:
    release_held();

  else
    error "unexpected arrival";
  endswitch;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  clear_receiver();
  for b : bag_t do
    undefine bag[b];
    bag[b].used := false;
  end;
  next_sn := 0;
  due := false;
end;

-- ============================================================================
-- Sender and network
-- ============================================================================

-- Parity of a column is queued right after the column's last data packet.
-- The network then delays, drops, duplicates or reorders anything queued.
ruleset b : bag_t do
  rule "send data"
    !due & !bag[b].used & (!synced | dist(next_sn, ptr) <= AHEAD + 1)
    & forall i : bag_t do bag[i].used -> dist(next_sn, bag[i].packet.sn) <= AHEAD end
  ==>
  begin
    bag[b].used := true;
    bag[b].packet.kind := DATA;
    bag[b].packet.sn := next_sn;
    if next_sn % SLOTS >= (ROWS - 1) * COLUMNS then
      due := true;
    endif;
    next_sn := plus(next_sn, 1);
    rebase();
  end;

  rule "send parity"
    due & !bag[b].used
  ==>
  begin
    bag[b].used := true;
    bag[b].packet.kind := PARITY;
    bag[b].packet.sn := dist(next_sn, 1 + (ROWS - 1) * COLUMNS);
    due := false;
  end;

  rule "deliver"
    bag[b].used & !busy
  ==>
  var p : packet_t;
  begin
    p := bag[b].packet;
    undefine bag[b];
    bag[b].used := false;
    take(p, false, true, false);
    rebase();
  end;

  rule "deliver duplicate"
    bag[b].used & !busy
  ==>
  begin
    take(bag[b].packet, false, true, false);
    rebase();
  end;
end;

-- A malformed parity packet acts as a loss here, so only data is corrupted.
-- Seen tells whether its end is in the input buffer before a drain begins.
ruleset b : bag_t; seen : boolean do
  rule "deliver malformed"
    bag[b].used & !busy & bag[b].packet.kind = DATA
  ==>
  var p : packet_t;
  begin
    p := bag[b].packet;
    undefine bag[b];
    bag[b].used := false;
    take(p, true, seen, false);
    rebase();
  end;
end;

ruleset b : bag_t do
  rule "lose"
    bag[b].used
  ==>
  begin
    undefine bag[b];
    bag[b].used := false;
  end;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

rule "retry held packet"
  busy & classify(held) != HOLD
==>
begin
  take(held, heldbad, true, true);
  rebase();
end;

rule "emit"
  synced & (holds_unread(ptr) | rebuilt(ptr))
==>
begin
  step();
  rebase();
end;

-- The column wait is a free choice. It never ends for a packet that the
-- ingress holds or that recovery can still rebuild, nor for one not yet
-- sent, because the tunnel runs at a constant rate.
rule "column wait expires"
  synced & !holds_unread(ptr) & !rebuilt(ptr) & !ingress_has(ptr)
  & dist(next_sn, ptr) >= 1 & dist(next_sn, ptr) < HALF
  & !(recovery_ready(ptr % COLUMNS) & missing_of(parity[ptr % COLUMNS].base) = ptr)
==>
begin
  step();
  rebase();
end;

ruleset c : column_t do
  rule "recover"
    synced & recovery_ready(c)
  ==>
  var m : sn_t;
  var x : mask_t;
  begin
    m := missing_of(parity[c].base);
    x := parity[c].payload;
    for r : 0..ROWS-1 do
      if holds(plus(parity[c].base, r * COLUMNS)) then
        x := x ^ data[plus(parity[c].base, r * COLUMNS) % SLOTS].payload;
      endif;
    end;
    assert x = onehot(m) "rebuilt packet differs from the lost one";
    cover "packet rebuilt" true;
    parity[c].rebuilt := true;
    parity[c].lost := m;
    parity[c].payload := x;
    owed[m] := true;
  end;
end;

rule "core reset"
  synced | busy
==>
begin
  clear_receiver();
  rebase();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "data slot holds one live packet"
  forall s : slot_t do
    data[s].owned ->
      (data[s].tag % SLOTS = s
       & !closed(base_of(data[s].tag))
       & data[s].payload = onehot(data[s].tag)
       & (data[s].emitted -> dist(data[s].tag, ptr) >= HALF)
       & (!data[s].emitted -> dist(data[s].tag, ptr) < WINDOW))
  end;

invariant "parity slot holds one live column"
  forall c : column_t do
    parity[c].owned ->
      (parity[c].base % COLUMNS = c
       & parity[c].base % SLOTS < COLUMNS
       & !closed(parity[c].base)
       & (parity[c].rebuilt -> (dist(parity[c].lost, ptr) < AHEAD
                                & !holds(parity[c].lost))))
  end;

invariant "owed packets are never behind the pointer"
  forall n : sn_t do
    owed[n] -> (synced & dist(n, ptr) < AHEAD)
  end;

invariant "held data packet is owed"
  (busy & held.kind = DATA) -> owed[held.sn];

invariant "owed packet is stored, rebuilt or held"
  forall n : sn_t do
    owed[n] -> (holds_unread(n) | rebuilt(n) | ingress_has(n))
  end;

liveness "ingress is not stuck"
  !busy;

liveness "slots drain"
  forall s : slot_t do !data[s].owned end
  & forall c : column_t do !parity[c].owned end;
