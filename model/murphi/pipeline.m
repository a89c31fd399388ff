-- Lookup pipeline, slots, core order and installs of one table set, cycle by cycle

const
  NUM_CONNS: 2;
  NUM_SLOTS: 2;
  NUM_WAYS: 2;
  FRONT_SIZE: 4;
  MAX_FLIGHT: FRONT_SIZE + 3 + NUM_SLOTS;
  WAIT_LIMIT: 5;

  -- Planted faults, each removing one rule of the design. make model-faults
  -- runs every one and expects an error from each.
  NO_FAULT: 0;
  FAULT_ORDER: 1;
  FAULT_MATCH_LOADED: 2;
  FAULT_LOOKUP_BEFORE_WB: 3;
  FAULT_NO_REPLAY: 4;
  FAULT_NO_MARK: 5;
  FAULT_EARLY_WALKER: 6;
  FAULT_NO_OLDER_WAIT: 7;
  FAULT_INSTALL_OVERWRITES: 8;
  FAULT_CHAIN_ON_SWITCH: 9;
  FAULT: NO_FAULT;

type
  conn_t: scalarset(NUM_CONNS);
  way_t: 0..NUM_WAYS-1;
  slot_t: 0..NUM_SLOTS-1;
  age_t: 0..MAX_FLIGHT-1;
  front_t: 0..FRONT_SIZE-1;

  -- Each segment raises seg_count. A copy keeps only whether it is behind
  -- the latest value, which is all that the data check needs, and
  -- hold_link_valid stands for the pool list.
  context_t: record
    behind: boolean;
    linked: boolean;
  end;

  -- older means accepted before the first beat of the install in progress
  header_t: record
    valid: boolean;
    conn: conn_t;
    age: age_t;
    older: boolean;
    hit: boolean;
    way: way_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_LOAD, SLOT_WAIT, SLOT_READY, SLOT_RUN, SLOT_WB };

  -- chained means that a newer slot takes the context at the switch
  slot_entry_t: record
    state: slot_state_t;
    conn: conn_t;
    age: age_t;
    hit: boolean;
    way: way_t;
    ctx: context_t;
    chained: boolean;
    next: slot_t;
  end;

  load_t: record
    valid: boolean;
    slot: slot_t;
    ctx: context_t;
  end;

  inst_state_t: enum { INST_IDLE, INST_OFFERED, INST_BEATS, INST_LOOKUP, INST_WAIT,
                       INST_READ, INST_WRITE, INST_SEND };
  msg_t: enum { MSG_MISS, MSG_EVICT };

  state_t: record
    -- tag and context macros of the set, and one pool entry
    tag: array [way_t] of record
      valid: boolean;
      conn: conn_t;
    end;
    ctx: array [way_t] of context_t;
    pool_owned: boolean;
    pool_owner: conn_t;

    -- cycle 0 register with the replays ahead of it, then cycles 1 to 5
    front: array [front_t] of header_t;
    p1: header_t;
    p2: header_t;
    p3: header_t;
    load: array [0..1] of load_t;

    -- slots in allocation order, and the core
    slot: array [slot_t] of slot_entry_t;
    order: array [slot_t] of slot_t;
    order_count: 0..NUM_SLOTS;
    core_busy: boolean;
    core_slot: slot_t;

    -- install, with the eviction buffer
    inst: record
      state: inst_state_t;
      conn: conn_t;
      way: way_t;
      beats: 0..1;
      evict: boolean;
      mark: boolean;
      victim: conn_t;
      waited: 0..WAIT_LIMIT;
    end;

    -- miss link output, one message leaving in any cycle with miss_ready
    miss_out: record
      busy: boolean;
      msg: msg_t;
      conn: conn_t;
    end;

    -- connections whose latest context the host keeps
    held: array [conn_t] of boolean;

    -- The host's copy of a connection in the table is behind once a segment
    -- has run. Only the overwrite fault reads it, so it is kept there alone.
    copy_behind: array [conn_t] of boolean;
  end;

var
  s: state_t;


-- queries on a state

function in_table(var st: state_t; c: conn_t): boolean;
begin
  return exists w: way_t do st.tag[w].valid & st.tag[w].conn = c end;
