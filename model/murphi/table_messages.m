-- Connection table against the miss/install link, one set, message by message

const
  NUM_WAYS: 2;
  POOL_SIZE: 1;
  COUNT_MOD: 2;
  HOST_QUEUE: 2;

  -- Planted faults, each removing one rule of the design or of the host.
  -- make model-faults runs every one and expects an error from each.
  NO_FAULT: 0;
  FAULT_FRAME_BY_COUNT: 1;
  FAULT_STALE_LINK: 2;
  FAULT_NO_OWN_LOOKUP: 3;
  FAULT_INSTALL_OVERWRITES: 4;
  FAULT_DISCARD_FREES_LIST: 5;
  FAULT_HOST_IGNORES_EVICT: 6;
  FAULT_HOST_KEEPS_AFTER_RESET: 7;
  FAULT_HOST_WAITS_FOR_INSTALL: 8;
  FAULT_HOST_DROPS_EVICT: 9;
  FAULT_HOST_TAKES_BACK_OFFERED: 10;
  FAULT: NO_FAULT;

type
  conn_t: scalarset(3);
  way_t: 0..NUM_WAYS-1;
  entry_t: 0..POOL_SIZE-1;
  count_t: 0..COUNT_MOD-1;
  queued_t: 0..HOST_QUEUE;

  link_t: record
    valid: boolean;
    index: entry_t;
  end;

  -- seg_count stands for the whole context, hold_link for the list
  context_t: record
    count: count_t;
    link: link_t;
  end;

  msg_type_t: enum { TYPE_MISS, TYPE_EVICT, TYPE_INSTALL, TYPE_REMOVE };
  beat_kind_t: enum { BEAT_HEAD, BEAT_LOW, BEAT_HIGH };

  -- A sender offers the beat named by next (valid is busy). The receiving
  -- side sees first and the data, while kind is for the checks only.
  sender_t: record
    busy: boolean;
    next: beat_kind_t;
    msg: msg_type_t;
    conn: conn_t;
    way: way_t;
    ctx: context_t;
  end;

  way_entry_t: record
    valid: boolean;
    conn: conn_t;
    ctx: context_t;
  end;

  pool_state_t: enum { POOL_FREE, POOL_OWNED, POOL_WALKER };
  pool_entry_t: record
    state: pool_state_t;
    owner: conn_t;
  end;

  rx_state_t: enum { RX_HEAD, RX_LOW, RX_HIGH, RX_EXEC };

var
  -- block
  table: array [way_t] of way_entry_t;
  pool: array [entry_t] of pool_entry_t;
  rx: record
    state: rx_state_t;
    msg: msg_type_t;
    conn: conn_t;
    way: way_t;
    ctx: context_t;
  end;
  miss_tx: sender_t;

  -- Host, with its copy of every context, the MISS messages it keeps, the
  -- EVICT messages it waits for, and the table as it will be once its own
  -- messages have been carried out.
  host: array [conn_t] of record
    ctx: context_t;
    misses: queued_t;
    expect: boolean;
  end;
  host_table: array [way_t] of record
    valid: boolean;
    conn: conn_t;
  end;
  inst_tx: sender_t;
  host_rx: record
    busy: boolean;
    cut: boolean;
    next: beat_kind_t;
    conn: conn_t;
  end;

  -- seg_count after the last segment of each connection
  latest: array [conn_t] of count_t;

  -- One rst_n per run, so that a state that only a reset could leave fails
  -- the liveness check.
  reset_done: boolean;


-- lookups

function find_way(c: conn_t; var found: way_t): boolean;
begin
  for w: way_t do
    if table[w].valid & table[w].conn = c then
      found := w;
      return true;
    end;
  end;
  return false;
end;

function in_table(c: conn_t): boolean;
begin
  return exists w: way_t do table[w].valid & table[w].conn = c end;
end;

function evict_in_flight(c: conn_t): boolean;
begin
  return (miss_tx.busy & miss_tx.msg = TYPE_EVICT & miss_tx.conn = c)
       | (host_rx.busy & !host_rx.cut & host_rx.conn = c);
end;

function install_on_link(c: conn_t): boolean;
begin
  return (inst_tx.busy & inst_tx.msg = TYPE_INSTALL & inst_tx.conn = c)
       | (rx.state != RX_HEAD & rx.msg = TYPE_INSTALL & rx.conn = c);
end;

function in_host_table(c: conn_t): boolean;
begin
  return exists w: way_t do host_table[w].valid & host_table[w].conn = c end;
