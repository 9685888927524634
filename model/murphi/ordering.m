-- Ordering protocol messages

const
  CONNS: 2;
  TIDS: 2;
  ENTRIES: 3;
  COUNT_MOD: 4;
  HALF: 2;
  MAX_READS: 1;
  QUEUE_DEPTH: 2;
  EVENT_DEPTH: 2;
  MAX_OPS: 2;
  NULL_RESPONSES: true;
  EARLY_RESPONSE: false;

type
  conn_t: scalarset(CONNS);
  tid_t: scalarset(TIDS);
  entry_t: scalarset(ENTRIES);
  count_t: 0..COUNT_MOD-1;
  reads_t: 0..MAX_READS;
  -- A terminate waits exactly as a fenced send does, so it has no kind of its own here.
  kind_t: enum {FENCED, SEND};

  -- The field earlier is bookkeeping of the checker, not hardware.
  op_t: record
    conn: conn_t;
    kind: kind_t;
    count: count_t;
    reached: boolean;
    earlier: reads_t;
  end;

  role_t: enum {FREE, SENTINEL, HOLDS_OP};

  fq_entry_t: record
    op: op_t;
    next: entry_t;
  end;

  tx_t: record
    done: count_t;
    active: boolean;
    held: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  ctx_state_t: enum {C_IDLE, C_WAIT_START, C_ACTIVE, C_NULL, C_DROP, C_WAIT_END, C_WAIT_DONE};

  -- A context stands for the DMA's tid and the segmenter's context together.
  ctx_t: record
    state: ctx_state_t;
    conn: conn_t;
    advance: boolean;
    drop: boolean;
    early: boolean;
  end;

  event_t: record
    conn: conn_t;
    head: entry_t;
  end;

  job_state_t: enum {J_IDLE, J_READ, J_REQUEST};

  job_t: record
    state: job_state_t;
    conn: conn_t;
    entry: entry_t;
    data: fq_entry_t;
    data_valid: boolean;
  end;

var
  rr_count: array[conn_t] of count_t;
  tx: array[conn_t] of tx_t;
  fq: array[entry_t] of fq_entry_t;
  role: array[entry_t] of role_t;
  queue: array[0..QUEUE_DEPTH-1] of op_t;
  queue_len: 0..QUEUE_DEPTH;
  events: array[0..EVENT_DEPTH-1] of event_t;
  event_len: 0..EVENT_DEPTH;
  job: job_t;
  ctx: array[tid_t] of ctx_t;
  dma_reads: array[conn_t] of reads_t;
  dma_busy: array[conn_t] of boolean;
  early_used: boolean;
  wire_busy: array[conn_t] of boolean;

-- Helpers

function outstanding(c: conn_t): reads_t;
begin
  return (rr_count[c] + COUNT_MOD - tx[c].done) % COUNT_MOD;
end;

function ops_in_flight(c: conn_t): 0..QUEUE_DEPTH+ENTRIES;
var n: 0..QUEUE_DEPTH+ENTRIES;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_len then
      if queue[i].conn = c then
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if role[e] = HOLDS_OP then
      if fq[e].op.conn = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function count_reached(w: tx_t; o: op_t): boolean;
begin
  return o.reached | (w.done + COUNT_MOD - o.count) % COUNT_MOD < HALF;
end;

function qualifies(w: tx_t; o: op_t): boolean;
begin
  if w.active then
    return false;
  end;
  return o.kind = SEND | count_reached(w, o);
end;

function count_agrees(o: op_t): boolean;
begin
  if o.earlier > 0 then
    return (o.count + COUNT_MOD - tx[o.conn].done) % COUNT_MOD = o.earlier;
  end;
  return (tx[o.conn].done + COUNT_MOD - o.count) % COUNT_MOD < HALF;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if role[e] = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Starts and ends of a connection wait while its head check is queued or running
function conn_blocked(c: conn_t): boolean;
begin
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_len then
      if events[i].conn = c then
        return true;
      end;
    end;
  end;
  return job.state != J_IDLE & job.conn = c;
end;

function holds_conn(s: ctx_state_t): boolean;
begin
  return s = C_WAIT_START | s = C_ACTIVE | s = C_NULL | s = C_WAIT_END;
end;

-- Retire one read request: every waiting operation of the connection has one fewer to wait for
procedure complete_read(c: conn_t);
begin
  assert outstanding(c) > 0 "completion without a read request";
  tx[c].done := (tx[c].done + 1) % COUNT_MOD;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_len then
      if queue[i].conn = c & queue[i].earlier > 0 then
        queue[i].earlier := queue[i].earlier - 1;
      end;
    end;
  end;
  for e: entry_t do
    if role[e] = HOLDS_OP then
      if fq[e].op.conn = c & fq[e].op.earlier > 0 then
        fq[e].op.earlier := fq[e].op.earlier - 1;
      end;
    end;
  end;
end;

