// Read-response segmenter

module toe_segmenter
  import toe_pkg::*;
  import toe_seg_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,

  // Read payload from the DMA
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [255:0] pay_tdata,
  input  logic [31:0]  pay_tkeep,
  input  logic         pay_tlast,
  input  logic [3:0]   pay_tid,
  input  logic [PAY_TUSER_W-1:0] pay_tuser,
  output logic         pay_done_valid,
  output logic [3:0]   pay_done_tid,

  // Segments to the transmit scheduler
  output logic         seg_tvalid,
  input  logic         seg_tready,
  output logic [255:0] seg_tdata,
  output logic [31:0]  seg_tkeep,
  output logic         seg_tlast,
  output logic [3:0]   seg_tid,
  output logic [SEG_TUSER_W-1:0] seg_tuser,

  // Transmit state
  output logic         start_valid,
  input  logic         start_ready,
  output logic [9:0]   start_conn,
  output logic [3:0]   start_tid,
  output logic         retry_valid,
  input  logic         retry_ready,
  output logic [9:0]   retry_conn,
  output logic [3:0]   retry_tid,
  output logic         start_confirm,
  input  logic         start_rsp_valid,
  input  logic [3:0]   start_rsp_tid,
  input  logic [64:0]  start_rsp_word,
  output logic         end_valid,
  input  logic         end_ready,
  output logic [9:0]   end_conn,
  output logic [31:0]  end_snd_nxt,
  output logic         end_advance,
  output logic         end_drop,
  output logic [9:0]   settle_conn,
  input  logic         settle_busy,

  // Error events
  output logic         err_valid,
  output logic [9:0]   err_conn,
  output logic [3:0]   err_code,
  output logic [3:0]   err_tid,
  output logic         viol_pulse,
  output logic         short_pulse,

  // Test logic
  input  logic         ports_open,
  input  logic         bist_quiesce,
  output logic         idle
);

  // Queue level and returned segments crossing west in one registered hop
  logic level_low_east;
  logic room_east;
  logic left_east_valid;
  logic [3:0] left_east_tid;
  logic level_low_west;
  logic room_west;
  logic left_valid;
  logic [3:0] left_tid;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_low_west <= 1'b1;
      room_west <= 1'b1;
      left_valid <= 1'b0;
      left_tid <= '0;
    end else begin
      level_low_west <= level_low_east;
      room_west <= room_east;
      left_valid <= left_east_valid;
      left_tid <= left_east_tid;
    end
  end

  // Port opening after reset, once every tid is returned
  logic        opened;
  logic        returning;
  logic [3:0]  return_tid;
  logic        port_open;
  logic        port_drained;
  logic        engine_empty;
  logic        end_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      opened <= 1'b0;
      returning <= 1'b0;
      return_tid <= '0;
    end else begin
      if (ports_open && !opened && !returning) begin
        returning <= 1'b1;
        return_tid <= '0;
      end else if (returning) begin
        if (return_tid == 4'(NUM_CONTEXTS - 1)) begin
          returning <= 1'b0;
          opened <= 1'b1;
        end
        return_tid <= return_tid + 4'd1;
      end
    end
  end

  // Close the port in BIST entry once the engine is empty. The input stage leaves it open in a cycle in which it
  // takes a beat, which the emptiness test can't see yet.
  assign port_open = opened && (ports_open || bist_quiesce) && !end_hold;
  assign port_drained = bist_quiesce && engine_empty;

  // Input stages
  front_t       head;
  logic [255:0] head_data;
  desc_t        head_desc;
  logic         head_take;
  logic [3:0]   load_tid;
  logic [NUM_CONTEXTS-1:0] head_select;
  logic         look_valid;
  logic [3:0]   look_tid;
  logic         counting_valid;
  logic [3:0]   counting_tid;
  logic [9:0]   look_counts;
  logic [2:0]   look_end;
  logic [NUM_CONTEXTS-1:0] waiting_select;
  logic         extra;
  logic         pad_start;
  logic         control_idle;
  logic [3:0]   pad_tid;
  logic         busy_next;
  logic         drop_valid;
  logic [9:0]   drop_conn;
  logic         release_valid;
  logic [3:0]   release_tid;
  logic         busy [16];
  logic         streaming [16];
  logic [9:0]   conn_of [NUM_CONTEXTS];
  logic         new_valid;
  logic [3:0]   new_tid;
  logic         new_response;
  logic         new_end;
  logic         ev_valid;
  logic [3:0]   ev_code;
  logic [9:0]   ev_conn;
  logic [3:0]   ev_tid;
  logic         ev2_valid;
  logic [9:0]   ev2_conn;
  logic         input_idle;

  toe_seg_input #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_input (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pay_tvalid    (pay_tvalid),
    .pay_tready    (pay_tready),
    .pay_tdata     (pay_tdata),
    .pay_tkeep     (pay_tkeep),
    .pay_tlast     (pay_tlast),
    .pay_tid       (pay_tid),
    .pay_tuser     (pay_tuser),
    .head          (head),
    .head_data     (head_data),
    .head_desc     (head_desc),
    .head_take     (head_take),
    .load_tid      (load_tid),
    .head_select   (head_select),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_conn    (start_conn),
    .start_tid     (start_tid),
    .retry_valid   (retry_valid),
    .retry_ready   (retry_ready),
    .retry_conn    (retry_conn),
    .retry_tid     (retry_tid),
    .start_confirm (start_confirm),
    .start_rsp_valid (start_rsp_valid),
    .start_rsp_tid (start_rsp_tid),
    .start_rsp_mss (start_rsp_word[TS_MSS_HI:TS_MSS_LO]),
    .start_rsp_men (start_rsp_word[TS_MARKER_EN]),
    .start_rsp_marker (start_rsp_word[TS_MARKER_HI:TS_MARKER_LO]),
    .start_rsp_seq (start_rsp_word[8:0]),
    .look_valid    (look_valid),
    .look_tid      (look_tid),
    .counting_valid (counting_valid),
    .counting_tid  (counting_tid),
    .look_counts   (look_counts),
    .look_end      (look_end),
    .waiting_select (waiting_select),
    .extra         (extra),
    .busy_next     (busy_next),
    .port_open     (port_open),
    .port_drained  (port_drained),
    .seg_tready    (seg_tready),
    .level_low     (level_low_west),
    .pad_start     (pad_start),
    .pad_tid       (pad_tid),
    .control_idle  (control_idle),
    .queue_room    (room_west),
    .drop_valid    (drop_valid),
    .drop_conn     (drop_conn),
    .release_valid (release_valid),
    .release_tid   (release_tid),
    .busy          (busy),
    .streaming     (streaming),
    .conn_of       (conn_of),
    .new_valid     (new_valid),
    .new_tid       (new_tid),
    .new_response  (new_response),
    .new_end       (new_end),
    .ev_valid      (ev_valid),
    .ev_code       (ev_code),
    .ev_conn       (ev_conn),
    .ev_tid        (ev_tid),
    .ev2_valid     (ev2_valid),
    .ev2_conn      (ev2_conn),
    .bist_quiesce  (bist_quiesce),
    .idle          (input_idle)
  );

  // Control stage
  win_t        window;
  logic        size_valid;
  logic [3:0]  size_tid;
  seg_t        size_seg;
  logic        length_valid;
  logic [3:0]  length_tid;
  seg_t        length_seg;
  logic        done_valid;
  logic [3:0]  done_tid;
  logic [9:0]  done_conn;
  logic [31:0] done_seq;
  logic        cerr_valid;
  logic [3:0]  cerr_code;
  logic [3:0]  cerr_tid;
  logic [9:0]  cerr_conn;

  toe_seg_control #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_control (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .head            (head),
    .head_data       (head_data),
    .head_desc       (head_desc),
    .head_take       (head_take),
    .load_tid        (load_tid),
    .head_select     (head_select),
    .start_rsp_valid (start_rsp_valid),
    .start_rsp_tid   (start_rsp_tid),
    .start_rsp_word  (start_rsp_word),
    .win_out         (window),
    .size_valid      (size_valid),
    .size_tid        (size_tid),
    .size_seg        (size_seg),
    .length_valid    (length_valid),
    .length_tid      (length_tid),
    .length_seg      (length_seg),
    .look_valid      (look_valid),
    .look_tid        (look_tid),
    .counting_valid  (counting_valid),
    .counting_tid    (counting_tid),
    .look_counts     (look_counts),
    .look_end        (look_end),
    .waiting_select  (waiting_select),
    .extra           (extra),
    .pad_start       (pad_start),
    .pad_tid         (pad_tid),
    .busy_next       (busy_next),
    .done_valid      (done_valid),
    .done_tid        (done_tid),
    .done_conn       (done_conn),
    .done_seq        (done_seq),
    .err_valid       (cerr_valid),
    .err_code        (cerr_code),
    .err_tid         (cerr_tid),
    .err_conn        (cerr_conn),
    .idle            (control_idle)
  );

  // Realign, header and marker insertion into the west register of the field crossing
  out_t west;

  toe_realign #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_realign (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .win_in    (window),
    .beat_out  (west)
  );

  // CRC fold, insertion and output queue
  toe_seg_fold #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_fold (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .west           (west),
    .size_valid     (size_valid),
    .size_seg       (size_seg),
    .length_valid   (length_valid),
    .length_seg     (length_seg),
    .seg_tvalid     (seg_tvalid),
    .seg_tready     (seg_tready),
    .seg_tdata      (seg_tdata),
    .seg_tkeep      (seg_tkeep),
    .seg_tlast      (seg_tlast),
    .seg_tid        (seg_tid),
    .seg_tuser      (seg_tuser),
    .level_low_east (level_low_east),
    .room_east      (room_east),
    .left_valid     (left_east_valid),
    .left_tid       (left_east_tid)
  );

  // End requests, from finished responses and from dropped or null ones. An entry names a context's request by its
  // tid, whose connection and final sequence are read from per-context registers at the head, and holds the
  // connection of a drop that has no context.
  typedef struct packed {
    logic       has_tid;
    logic       drop;
    logic [9:0] owner;
  } end_t;

  typedef struct packed {
    logic        has_tid;
    logic [3:0]  tid;
    logic [9:0]  conn;
    logic [31:0] seq;
    logic        drop;
  } end_head_t;

  typedef struct packed {
    logic       has_tid;
    logic [3:0] tid;
    logic [9:0] conn;
  } drop_t;

  // Each context has at most one request in flight. Drops without a context (a bad tid, or the new response on a
  // busy tid) close the port while LOOSE_HOLD of them wait, and two more can follow the closure. The head register
  // holds one request whenever the queue holds more than two.
  localparam int LOOSE_HOLD = 4;
  localparam int LOOSE_MAX = LOOSE_HOLD + 2;
  localparam int END_DEPTH = NUM_CONTEXTS + LOOSE_MAX - 1;
  localparam int END_PTR_W = $clog2(END_DEPTH);
  localparam int END_COUNT_W = $clog2(END_DEPTH + 1);
  localparam int LOOSE_W = $clog2(LOOSE_MAX + 1);

  end_t       end_store [END_DEPTH];
  logic [END_PTR_W-1:0]   end_rd;
  logic [END_PTR_W-1:0]   end_wr;
  logic [END_PTR_W-1:0]   end_at;
  logic [END_COUNT_W-1:0] end_count;
  logic [LOOSE_W-1:0]     loose;
  logic [3:0] end_a_tid;
  drop_t      end_b;
  logic       push_a;
  logic       push_b;
  logic       end_pop;
  logic       end_load;
  logic       end_take;
  end_head_t  end_head;
  end_head_t  end_next;
  logic [NUM_CONTEXTS-1:0][31:0] end_seq;

  // Register both requests once before the queue, which keeps the input's pop out of the queue's timing
  always_ff @(posedge clk) begin
    if (rst) begin
      push_a <= 1'b0;
      push_b <= 1'b0;
    end else begin
      push_a <= done_valid;
      push_b <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    end_a_tid <= done_tid;
    end_b.has_tid <= new_valid && new_end;
    end_b.tid <= new_tid;
    end_b.conn <= drop_conn;
  end

  // Keep each context's final sequence behind its own gate until its request leaves the head
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_end_seq
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (done_valid && done_tid == 4'(c)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      end_seq[c] <= done_seq;
    end
  end

  // Check that a finished response's connection is the one that its context holds, which the head reads back. Like
  // every check of the design, it is made with test_mode at 0 only, because in test mode the clock gates are open,
  // the gated tables load every cycle and the state is shifted.
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && done_valid === 1'b1) begin
      assert (conn_of[{1'b0, done_tid} < 5'(NUM_CONTEXTS) ? done_tid : 4'd0] == done_conn)
        else $error("finished response's connection differs from its context's");
    end
  end

  assign end_pop = end_valid && end_ready;
  assign end_load = !end_valid || end_ready;
  assign end_take = end_load && end_count != '0;

  // Keep the read inside the queue for pointer values it never takes
  assign end_at = int'(end_rd) < END_DEPTH ? end_rd : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_rd <= '0;
      end_wr <= '0;
      end_count <= '0;
      end_valid <= 1'b0;
    end else begin
      logic [END_PTR_W-1:0] wr;
      wr = end_wr;
      if (push_a) begin
        end_store[wr] <= '{has_tid: 1'b1, drop: 1'b0, owner: {6'd0, end_a_tid}};
        wr = (wr == END_PTR_W'(END_DEPTH - 1)) ? '0 : wr + 1'b1;
      end
      if (push_b) begin
        end_store[wr] <= '{has_tid: end_b.has_tid, drop: 1'b1,
                           owner: end_b.has_tid ? {6'd0, end_b.tid} : end_b.conn};
        wr = (wr == END_PTR_W'(END_DEPTH - 1)) ? '0 : wr + 1'b1;
      end
      end_wr <= wr;
      // Move the oldest request into the output register
      if (end_load) begin
        end_valid <= end_count != '0;
      end
      if (end_take) begin
        end_rd <= (end_rd == END_PTR_W'(END_DEPTH - 1)) ? '0 : end_rd + 1'b1;
      end
      end_count <= end_count + END_COUNT_W'(push_a) + END_COUNT_W'(push_b) - END_COUNT_W'(end_take);
    end
  end

  // Check that the queue never overflows, once reset has given the count a known value
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && (^end_count) !== 1'bx) begin
      assert (int'(end_count) + int'(push_a) + int'(push_b) - int'(end_take) <= END_DEPTH)
        else $error("end queue overflow");
    end
  end

  // Count the drops without a context in the queue and the head, and close the port while enough wait
  always_ff @(posedge clk) begin
    if (rst) begin
      loose <= '0;
    end else begin
      loose <= loose + LOOSE_W'(push_b && !end_b.has_tid) - LOOSE_W'(end_pop && !end_head.has_tid);
    end
  end

  assign end_hold = loose + LOOSE_W'(push_b && !end_b.has_tid) >= LOOSE_W'(LOOSE_HOLD);

  // Look the connection and sequence of a context's request up as it moves to the head
  always_comb begin
    end_t       entry;
    logic [3:0] tid;
    entry = end_store[end_at];
    tid = {1'b0, entry.owner[3:0]} < 5'(NUM_CONTEXTS) ? entry.owner[3:0] : 4'd0;
    end_next = '0;
    if (end_count != '0) begin
      end_next.has_tid = entry.has_tid;
      end_next.tid = entry.owner[3:0];
      end_next.conn = entry.has_tid ? conn_of[tid] : entry.owner;
      end_next.seq = end_seq[tid];
      end_next.drop = entry.drop;
    end
  end

  // The request register holds no reset, because end_valid qualifies it
  always_ff @(posedge clk) begin
    if (end_load) begin
      end_head <= end_next;
    end
  end

  assign end_conn = end_head.conn;
  assign end_snd_nxt = end_head.seq;
  assign end_advance = !end_head.drop;
  assign end_drop = end_head.drop;

  // Completion tracking of each context
  logic resp_wait [NUM_CONTEXTS];
  logic resp_left [NUM_CONTEXTS];
  logic resp_ended [NUM_CONTEXTS];
  logic end_wait [NUM_CONTEXTS];
  logic can_release [NUM_CONTEXTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        resp_wait[c] <= 1'b0;
        resp_left[c] <= 1'b0;
        resp_ended[c] <= 1'b0;
        end_wait[c] <= 1'b0;
      end else begin
        if (new_valid && new_tid == 4'(c) && new_response) begin
          resp_wait[c] <= 1'b1;
          resp_left[c] <= 1'b0;
          resp_ended[c] <= 1'b0;
        end else begin
          if (left_valid && left_tid == 4'(c)) begin
            resp_left[c] <= 1'b1;
          end
          if (end_pop && end_head.has_tid && end_head.tid == 4'(c) && !end_head.drop) begin
            resp_ended[c] <= 1'b1;
          end
          if (resp_left[c] && resp_ended[c]) begin
            resp_wait[c] <= 1'b0;
          end
        end
        if (push_b && end_b.has_tid && end_b.tid == 4'(c)) begin
          end_wait[c] <= 1'b1;
        end else if (end_pop && end_head.has_tid && end_head.tid == 4'(c) && end_head.drop) begin
          end_wait[c] <= 1'b0;
        end
      end
    end
  end

  // Ask the transmit state, one context a cycle in turn, whether the connection of a finished response still has
  // its end, or the head check and releases that the end started, in flight. A context is returned only after
  // that, so that the connection's next response reads its transmit word in its port cycle.
  logic       finished [NUM_CONTEXTS];
  logic       ended [NUM_CONTEXTS];
  logic       settled [NUM_CONTEXTS];
  logic       query_valid;
  logic [3:0] query_tid;
  logic [3:0] query_from;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      ended[c] = busy[c] && !streaming[c] && !resp_wait[c] && !end_wait[c];
      finished[c] = ended[c] && !(new_valid && new_tid == 4'(c)) && !(push_b && end_b.has_tid && end_b.tid == 4'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid <= 1'b0;
      query_tid <= '0;
      query_from <= '0;
      settle_conn <= '0;
    end else begin
      logic       found;
      logic [3:0] pick;
      found = 1'b0;
      pick = '0;
      for (int n = 0; n < NUM_CONTEXTS; n++) begin
        int c;
        c = (int'(query_from) + n) % NUM_CONTEXTS;
        if (!found && ended[c] && !settled[c]) begin
          found = 1'b1;
          pick = 4'(c);
        end
      end
      query_valid <= found;
      query_tid <= pick;
      settle_conn <= conn_of[{1'b0, pick} < 5'(NUM_CONTEXTS) ? pick : 4'd0];
      if (found) begin
        query_from <= (pick == 4'(NUM_CONTEXTS - 1)) ? 4'd0 : pick + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst || release_valid && release_tid == 4'(c) || new_valid && new_tid == 4'(c)) begin
        settled[c] <= 1'b0;
      end else if (query_valid && query_tid == 4'(c) && !settle_busy && finished[c]) begin
        settled[c] <= 1'b1;
      end
    end
  end

  // Return contexts on pay_done, after reset every tid in turn
  always_comb begin
    release_valid = 1'b0;
    release_tid = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      can_release[c] = finished[c] && settled[c];
      if (can_release[c] && !returning) begin
        release_valid = 1'b1;
        release_tid = 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_done_valid <= 1'b0;
      pay_done_tid <= '0;
    end else if (returning) begin
      pay_done_valid <= 1'b1;
      pay_done_tid <= return_tid;
    end else begin
      pay_done_valid <= release_valid;
      pay_done_tid <= release_valid ? release_tid : 4'd0;
    end
  end

  // Error descriptors wait in a queue of 4, and one that finds it full is only counted
  typedef struct packed {
    logic [3:0] code;
    logic [9:0] conn;
    logic [3:0] tid;
  } err_t;

  localparam int ERR_DEPTH = 4;
  err_t       err_store [ERR_DEPTH];
  logic [1:0] err_rd;
  logic [2:0] err_count;

  // Register the events once, like the end requests, so that the queue and counters start from flops
  logic       event_valid;
  logic [3:0] event_code;
  logic [9:0] event_conn;
  logic [3:0] event_tid;
  logic       cut_valid;
  logic [9:0] cut_conn;
  logic       check_valid;
  logic [3:0] check_code;
  logic [3:0] check_tid;
  logic [9:0] check_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      cut_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid;
      cut_valid <= ev2_valid;
      check_valid <= cerr_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_code <= ev_code;
    event_conn <= ev_conn;
    event_tid <= ev_tid;
    cut_conn <= ev2_conn;
    check_code <= cerr_code;
    check_tid <= cerr_tid;
    check_conn <= cerr_conn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_rd <= '0;
      err_count <= '0;
      err_valid <= 1'b0;
      err_conn <= '0;
      err_code <= '0;
      err_tid <= '0;
    end else begin
      logic [2:0] level;
      level = err_count;
      // Send the head first, so that its slot is free for this cycle's events
      if (err_count != '0) begin
        err_valid <= 1'b1;
        err_code <= err_store[err_rd].code;
        err_conn <= err_store[err_rd].conn;
        err_tid <= err_store[err_rd].tid;
        err_rd <= err_rd + 2'd1;
        level = level - 3'd1;
      end else begin
        err_valid <= 1'b0;
        err_code <= '0;
        err_conn <= '0;
        err_tid <= '0;
      end
      // The old response's short goes ahead of the busy tid that ended it
      if (cut_valid && level != 3'(ERR_DEPTH)) begin
        err_store[2'(err_rd + level[1:0] + ((err_count != '0) ? 2'd1 : 2'd0))] <= '{code: ERR_SHORT, conn: cut_conn, tid: event_tid};
        level = level + 3'd1;
      end
      if (event_valid && level != 3'(ERR_DEPTH)) begin
        err_store[2'(err_rd + level[1:0] + ((err_count != '0) ? 2'd1 : 2'd0))] <= '{code: event_code, conn: event_conn, tid: event_tid};
        level = level + 3'd1;
      end
      if (check_valid && level != 3'(ERR_DEPTH)) begin
        err_store[2'(err_rd + level[1:0] + ((err_count != '0) ? 2'd1 : 2'd0))] <= '{code: check_code, conn: check_conn, tid: check_tid};
        level = level + 3'd1;
      end
      err_count <= level;
    end
  end

  // Count every event, whether or not its descriptor found room
  logic [1:0] short_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      viol_pulse <= 1'b0;
      short_pulse <= 1'b0;
      short_pending <= '0;
    end else begin
      logic [2:0] shorts;
      shorts = {1'b0, short_pending} + 3'(cut_valid)
             + 3'(check_valid && (check_code == ERR_SHORT || check_code == ERR_LONG));
      viol_pulse <= event_valid;
      short_pulse <= shorts != '0;
      short_pending <= (shorts == '0) ? 2'd0 : 2'(shorts - 3'd1);
    end
  end

  // Idle once no context is in use and nothing is in flight
  always_comb begin
    engine_empty = input_idle && control_idle && !window.valid && !west.valid
                && !seg_tvalid && !push_a && !push_b && end_count == '0 && !end_valid;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (busy[c]) begin
        engine_empty = 1'b0;
      end
    end
  end

  // Report idle only without a beat taken in this cycle, so that March C- can't start under it
  assign idle = engine_empty && !(pay_tvalid && pay_tready);

endmodule