end;

-- the host holds the latest context of a connection it has not installed
-- and whose EVICT it does not wait for
function held(c: conn_t): boolean;
begin
  return !in_host_table(c) & !host[c].expect;
end;

function host_queued(): queued_t;
var
  n: 0..HOST_QUEUE * 3;
begin
  n := 0;
  for c: conn_t do
    n := n + host[c].misses;
  end;
  return n;
end;

function host_takes_beats(): boolean;
begin
  return !inst_tx.busy | FAULT != FAULT_HOST_WAITS_FOR_INSTALL;
end;


-- functions

procedure null_link(var l: link_t);
begin
  l.valid := false;
  undefine l.index;
end;

procedure to_walker(l: link_t);
begin
  if l.valid then
    pool[l.index].state := POOL_WALKER;
    undefine pool[l.index].owner;
  end;
end;

procedure clear_rx();
begin
  undefine rx;
  rx.state := RX_HEAD;
end;

procedure clear_sender(var s: sender_t);
begin
  undefine s;
  s.busy := false;
end;

procedure clear_host_rx();
begin
  undefine host_rx;
  host_rx.busy := false;
  host_rx.cut := false;
end;

procedure start_host_message(msg: msg_type_t; c: conn_t);
begin
  inst_tx.busy := true;
  inst_tx.next := BEAT_HEAD;
  inst_tx.msg := msg;
  inst_tx.conn := c;
end;

procedure send_evict(w: way_t);
begin
  clear_sender(miss_tx);
  miss_tx.busy := true;
  miss_tx.next := BEAT_HEAD;
  miss_tx.msg := TYPE_EVICT;
  miss_tx.conn := table[w].conn;
  miss_tx.ctx := table[w].ctx;
  to_walker(table[w].ctx.link);
  if FAULT != FAULT_STALE_LINK then
    null_link(miss_tx.ctx.link);
  end;
end;

procedure clear_block();
begin
  for w: way_t do
    undefine table[w];
    table[w].valid := false;
  end;
  for e: entry_t do
    undefine pool[e];
    pool[e].state := POOL_FREE;
  end;
  clear_rx();
  clear_sender(miss_tx);
end;

procedure clear_host_table();
begin
  for w: way_t do
    undefine host_table[w];
    host_table[w].valid := false;
  end;
end;


startstate "after the sweep"
begin
  clear_block();
  for c: conn_t do
    host[c].ctx.count := 0;
    null_link(host[c].ctx.link);
    host[c].misses := 0;
    host[c].expect := false;
    latest[c] := 0;
  end;
  clear_host_table();
  clear_sender(inst_tx);
  clear_host_rx();
  reset_done := false;
end;


-- host sends

-- The host installs a connection it holds, or answers a MISS with its own
-- copy even when an earlier INSTALL of that connection is on its way.
ruleset c: conn_t; w: way_t do
  rule "host starts INSTALL"
    !inst_tx.busy & (held(c) | host[c].misses > 0)
    & (!host[c].expect | FAULT = FAULT_HOST_IGNORES_EVICT)
  ==>
  begin
    start_host_message(TYPE_INSTALL, c);
    inst_tx.way := w;
    inst_tx.ctx := host[c].ctx;
    if host[c].misses > 0 then
      host[c].misses := host[c].misses - 1;
    end;

    -- the block discards it if the connection is already there
    if !in_host_table(c) then
      if host_table[w].valid then
        host[host_table[w].conn].expect := true;
      end;
      host_table[w].valid := true;
      host_table[w].conn := c;
    end;
  end;
end;

ruleset c: conn_t do
  rule "host starts REMOVE"
    !inst_tx.busy & in_host_table(c)
  ==>
  begin
    start_host_message(TYPE_REMOVE, c);
    host[c].expect := true;
    for w: way_t do
      if host_table[w].valid & host_table[w].conn = c then
        undefine host_table[w];
        host_table[w].valid := false;
      end;
    end;
  end;
end;


-- block takes an inbound beat

rule "block takes an inbound beat"
  inst_tx.busy & rx.state != RX_EXEC
==>
var
  kind: beat_kind_t;
  head: boolean;
