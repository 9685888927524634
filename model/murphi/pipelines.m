-- Receive-state and transmit-state pipelines, cycle by cycle

const
  PART: 2;
  CONNS: 2;
  ENTRIES: 3;
  COUNT_MOD: 4;
  HALF: 2;
  SEQ_MOD: 4;
  STORE_DEPTH: 4;
  EVENT_DEPTH: 2;
  QUEUE_DEPTH: 1;
  OPS: 1;
  RESPONSES: 2;
  CONFIGS: 1;

type
  conn_t: 0..CONNS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..STORE_DEPTH-1;
  kind_t: enum {FENCED, SEND};

  -- Receive side: the word is the read-request count
  rx_stage_t: record
    valid: boolean;
    conn: conn_t;
    read_request: boolean;
    word: count_t;
    from_result: boolean;
    from_writeback: boolean;
    from_written: boolean;
  end;

  -- Transmit-state word
  word_t: record
    snd: seq_t;
    config: 0..1;
    done: count_t;
    active: boolean;
    held: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  source_t: enum {S_START, S_CONFIG, S_END, S_ORDER};

  request_t: record
    source: source_t;
    conn: conn_t;
    config: 0..1;
    confirm: boolean;
    advance: boolean;
    drop: boolean;
    seq: seq_t;
    release: boolean;
    kind: kind_t;
    count: count_t;
    entry: entry_t;
    next: entry_t;
    first: entry_t;
    second: entry_t;
    room: boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    word: word_t;
  end;

  store_t: record
    valid: boolean;
    conn: conn_t;
    word: word_t;
  end;

  result_t: record
    valid: boolean;
    release: boolean;
    seq: seq_t;
    append: boolean;
    new_list: boolean;
    wait: boolean;
    count: count_t;
    tail: entry_t;
    more: boolean;
    emptied: boolean;
    walk: boolean;
  end;

  fq_entry_t: record
    conn: conn_t;
    kind: kind_t;
    count: count_t;
    next: entry_t;
  end;

  op_t: record
    conn: conn_t;
    kind: kind_t;
    count: count_t;
  end;

  event_t: record
    conn: conn_t;
    head: entry_t;
  end;

  checker_t: enum {C_IDLE, C_CHECK, C_WAIT};
  walker_t: enum {W_IDLE, W_READ, W_DATA, W_RELEASE, W_WAIT};

  response_state_t: enum {R_IDLE, R_START_ASKED, R_ACTIVE, R_NULL, R_END_ASKED, R_RETURN};

var
  -- receive side
  rx_ram: array[conn_t] of count_t;
  rx_in: rx_stage_t;
  rx_read: rx_stage_t;
  rx_result: rx_stage_t;
  rx_writeback: rx_stage_t;
  rx_written: rx_stage_t;
  rx_golden: array[conn_t] of count_t;

  -- transmit-state bank
  tx_ram: array[conn_t] of word_t;
  stage_b: stage_t;
  stage_c: stage_t;
  store: array[slot_t] of store_t;
  end_b: boolean;
  end_b_conn: conn_t;
  end_c: boolean;
  end_c_conn: conn_t;
  events: array[0..EVENT_DEPTH-1] of event_t;
  event_len: 0..EVENT_DEPTH;
  result: result_t;

  -- requests offered to the bank from registers, held until taken
  retry_req: request_t;
  retry_valid: boolean;
  config_req: request_t;
  config_valid: boolean;
  end_req: request_t;
  end_valid: boolean;
  end_first: boolean;

  -- ordering tracker
  queue: array[0..QUEUE_DEPTH-1] of op_t;
  queue_len: 0..QUEUE_DEPTH;
  checker: checker_t;
  walker: walker_t;
  job_valid: boolean;
  job_conn: conn_t;
  job_entry: entry_t;
  job_data: fq_entry_t;
  fq_ram: array[entry_t] of fq_entry_t;
  fq_read: boolean;
  free_map: array[entry_t] of boolean;
  any_free: boolean;
  pick_valid: boolean;
  pick_word: array[entry_t] of boolean;
  spare: array[0..1] of entry_t;
  spare_valid: array[0..1] of boolean;

  -- segmenter and host
  response: array[conn_t] of response_state_t;
  response_start: array[conn_t] of seq_t;
  rr_count: array[conn_t] of count_t;

  -- checker bookkeeping, in the order the pipeline applies requests
  golden: array[conn_t] of word_t;
  golden_fq: array[entry_t] of fq_entry_t;
  end_pending: array[conn_t] of boolean;
  busy: array[conn_t] of boolean;
  next_seq: array[conn_t] of seq_t;

  -- traffic left to send
  ops_left: 0..OPS;
  responses_left: 0..RESPONSES;
  configs_left: 0..CONFIGS;