end;

function evict_in_flight(var st: state_t; c: conn_t): boolean;
begin
  return (st.miss_out.busy & st.miss_out.msg = MSG_EVICT & st.miss_out.conn = c)
       | ((st.inst.state = INST_WRITE | st.inst.state = INST_SEND)
          & st.inst.evict & st.inst.victim = c);
end;

-- LOAD, READY, RUN and WB slots carry the connection's context, WAIT ones don't
function live_slot(var st: state_t; i: slot_t): boolean;
begin
  return st.slot[i].state != SLOT_FREE & st.slot[i].state != SLOT_WAIT & st.slot[i].hit;
end;

function slot_on_way(var st: state_t; w: way_t): boolean;
begin
  return exists i: slot_t do
    st.slot[i].state != SLOT_FREE & st.slot[i].hit & st.slot[i].way = w
  end;
end;

-- a header in cycle 3 that names the victim waits there
function held(var st: state_t; h: header_t): boolean;
begin
  return h.valid & h.hit & st.inst.mark & h.way = st.inst.way & FAULT != FAULT_NO_MARK;
end;

function any_older(var st: state_t): boolean;
begin
  return st.p1.older | st.p2.older | st.p3.older
       | exists i: front_t do st.front[i].older end;
end;

function in_flight(var st: state_t): age_t;
var
  n: 0..MAX_FLIGHT;
begin
  n := 0;
  for i: front_t do
    if st.front[i].valid then n := n + 1; end;
  end;
  if st.p1.valid then n := n + 1; end;
  if st.p2.valid then n := n + 1; end;
  if st.p3.valid then n := n + 1; end;
  n := n + st.order_count;
  return n;
end;


-- updates

procedure clear_header(var h: header_t);
begin
  undefine h;
  h.valid := false;
  h.older := false;
end;

procedure clear_slot(i: slot_t);
begin
  undefine s.slot[i];
  s.slot[i].state := SLOT_FREE;
end;

procedure clear_load(k: 0..1);
begin
  undefine s.load[k];
  s.load[k].valid := false;
end;

procedure clear_inst();
begin
  undefine s.inst;
  s.inst.state := INST_IDLE;
  s.inst.mark := false;
  s.inst.waited := 0;
end;

procedure clear_miss_out();
begin
  undefine s.miss_out;
  s.miss_out.busy := false;
end;

procedure push_front(h: header_t);
var
  placed: boolean;
begin
  placed := false;
  for i: front_t do
    if !placed & !s.front[i].valid then
      s.front[i] := h;
      placed := true;
    end;
  end;
  assert placed "front queue overflow";
end;

procedure replay(h: header_t);
var
  again: header_t;
begin
  if h.valid then
    again := h;
    undefine again.hit;
    undefine again.way;
    push_front(again);
  end;
end;

procedure pop_front();
begin
  for i: front_t do
    if i < FRONT_SIZE - 1 then
      s.front[i] := s.front[i + 1];
    end;
  end;
  clear_header(s.front[FRONT_SIZE - 1]);
end;

procedure remove_order(r: slot_t);
var
  found: boolean;
begin
  found := false;
  for k: slot_t do
    if k < s.order_count then
      if found then
        s.order[k - 1] := s.order[k];
      elsif s.order[k] = r then
        found := true;
      end;
    end;
  end;
  assert found "finished slot not in the order queue";
  s.order_count := s.order_count - 1;
  undefine s.order[s.order_count];
end;

procedure age_all();
begin
  for i: front_t do
    if s.front[i].valid then s.front[i].age := s.front[i].age - 1; end;
  end;
  if s.p1.valid then s.p1.age := s.p1.age - 1; end;
  if s.p2.valid then s.p2.age := s.p2.age - 1; end;
  if s.p3.valid then s.p3.age := s.p3.age - 1; end;
  for i: slot_t do
    if s.slot[i].state != SLOT_FREE & s.slot[i].state != SLOT_WB then
      s.slot[i].age := s.slot[i].age - 1;
    end;
  end;
end;

procedure set_older(var h: header_t);
begin
  if h.valid then h.older := true; end;
end;