begin
  kind := inst_tx.next;
  if FAULT = FAULT_FRAME_BY_COUNT then
    head := rx.state = RX_HEAD;
  else
    head := kind = BEAT_HEAD;
  end;

  if head then
    assert kind = BEAT_HEAD "inbound beat taken as the head of a message";
    clear_rx();
    rx.msg := inst_tx.msg;
    rx.conn := inst_tx.conn;
    if inst_tx.msg = TYPE_INSTALL then
      rx.way := inst_tx.way;
      rx.state := RX_LOW;
    else
      rx.state := RX_EXEC;
    end;
  elsif rx.state = RX_LOW then
    assert kind = BEAT_LOW "inbound beat taken as context bits [127:0]";
    rx.state := RX_HIGH;
  elsif rx.state = RX_HIGH then
    assert kind = BEAT_HIGH "inbound beat taken as context bits [255:128]";
    rx.ctx := inst_tx.ctx;
    rx.state := RX_EXEC;
  end;

  -- host moves to its next beat
  if inst_tx.msg = TYPE_REMOVE | kind = BEAT_HIGH then
    clear_sender(inst_tx);
  elsif kind = BEAT_HEAD then
    inst_tx.next := BEAT_LOW;
  else
    inst_tx.next := BEAT_HIGH;
  end;
end;


-- block carries out an install or remove

rule "block carries out INSTALL"
  rx.state = RX_EXEC & rx.msg = TYPE_INSTALL
  & (in_table(rx.conn) | !table[rx.way].valid | !miss_tx.busy)
==>
var
  w: way_t;
begin
  assert !held(rx.conn) "INSTALL of a connection that the host has taken back";

  if FAULT != FAULT_NO_OWN_LOOKUP & find_way(rx.conn, w) then
    -- discarded, unless a fault overwrites it or frees its list
    if FAULT = FAULT_INSTALL_OVERWRITES | FAULT = FAULT_DISCARD_FREES_LIST then
      to_walker(table[w].ctx.link);
    end;
    if FAULT = FAULT_INSTALL_OVERWRITES then
      table[w].ctx.count := rx.ctx.count;
      null_link(table[w].ctx.link);
    end;
  else
    assert rx.ctx.count = latest[rx.conn] "INSTALL without the latest context";
    w := rx.way;
    if table[w].valid then
      send_evict(w);
    end;
    table[w].valid := true;
    table[w].conn := rx.conn;
    table[w].ctx.count := rx.ctx.count;
    if FAULT = FAULT_STALE_LINK then
      table[w].ctx.link := rx.ctx.link;
    else
      null_link(table[w].ctx.link);
    end;
  end;

  clear_rx();
end;

rule "block carries out REMOVE"
  rx.state = RX_EXEC & rx.msg = TYPE_REMOVE
  & (!in_table(rx.conn) | !miss_tx.busy)
==>
var
  w: way_t;
begin
  if find_way(rx.conn, w) then
    send_evict(w);
    undefine table[w];
    table[w].valid := false;
  end;
  clear_rx();
end;


-- host takes a miss-link beat

rule "host takes a miss-link beat"
  miss_tx.busy & host_takes_beats()
==>
var
  kind: beat_kind_t;
  c: conn_t;
begin
  kind := miss_tx.next;
  c := miss_tx.conn;

  if kind = BEAT_HEAD then
    if host_rx.busy then
      assert host_rx.cut "miss_first in the middle of an EVICT";
    end;
    clear_host_rx();
    if miss_tx.msg = TYPE_EVICT then
      host_rx.busy := true;
      host_rx.next := BEAT_LOW;
      host_rx.conn := c;
    elsif host_queued() < HOST_QUEUE then
      host[c].misses := host[c].misses + 1;
    end;
  else
    assert host_rx.busy "miss-link beat without miss_first between messages";
    assert kind = host_rx.next "miss-link beat out of place";
    if kind = BEAT_LOW then
      host_rx.next := BEAT_HIGH;
    else
      assert host[c].expect "EVICT that the host does not wait for";
      host[c].expect := false;
      host[c].ctx := miss_tx.ctx;
      clear_host_rx();
    end;
  end;

  -- block moves to its next beat
  if miss_tx.msg = TYPE_MISS | kind = BEAT_HIGH then
    clear_sender(miss_tx);
  elsif kind = BEAT_HEAD then
    miss_tx.next := BEAT_LOW;
  else
    miss_tx.next := BEAT_HIGH;
  end;
end;

-- The host's MISS queue is shared with other slices, so it may drop any MISS.
rule "host drops a miss-link message"
  miss_tx.busy & miss_tx.next = BEAT_HEAD & host_takes_beats()
  & (miss_tx.msg = TYPE_MISS | FAULT = FAULT_HOST_DROPS_EVICT)