procedure release(o: op_t; from_queue: boolean);
begin
  assert !wire_busy[o.conn] "operation released while a response owns the sequence space";
  assert !from_queue | !exists e: entry_t do role[e] = HOLDS_OP & fq[e].op.conn = o.conn endexists
    "operation passes an earlier held operation of its connection";
  assert o.kind = SEND | o.earlier = 0 "fenced operation released before earlier reads completed";
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_len then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
end;

procedure pop_event();
begin
  for i := 0 to EVENT_DEPTH - 1 do
    if i + 1 < event_len then
      events[i] := events[i + 1];
    end;
  end;
  event_len := event_len - 1;
  undefine events[event_len];
end;

procedure end_job();
begin
  undefine job;
  job.state := J_IDLE;
end;

procedure clear_ctx(t: tid_t);
begin
  undefine ctx[t];
  ctx[t].state := C_IDLE;
end;

-- Start state: free list full, every list empty

startstate "reset"
begin
  for c: conn_t do
    rr_count[c] := 0;
    undefine tx[c];
    tx[c].done := 0;
    tx[c].active := false;
    tx[c].held := false;
    dma_reads[c] := 0;
    dma_busy[c] := false;
    wire_busy[c] := false;
  end;
  for e: entry_t do
    undefine fq[e];
    role[e] := FREE;
  end;
  undefine queue;
  queue_len := 0;
  undefine events;
  event_len := 0;
  end_job();
  for t: tid_t do
    clear_ctx(t);
  end;
  early_used := false;
end;

-- Header stream: read requests from the peer and ordered operations from the host

ruleset c: conn_t do

  rule "read request header"
    outstanding(c) < MAX_READS
  ==>
  begin
    rr_count[c] := (rr_count[c] + 1) % COUNT_MOD;
    dma_reads[c] := dma_reads[c] + 1;
  end;

  ruleset k: kind_t do
    rule "ordered operation"
      queue_len < QUEUE_DEPTH & ops_in_flight(c) < MAX_OPS
    ==>
    var o: op_t;
    begin
      o.conn := c;
      o.kind := k;
      o.count := rr_count[c];
      o.reached := false;
      o.earlier := outstanding(c);
      queue[queue_len] := o;
      queue_len := queue_len + 1;
    end;
  end;

end;

-- DMA and segmenter: one payload stream, so the segmenter sees first beats in the DMA's order

ruleset t: tid_t; c: conn_t; null: boolean; early: boolean do

  rule "response first beat"
    ctx[t].state = C_IDLE & dma_reads[c] > 0 & dma_busy[c] = early
    & (null -> NULL_RESPONSES) & (early -> (EARLY_RESPONSE & !null & !early_used))
  ==>
  begin
    dma_reads[c] := dma_reads[c] - 1;
    if early then
      early_used := true;
    else
      dma_busy[c] := true;
    end;
    ctx[t].conn := c;
    ctx[t].early := early;
    ctx[t].drop := false;
    if exists u: tid_t do u != t & holds_conn(ctx[u].state) & ctx[u].conn = c endexists then
      ctx[t].state := C_DROP;
    elsif null then
      ctx[t].state := C_NULL;
    else
      ctx[t].state := C_WAIT_START;
    end;
  end;

end;

ruleset t: tid_t do

  -- The segmenter holds the last beat until its start response is back
  rule "response last beat"
    (ctx[t].state = C_ACTIVE | ctx[t].state = C_NULL | ctx[t].state = C_DROP)
  ==>
  begin
    ctx[t].advance := ctx[t].state = C_ACTIVE;
    ctx[t].drop := ctx[t].state = C_DROP;
    ctx[t].state := C_WAIT_END;
  end;

  rule "start request"
    ctx[t].state = C_WAIT_START & !conn_blocked(ctx[t].conn)
  ==>
  var c: conn_t;
  begin
    c := ctx[t].conn;
    assert !tx[c].active "response start on an active connection";
    assert !wire_busy[c] "two responses own one connection's sequence space";
    wire_busy[c] := true;
    tx[c].active := true;
    ctx[t].state := C_ACTIVE;
  end;

  -- A dropped response counts as completed but leaves ACTIVE alone
  rule "end request"
    ctx[t].state = C_WAIT_END & event_len < EVENT_DEPTH & !conn_blocked(ctx[t].conn)
  ==>
  var c: conn_t;
  begin
    c := ctx[t].conn;
    if ctx[t].advance then
      wire_busy[c] := false;
    end;
    if !ctx[t].drop then
      tx[c].active := false;
    end;
    complete_read(c);
    if tx[c].held & !tx[c].active then
      events[event_len].conn := c;
      events[event_len].head := tx[c].head;
      event_len := event_len + 1;
    end;
    ctx[t].state := C_WAIT_DONE;
  end;

  -- The context is returned once the end's head check and the releases that it allows are over
  rule "pay_done"
    ctx[t].state = C_WAIT_DONE & !conn_blocked(ctx[t].conn)
  ==>
  begin
    if !ctx[t].early then
      dma_busy[ctx[t].conn] := false;
    end;
    clear_ctx(t);
  end;

end;

-- Ordering tracker: check or append, beside the release job, between its read and its request too

