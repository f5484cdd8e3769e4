-- ============================================================================
-- ingress_pipeline.m : tunnel slot protocol, decision-cycle pipeline model
-- ============================================================================

-- Same scaled matrix as the message model. One rule firing is one decision
-- cycle of the slot table: one operation is selected, and the commit at
-- tun_tlast, the readout and the recovery are applied beside it. Every
-- decision reads the registered state and all updates land together.
const
  COLUMNS : 2;
  ROWS    : 2;
  SLOTS   : 4;
  WINDOW  : 4;
  AHEAD   : 8;
  SNMOD   : 32;
  HALF    : 16;
  BAG     : 2;
  QUEUE   : 1;
  DELAY   : 5;
  READOUT : 1;
  RETRY   : 2;
  NORMALISE : true;

type
  sn_t     : 0..SNMOD-1;
  slot_t   : 0..SLOTS-1;
  column_t : 0..COLUMNS-1;
  row_t    : 0..ROWS-1;
  bag_t    : scalarset(BAG);
  queue_t  : 0..QUEUE-1;
  mask_t   : 0..4294967295;

  kind_t   : enum { DATA, PARITY };
  action_t : enum { WRITE, HOLD, LOAD, RESYNC,
                    DROP_OLD, DROP_DUPLICATE, DROP_CLOSED, DROP_COMPLETE,
                    DROP_FAR, DROP_NEWER, DROP_UNLOADED, DROP_MALFORMED };
  op_t     : enum { OP_NONE, OP_QUERY, OP_QUERY_TAIL, OP_POINTER, OP_CHECK };
  tlast_t  : enum { NO_TLAST, TLAST_GOOD, TLAST_BAD };
  point_t  : enum { POINT_WAIT, POINT_DATA, POINT_REBUILT, POINT_SKIP, POINT_RELOAD };

  data_state_t   : enum { DATA_FREE, DATA_FILLING, DATA_VALID };
  parity_state_t : enum { PARITY_FREE, PARITY_FILLING, PARITY_FULL,
                          PARITY_RECOVERING, PARITY_REBUILT };
  emit_t         : enum { EMIT_NONE, EMIT_DATA, EMIT_REBUILT, EMIT_LOST };
  unit_state_t   : enum { FREE, RUNNING };

  packet_t : record
    kind : kind_t;
    sn   : sn_t;
  end;

  data_slot_t : record
    state   : data_state_t;
    tag     : sn_t;
    payload : mask_t;
  end;

  parity_slot_t : record
    state   : parity_state_t;
    base    : sn_t;
    lost    : sn_t;
    payload : mask_t;
  end;

  -- packet between its verdict and its tun_tlast
  entry_t : record
    packet : packet_t;
    load   : boolean;
  end;

  descriptor_t : record
    kind  : emit_t;
    sn    : sn_t;
    close : boolean;
  end;

var
  -- slot table and pointer
  loaded  : boolean;
  ptr     : sn_t;
  drain   : boolean;
  pending : boolean;
  load_sn : sn_t;
  data    : array [slot_t] of data_slot_t;
  parity  : array [column_t] of parity_slot_t;

  -- query register: a header passed to the slot table, held after HOLD,
  -- and owning its SN unless a copy ahead of it is being written
  qvalid  : boolean;
  qheld   : boolean;
  qowner  : boolean;
  query   : packet_t;
  turns   : 0..RETRY;

  -- packets being written, committed in order at tun_tlast
  queue   : array [queue_t] of entry_t;
  qcount  : 0..QUEUE;

  -- recovery: column, next row to read, running XOR
  rstate  : unit_state_t;
  rcolumn : column_t;
  rrow    : row_t;
  rlost   : sn_t;
  racc    : mask_t;

  -- reassembly: descriptor register and the readout behind it
  desc    : descriptor_t;
  astate  : unit_state_t;
  aread   : descriptor_t;
  aleft   : 0..READOUT;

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