-- a segment or an install of c leaves every other copy of its context behind
procedure behind_all(c: conn_t);
begin
  for w: way_t do
    if s.tag[w].valid & s.tag[w].conn = c then
      s.ctx[w].behind := true;
    end;
  end;
  for i: slot_t do
    if s.slot[i].state != SLOT_FREE & s.slot[i].hit & s.slot[i].conn = c
       & !isundefined(s.slot[i].ctx.behind) then
      s.slot[i].ctx.behind := true;
    end;
  end;
  for k: 0..1 do
    if s.load[k].valid then
      if s.slot[s.load[k].slot].conn = c then
        s.load[k].ctx.behind := true;
      end;
    end;
  end;
end;

procedure release_list(c: conn_t);
begin
  if s.pool_owned & s.pool_owner = c then
    s.pool_owned := false;
    undefine s.pool_owner;
  end;
end;


-- One clk cycle. Decisions read now and updates go to s, so that every
-- register changes at the same edge.

procedure cycle(core_op: 0..2; miss_ready: boolean);
var
  now: state_t;
  inst_ctx: boolean;
  inst_tag: boolean;
  writing: boolean;
  wb_found: boolean;
  wb: slot_t;
  finishing: boolean;
  descriptor: boolean;
  first_beat: boolean;
  free_found: boolean;
  free_slot: slot_t;
  tail_found: boolean;
  tail: slot_t;
  p3_moves: boolean;
  p2_moves: boolean;
  p1_moves: boolean;
  h: header_t;
  x: context_t;
  r: slot_t;
  q: slot_t;
  w: way_t;
  ready_found: boolean;
  segment: boolean;
  installed: boolean;
  stale: boolean;
  dest: slot_t;