-- Helpers

function count_reached(done: count_t; count: count_t): boolean;
begin
  return (done + COUNT_MOD - count) % COUNT_MOD < HALF;
end;

function store_used(): 0..STORE_DEPTH;
var n: 0..STORE_DEPTH;
begin
  n := 0;
  for j: slot_t do
    if store[j].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function conn_blocked(c: conn_t): boolean;
begin
  if (end_b & end_b_conn = c) | (end_c & end_c_conn = c) then
    return true;
  end;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_len then
      if events[i].conn = c then
        return true;
      end;
    end;
  end;
  return job_valid & job_conn = c;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if free_map[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Merge one request into the word it sees; the whole word goes to the write-back store
procedure merge(r: request_t; base: word_t; var w: word_t; var write: boolean; var event: boolean; var res: result_t);
var reached: boolean;
var qualifies: boolean;
begin
  w := base;
  write := false;
  event := false;
  undefine res;
  res.valid := false;
  switch r.source
    case S_START:
      if r.confirm then
        w.active := true;
        write := true;
      end;
    case S_CONFIG:
      w.config := r.config;
      write := true;
    case S_END:
      w.done := (base.done + 1) % COUNT_MOD;
      if !r.drop then
        w.active := false;
        if r.advance then
          w.snd := r.seq;
        end;
      end;
      write := true;
      event := w.held & !w.active;
    case S_ORDER:
      reached := count_reached(base.done, r.count);
      qualifies := !base.active & (r.kind = SEND | reached);
      res.valid := true;
      res.seq := base.snd;
      res.release := false;
      res.append := false;
      res.new_list := false;
      res.wait := false;
      res.more := false;
      res.emptied := false;
      res.count := reached ? base.done : r.count;
      if base.held then
        res.tail := base.tail;
      end;
      if !r.release then
        if !base.held & qualifies then
          w.snd := (base.snd + 1) % SEQ_MOD;
          res.release := true;
          write := true;
        elsif r.room then
          res.append := true;
          write := true;
          w.held := true;
          w.tail := r.first;
          if !base.held then
            res.new_list := true;
            w.head := r.first;
            w.tail := r.second;
          end;
        else
          res.wait := true;
        end;
      else
        if base.held then
          if base.head = r.entry & qualifies then
            w.snd := (base.snd + 1) % SEQ_MOD;
            res.release := true;
            write := true;
            if r.next = base.tail then
              w.held := false;
              undefine w.head;
              undefine w.tail;
              res.emptied := true;
            else
              w.head := r.next;
              res.more := true;
            end;
          end;
        end;
      end;
  end;
end;

-- Compare a merge with the requests applied one at a time, in the order they reach the merge
procedure check_merge(r: request_t; base: word_t; w: word_t; res: result_t);
var c: conn_t;
begin
  c := r.conn;
  assert base = golden[c] "request merges into a stale transmit-state word";
  switch r.source
    case S_START:
      if r.confirm then
        assert !end_pending[c] "response start overtakes the end of the previous response";
        assert !busy[c] "two responses own one connection's sequence space";
        assert base.snd = next_seq[c] "response starts at a stale send sequence";
        busy[c] := true;
      end;
    case S_END:
      end_pending[c] := false;
      if !r.drop then
        busy[c] := false;
        if r.advance then
          next_seq[c] := r.seq;
        end;
      end;
    case S_ORDER:
      if res.release then
        assert !busy[c] "operation released while a response owns the sequence space";
        assert res.seq = next_seq[c] "release carries a stale send sequence";
        next_seq[c] := (next_seq[c] + 1) % SEQ_MOD;
      end;
      if res.append then
        if res.new_list then
          golden_fq[r.first].conn := c;
          golden_fq[r.first].kind := r.kind;
          golden_fq[r.first].count := res.count;
          golden_fq[r.first].next := r.second;
        else
          golden_fq[res.tail].conn := c;
          golden_fq[res.tail].kind := r.kind;
          golden_fq[res.tail].count := res.count;
          golden_fq[res.tail].next := r.first;
        end;
      end;
      if res.release & r.release then
        undefine golden_fq[r.entry];
      end;
    else
  end;
  golden[c] := w;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
end;

-- Start state: all stores cleared by the initialization sweep

startstate "reset"
begin
  for c: conn_t do
    rx_ram[c] := 0;
    rx_golden[c] := 0;
    undefine tx_ram[c];
    tx_ram[c].snd := 0;
    tx_ram[c].config := 0;
    tx_ram[c].done := 0;
    tx_ram[c].active := false;
    tx_ram[c].held := false;
    golden[c] := tx_ram[c];
    response[c] := R_IDLE;
    undefine response_start[c];
    rr_count[c] := 0;
    end_pending[c] := false;
    busy[c] := false;
    next_seq[c] := 0;
  end;
  undefine rx_in;
  rx_in.valid := false;
  undefine rx_read;
  rx_read.valid := false;
  undefine rx_result;
  rx_result.valid := false;
  undefine rx_writeback;
  rx_writeback.valid := false;
  undefine rx_written;
  rx_written.valid := false;
  undefine stage_b;
  stage_b.valid := false;
  undefine stage_c;
  stage_c.valid := false;
  for j: slot_t do
    undefine store[j];
    store[j].valid := false;
  end;
  end_b := false;
  undefine end_b_conn;
  end_c := false;
  undefine end_c_conn;
  undefine events;
  event_len := 0;
  undefine result;
  result.valid := false;
  undefine retry_req;
  retry_valid := false;
  undefine config_req;
  config_valid := false;
  undefine end_req;
  end_first := false;
  end_valid := false;
  undefine queue;
  queue_len := 0;
  checker := C_IDLE;
  walker := W_IDLE;
  job_valid := false;
  undefine job_conn;
  undefine job_entry;
  undefine job_data;
  for e: entry_t do
    undefine fq_ram[e];
    undefine golden_fq[e];
    free_map[e] := true;
    undefine pick_word[e];
  end;
  fq_read := false;
  any_free := true;
  pick_valid := false;
  undefine spare;
  spare_valid[0] := false;
  spare_valid[1] := false;
  ops_left := OPS;
  responses_left := RESPONSES;
  configs_left := CONFIGS;
end;

-- Receive-state read-modify-write: input, read and compute, result, write-back

ruleset input: 0..2; c: conn_t do
  rule "receive cycle"
    PART = 1 & (input = 0 -> c = 0)
  ==>
  var base: count_t;
  var next_read: rx_stage_t;
  begin
    -- Compute with the word the input stage chose: a younger record's word, else the macro's
    if rx_read.valid then
      if rx_read.from_result then
        base := rx_result.word;
      elsif rx_read.from_writeback then
        base := rx_writeback.word;
      elsif rx_read.from_written then
        base := rx_written.word;
      else
        base := rx_read.word;
      end;
      assert base = rx_golden[rx_read.conn] "header computes on a stale receive-state word";
      if rx_read.read_request then
        base := (base + 1) % COUNT_MOD;
      end;
      rx_golden[rx_read.conn] := base;
    end;

    -- Input stage: compare with the stages ahead, read the macro only without a match
    next_read := rx_in;
    if rx_in.valid then
      next_read.from_result := rx_read.valid & rx_read.conn = rx_in.conn;
      next_read.from_writeback := rx_result.valid & rx_result.conn = rx_in.conn;
      next_read.from_written := rx_writeback.valid & rx_writeback.conn = rx_in.conn;
      if !(next_read.from_result | next_read.from_writeback | next_read.from_written) then
        -- A write to the same address in the same cycle gives an unknown word
        if rx_writeback.valid & rx_writeback.conn = rx_in.conn then
          undefine next_read.word;
        else
          next_read.word := rx_ram[rx_in.conn];
        end;
      end;
    end;

    -- Advance
    if rx_writeback.valid then
      rx_ram[rx_writeback.conn] := rx_writeback.word;
    end;
    rx_written := rx_writeback;
    rx_writeback := rx_result;
    rx_result := rx_read;
    if rx_read.valid then
      rx_result.word := base;
    end;
    rx_read := next_read;
    undefine rx_in;
    rx_in.valid := input != 0;
    if input != 0 then
      rx_in.conn := c;
      rx_in.read_request := input = 2;
    end;

    -- Clear what a stage without a record holds
    if rx_read.valid then
      if rx_read.from_result | rx_read.from_writeback | rx_read.from_written then
        undefine rx_read.word;
      end;
    else
      undefine rx_read;
      rx_read.valid := false;
    end;
    if rx_result.valid then
      undefine rx_result.from_result;
      undefine rx_result.from_writeback;
      undefine rx_result.from_written;
      undefine rx_result.read_request;
    else
      undefine rx_result;
      rx_result.valid := false;
    end;
    if !rx_writeback.valid then
      undefine rx_writeback;
      rx_writeback.valid := false;
    end;
    if !rx_written.valid then
      undefine rx_written;
      rx_written.valid := false;
    end;
  end;
end;

-- Transmit-state bank and ordering tracker, one clock cycle per firing

ruleset header: 0..3; header_conn: conn_t; segment: 0..3; segment_conn: conn_t; configure: 0..2 do
  rule "transmit cycle"
    PART = 2
    & ((header > 0 ? 1 : 0) + (segment > 0 ? 1 : 0) + (configure > 0 ? 1 : 0) <= 1)
    & (header = 0 -> header_conn = 0)
    & (segment = 0 -> segment_conn = 0)
    & (header >= 2 -> (queue_len < QUEUE_DEPTH & ops_left > 0))
    & ((segment = 1 | segment = 3) -> (response[segment_conn] = R_IDLE & !retry_valid & responses_left > 0))
    & (segment = 2 -> ((response[segment_conn] = R_ACTIVE | response[segment_conn] = R_NULL) & !end_valid))
    & (configure > 0 -> (!config_valid & configs_left > 0))
  ==>
  var pending: 0..STORE_DEPTH+2;
  var room_retry: boolean;
  var room_start: boolean;
  var room_other: boolean;
  var event_room: boolean;
  var ord_valid: boolean;
  var ord: request_t;
  var grant: source_t;
  var granted: boolean;
  var port_valid: boolean;
  var port: request_t;
  var from_retry: boolean;
  var want_retry: boolean;
  var want_config: boolean;
  var want_end: boolean;
  var want_check: boolean;
  var want_ord: boolean;
  var want_port: boolean;
  var returning: array[conn_t] of boolean;
  var read_conn: conn_t;
  var read_word: word_t;
  var merged: word_t;
  var write: boolean;
  var event: boolean;
  var res: result_t;
  var word_d: word_t;
  var drain: boolean;
  var drain_slot: slot_t;
  var hold_hit: boolean;
  var hold_slot: slot_t;
  var free_slot: slot_t;
  var old_result: result_t;
  var decide_check: boolean;
  var decide_walk: boolean;
  var result_check: boolean;
  var result_walk: boolean;
  var read_blocked: boolean;
  var took_event: boolean;
  var consumed: 0..2;
  var fq_data: fq_entry_t;
  var write_entry: entry_t;
  var write_data: fq_entry_t;
  var allocated: entry_t;
  var allocate: boolean;
  var pop_queue: boolean;
  var pick_start: boolean;
  var old_free_map: array[entry_t] of boolean;
  begin
    -- Ordering request offered this cycle
    ord_valid := checker = C_CHECK | walker = W_RELEASE;
    undefine ord;
    if ord_valid then
      ord.source := S_ORDER;
      ord.release := checker != C_CHECK;
      ord.room := spare_valid[0] & spare_valid[1];
      if ord.room then
        ord.first := spare[0];
        ord.second := spare[1];
      end;
      if ord.release then
        ord.conn := job_conn;
        ord.kind := job_data.kind;
        ord.count := job_data.count;
        ord.entry := job_entry;
        ord.next := job_data.next;
      else
        ord.conn := queue[0].conn;
        ord.kind := queue[0].kind;
        ord.count := queue[0].count;
      end;
    end;

    -- Return every context whose end and the head check and releases after it are over
    for c: conn_t do
      returning[c] := response[c] = R_RETURN & !conn_blocked(c);
    end;

    -- First beat offered at the port this cycle, read speculatively; a null beat is dropped at the checks
    port_valid := segment = 1 | segment = 3;
    undefine port;
    if port_valid then
      assert !conn_blocked(segment_conn) "first beat after the return meets its connection's end or head check";
      port.source := S_START;
      port.conn := segment_conn;
      port.confirm := segment = 1;
    end;

    -- Grant: a start asked again, the check of a queued operation, configuration and ends in turn, the release walk,
    -- then the port start. The last slot of the write-back store is kept for a start asked again.
    pending := store_used() + (stage_b.valid ? 1 : 0) + (stage_c.valid ? 1 : 0);
    room_retry := pending <= STORE_DEPTH - 1;
    room_start := pending <= STORE_DEPTH - 2;
    room_other := pending <= STORE_DEPTH - 3;
    event_room := event_len + (end_b ? 1 : 0) + (end_c ? 1 : 0) < EVENT_DEPTH;
    want_retry := retry_valid & room_retry & !conn_blocked(retry_req.conn);
    want_config := config_valid & room_other;
    want_end := end_valid & room_other & event_room & !conn_blocked(end_req.conn);
    want_check := ord_valid & !ord.release & room_start;
    want_ord := ord_valid & ord.release & room_other;
    want_port := port_valid & room_start & !conn_blocked(segment_conn);
    granted := true;
    from_retry := false;
    if want_retry then
      grant := S_START;
      from_retry := true;
    elsif want_check then
      grant := S_ORDER;
    elsif want_end & end_first then
      grant := S_END;
    elsif want_config then
      grant := S_CONFIG;
    elsif want_end then
      grant := S_END;
    elsif want_ord then
      grant := S_ORDER;
    elsif want_port & !retry_valid then
      grant := S_START;
    else
      granted := false;
    end;
    -- A start asked again always finds its slot
    assert !retry_valid | conn_blocked(retry_req.conn) | room_retry "start asked again finds the write-back store full";
    if granted & grant = S_END then
      end_first := false;
    elsif granted & grant = S_CONFIG then
      end_first := true;
    end;

    -- Merge stage
    merged := stage_c.word;
    write := false;
    event := false;
    undefine res;
    res.valid := false;
    if stage_c.valid then
      merge(stage_c.request, stage_c.word, merged, write, event, res);
      check_merge(stage_c.request, stage_c.word, merged, res);
      if res.valid then
        res.walk := stage_c.request.release;
      end;
    end;

    -- Read stage: the newest word is the merge, then the write-back store, then the macro
    if stage_b.valid then
      word_d := tx_ram[stage_b.request.conn];
      for j: slot_t do
        if store[j].valid & store[j].conn = stage_b.request.conn then
          word_d := store[j].word;
        end;
      end;
      if stage_c.valid & stage_c.request.conn = stage_b.request.conn then
        word_d := merged;
      end;
      if stage_b.request.source = S_START & stage_b.request.confirm then
        response[stage_b.request.conn] := R_ACTIVE;
        response_start[stage_b.request.conn] := word_d.snd;
      end;
    end;

    -- Write back a stored word in a cycle without a read
    drain := !granted & store_used() > 0;
    if drain then
      drain_slot := STORE_DEPTH - 1;
      for j := STORE_DEPTH - 1 to 0 by -1 do
        if store[j].valid then
          drain_slot := j;
        end;
      end;
      tx_ram[store[drain_slot].conn] := store[drain_slot].word;
    end;

    -- Keep one stored word per address
    hold_hit := false;
    undefine hold_slot;
    free_slot := STORE_DEPTH - 1;
    for j := STORE_DEPTH - 1 to 0 by -1 do
      if stage_c.valid & store[j].valid & store[j].conn = stage_c.request.conn then
        hold_hit := true;
        hold_slot := j;
      end;
      if !store[j].valid then
        free_slot := j;
      end;
    end;
    if drain then
      store[drain_slot].valid := false;
    end;
    if stage_c.valid & write then
      if hold_hit then
        free_slot := hold_slot;
      else
        assert !store[free_slot].valid "write-back store overflows";
      end;
      store[free_slot].valid := true;
      store[free_slot].conn := stage_c.request.conn;
      store[free_slot].word := merged;
    end;
    for j: slot_t do
      if !store[j].valid then
        undefine store[j];
        store[j].valid := false;
      end;
    end;

    -- Ordering tracker: act on last cycle's result, read the fence queue, pick a free entry
    old_free_map := free_map;
    pick_start := !pick_valid & !(spare_valid[0] & spare_valid[1]) & any_free;
    old_result := result;
    result_check := old_result.valid & !old_result.walk;
    result_walk := old_result.valid & old_result.walk;
    decide_check := checker = C_IDLE | (checker = C_WAIT & result_check);
    decide_walk := walker = W_IDLE | (walker = W_WAIT & result_walk);
    consumed := 0;
    pop_queue := false;
    if walker = W_DATA then
      fq_data := fq_ram[job_entry];
      assert fq_read "fence-queue data taken without a read";
      assert fq_data = golden_fq[job_entry] "release job reads a fence-queue entry before its write";
      job_data := fq_data;
    end;
    read_blocked := false;

    if result_check | result_walk then
      if result_check then
        if old_result.append then
          if old_result.new_list then
            write_entry := spare[0];
            write_data.next := spare[1];
            consumed := 2;
          else
            write_entry := old_result.tail;
            write_data.next := spare[0];
            consumed := 1;
          end;
          write_data.conn := queue[0].conn;
          write_data.kind := queue[0].kind;
          write_data.count := old_result.count;
          fq_ram[write_entry] := write_data;
          if walker = W_READ then
            read_blocked := write_entry % 2 = job_entry % 2;
          end;
        end;
        if old_result.wait then
          queue[0].count := old_result.count;
        else
          pop_queue := true;
        end;
      else
        if old_result.release then
          free_map[job_entry] := true;
          if old_result.emptied then
            free_map[old_result.tail] := true;
          end;
        end;
        if !old_result.more then
          job_valid := false;
        end;
      end;
    end;

    -- The walk's read waits while an append writes its bank
    if walker = W_READ & !isundefined(job_entry) then
      fq_read := !read_blocked;
    else
      fq_read := false;
    end;

    -- Allocator: snapshot the free map, take its first entry a cycle later
    allocate := false;
    if pick_valid then
      for e := ENTRIES - 1 to 0 by -1 do
        if pick_word[e] then
          allocate := true;
          allocated := e;
        end;
      end;
      if allocate then
        free_map[allocated] := false;
      end;
    end;
    if consumed = 2 then
      spare_valid[0] := false;
      spare_valid[1] := false;
    elsif consumed = 1 then
      spare[0] := spare[1];
      spare_valid[0] := spare_valid[1];
      spare_valid[1] := false;
    end;
    if allocate then
      if !spare_valid[0] then
        spare[0] := allocated;
        spare_valid[0] := true;
      else
        spare[1] := allocated;
        spare_valid[1] := true;
      end;
    end;
    for i := 0 to 1 do
      if !spare_valid[i] then
        undefine spare[i];
      end;
    end;
    pick_valid := pick_start;
    for e: entry_t do
      if pick_start then
        pick_word[e] := old_free_map[e];
      else
        undefine pick_word[e];
      end;
    end;
    any_free := false;
    for e: entry_t do
      if old_free_map[e] then
        any_free := true;
      end;
    end;

    -- Sequencer
    if pop_queue then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queue_len then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_len := queue_len - 1;
      undefine queue[queue_len];
    end;
    took_event := false;

    -- Checker: one check of the queue's head in flight
    if checker = C_CHECK & granted & grant = S_ORDER & !ord.release then
      checker := C_WAIT;
    end;
    if decide_check then
      checker := C_IDLE;
      if queue_len > 0 | header >= 2 then
        checker := C_CHECK;
      end;
    end;

    -- Walker: one release request of the job in flight, beside the checks
    switch walker
      case W_READ:
        if !read_blocked then
          walker := W_DATA;
        end;
      case W_DATA:
        walker := W_RELEASE;
      case W_RELEASE:
        if granted & grant = S_ORDER & ord.release then
          walker := W_WAIT;
        end;
    end;
    if decide_walk then
      walker := W_IDLE;
      if result_walk & old_result.more then
        job_entry := job_data.next;
      end;
      if job_valid then
        walker := W_READ;
      elsif event_len > 0 then
        walker := W_READ;
        job_valid := true;
        job_conn := events[0].conn;
        job_entry := events[0].head;
        took_event := true;
      end;
    end;
    if !job_valid then
      undefine job_conn;
    end;
    if !job_valid then
      undefine job_entry;
      undefine job_data;
    elsif walker = W_READ then
      undefine job_data;
    end;

    -- Event queue: owed head checks in, the sequencer's pick out
    if took_event then
      for i := 0 to EVENT_DEPTH - 1 do
        if i + 1 < event_len then
          events[i] := events[i + 1];
        end;
      end;
      event_len := event_len - 1;
      undefine events[event_len];
    end;
    if event then
      assert event_len < EVENT_DEPTH "event queue overflows";
      events[event_len].conn := stage_c.request.conn;
      events[event_len].head := merged.head;
      event_len := event_len + 1;
    end;

    -- Registered result of the merge
    result := res;
    if !res.valid then
      undefine result;
      result.valid := false;
    end;

    -- Advance the bank
    end_c := end_b;
    if end_b then
      end_c_conn := end_b_conn;
    end;
    stage_c := stage_b;
    if stage_b.valid then
      stage_c.word := word_d;
    end;
    undefine stage_b;
    stage_b.valid := granted;
    end_b := granted & grant = S_END;
    undefine end_b_conn;
    if granted then
      switch grant
        case S_START:
          if from_retry then
            stage_b.request := retry_req;
            retry_valid := false;
            clear_request(retry_req);
          else
            stage_b.request := port;
          end;
        case S_CONFIG:
          stage_b.request := config_req;
          config_valid := false;
          clear_request(config_req);
        case S_END:
          stage_b.request := end_req;
          end_b_conn := end_req.conn;
          end_valid := false;
          clear_request(end_req);
          response[stage_b.request.conn] := R_RETURN;
          undefine response_start[stage_b.request.conn];
        case S_ORDER:
          stage_b.request := ord;
      end;
    end;
    if !end_c then
      undefine end_c_conn;
    end;

    -- Inputs of this cycle
    switch header
      case 1:
        rr_count[header_conn] := (rr_count[header_conn] + 1) % COUNT_MOD;
      case 2, 3:
        ops_left := ops_left - 1;
        queue[queue_len].conn := header_conn;
        queue[queue_len].kind := header = 2 ? FENCED : SEND;
        queue[queue_len].count := rr_count[header_conn];
        queue_len := queue_len + 1;
    end;
    for c: conn_t do
      if returning[c] then
        response[c] := R_IDLE;
      end;
    end;
    switch segment
      case 1:
        -- A start that the port cycle could not read is asked again from the input register
        responses_left := responses_left - 1;
        response[segment_conn] := R_START_ASKED;
        if !(granted & grant = S_START & !from_retry) then
          retry_valid := true;
          retry_req := port;
        end;
      case 3:
        responses_left := responses_left - 1;
        response[segment_conn] := R_NULL;
      case 2:
        end_valid := true;
        end_req.source := S_END;
        end_req.conn := segment_conn;
        end_req.drop := response[segment_conn] = R_NULL;
        end_req.advance := response[segment_conn] = R_ACTIVE;
        if response[segment_conn] = R_ACTIVE then
          end_req.seq := (response_start[segment_conn] + 1) % SEQ_MOD;
        end;
        end_pending[segment_conn] := true;
        response[segment_conn] := R_END_ASKED;
    end;
    if configure > 0 then
      configs_left := configs_left - 1;
      config_valid := true;
      config_req.source := S_CONFIG;
      config_req.conn := configure - 1;
      config_req.config := 1 - golden[configure - 1].config;
    end;
  end;
end;

-- Properties

function quiet(): boolean;
begin
  return !stage_b.valid & !stage_c.valid & !result.valid & checker = C_IDLE & walker = W_IDLE & event_len = 0
    & !retry_valid & !config_valid & !end_valid & queue_len = 0;
end;

function in_list(e: entry_t): boolean;
begin
  return exists c: conn_t do
    golden[c].held & (e = golden[c].head | e = golden[c].tail
      | exists f: entry_t do !isundefined(golden_fq[f].next) & golden_fq[f].conn = c & golden_fq[f].next = e endexists)
  endexists;
end;

function is_spare(e: entry_t): boolean;
begin
  return (spare_valid[0] & spare[0] = e) | (spare_valid[1] & spare[1] = e);
end;

invariant "a quiet engine holds no head that may leave"
  PART != 2 | !quiet()
  |
  forall c: conn_t do
    (golden[c].held & !golden[c].active)
    ->
    (golden_fq[golden[c].head].kind = FENCED & !count_reached(golden[c].done, golden_fq[golden[c].head].count))
  end;

invariant "a quiet engine has every entry free, reserved or in one list"
  PART != 2 | !quiet() | pick_valid
  |
  forall e: entry_t do
    (free_map[e] ? 1 : 0) + (is_spare(e) ? 1 : 0) + (in_list(e) ? 1 : 0) = 1
  end;

invariant "ACTIVE is set exactly while a response owns the sequence space"
  PART != 2
  |
  forall c: conn_t do
    golden[c].active = busy[c]
  end;

invariant "a quiet engine owes no start"
  PART != 2 | !quiet()
  |
  forall c: conn_t do
    response[c] != R_START_ASKED
  end;