function is_last(sn : sn_t) : boolean;
begin
  return sn % SLOTS >= (ROWS - 1) * COLUMNS;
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
  for r : row_t do
    m := m ^ onehot(plus(base, r * COLUMNS));
  end;
  return m;
end;

-- ============================================================================
-- Slot queries, all on the registered state
-- ============================================================================

function valid(sn : sn_t) : boolean;
begin
  return data[sn % SLOTS].state = DATA_VALID & data[sn % SLOTS].tag = sn;
end;

function filling(sn : sn_t) : boolean;
begin
  return data[sn % SLOTS].state = DATA_FILLING & data[sn % SLOTS].tag = sn;
end;

function rebuilt(sn : sn_t) : boolean;
begin
  return parity[sn % COLUMNS].state = PARITY_REBUILT & parity[sn % COLUMNS].lost = sn;
end;

function rebuilding(sn : sn_t) : boolean;
begin
  return rstate = RUNNING & rlost = sn;
end;

function issued(sn : sn_t) : boolean;
begin
  return ((desc.kind = EMIT_DATA | desc.kind = EMIT_REBUILT) & desc.sn = sn)
         | (astate = RUNNING & aread.sn = sn);
end;

function held(sn : sn_t) : boolean;
begin
  return qvalid & query.kind = DATA & query.sn = sn;
end;

function queued(sn : sn_t) : boolean;
begin
  return exists i : queue_t do
           i < qcount & queue[i].packet.kind = DATA & queue[i].packet.sn = sn
         end;
end;