begin
  now := s;
  descriptor := false;
  first_beat := false;
  segment := false;
  installed := false;
  stale := false;

  -- arbiter, install first, then write-back, then lookups
  inst_ctx := now.inst.state = INST_READ | now.inst.state = INST_WRITE;
  inst_tag := now.inst.state = INST_LOOKUP | now.inst.state = INST_WRITE;
  writing := now.inst.state = INST_WRITE & FAULT != FAULT_NO_REPLAY;
  wb_found := false;
  if !inst_ctx then
    for i: slot_t do
      if !wb_found & now.slot[i].state = SLOT_WB then
        wb_found := true;
        wb := i;
      end;
    end;
  end;

  -- miss link
  if now.miss_out.busy & miss_ready then
    if now.miss_out.msg = MSG_EVICT then
      assert !now.held[now.miss_out.conn] "EVICT of a connection that the host holds";
      s.held[now.miss_out.conn] := true;
      s.copy_behind[now.miss_out.conn] := false;
    end;
    clear_miss_out();
  end;

  -- core ends the running slot or starts the oldest one
  finishing := now.core_busy & core_op > 0;
  if finishing then
    r := now.core_slot;
    assert now.slot[r].age = 0 "descriptor out of order";
    descriptor := true;
    remove_order(r);
    s.core_busy := false;
    undefine s.core_slot;
    if now.inst.state = INST_WAIT then
      assert now.inst.waited < WAIT_LIMIT "install waits too long";
      s.inst.waited := now.inst.waited + 1;
    end;

    if now.slot[r].hit then
      x := now.slot[r].ctx;

      -- 1 leaves the list, 2 stores into the free entry or absorbs it
      if core_op = 2 & !x.linked & !now.pool_owned then
        s.pool_owned := true;
        s.pool_owner := now.slot[r].conn;
        x.linked := true;
      elsif core_op = 2 & x.linked then
        s.pool_owned := false;
        undefine s.pool_owner;
        x.linked := false;
      end;

      -- slot switch, forwarding to the chained slot without a write-back
      if now.slot[r].chained then
        dest := now.slot[r].next;
        s.slot[dest].ctx := x;
        s.slot[dest].state := SLOT_READY;
        clear_slot(r);
      else
        dest := r;
        s.slot[r].state := SLOT_WB;
        s.slot[r].ctx := x;
        undefine s.slot[r].age;
      end;
      segment := true;
    else
      clear_slot(r);
    end;
  elsif !now.core_busy & now.order_count > 0 then
    ready_found := false;
    if now.slot[now.order[0]].state = SLOT_READY then
      ready_found := true;
      r := now.order[0];
    elsif FAULT = FAULT_ORDER then
      for k: slot_t do
        if !ready_found & k < now.order_count then
          if now.slot[now.order[k]].state = SLOT_READY then
            ready_found := true;
            r := now.order[k];
          end;
        end;
      end;
    end;
    if ready_found then
      if now.slot[r].hit then
        assert !now.slot[r].ctx.behind "segment without the latest context";
        if now.slot[r].ctx.linked then
          assert now.pool_owned & now.pool_owner = now.slot[r].conn
            "segment follows a stale hold_link";
        end;
      end;
      s.slot[r].state := SLOT_RUN;
      s.core_busy := true;
      s.core_slot := r;
    end;
  end;

  -- cycles 4 and 5
  if now.load[1].valid then
    s.slot[now.load[1].slot].ctx := now.load[1].ctx;
    s.slot[now.load[1].slot].state := SLOT_READY;
  end;
  s.load[1] := now.load[0];
  clear_load(0);

  -- cycle 3 match and allocation
  p3_moves := false;
  free_found := false;
  for i: slot_t do
    if !free_found & now.slot[i].state = SLOT_FREE then
      free_found := true;
      free_slot := i;
    end;
  end;
  h := now.p3;
  if h.valid & !writing & !held(now, h) & free_found then
    q := free_slot;
    if h.hit then
      assert now.tag[h.way].valid & now.tag[h.way].conn = h.conn
        "lookup result used after the tag changed";
      tail_found := false;
      for i: slot_t do
        if now.slot[i].state != SLOT_FREE & now.slot[i].hit & now.slot[i].way = h.way
           & !now.slot[i].chained
           & !(FAULT = FAULT_MATCH_LOADED & now.slot[i].state = SLOT_LOAD)
           & !(FAULT = FAULT_LOOKUP_BEFORE_WB & now.slot[i].state = SLOT_WB) then
          tail_found := true;
          tail := i;
        end;
      end;

      -- A slot that ends its segment in this cycle has passed its switch,
      -- so the header waits for the write-back as if the slot were in WB.
      if tail_found & (now.slot[tail].state = SLOT_WB
                       | (finishing & tail = now.core_slot & FAULT != FAULT_CHAIN_ON_SWITCH)) then
        p3_moves := false;
      elsif tail_found then
        p3_moves := true;
        s.slot[tail].chained := true;
        s.slot[tail].next := q;
        s.slot[q].state := SLOT_WAIT;
      elsif !inst_ctx & (!wb_found | FAULT = FAULT_LOOKUP_BEFORE_WB) then
        wb_found := false;
        p3_moves := true;
        s.slot[q].state := SLOT_LOAD;
        s.load[0].valid := true;
        s.load[0].slot := q;
        s.load[0].ctx := now.ctx[h.way];
      end;
    elsif !now.miss_out.busy & now.inst.state != INST_SEND then
      p3_moves := true;
      s.miss_out.busy := true;
      s.miss_out.msg := MSG_MISS;
      s.miss_out.conn := h.conn;
      s.slot[q].state := SLOT_READY;
    end;

    if p3_moves then
      s.slot[q].conn := h.conn;
      s.slot[q].age := h.age;
      s.slot[q].hit := h.hit;
      s.slot[q].chained := false;
      if h.hit then
        s.slot[q].way := h.way;
      end;
      s.order[s.order_count] := q;
      s.order_count := s.order_count + 1;
      clear_header(s.p3);
    end;
  end;

  -- write-back reaches the macros, and the slot is free from the next cycle
  if wb_found then
    w := now.slot[wb].way;
    assert now.tag[w].valid & now.tag[w].conn = now.slot[wb].conn
      "write-back to a way that changed";
    s.ctx[w] := now.slot[wb].ctx;
    clear_slot(wb);
  end;

  -- cycles 2, 1 and 0 move up when the stage ahead moves, except while
  -- an install writes the set
  p2_moves := false;
  p1_moves := false;
  if !writing then
    if now.p2.valid & (!now.p3.valid | p3_moves) then
      s.p3 := now.p2;
      clear_header(s.p2);
      p2_moves := true;
    end;

    if now.p1.valid & (!now.p2.valid | p2_moves) & !inst_tag then
      s.p2 := now.p1;
      s.p2.hit := false;
      for v: way_t do
        if now.tag[v].valid & now.tag[v].conn = now.p1.conn then
          s.p2.hit := true;
          s.p2.way := v;
        end;
      end;
      clear_header(s.p1);
      p1_moves := true;
    end;

    if now.front[0].valid & (!now.p1.valid | p1_moves) then
      s.p1 := now.front[0];
      pop_front();
    end;
  end;

  -- install unit
  switch now.inst.state
  case INST_OFFERED:
    first_beat := true;
    s.inst.state := INST_BEATS;
    s.inst.beats := 1;

  case INST_BEATS:
    if now.inst.beats = 0 then
      s.inst.state := INST_LOOKUP;
      undefine s.inst.beats;
    else
      s.inst.beats := now.inst.beats - 1;
    end;

  case INST_LOOKUP:
    -- an install that finds its own ID is discarded
    if in_table(now, now.inst.conn) & FAULT != FAULT_INSTALL_OVERWRITES then
      clear_inst();
    else
      s.inst.evict := false;
      s.inst.state := INST_WAIT;
      if in_table(now, now.inst.conn) then
        for v: way_t do
          if now.tag[v].valid & now.tag[v].conn = now.inst.conn then
            s.inst.way := v;
          end;
        end;
        s.inst.mark := true;
      elsif now.tag[now.inst.way].valid then
        s.inst.evict := true;
        s.inst.victim := now.tag[now.inst.way].conn;
        s.inst.mark := true;
      end;
      if s.inst.evict & FAULT = FAULT_EARLY_WALKER then
        release_list(s.inst.victim);
      end;
    end;

  case INST_WAIT:
    if !slot_on_way(now, now.inst.way) | !now.inst.mark then
      if !any_older(now) | held(now, now.p3) | FAULT = FAULT_NO_OLDER_WAIT then
        if now.inst.evict then
          s.inst.state := INST_READ;
        else
          s.inst.state := INST_WRITE;
        end;
      end;
    end;

  case INST_READ:
    w := now.inst.way;
    assert !now.ctx[w].behind "EVICT without the latest context";
    assert !exists i: slot_t do live_slot(now, i) & now.slot[i].conn = now.inst.victim end
      "EVICT of a connection that a slot holds";
    if now.ctx[w].linked then
      release_list(now.inst.victim);
    end;
    s.inst.state := INST_WRITE;

  case INST_WRITE:
    w := now.inst.way;

    -- lookups of the set in cycles 1 to 3 go back ahead of cycle 0
    if writing then
      for k: front_t do
        clear_header(s.front[k]);
      end;
      replay(now.p3);
      replay(now.p2);
      replay(now.p1);
      for k: front_t do
        if now.front[k].valid then push_front(now.front[k]); end;
      end;
      for k: front_t do
        if s.front[k].older & !held(now, now.p3) then
          error "header accepted before the install sees the new table";
        end;
      end;
      clear_header(s.p1);
      clear_header(s.p2);
      clear_header(s.p3);
    end;

    if now.tag[w].valid & now.tag[w].conn = now.inst.conn then
      release_list(now.inst.conn);
      stale := now.copy_behind[now.inst.conn];
    end;
    installed := true;
    s.tag[w].valid := true;
    s.tag[w].conn := now.inst.conn;
    s.ctx[w].behind := false;
    s.ctx[w].linked := false;

    s.inst.mark := false;
    if now.inst.evict then
      s.inst.state := INST_SEND;
    else
      clear_inst();
    end;

  case INST_SEND:
    if !now.miss_out.busy then
      s.miss_out.busy := true;
      s.miss_out.msg := MSG_EVICT;
      s.miss_out.conn := now.inst.victim;
      clear_inst();
    end;
  endswitch;

  -- older marks of the install in progress
  if first_beat then
    for k: front_t do set_older(s.front[k]); end;
    set_older(s.p1);
    set_older(s.p2);
    set_older(s.p3);
  end;
  if s.inst.state = INST_IDLE | s.inst.state = INST_SEND then
    for k: front_t do s.front[k].older := false; end;
    s.p1.older := false;
    s.p2.older := false;
    s.p3.older := false;
  end;

  if descriptor then
    age_all();
  end;

  -- every other copy of the context that was written is now behind
  if segment then
    behind_all(now.slot[r].conn);
    s.slot[dest].ctx.behind := false;
    if FAULT = FAULT_INSTALL_OVERWRITES then
      s.copy_behind[now.slot[r].conn] := true;
    end;
  end;
  if installed then
    behind_all(now.inst.conn);
    s.ctx[now.inst.way].behind := stale;
  end;