==>
begin
  if host_rx.busy then
    assert host_rx.cut "miss_first in the middle of an EVICT";
  end;
  clear_host_rx();
  clear_sender(miss_tx);
end;


-- segments, each one atomic lookup and update

ruleset c: conn_t; op: 0..2 do
  rule "segment"
    in_table(c) | !miss_tx.busy
  ==>
  var
    w: way_t;
  begin
    if find_way(c, w) then
      alias x: table[w].ctx do
        if x.link.valid then
          assert pool[x.link.index].state = POOL_OWNED
               & pool[x.link.index].owner = c "segment follows a stale hold_link";
        end;

        -- 0 leaves the list, 1 stores into a free entry, 2 absorbs it
        if op = 1 & !x.link.valid then
          for e: entry_t do
            if !x.link.valid & pool[e].state = POOL_FREE then
              pool[e].state := POOL_OWNED;
              pool[e].owner := c;
              x.link.valid := true;
              x.link.index := e;
            end;
          end;
        elsif op = 2 & x.link.valid then
          pool[x.link.index].state := POOL_FREE;
          undefine pool[x.link.index].owner;
          null_link(x.link);
        end;

        x.count := (x.count + 1) % COUNT_MOD;
        latest[c] := x.count;
      end;
    else
      clear_sender(miss_tx);
      miss_tx.busy := true;
      miss_tx.next := BEAT_HEAD;
      miss_tx.msg := TYPE_MISS;
      miss_tx.conn := c;
    end;
  end;
end;

ruleset e: entry_t do
  rule "walker frees an entry"
    pool[e].state = POOL_WALKER
  ==>
  begin
    pool[e].state := POOL_FREE;
  end;
end;


-- rst_n of the block alone

rule "rst_n"
  !reset_done
==>
var
  offered: boolean;
  taken_before: boolean;
begin
  offered := inst_tx.busy & inst_tx.next = BEAT_HEAD & inst_tx.msg = TYPE_INSTALL;
  taken_before := offered
                  & (in_table(inst_tx.conn)
                     | (rx.state != RX_HEAD & rx.msg = TYPE_INSTALL & rx.conn = inst_tx.conn));
  clear_block();
  reset_done := true;

  -- the slice's updates since each install are lost
  for c: conn_t do
    latest[c] := host[c].ctx.count;
  end;

  -- The host takes back every connection whose INSTALL head was taken
  -- before the reset. A head still offered is taken after the sweep, so its
  -- connection stays installed even when an earlier INSTALL of it was taken.
  host_rx.cut := host_rx.busy;
  if FAULT != FAULT_HOST_KEEPS_AFTER_RESET then
    clear_host_table();
    for c: conn_t do
      host[c].expect := false;
    end;
    if offered & !(taken_before & FAULT = FAULT_HOST_TAKES_BACK_OFFERED) then
      host_table[inst_tx.way].valid := true;
      host_table[inst_tx.way].conn := inst_tx.conn;
    end;
  end;
end;


-- checks

invariant "one ID in one way"
  forall w: way_t do forall v: way_t do
    (w != v & table[w].valid & table[v].valid) -> table[w].conn != table[v].conn
  end end;

invariant "the table holds the latest context"
  forall w: way_t do
    table[w].valid -> table[w].ctx.count = latest[table[w].conn]
  end;

invariant "a held connection is nowhere else"
  forall c: conn_t do
    held(c) -> (!in_table(c) & !evict_in_flight(c))
  end;

invariant "no connection is lost"
  forall c: conn_t do
    held(c) | in_table(c) | evict_in_flight(c) | install_on_link(c)
  end;

invariant "the host holds the latest context"
  forall c: conn_t do
    held(c) -> host[c].ctx.count = latest[c]
  end;

invariant "every table link is owned by its connection"
  forall w: way_t do
    (table[w].valid & table[w].ctx.link.valid)
    -> (pool[table[w].ctx.link.index].state = POOL_OWNED
        & pool[table[w].ctx.link.index].owner = table[w].conn)
  end;

invariant "every owned entry is linked from its connection"
  forall e: entry_t do
    pool[e].state = POOL_OWNED
    -> exists w: way_t do
         table[w].valid & table[w].conn = pool[e].owner
         & table[w].ctx.link.valid & table[w].ctx.link.index = e
       end
  end;

liveness "every connection can return to the host"
  forall c: conn_t do held(c) end & !miss_tx.busy & !inst_tx.busy;