function present_count(base : sn_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for r : row_t do
    if valid(plus(base, r * COLUMNS)) then n := n + 1; endif;
  end;
  return n;
end;

function missing_of(base : sn_t) : sn_t;
var m : sn_t;
begin
  m := base;
  for r : row_t do
    if !valid(plus(base, r * COLUMNS)) then m := plus(base, r * COLUMNS); endif;
  end;
  return m;
end;

function column_filling(base : sn_t) : boolean;
begin
  return exists r : row_t do filling(plus(base, r * COLUMNS)) end;
end;

function all_free() : boolean;
begin
  return forall s : slot_t do data[s].state = DATA_FREE end
         & forall c : column_t do parity[c].state = PARITY_FREE end;
end;

-- Parity present and every other row valid: recovery will start
function recoverable(sn : sn_t) : boolean;
var c : column_t;
begin
  c := sn % COLUMNS;
  return parity[c].state = PARITY_FULL & parity[c].base = base_of(sn)
         & !valid(sn) & present_count(base_of(sn)) = ROWS - 1;
end;

-- ============================================================================
-- Query decision
-- ============================================================================

-- A data query held behind the loading packet is decided in that packet's
-- good commit cycle against its SN (load_now). Tail is true when the end
-- of a packet 8 or more ahead is seen malformed before a drain begins.
function classify(p : packet_t; load_now : boolean; tail : boolean) : action_t;
var d : sn_t;
var c : column_t;
var reference : sn_t;
begin
  if p.kind = DATA then
    if !loaded & !load_now then
      if pending then return HOLD; endif;
      return LOAD;
    endif;
    if drain then return HOLD; endif;
    if load_now then reference := load_sn; else reference := ptr; endif;
    d := dist(p.sn, reference);
    if d >= HALF then return DROP_OLD; endif;
    if d >= AHEAD then
      if tail then return DROP_MALFORMED; endif;
      return RESYNC;
    endif;
    if valid(p.sn) | rebuilt(p.sn) | rebuilding(p.sn) then
      return DROP_DUPLICATE;
    endif;
    if d >= WINDOW | data[p.sn % SLOTS].state != DATA_FREE then return HOLD; endif;
    return WRITE;
  endif;

  -- parity, p.sn is SNBase
  c := p.sn % COLUMNS;
  if pending then return HOLD; endif;
  if !loaded then return DROP_UNLOADED; endif;
  if closed(p.sn) then return DROP_CLOSED; endif;
  d := dist(p.sn, ptr);
  if d >= AHEAD & d < HALF then return DROP_FAR; endif;
  if column_filling(p.sn) | parity[c].state = PARITY_FILLING then return HOLD; endif;
  if present_count(p.sn) = ROWS then return DROP_COMPLETE; endif;
  if parity[c].state != PARITY_FREE & parity[c].base = p.sn then return DROP_DUPLICATE; endif;
  if parity[c].state != PARITY_FREE & dist(parity[c].base, p.sn) < HALF then return DROP_NEWER; endif;
  -- SNBase behind the pointer with the column still open is written, so
  -- the row the pointer waits on can be rebuilt
  if parity[c].state != PARITY_FREE | (d >= WINDOW & d < HALF) then return HOLD; endif;
  return WRITE;
end;

-- ============================================================================
-- Pointer decision
-- ============================================================================

function point(header : boolean; header_sn : sn_t; expire : boolean) : point_t;
begin
  if drain & all_free() then return POINT_RELOAD; endif;
  if valid(ptr) then return POINT_DATA; endif;
  if rebuilt(ptr) then return POINT_REBUILT; endif;
  if rebuilding(ptr) | filling(ptr) | held(ptr) | recoverable(ptr)
     | (header & header_sn = ptr) then
    return POINT_WAIT;
  endif;
  if drain then
    if astate = FREE then return POINT_SKIP; endif;
    return POINT_WAIT;
  endif;
  -- the tunnel runs at a constant rate, so only a sent SN can time out
  if expire & dist(next_sn, ptr) >= 1 & dist(next_sn, ptr) < HALF then
    return POINT_SKIP;
  endif;
  return POINT_WAIT;
end;

-- ============================================================================
-- Normalisation
-- ============================================================================

function rotate(m : mask_t; k : sn_t) : mask_t;
begin
  return (m >> k) + (m % (1 << k)) * (1 << (SNMOD - k));
end;

procedure rebase();
var k : sn_t;
var copy : array [sn_t] of boolean;
begin
  if loaded then k := ptr - ptr % SLOTS; else k := next_sn - next_sn % SLOTS; endif;
  if NORMALISE & k != 0 then
    if loaded then ptr := dist(ptr, k); endif;
    if pending then load_sn := dist(load_sn, k); endif;
    next_sn := dist(next_sn, k);
    for s : slot_t do
      if data[s].state != DATA_FREE then
        data[s].tag := dist(data[s].tag, k);
        data[s].payload := rotate(data[s].payload, k);
      endif;
    end;
    for c : column_t do
      if parity[c].state != PARITY_FREE then
        parity[c].base := dist(parity[c].base, k);
        parity[c].payload := rotate(parity[c].payload, k);
        if parity[c].state = PARITY_REBUILT then parity[c].lost := dist(parity[c].lost, k); endif;
      endif;
    end;
    if qvalid then query.sn := dist(query.sn, k); endif;
    for i : queue_t do
      if i < qcount then queue[i].packet.sn := dist(queue[i].packet.sn, k); endif;
    end;
    if rstate = RUNNING then
      rlost := dist(rlost, k);
      racc := rotate(racc, k);
    endif;
    if desc.kind != EMIT_NONE then desc.sn := dist(desc.sn, k); endif;
    if astate = RUNNING then aread.sn := dist(aread.sn, k); endif;
    for b : bag_t do
      if bag[b].used then bag[b].packet.sn := dist(bag[b].packet.sn, k); endif;
    end;
    for n : sn_t do copy[n] := owed[plus(n, k)]; end;
    for n : sn_t do owed[n] := copy[n]; end;
  endif;
end;

-- ============================================================================
-- Slot updates
-- ============================================================================

procedure free_data(s : slot_t);
begin
  undefine data[s];
  data[s].state := DATA_FREE;
end;

procedure free_parity(c : column_t);
begin
  undefine parity[c];
  parity[c].state := PARITY_FREE;
end;

procedure push(p : packet_t; load : boolean);
begin
  assert qcount < QUEUE "write queue overflow";
  queue[qcount].packet := p;
  queue[qcount].load := load;
  qcount := qcount + 1;
end;

procedure pop();
begin
  for i : queue_t do
    if i + 1 < qcount then queue[i] := queue[i + 1]; endif;
  end;
  undefine queue[qcount - 1];
  qcount := qcount - 1;
end;

procedure query_done();
begin
  qvalid := false;
  qheld := false;
  qowner := false;
  undefine query;
end;

-- ============================================================================
-- One decision cycle
-- ============================================================================

-- Every decision is taken on the registered state first. The pointer step
-- is applied ahead of the commit, because a parity commit is judged closed
-- on the pointer after that cycle's step.
procedure clock(arrive : boolean; p : packet_t; op : op_t; column : column_t;
                tlast : tlast_t; stall : boolean; expire : boolean);
var header     : boolean;
var header_sn  : sn_t;
var query_now  : boolean;
var commit     : boolean;
var good       : boolean;
var load_now   : boolean;
var verdict    : action_t;
var result     : point_t;
var start_r    : boolean;
var missing    : sn_t;
var head       : entry_t;
var c          : column_t;
var take       : boolean;
begin
  -- A data header passed to the slot table this cycle is seen by the
  -- pointer and check decisions of the same cycle.
  header := false;
  header_sn := 0;
  if arrive then
    header := p.kind = DATA;
    header_sn := p.sn;
  endif;
  query_now := op = OP_QUERY | op = OP_QUERY_TAIL;
  commit := tlast != NO_TLAST;
  good := tlast = TLAST_GOOD;
  load_now := good & qcount > 0;
  if load_now then load_now := queue[0].load; endif;
  take := astate = FREE & desc.kind != EMIT_NONE & !stall;

  -- decisions on the registered state
  if query_now then
    verdict := classify(query, load_now, op = OP_QUERY_TAIL);
    if query.kind = DATA & (loaded | load_now) & !owed[query.sn] & !rebuilding(query.sn) then
      if load_now then
        if dist(query.sn, load_sn) < AHEAD then
          assert verdict = WRITE | verdict = HOLD "admitted data packet dropped";
        endif;
      elsif dist(query.sn, ptr) < AHEAD then
        assert verdict = WRITE | verdict = HOLD "admitted data packet dropped";
      endif;
    endif;
    if qowner then
      assert verdict = WRITE | verdict = HOLD
             | (verdict = DROP_DUPLICATE & valid(query.sn))
             "held data packet in unexpected state";
    endif;
    if qheld & query.kind = PARITY then
      assert verdict != RESYNC & verdict != LOAD "held parity packet in unexpected state";
    endif;
  endif;

  if op = OP_POINTER then
    result := point(header, header_sn, expire);
  endif;

  start_r := false;
  if op = OP_CHECK then
    missing := missing_of(parity[column].base);
    start_r := parity[column].state = PARITY_FULL
               & present_count(parity[column].base) = ROWS - 1
               & !filling(missing) & dist(missing, ptr) < HALF
               & !held(missing) & !(header & header_sn = missing);
  endif;

  -- reassembly readout, held by bb_tready
  if astate = RUNNING & !stall then
    if aleft = 1 then
      if aread.kind = EMIT_REBUILT then
        c := aread.sn % COLUMNS;
        assert rebuilt(aread.sn) "rebuilt slot changed during readout";
        assert parity[c].payload = onehot(aread.sn) "rebuilt packet differs from the lost one";
        cover "rebuilt packet emitted" true;
        free_parity(c);
      else
        assert valid(aread.sn) "data slot changed during readout";
        assert data[aread.sn % SLOTS].payload = onehot(aread.sn) "emitted data differs from the packet sent";
        if aread.close then free_data(aread.sn % SLOTS); endif;
      endif;
      owed[aread.sn] := false;
      astate := FREE;
      undefine aread;
      undefine aleft;
    else
      aleft := aleft - 1;
    endif;
  endif;
  if stall & astate = RUNNING then
    cover "readout held by bb_tready" true;
  endif;

  -- A lost marker needs no read, so it is finished when taken.
  if take then
    if desc.kind != EMIT_LOST then
      astate := RUNNING;
      aread := desc;
      aleft := READOUT;
    endif;
    desc.kind := EMIT_NONE;
    undefine desc.sn;
    undefine desc.close;
  endif;

  -- pointer, a descriptor a step
  if op = OP_POINTER then
    switch result
    case POINT_RELOAD:
      for n : sn_t do
        assert !owed[n] "admitted packet lost at resync";
      end;
      assert astate = FREE | take "readout running at the end of a drain";
      cover "drain ended" true;
      desc.kind := EMIT_LOST;
      desc.sn := ptr;
      desc.close := false;
      loaded := false;
      drain := false;
      undefine ptr;
    case POINT_DATA, POINT_REBUILT, POINT_SKIP:
      c := ptr % COLUMNS;
      if result = POINT_DATA then
        desc.kind := EMIT_DATA;
      elsif result = POINT_REBUILT then
        desc.kind := EMIT_REBUILT;
      else
        assert !owed[ptr] "admitted packet skipped";
        assert !held(ptr) & !(header & header_sn = ptr) "pointer skipped a packet the ingress holds";
        assert !rebuilding(ptr) "pointer skipped a packet being rebuilt";
        cover "lost packet skipped" true;
        if drain then cover "lost packet skipped by a drain" true; endif;
        desc.kind := EMIT_LOST;
      endif;
      desc.sn := ptr;
      desc.close := is_last(ptr) & result = POINT_DATA;

      -- The column closes behind its last row. Earlier rows have been read
      -- out already, so their slots are freed at once.
      if is_last(ptr) then
        for r : 0..ROWS-2 do
          if valid(plus(base_of(ptr), r * COLUMNS)) then
            assert !(astate = RUNNING & aread.sn = plus(base_of(ptr), r * COLUMNS))
                   "slot freed during its readout";
            free_data(plus(base_of(ptr), r * COLUMNS) % SLOTS);
          endif;
        end;
        if (parity[c].state = PARITY_FULL | parity[c].state = PARITY_REBUILT)
           & parity[c].base = base_of(ptr) & result != POINT_REBUILT then
          assert parity[c].state = PARITY_FULL "rebuilt packet released before it was read";
          free_parity(c);
        endif;
      endif;
      ptr := plus(ptr, 1);
    else
    endswitch;
  endif;

  -- recovery reads one covered slot a cycle, then fills the parity slot
  if rstate = RUNNING then
    if plus(parity[rcolumn].base, rrow * COLUMNS) != rlost then
      assert valid(plus(parity[rcolumn].base, rrow * COLUMNS)) "covered slot changed during recovery";
      racc := racc ^ data[plus(parity[rcolumn].base, rrow * COLUMNS) % SLOTS].payload;
    endif;
    if rrow = ROWS - 1 then
      assert racc = onehot(rlost) "rebuilt packet differs from the lost one";
      assert parity[rcolumn].state = PARITY_RECOVERING "parity slot changed during recovery";
      parity[rcolumn].state := PARITY_REBUILT;
      parity[rcolumn].lost := rlost;
      parity[rcolumn].payload := racc;
      owed[rlost] := true;
      cover "packet rebuilt" true;
      rstate := FREE;
      undefine rcolumn;
      undefine rrow;
      undefine rlost;
      undefine racc;
    else
      rrow := rrow + 1;
    endif;
  elsif start_r then
    rstate := RUNNING;
    rcolumn := column;
    rrow := 0;
    rlost := missing;
    racc := parity[column].payload;
    parity[column].state := PARITY_RECOVERING;
    if drain then cover "recovery during a drain" true; endif;
  endif;

  -- commit at tun_tlast, beside the operation
  if commit then
    head := queue[0];
    pop();
    if head.packet.kind = DATA then
      assert filling(head.packet.sn) "committed data slot not filling";
      if good then
        data[head.packet.sn % SLOTS].state := DATA_VALID;
        data[head.packet.sn % SLOTS].payload := onehot(head.packet.sn);
        if head.load then
          cover "pointer loaded" true;
          loaded := true;
          ptr := load_sn;
          pending := false;
          undefine load_sn;
            endif;
      else
        cover "malformed data packet freed at tun_tlast" true;
        if head.load then cover "malformed loading packet" true; endif;
        free_data(head.packet.sn % SLOTS);
        owed[head.packet.sn] := false;
        if loaded & qheld & held(head.packet.sn) then
          owed[head.packet.sn] := true;
          qowner := true;
        endif;
        if head.load then
          pending := false;
          undefine load_sn;
        endif;
      endif;
    else
      c := head.packet.sn % COLUMNS;
      assert parity[c].state = PARITY_FILLING & parity[c].base = head.packet.sn
             "committed parity slot not filling";
      if !good then
        free_parity(c);
      elsif loaded & closed(head.packet.sn) then
        cover "parity dropped at tun_tlast" true;
        free_parity(c);
      else
        parity[c].state := PARITY_FULL;
      endif;
    endif;
  endif;

  -- query verdict
  if query_now then
    cover "data held in the ahead band" query.kind = DATA & verdict = HOLD & loaded
      & dist(query.sn, ptr) >= WINDOW & dist(query.sn, ptr) < AHEAD;
    cover "data held behind an owned slot" query.kind = DATA & verdict = HOLD & loaded
      & dist(query.sn, ptr) < WINDOW;
    cover "data held behind the loading packet" query.kind = DATA & verdict = HOLD & pending;
    cover "held query decided at the load" load_now & verdict != HOLD;
    cover "parity held" query.kind = PARITY & verdict = HOLD;
    cover "parity held behind a row being written" query.kind = PARITY & verdict = HOLD
      & column_filling(query.sn);
    cover "late parity of a reused column dropped" verdict = DROP_CLOSED
      & valid(plus(query.sn, SLOTS));
    cover "parity of a complete column dropped" verdict = DROP_COMPLETE;
    cover "parity written behind the pointer" query.kind = PARITY & verdict = WRITE
      & dist(query.sn, ptr) >= HALF;
    cover "parity dropped while unloaded" verdict = DROP_UNLOADED;
    cover "duplicate of a packet being rebuilt dropped" verdict = DROP_DUPLICATE
      & rebuilding(query.sn);
    cover "resync" verdict = RESYNC;
    cover "malformed packet ahead dropped" verdict = DROP_MALFORMED;
    cover "held packet written" qheld & verdict = WRITE;

    -- Parity never waits behind a slot that no packet ahead is writing,
    -- and is never stored for a column whose rows are all valid.
    if query.kind = PARITY & verdict = WRITE then
      assert present_count(query.sn) < ROWS "parity of a complete column stored";
      assert forall r : row_t do !queued(plus(query.sn, r * COLUMNS)) end
        "parity decided ahead of a row being written";
    endif;

    switch verdict
    case WRITE:
      if query.kind = DATA then
        owed[query.sn] := true;
        data[query.sn % SLOTS].state := DATA_FILLING;
        data[query.sn % SLOTS].tag := query.sn;
        data[query.sn % SLOTS].payload := onehot(query.sn);
      else
        c := query.sn % COLUMNS;
        parity[c].state := PARITY_FILLING;
        parity[c].base := query.sn;
        undefine parity[c].lost;
        parity[c].payload := column_payload(query.sn);
      endif;
      push(query, false);
      query_done();
    case LOAD:
      if qheld then cover "held packet loads the pointer" true; endif;
      owed[query.sn] := true;
      pending := true;
      load_sn := query.sn;
      data[query.sn % SLOTS].state := DATA_FILLING;
      data[query.sn % SLOTS].tag := query.sn;
      data[query.sn % SLOTS].payload := onehot(query.sn);
      push(query, true);
      query_done();
    case HOLD:
      if query.kind = DATA & loaded & !drain & !owed[query.sn] then
        owed[query.sn] := true;
        qowner := true;
      endif;
      qheld := true;
    case RESYNC:
      drain := true;
      qheld := true;
    else
      query_done();
    endswitch;
  endif;

  -- pointer turns since the held query was last decided
  if query_now then
    turns := 0;
  elsif op = OP_POINTER & qheld then
    turns := turns + 1;
  endif;

  -- a new header word enters the query register
  if arrive then
    qvalid := true;
    qheld := false;
    qowner := false;
    query := p;
    turns := 0;
  endif;

  rebase();
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for s : slot_t do
    free_data(s);
  end;
  for c : column_t do
    free_parity(c);
  end;
  for n : sn_t do
    owed[n] := false;
  end;
  loaded := false;
  undefine ptr;
  drain := false;
  pending := false;
  undefine load_sn;
  qvalid := false;
  qheld := false;
  qowner := false;
  undefine query;
  turns := 0;
  undefine queue;
  qcount := 0;
  rstate := FREE;
  undefine rcolumn;
  undefine rrow;
  undefine rlost;
  undefine racc;
  undefine desc;
  desc.kind := EMIT_NONE;
  astate := FREE;
  undefine aread;
  undefine aleft;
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

ruleset b : bag_t do
  -- While the pointer is unloaded, the packet that will load it stands in
  -- for the pointer.
  rule "send data"
    !due & !bag[b].used & (!loaded | dist(next_sn, ptr) <= AHEAD + 1)
    & (loaded | !pending | dist(next_sn, load_sn) <= AHEAD + 1)
    & (loaded | pending | !qvalid | query.kind = PARITY | dist(next_sn, query.sn) <= AHEAD + 1)
    & forall i : bag_t do bag[i].used -> dist(next_sn, bag[i].packet.sn) <= DELAY end
  ==>
  begin
    bag[b].used := true;
    bag[b].packet.kind := DATA;
    bag[b].packet.sn := next_sn;
    if is_last(next_sn) then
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

  rule "lose"
    bag[b].used
  ==>
  begin
    undefine bag[b];
    bag[b].used := false;
  end;
end;

-- ============================================================================
-- Decision cycle
-- ============================================================================

-- Free choices of a cycle: the header word taken (from the network, as a
-- copy, or none), the operation selected, the tun_tlast of the oldest
-- packet being written, good or malformed, bb_tready low and the column
-- wait running out. OP_QUERY_TAIL is a query for a packet 8 or more ahead
-- whose malformed end is already in the input buffer. A new header is
-- decided ahead of every other operation once the write stage can take it,
-- as in the RTL, or the pointer could run 16 SNs past it. A held query is
-- retried in every third operation slot of the RTL, so the pointer is
-- selected at most RETRY times in between, or held parity could fall 16
-- SNs behind and alias ahead.
function far(sn : sn_t; reference : sn_t) : boolean;
begin
  return dist(sn, reference) >= AHEAD & dist(sn, reference) < HALF;
end;

function enabled(op : op_t; column : column_t; tlast : tlast_t;
                 stall : boolean; expire : boolean) : boolean;
begin
  return (!(op = OP_QUERY | op = OP_QUERY_TAIL) | (qvalid & (qcount < QUEUE | tlast != NO_TLAST)))
         & (op != OP_QUERY_TAIL
            | (query.kind = DATA & !drain
               & ((loaded & far(query.sn, ptr))
                  | (tlast = TLAST_GOOD & qcount > 0 & queue[0].load
                  & far(query.sn, load_sn)))))
         & (op != OP_POINTER | (loaded & desc.kind = EMIT_NONE & astate = FREE))
         & (op != OP_POINTER | !qheld | turns < RETRY)
         & (!qvalid | qheld | !(qcount < QUEUE | tlast != NO_TLAST)
            | op = OP_QUERY | op = OP_QUERY_TAIL)
         & (op != OP_CHECK | (rstate = FREE & parity[column].state = PARITY_FULL))
         & (op = OP_CHECK | column = 0)
         & (tlast = NO_TLAST | qcount > 0)
         & (tlast != NO_TLAST | qcount = 0 | qvalid)
         & (!stall | astate = RUNNING | desc.kind != EMIT_NONE)
         & (!expire | op = OP_POINTER);
end;

ruleset b : bag_t; op : op_t; column : column_t; tlast : tlast_t;
        stall : boolean; expire : boolean do
  rule "cycle, packet arrives"
    bag[b].used & !qvalid & enabled(op, column, tlast, stall, expire)
  ==>
  var p : packet_t;
  begin
    p := bag[b].packet;
    undefine bag[b];
    bag[b].used := false;
    clock(true, p, op, column, tlast, stall, expire);
  end;

  rule "cycle, copy arrives"
    bag[b].used & !qvalid & enabled(op, column, tlast, stall, expire)
  ==>
  begin
    clock(true, bag[b].packet, op, column, tlast, stall, expire);
  end;
end;

ruleset op : op_t; column : column_t; tlast : tlast_t;
        stall : boolean; expire : boolean do
  rule "cycle"
    enabled(op, column, tlast, stall, expire)
  ==>
  var none : packet_t;
  begin
    undefine none;
    clock(false, none, op, column, tlast, stall, expire);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "data slot holds one live packet"
  forall s : slot_t do
    (data[s].state != DATA_FREE ->
      (data[s].tag % SLOTS = s
       & data[s].payload = onehot(data[s].tag)
       & (data[s].state = DATA_FILLING -> queued(data[s].tag))))
    & ((loaded & data[s].state = DATA_FILLING) -> dist(data[s].tag, ptr) < WINDOW)
    & (!loaded -> (data[s].state = DATA_FREE
                   | (pending & data[s].state = DATA_FILLING & data[s].tag = load_sn)))
    & ((loaded & data[s].state = DATA_VALID) ->
        (dist(data[s].tag, ptr) < WINDOW
         | (!closed(base_of(data[s].tag)) & dist(data[s].tag, ptr) >= HALF)
         | issued(data[s].tag)))
  end;

invariant "parity slot holds one live column"
  forall c : column_t do
    parity[c].state != PARITY_FREE ->
      (parity[c].base % COLUMNS = c
       & parity[c].base % SLOTS < COLUMNS
       & loaded
       & (parity[c].state != PARITY_FILLING -> !closed(parity[c].base)
          | (parity[c].state = PARITY_REBUILT & issued(parity[c].lost)))
       & (parity[c].state = PARITY_REBUILT ->
            (base_of(parity[c].lost) = parity[c].base
             & !valid(parity[c].lost) & !filling(parity[c].lost)
             & (dist(parity[c].lost, ptr) < AHEAD | issued(parity[c].lost)))))
  end;

invariant "owed packet is stored, rebuilt, held or in readout"
  forall n : sn_t do
    owed[n] ->
      (issued(n)
       | (loaded & dist(n, ptr) < AHEAD
          & (valid(n) | filling(n) | rebuilt(n) | (qowner & held(n))))
       | (!loaded & pending & n = load_sn & filling(n)))
  end;

invariant "one copy of each packet"
  forall n : sn_t do
    !((valid(n) | filling(n)) & (rebuilt(n) | rebuilding(n)))
    & !(held(n) & qowner & (valid(n) | filling(n) | rebuilt(n) | rebuilding(n)))
  end;

invariant "write queue in order"
  forall i : queue_t do
    i < qcount -> (queue[i].load -> (i = 0 & pending & queue[i].packet.sn = load_sn))
  end;

liveness "ingress is not stuck"
  !qvalid & qcount = 0;

liveness "slots drain"
  forall s : slot_t do data[s].state = DATA_FREE end
  & forall c : column_t do parity[c].state = PARITY_FREE end;