end;

procedure accept(c: conn_t);
var
  h: header_t;
begin
  h.valid := true;
  h.conn := c;
  h.age := in_flight(s);
  h.older := false;
  push_front(h);
end;


startstate "after the sweep"
begin
  undefine s;
  for w: way_t do
    s.tag[w].valid := false;
  end;
  s.pool_owned := false;
  for k: front_t do
    clear_header(s.front[k]);
  end;
  clear_header(s.p1);
  clear_header(s.p2);
  clear_header(s.p3);
  clear_load(0);
  clear_load(1);
  for i: slot_t do
    clear_slot(i);
  end;
  s.order_count := 0;
  s.core_busy := false;
  clear_inst();
  clear_miss_out();
  for c: conn_t do
    s.held[c] := true;
    s.copy_behind[c] := false;
  end;
end;


-- clock, with what the ports and the core offer in the cycle

-- core_op 1 ends the segment and leaves the pool list, 2 changes it
function core_choice(core_op: 0..2): boolean;
begin
  if core_op = 0 then
    return true;
  end;
  if !s.core_busy then
    return false;
  end;
  if core_op = 1 then
    return true;
  end;
  return s.slot[s.core_slot].hit
       & (s.slot[s.core_slot].ctx.linked | !s.pool_owned);
end;