ruleset first: entry_t; second: entry_t do

  rule "check ordered operation"
    queue_len > 0 & first != second & role[first] = FREE & role[second] = FREE
  ==>
  var o: op_t;
  var c: conn_t;
  begin
    o := queue[0];
    c := o.conn;
    if count_reached(tx[c], o) then
      o.count := tx[c].done;
    end;
    o.reached := false;
    if !tx[c].held & qualifies(tx[c], o) then
      release(o, true);
    elsif !tx[c].held then
      fq[first].op := o;
      fq[first].next := second;
      role[first] := HOLDS_OP;
      role[second] := SENTINEL;
      tx[c].head := first;
      tx[c].tail := second;
      tx[c].held := true;
    else
      assert role[tx[c].tail] = SENTINEL "list tail is not a sentinel";
      fq[tx[c].tail].op := o;
      fq[tx[c].tail].next := first;
      role[tx[c].tail] := HOLDS_OP;
      role[first] := SENTINEL;
      tx[c].tail := first;
    end;
    pop_queue();
  end;

end;

-- Without two free entries the operation may still leave, or it keeps whether its count was reached
rule "check ordered operation without entries"
  queue_len > 0 & free_entries() < 2
==>
var c: conn_t;
begin
  c := queue[0].conn;
  if !tx[c].held & qualifies(tx[c], queue[0]) then
    release(queue[0], true);
    pop_queue();
  else
    queue[0].reached := count_reached(tx[c], queue[0]);
  end;
end;

rule "release job takes event"
  job.state = J_IDLE & event_len > 0
==>
begin
  job.state := J_READ;
  job.conn := events[0].conn;
  job.entry := events[0].head;
  pop_event();
end;

-- The fence-queue read may find a stale entry: only HEAD = entry in the word makes it count
rule "release job reads entry"
  job.state = J_READ
==>
begin
  job.state := J_REQUEST;
  job.data_valid := role[job.entry] = HOLDS_OP;
  if job.data_valid then
    job.data := fq[job.entry];
  end;
end;

rule "release job request"
  job.state = J_REQUEST
==>
var c: conn_t;
var h: entry_t;
var n: entry_t;
begin
  c := job.conn;
  h := job.entry;
  if tx[c].held & tx[c].head = h then
    assert job.data_valid "release check uses an entry read before it was written";
    assert job.data.op.conn = fq[h].op.conn & job.data.op.kind = fq[h].op.kind
      & job.data.op.count = fq[h].op.count & job.data.next = fq[h].next "release check uses a stale entry";
    if qualifies(tx[c], job.data.op) then
      release(fq[h].op, false);
      n := job.data.next;
      role[h] := FREE;
      undefine fq[h];
      if n = tx[c].tail then
        role[n] := FREE;
        tx[c].held := false;
        undefine tx[c].head;
        undefine tx[c].tail;
        end_job();
      else
        tx[c].head := n;
        job.state := J_READ;
        job.entry := n;
        undefine job.data;
        job.data_valid := false;
      end;
    else
      end_job();
    end;
  else
    end_job();
  end;
end;

-- Properties

-- The tracker re-checks a waiting operation far more often than 128 completions can happen
assume "waiting operations are re-checked in time"
  forall i: 0..QUEUE_DEPTH-1 do
    i < queue_len -> (queue[i].reached | count_agrees(queue[i]))
  end;

-- After the DMA breaks its rules, drops of the connection may pass a held count by half the range; the
-- operation is then released late, never early
invariant "held operations see their count exactly"
  early_used
  |
  forall e: entry_t do
    role[e] = HOLDS_OP -> count_agrees(fq[e].op)
  end;

invariant "a list holds only its own connection's operations"
  forall c: conn_t do
    tx[c].held -> (role[tx[c].head] = HOLDS_OP & fq[tx[c].head].op.conn = c & role[tx[c].tail] = SENTINEL)
  end;

invariant "ACTIVE is set exactly while a response owns the sequence space"
  forall c: conn_t do
    tx[c].active = wire_busy[c]
  end;

invariant "no entry is lost"
  forall e: entry_t do
    role[e] = FREE
    |
    exists c: conn_t do
      tx[c].held & (e = tx[c].tail | e = tx[c].head |
        exists f: entry_t do role[f] = HOLDS_OP & fq[f].op.conn = c & fq[f].next = e endexists)
    endexists
  end;

-- A head that may leave always has its check queued or running, so nothing waits for a wakeup that never comes
invariant "no lost wakeup"
  forall c: conn_t do
    (tx[c].held & qualifies(tx[c], fq[tx[c].head].op))
    ->
    (job.state != J_IDLE & job.conn = c
     | exists i: 0..EVENT_DEPTH-1 do i < event_len & events[i].conn = c endexists)
  end;

-- Within the DMA's rules the next response of a connection meets no head check of the previous one
invariant "a start waits for no head check"
  early_used
  |
  forall t: tid_t do
    ctx[t].state = C_WAIT_START -> !conn_blocked(ctx[t].conn)
  end;