ruleset c: conn_t; core_op: 0..2; miss_ready: boolean do
  rule "cycle with a header"
    core_choice(core_op) & (miss_ready | s.miss_out.busy)
    & !s.front[1].valid & s.inst.state != INST_WRITE
  ==>
  begin
    cycle(core_op, miss_ready);
    if !s.front[0].valid then
      accept(c);
    end;
  end;
end;

ruleset core_op: 0..2; miss_ready: boolean do
  rule "cycle without a header"
    core_choice(core_op) & (miss_ready | s.miss_out.busy)
  ==>
  begin
    cycle(core_op, miss_ready);
  end;
end;


-- Host offers a message to an idle install unit. An INSTALL of a connection
-- in the table is a second answer to its misses.

ruleset c: conn_t; w: way_t do
  rule "host offers INSTALL"
    s.inst.state = INST_IDLE & (s.held[c] | in_table(s, c))
  ==>
  begin
    s.inst.state := INST_OFFERED;
    s.inst.conn := c;
    s.inst.way := w;
    s.held[c] := false;
  end;
end;

-- checks

invariant "one ID in one way"
  forall w: way_t do forall v: way_t do
    (w != v & s.tag[w].valid & s.tag[v].valid) -> s.tag[w].conn != s.tag[v].conn
  end end;

invariant "one live context per connection"
  forall i: slot_t do forall j: slot_t do
    (i != j & live_slot(s, i) & live_slot(s, j)) -> s.slot[i].conn != s.slot[j].conn
  end end;

invariant "every slot's connection is in its way"
  forall i: slot_t do
    (s.slot[i].state != SLOT_FREE & s.slot[i].hit)
    -> (s.tag[s.slot[i].way].valid & s.tag[s.slot[i].way].conn = s.slot[i].conn)
  end;

invariant "a held connection is nowhere else"
  forall c: conn_t do
    s.held[c]
    -> (!in_table(s, c) & !evict_in_flight(s, c)
        & !(s.inst.state != INST_IDLE & s.inst.conn = c))
  end;

invariant "every pool entry belongs to a connection in the table"
  s.pool_owned -> in_table(s, s.pool_owner);
