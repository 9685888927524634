// Header ingest and ACK builder unit testbench


module hdr_tb;
  import toe_pkg::*;

  localparam int NUM_CONTEXTS = 12;
  localparam int LATENCY_LIMIT = 7;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clock and reset
  real period_ns;
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;

  // Take the clk period from the run script, which reads it from design.json
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "hdr_tb: give the clk period as +period_ns=<ns>");
    end
    $display("hdr_tb: clk period %.4f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Units under test and their neighbours
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         ports_open = 1'b0;
  logic         bist_quiesce = 1'b0;
  logic         bist_active = 1'b0;
  logic         hdr_idle;
  logic         ack_idle;
  logic [7:0]   mem_test_en = '0;
  logic         mem_test_wr = 1'b0;
  logic [7:0]   mem_test_addr = '0;
  logic [7:0]   mem_test_fail;

  logic         desc_valid;
  logic [95:0]  desc_data;
  logic         ack_open;
  logic         side_request;
  logic         txcfg_sent;

  logic         op_valid;
  logic         op_room = 1'b1;
  logic [3:0]   op_fill = 4'd0;
  logic [7:0]   op_queued = '0;
  logic [79:0]  op_queued_conn = '0;
  logic [9:0]   op_conn;
  logic [1:0]   op_kind;
  logic [15:0]  op_handle;
  logic [15:0]  op_length;
  logic [7:0]   op_count;

  logic         cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;

  logic         cfg_tx_valid;
  logic         cfg_tx_ready = 1'b1;
  logic         cfg_tx_read;
  logic [9:0]   cfg_tx_conn;
  logic [56:0]  cfg_tx_data;

  logic         rel_valid = 1'b0;
  logic         rel_ready;
  logic [95:0]  rel_data = '0;
  logic         txcfg_rsp_valid = 1'b0;
  logic [95:0]  txcfg_rsp_data = '0;
  logic         err_valid = 1'b0;
  logic [9:0]   err_conn = '0;
  logic [3:0]   err_code = '0;
  logic [3:0]   err_tid = '0;

  logic         ack_valid;
  logic         ack_ready = 1'b1;
  logic [95:0]  ack_data;

  logic         viol_pulse = 1'b0;
  logic         short_pulse = 1'b0;
  logic [9:0]   fence_free = 10'd512;

  toe_hdr_ingest u_hdr (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (!rst),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .ports_open     (ports_open),
    .bist_quiesce   (bist_quiesce),
    .idle           (hdr_idle),
    .test_mode      (1'b0),
    .mem_test_en    (mem_test_en),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (1'b0),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (1'b0),
    .mem_test_cmp   (1'b0),
    .mem_test_expect(1'b0),
    .mem_test_fail  (mem_test_fail),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ack_open       (ack_open),
    .side_request   (side_request),
    .txcfg_sent     (txcfg_sent),
    .op_valid       (op_valid),
    .op_room        (op_room),
    .op_fill        (op_fill),
    .op_queued      (op_queued),
    .op_queued_conn (op_queued_conn),
    .op_conn        (op_conn),
    .op_kind        (op_kind),
    .op_handle      (op_handle),
    .op_length      (op_length),
    .op_count       (op_count),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_tx_valid   (cfg_tx_valid),
    .cfg_tx_ready   (cfg_tx_ready),
    .cfg_tx_read    (cfg_tx_read),
    .cfg_tx_conn    (cfg_tx_conn),
    .cfg_tx_data    (cfg_tx_data)
  );

  toe_ack_build u_ack (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ack_open       (ack_open),
    .side_request   (side_request),
    .txcfg_sent     (txcfg_sent),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .txcfg_rsp_valid(txcfg_rsp_valid),
    .txcfg_rsp_data (txcfg_rsp_data),
    .err_valid      (err_valid),
    .err_conn       (err_conn),
    .err_code       (err_code),
    .err_tid        (err_tid),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .idle           (ack_idle)
  );

  toe_cfg #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_cfg (
    .clk         (clk),
    .rst         (rst),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .viol_pulse  (viol_pulse),
    .short_pulse (short_pulse),
    .fence_free  (fence_free),
    .ports_open  (ports_open),
    .bist_active (bist_active),
    .bist_quiesce(bist_quiesce)
  );

  // Random streams
  // Each source draws from a stream of its own, seeded from +seed, so that a run repeats
  // in any simulator and a change of one source leaves the others as they were.
  localparam int TRAFFIC = 0;
  localparam int SINK = 1;
  localparam int ORDER = 2;
  localparam int TX = 3;
  localparam int ERRORS = 4;
  localparam int PASS = 5;

  int unsigned stream_state [6];

  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = stream_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    stream_state[stream] = x;
    return x;
  endfunction

  // Failure count
  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  // Record builders
  function automatic logic [127:0] rec_receive(input logic [9:0] conn, input logic [31:0] seq,
                                               input logic [15:0] len, input logic read_req);
    logic [127:0] r;
    r = '0;
    r[REC_TYPE_HI:REC_TYPE_LO] = REC_RECEIVE;
    r[REC_CONN_HI:REC_CONN_LO] = conn;
    r[RX_SEQ_HI:RX_SEQ_LO] = seq;
    r[RX_LEN_HI:RX_LEN_LO] = len;
    r[RX_READ_REQ] = read_req;
    return r;
  endfunction

  function automatic logic [127:0] rec_credit(input logic [9:0] conn, input logic [19:0] bytes);
    logic [127:0] r;
    r = '0;
    r[REC_TYPE_HI:REC_TYPE_LO] = REC_CREDIT;
    r[REC_CONN_HI:REC_CONN_LO] = conn;
    r[CR_BYTES_HI:CR_BYTES_LO] = bytes;
    return r;
  endfunction

  function automatic logic [127:0] rec_ordered(input logic [9:0] conn, input logic [1:0] kind,
                                               input logic [15:0] handle, input logic [15:0] length);
    logic [127:0] r;
    r = '0;
    r[REC_TYPE_HI:REC_TYPE_LO] = REC_ORDERED;
    r[REC_CONN_HI:REC_CONN_LO] = conn;
    r[OP_KIND_HI:OP_KIND_LO] = kind;
    r[OP_HANDLE_HI:OP_HANDLE_LO] = handle;
    r[OP_LEN_HI:OP_LEN_LO] = length;
    return r;
  endfunction

  function automatic logic [127:0] rec_config(input logic [9:0] addr, input logic [1:0] target,
                                              input logic read, input logic [95:0] data);
    logic [127:0] r;
    r = '0;
    r[REC_TYPE_HI:REC_TYPE_LO] = REC_CONFIG;
    r[REC_CONN_HI:REC_CONN_LO] = addr;
    r[CF_TARGET_HI:CF_TARGET_LO] = target;
    r[CF_READ] = read;
    r[CF_DATA_HI:CF_DATA_LO] = data;
    return r;
  endfunction

  function automatic logic [63:0] rx_word(input logic [31:0] rcv_nxt, input logic [19:0] window,
                                          input logic [3:0] scale, input logic [7:0] count);
    return {rcv_nxt, window, scale, count};
  endfunction

  // Reference model
  logic [63:0] rx_state [1024];
  logic [31:0] model_scratch = '0;
  int unsigned model_violations = 0;
  int unsigned model_short = 0;

  typedef struct packed {
    logic        tx;
    logic [9:0]  conn;
    logic        read;
    logic [56:0] data;
    logic [1:0]  kind;
    logic [15:0] handle;
    logic [15:0] length;
    logic [7:0]  count;
    logic [31:0] at;
    logic [31:0] serial;
  } side_t;

  logic [95:0]  exp_desc_q [$];
  int unsigned  exp_accept_q [$];
  side_t        exp_side_q [$];
  int unsigned  side_serial = 0;

  // Find the expected record that may leave next on a port
  // Operations leave in order among themselves. A transmit-state read leaves after every earlier transmit-state
  // record. A write may pass earlier reads of other connections, which wait for a response slot, and nothing else.
  function automatic int next_side(input bit tx, input bit read, input logic [9:0] conn);
    for (int i = 0; i < exp_side_q.size(); i++) begin
      if (!tx && !exp_side_q[i].tx) begin
        return i;
      end
      if (tx && exp_side_q[i].tx) begin
        if (read || !exp_side_q[i].read) begin
          return i;
        end
        if (exp_side_q[i].conn == conn) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  // Find the expected record by the order within its own connection
  // Records of one connection leave in stream order, except that an operation may pass earlier reads of its
  // connection, which may wait for a response slot. Records of different connections keep no order.
  bit side_by_connection = 1'b0;
  int unsigned side_left_at [int unsigned];

  function automatic int next_own(input bit tx, input logic [9:0] conn);
    for (int i = 0; i < exp_side_q.size(); i++) begin
      if (exp_side_q[i].conn == conn && (tx || !exp_side_q[i].tx || !exp_side_q[i].read)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int match_side(input bit tx, input bit read, input logic [9:0] conn);
    return side_by_connection ? next_own(tx, conn) : next_side(tx, read, conn);
  endfunction

  int unsigned  accepted = 0;
  int unsigned  first_accept = 0;
  int unsigned  last_accept = 0;
  int unsigned  count_steps = 0;
  int unsigned  duplicates = 0;
  int unsigned  scale_caps = 0;

  function automatic logic [15:0] advertise(input logic [19:0] window, input logic [3:0] scale);
    logic [19:0] shifted;
    shifted = window >> scale;
    return (shifted > 20'hFFFF) ? 16'hFFFF : shifted[15:0];
  endfunction

  function automatic logic [95:0] ack_desc(input logic [9:0] conn, input logic [63:0] word,
                                           input logic dup, input logic update);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
    d[DESC_CONN_HI:DESC_CONN_LO] = conn;
    d[ACK_NUMBER_HI:ACK_NUMBER_LO] = word[RS_RCV_NXT_HI:RS_RCV_NXT_LO];
    d[ACK_WINDOW_HI:ACK_WINDOW_LO] = advertise(word[RS_WINDOW_HI:RS_WINDOW_LO], word[RS_SCALE_HI:RS_SCALE_LO]);
    d[ACK_DUPLICATE] = dup;
    d[ACK_UPDATE] = update;
    return d;
  endfunction

  function automatic logic [95:0] config_desc(input logic [9:0] addr, input logic [1:0] target,
                                              input logic [64:0] data);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
    d[DESC_CONN_HI:DESC_CONN_LO] = addr;
    d[CRSP_TARGET_HI:CRSP_TARGET_LO] = target;
    d[64:0] = data;
    return d;
  endfunction

  function automatic logic [31:0] global_value(input logic [9:0] addr);
    case (addr)
      REG_ID:         return {16'h70E1, 8'h02, 8'(NUM_CONTEXTS)};
      REG_STATUS:     return {29'd0, bist_quiesce & ~bist_active, bist_active, ports_open};
      REG_VIOLATIONS: return 32'(model_violations);
      REG_SHORT:      return 32'(model_short);
      REG_FENCE_FREE: return {22'd0, fence_free};
      REG_SCRATCH:    return model_scratch;
      default:        return '0;
    endcase
  endfunction

  // Apply an accepted record to the model
  function automatic void model_accept(input logic [127:0] r, input int unsigned at);
    logic [9:0]  conn;
    logic [63:0] w;
    logic [31:0] seq;
    logic [15:0] len;
    logic [20:0] sum;
    logic        ok;
    side_t       s;
    conn = r[REC_CONN_HI:REC_CONN_LO];
    w = rx_state[conn];
    s = '0;
    s.at = at;
    s.serial = side_serial;
    case (r[REC_TYPE_HI:REC_TYPE_LO])
      REC_RECEIVE: begin
        seq = r[RX_SEQ_HI:RX_SEQ_LO];
        len = r[RX_LEN_HI:RX_LEN_LO];
        ok = (seq == w[RS_RCV_NXT_HI:RS_RCV_NXT_LO]) && ({4'd0, len} <= w[RS_WINDOW_HI:RS_WINDOW_LO]);
        if (ok) begin
          w[RS_RCV_NXT_HI:RS_RCV_NXT_LO] = seq + {16'd0, len};
          w[RS_WINDOW_HI:RS_WINDOW_LO] = w[RS_WINDOW_HI:RS_WINDOW_LO] - {4'd0, len};
          if (r[RX_READ_REQ] && len != 0) begin
            w[RS_COUNT_HI:RS_COUNT_LO] = w[RS_COUNT_HI:RS_COUNT_LO] + 8'd1;
            count_steps++;
          end
        end else begin
          duplicates++;
        end
        rx_state[conn] = w;
        exp_desc_q.push_back(ack_desc(conn, w, !ok, 1'b0));
        exp_accept_q.push_back(at);
      end
      REC_CREDIT: begin
        sum = {1'b0, w[RS_WINDOW_HI:RS_WINDOW_LO]} + {1'b0, r[CR_BYTES_HI:CR_BYTES_LO]};
        w[RS_WINDOW_HI:RS_WINDOW_LO] = sum[20] ? 20'hFFFFF : sum[19:0];
        rx_state[conn] = w;
        exp_desc_q.push_back(ack_desc(conn, w, 1'b0, 1'b1));
        exp_accept_q.push_back(at);
      end
      REC_ORDERED: begin
        s.conn = conn;
        s.kind = r[OP_KIND_HI:OP_KIND_LO];
        s.handle = r[OP_HANDLE_HI:OP_HANDLE_LO];
        s.length = r[OP_LEN_HI:OP_LEN_LO];
        s.count = w[RS_COUNT_HI:RS_COUNT_LO];
        exp_side_q.push_back(s);
        side_serial++;
      end
      default: begin
        case (r[CF_TARGET_HI:CF_TARGET_LO])
          CFG_GLOBAL: begin
            if (r[CF_READ]) begin
              exp_desc_q.push_back(config_desc(conn, CFG_GLOBAL, {33'd0, global_value(conn)}));
              exp_accept_q.push_back(at);
            end else if (conn == REG_SCRATCH) begin
              model_scratch = r[31:0];
            end else if (conn == REG_VIOLATIONS) begin
              model_violations = 0;
            end else if (conn == REG_SHORT) begin
              model_short = 0;
            end
          end
          CFG_RECEIVE: begin
            if (r[CF_READ]) begin
              exp_desc_q.push_back(config_desc(conn, CFG_RECEIVE, {1'b0, w}));
              exp_accept_q.push_back(at);
            end else begin
              // Scales above 14 are stored as 14 (RFC 7323, section 2.3)
              w = r[63:0];
              if (w[RS_SCALE_HI:RS_SCALE_LO] == 4'd15) begin
                w[RS_SCALE_HI:RS_SCALE_LO] = 4'd14;
                scale_caps++;
              end
              rx_state[conn] = w;
            end
          end
          CFG_TRANSMIT: begin
            s.tx = 1'b1;
            s.conn = conn;
            s.read = r[CF_READ];
            s.data = r[56:0];
            exp_side_q.push_back(s);
            side_serial++;
          end
          default: begin
          end
        endcase
      end
    endcase
  endfunction

  // Header source
  // Each call offers one record from the falling edge and returns at the rising edge that
  // accepts it. Calls made back to back keep hdr_valid high. Everything that the sequence
  // drives changes at a falling edge, away from the units' sampling edge.
  task automatic send(input logic [127:0] r);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = r;
    do begin
      @(posedge clk);
    end while (!hdr_ready || rst);
    if (accepted == 0) begin
      first_accept = cycle;
    end
    accepted++;
    last_accept = cycle;
    model_accept(r, cycle);
  endtask

  task automatic idle_input(input int cycles);
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_data = '0;
    repeat (cycles) @(posedge clk);
  endtask

  // Sink
  int  sink_mode = 0;
  int  sink_run = 0;
  logic sink_stalling = 1'b0;

  always @(posedge clk) begin
    if (sink_mode == 3) begin
      ack_ready <= ack_ready;
    end else if (sink_mode == 0) begin
      ack_ready <= 1'b1;
    end else if (sink_mode == 2) begin
      ack_ready <= draw(SINK) % 2;
    end else begin
      if (sink_run == 0) begin
        sink_stalling = !sink_stalling;
        sink_run = sink_stalling ? 1 + (draw(SINK) % 20) : 1 + (draw(SINK) % 30);
      end
      sink_run--;
      ack_ready <= !sink_stalling;
    end
  end

  // Ordering tracker stand-in
  // Its input queue holds 8 operations, and op_room_percent is the share of cycles in which it serves one. With
  // order_hold set it serves none, as with its ACK port stalled. The queued connections reach the header ingest only
  // with queued_export set, because the stream-order check of the other tests assumes that no write waits for them.
  int     op_room_percent = 100;
  int     queue_model = 0;
  logic [9:0] queue_conn [8];
  int     queue_head = 0;
  bit     order_hold = 1'b0;
  bit     queued_export = 1'b0;
  side_t  order_q [$];
  logic [95:0] rel_pending_q [$];
  logic [95:0] exp_release_q [$];
  int     order_timer = 0;
  int unsigned ops_taken = 0;

  always @(posedge clk) begin
    side_t s;
    int index;
    logic [95:0] d;
    if (rst) begin
      order_q.delete();
      rel_pending_q.delete();
      rel_valid <= 1'b0;
      rel_data <= '0;
      op_room <= 1'b1;
      op_fill <= 4'd0;
      op_queued <= '0;
      queue_model = 0;
      queue_head = 0;
    end else begin
      if (op_valid && op_room) begin
        index = match_side(1'b0, 1'b0, op_conn);
        if (index < 0) begin
          fail("ordered operation with none expected");
        end else begin
          s = exp_side_q[index];
          exp_side_q.delete(index);
          if (s.tx || s.conn != op_conn || s.kind != op_kind || s.handle != op_handle
              || s.length != op_length || s.count != op_count) begin
            fail($sformatf("ordered operation conn %0d kind %0d handle %h length %0d count %0d, expected tx %0d conn %0d count %0d",
                           op_conn, op_kind, op_handle, op_length, op_count, s.tx, s.conn, s.count));
          end
          ops_taken++;
          side_left_at[s.serial] = cycle;
          order_q.push_back(s);
        end
      end
      if (!op_valid && {op_conn, op_kind, op_handle, op_length, op_count} !== '0) begin
        fail("ordered operation fields not 0 while op_valid is 0");
      end
      if (rel_valid && rel_ready) begin
        exp_release_q.push_back(rel_pending_q.pop_front());
      end
      if (order_timer > 0) begin
        order_timer--;
      end else if (order_q.size() > 0) begin
        s = order_q.pop_front();
        d = '0;
        d[DESC_KIND_HI:DESC_KIND_LO] = DESC_RELEASE;
        d[DESC_CONN_HI:DESC_CONN_LO] = s.conn;
        d[REL_HANDLE_HI:REL_HANDLE_LO] = s.handle;
        d[REL_SEQ_HI:REL_SEQ_LO] = draw(ORDER);
        d[REL_KIND_HI:REL_KIND_LO] = s.kind;
        rel_pending_q.push_back(d);
        order_timer = 3;
      end
      rel_valid <= (rel_pending_q.size() > 0);
      rel_data <= (rel_pending_q.size() > 0) ? rel_pending_q[0] : '0;
      if (op_valid && op_room) begin
        queue_conn[(queue_head + queue_model) % 8] = op_conn;
        queue_model++;
      end
      if (queue_model > 0 && !order_hold && (draw(ORDER) % 100) < op_room_percent) begin
        queue_model--;
        queue_head = (queue_head + 1) % 8;
      end
      op_room <= queue_model < 8;
      op_fill <= 4'(queue_model);

      // Export the ring as the ordering unit does, stale connections included
      for (int i = 0; i < 8; i++) begin
        op_queued[i] <= queued_export && ((i - queue_head + 8) % 8) < queue_model;
        op_queued_conn[10*i +: 10] <= queue_conn[i];
      end
    end
  end

  // Tell whether an operation of the connection is queued or entering the queue
  function automatic bit own_queued(input logic [9:0] conn);
    if (op_valid && op_room && op_conn == conn) begin
      return 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      if (op_queued[i] && op_queued_conn[10*i +: 10] == conn) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Transmit-state stand-in
  int     tx_ready_percent = 100;
  logic [56:0] tx_table [1024];
  logic [95:0] tx_rsp_q [$];
  int unsigned tx_rsp_due_q [$];
  logic [95:0] exp_txcfg_q [$];
  int unsigned tx_requests = 0;

  always @(posedge clk) begin
    side_t s;
    int index;
    logic [95:0] d;
    if (rst) begin
      tx_rsp_q.delete();
      tx_rsp_due_q.delete();
      txcfg_rsp_valid <= 1'b0;
      txcfg_rsp_data <= '0;
      cfg_tx_ready <= 1'b1;
    end else begin
      if (cfg_tx_valid && cfg_tx_ready) begin
        tx_requests++;
        index = match_side(1'b1, cfg_tx_read, cfg_tx_conn);
        if (index < 0) begin
          fail("transmit-state configuration with none expected");
        end else begin
          s = exp_side_q[index];
          exp_side_q.delete(index);
          if (!s.tx || s.conn != cfg_tx_conn || s.read != cfg_tx_read || (!s.read && s.data != cfg_tx_data)) begin
            fail($sformatf("transmit-state configuration conn %0d read %0d, expected tx %0d conn %0d read %0d",
                           cfg_tx_conn, cfg_tx_read, s.tx, s.conn, s.read));
          end
          side_left_at[s.serial] = cycle;
          if (!cfg_tx_read && queued_export && own_queued(cfg_tx_conn)) begin
            fail($sformatf("transmit-state write of conn %0d issued with an operation of its connection queued",
                           cfg_tx_conn));
          end
          if (cfg_tx_read) begin
            d = config_desc(cfg_tx_conn, CFG_TRANSMIT, {8'd0, tx_table[cfg_tx_conn]});
            tx_rsp_q.push_back(d);
            tx_rsp_due_q.push_back(cycle + 2 + (draw(TX) % 4));
          end else begin
            tx_table[cfg_tx_conn] = cfg_tx_data;
          end
        end
      end
      if (!cfg_tx_valid && {cfg_tx_read, cfg_tx_conn, cfg_tx_data} !== '0) begin
        fail("transmit-state request fields not 0 while cfg_tx_valid is 0");
      end
      if (tx_rsp_q.size() > 0 && tx_rsp_due_q[0] <= cycle) begin
        d = tx_rsp_q.pop_front();
        void'(tx_rsp_due_q.pop_front());
        exp_txcfg_q.push_back(d);
        txcfg_rsp_valid <= 1'b1;
        txcfg_rsp_data <= d;
      end else begin
        txcfg_rsp_valid <= 1'b0;
        txcfg_rsp_data <= '0;
      end
      cfg_tx_ready <= ((draw(TX) % 100) < tx_ready_percent);
    end
  end

  // Error source
  int     error_rate = 0;
  int     error_burst = 0;
  logic [17:0] sent_error_q [$];
  int unsigned sent_error_cycle_q [$];
  int unsigned errors_sent = 0;
  int unsigned error_wait_max = 0;
  int unsigned errors_delivered = 0;

  always @(posedge clk) begin
    logic [17:0] e;
    if (rst) begin
      err_valid <= 1'b0;
    end else if (error_burst > 0 || (error_rate > 0 && (draw(ERRORS) % error_rate) == 0)) begin
      if (error_burst > 0) begin
        error_burst--;
      end
      e = 18'(draw(ERRORS));
      if (e[7:4] == 0) begin
        e[7:4] = 4'd1;
      end
      sent_error_q.push_back(e);
      sent_error_cycle_q.push_back(cycle);
      errors_sent++;
      err_valid <= 1'b1;
      err_conn <= e[17:8];
      err_code <= e[7:4];
      err_tid <= e[3:0];
    end else begin
      err_valid <= 1'b0;
      err_conn <= '0;
      err_code <= '0;
      err_tid <= '0;
    end
  end

  // ACK port monitor
  int unsigned stall_prefix [int unsigned];
  int unsigned stalls = 0;
  logic        showing = 1'b0;
  int unsigned latency_max = 0;
  int unsigned latency_histogram [LATENCY_LIMIT + 8];
  int unsigned acks_seen = 0;
  int unsigned side_seen = 0;

  function automatic logic header_kind(input logic [95:0] d);
    return (d[DESC_KIND_HI:DESC_KIND_LO] == DESC_ACK)
        || (d[DESC_KIND_HI:DESC_KIND_LO] == DESC_CONFIG && d[CRSP_TARGET_HI:CRSP_TARGET_LO] != CFG_TRANSMIT);
  endfunction

  int   reset_edges = 0;
  logic ports_open_q = 1'b0;

  always @(posedge clk) begin
    int unsigned latency;
    logic [95:0] d;
    if (hdr_ready && !ports_open_q) begin
      fail("hdr_ready high while ports_open was 0");
    end
    ports_open_q <= ports_open;
    if (rst) begin
      showing = 1'b0;
      reset_edges++;
      if (reset_edges > 1 && (ack_valid || hdr_ready || op_valid || cfg_tx_valid || rel_ready == 1'b0)) begin
        fail("an output valid or ready is active in reset");
      end
    end else begin
      reset_edges = 0;
      if ($isunknown({hdr_ready, ack_valid, op_valid, cfg_tx_valid, rel_ready, hdr_idle, ack_idle, cfg_valid})) begin
        fail("a control output is unknown");
      end
      if (!ack_valid && ack_data !== '0) begin
        fail("ack_data not 0 while ack_valid is 0");
      end
      if (ack_valid && $isunknown(ack_data)) begin
        fail("ack_data unknown while ack_valid is 1");
      end
      if (ack_valid && !showing) begin
        showing = 1'b1;
        if (header_kind(ack_data)) begin
          if (exp_accept_q.size() == 0) begin
            fail($sformatf("unexpected descriptor %h", ack_data));
          end else begin
            latency = cycle - exp_accept_q[0] - (stalls - stall_prefix[exp_accept_q[0]]);
            if (latency > latency_max) begin
              latency_max = latency;
            end
            latency_histogram[(latency < LATENCY_LIMIT + 7) ? latency : LATENCY_LIMIT + 7]++;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("latency %0d for the header accepted in cycle %0d", latency, exp_accept_q[0]));
            end
          end
        end
      end
      if (ack_valid && ack_ready) begin
        showing = 1'b0;
        d = ack_data;
        if (header_kind(d)) begin
          acks_seen++;
          if (exp_desc_q.size() == 0) begin
            fail($sformatf("descriptor %h with none expected", d));
          end else begin
            if (d != exp_desc_q[0]) begin
              fail($sformatf("descriptor %h, expected %h", d, exp_desc_q[0]));
            end
            void'(exp_desc_q.pop_front());
            void'(exp_accept_q.pop_front());
          end
        end else begin
          side_seen++;
          case (d[DESC_KIND_HI:DESC_KIND_LO])
            DESC_RELEASE: begin
              if (exp_release_q.size() == 0 || d != exp_release_q[0]) begin
                fail($sformatf("release %h out of order", d));
              end else begin
                void'(exp_release_q.pop_front());
              end
            end
            DESC_CONFIG: begin
              if (exp_txcfg_q.size() == 0 || d != exp_txcfg_q[0]) begin
                fail($sformatf("transmit-state response %h out of order", d));
              end else begin
                void'(exp_txcfg_q.pop_front());
              end
            end
            default: begin
              while (sent_error_q.size() > 0
                     && {d[DESC_CONN_HI:DESC_CONN_LO], d[ERR_CODE_HI:ERR_CODE_LO], d[ERR_TID_HI:ERR_TID_LO]} != sent_error_q[0]) begin
                void'(sent_error_q.pop_front());
                void'(sent_error_cycle_q.pop_front());
              end
              if (sent_error_q.size() == 0) begin
                fail($sformatf("error descriptor %h never sent or out of order", d));
              end else begin
                void'(sent_error_q.pop_front());
                if (cycle - sent_error_cycle_q[0] > error_wait_max) begin
                  error_wait_max = cycle - sent_error_cycle_q[0];
                end
                void'(sent_error_cycle_q.pop_front());
                errors_delivered++;
              end
            end
          endcase
        end
      end
      if (ack_valid && !ack_ready) begin
        stalls++;
      end
    end
    stall_prefix[cycle] = stalls;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Reset and the initialization sweep
  task automatic reset_and_sweep();
    @(negedge clk);
    rst = 1'b1;
    ports_open = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    exp_desc_q.delete();
    exp_accept_q.delete();
    exp_side_q.delete();
    exp_release_q.delete();
    exp_txcfg_q.delete();
    sent_error_q.delete();
    sent_error_cycle_q.delete();
    for (int i = 0; i < 1024; i++) begin
      rx_state[i] = '0;
    end
    model_scratch = '0;
    model_violations = 0;
    model_short = 0;
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      mem_test_en = '1;
      mem_test_wr = 1'b1;
      mem_test_addr = 8'(a);
    end
    @(negedge clk);
    mem_test_en = '0;
    mem_test_wr = 1'b0;
    repeat (2) @(negedge clk);
    ports_open = 1'b1;
  endtask

  // Wait until every expected descriptor and operation has come out
  task automatic drain(input string phase);
    int waited;
    idle_input(1);
    waited = 0;
    while ((exp_desc_q.size() > 0 || exp_side_q.size() > 0 || exp_release_q.size() > 0
            || exp_txcfg_q.size() > 0 || order_q.size() > 0 || rel_pending_q.size() > 0
            || tx_rsp_q.size() > 0 || !hdr_idle || !ack_idle) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s did not drain: %0d descriptors, %0d side records, %0d releases, %0d responses left",
                     phase, exp_desc_q.size(), exp_side_q.size(), exp_release_q.size(), exp_txcfg_q.size()));
    end
    $display("%s: drained, %0d headers accepted so far, %0d errors", phase, accepted, errors);
  endtask

  // Random traffic
  logic [9:0] conn_pool [8] = '{10'd0, 10'd8, 10'd1, 10'd9, 10'd7, 10'd15, 10'd520, 10'd1023};
  int ordered_percent = 0;
  int config_percent = 0;
  int tx_config_percent = 0;

  // Draw scale 15 in about a quarter of the writes, where the cap applies, and 0 to 15 evenly otherwise
  function automatic logic [3:0] random_scale(input int unsigned value);
    return (value[5:4] == 2'd0) ? 4'd15 : value[3:0];
  endfunction

  function automatic logic [127:0] random_record();
    logic [9:0]  conn;
    logic [63:0] w;
    logic [31:0] rcv_nxt;
    logic [19:0] window;
    int          pick;
    int          flavour;
    logic [15:0] len;
    conn = conn_pool[draw(TRAFFIC) % 8];
    w = rx_state[conn];
    rcv_nxt = w[RS_RCV_NXT_HI:RS_RCV_NXT_LO];
    window = w[RS_WINDOW_HI:RS_WINDOW_LO];
    pick = draw(TRAFFIC) % 100;
    if (pick < ordered_percent) begin
      return rec_ordered(conn, 2'(draw(TRAFFIC) % 3), 16'(draw(TRAFFIC)), 16'(draw(TRAFFIC)));
    end
    pick = draw(TRAFFIC) % 100;
    if (pick < tx_config_percent) begin
      return rec_config(conn, CFG_TRANSMIT, 1'(draw(TRAFFIC)), {39'd0, 57'({draw(TRAFFIC), draw(TRAFFIC)})});
    end
    pick = draw(TRAFFIC) % 100;
    if (pick < config_percent) begin
      flavour = draw(TRAFFIC) % 6;
      case (flavour)
        0: return rec_config(conn, CFG_RECEIVE, 1'b1, '0);
        1: return rec_config(conn, CFG_RECEIVE, 1'b0, {32'd0, rx_word(draw(TRAFFIC), 20'(draw(TRAFFIC) % 200000), random_scale(draw(TRAFFIC)), 8'(draw(TRAFFIC)))});
        2: return rec_config(REG_ID, CFG_GLOBAL, 1'b1, '0);
        3: return rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b0, {64'd0, draw(TRAFFIC)});
        4: return rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b1, '0);
        default: return rec_config(REG_FENCE_FREE, CFG_GLOBAL, 1'b1, '0);
      endcase
    end
    pick = draw(TRAFFIC) % 100;
    if (pick < 25) begin
      if ((draw(TRAFFIC) % 50) == 0) begin
        return rec_credit(conn, 20'hFFFFF);
      end
      return rec_credit(conn, 20'(draw(TRAFFIC) % 6000));
    end
    flavour = draw(TRAFFIC) % 100;
    if (flavour < 60) begin
      len = (window > 3000) ? 16'(draw(TRAFFIC) % 3001) : 16'(draw(TRAFFIC) % (window + 1));
      return rec_receive(conn, rcv_nxt, len, ((draw(TRAFFIC) % 3) == 0));
    end
    if (flavour < 70 && window < 20'hFFFF) begin
      return rec_receive(conn, rcv_nxt, 16'(window + 1 + (draw(TRAFFIC) % 100)), 1'b1);
    end
    if (flavour < 85) begin
      return rec_receive(conn, rcv_nxt - 1 - (draw(TRAFFIC) % 2000), 16'(1 + draw(TRAFFIC) % 1500), 1'b1);
    end
    return rec_receive(conn, rcv_nxt + 1 + (draw(TRAFFIC) % 2000), 16'(1 + draw(TRAFFIC) % 1500), 1'b1);
  endfunction

  logic traffic_stop = 1'b0;

  task automatic random_traffic(input int count);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      send(random_record());
    end
  endtask

  // Directed cases
  task automatic directed();
    logic [9:0] c;

    $display("directed: zero-window probe and empty segment");
    c = 10'd5;
    send(rec_config(c, CFG_RECEIVE, 1'b0, {32'd0, rx_word(32'd1000, 20'd0, 4'd0, 8'd0)}));
    send(rec_receive(c, 32'd1000, 16'd1, 1'b1));
    send(rec_receive(c, 32'd1000, 16'd0, 1'b1));
    send(rec_config(c, CFG_RECEIVE, 1'b1, '0));

    $display("directed: over-window and exact fit");
    send(rec_credit(c, 20'd100));
    send(rec_receive(c, 32'd1000, 16'd101, 1'b0));
    send(rec_receive(c, 32'd1000, 16'd100, 1'b0));
    send(rec_receive(c, 32'd1100, 16'd1, 1'b0));

    $display("directed: window saturation");
    send(rec_credit(c, 20'hFFFF0));
    send(rec_credit(c, 20'd5));
    send(rec_credit(c, 20'd100));
    send(rec_config(c, CFG_RECEIVE, 1'b0, {32'd0, rx_word(32'd1100, 20'hFFFFF, 4'd4, 8'd0)}));
    send(rec_receive(c, 32'd1100, 16'd0, 1'b0));
    send(rec_config(c, CFG_RECEIVE, 1'b0, {32'd0, rx_word(32'd1100, 20'hFFFFF, 4'd5, 8'd0)}));
    send(rec_credit(c, 20'd7));
    send(rec_config(c, CFG_RECEIVE, 1'b0, {32'd0, rx_word(32'hFFFF_FFF0, 20'h10000, 4'd0, 8'd0)}));
    send(rec_receive(c, 32'hFFFF_FFF0, 16'd32, 1'b0));

    $display("directed: read requests counted only in order");
    c = 10'd12;
    send(rec_credit(c, 20'd10000));
    send(rec_receive(c, 32'd0, 16'd100, 1'b1));
    send(rec_receive(c, 32'd0, 16'd100, 1'b1));
    send(rec_receive(c, 32'd500, 16'd100, 1'b1));
    send(rec_receive(c, 32'd100, 16'd0, 1'b1));
    send(rec_receive(c, 32'd100, 16'd20000, 1'b1));
    send(rec_ordered(c, OP_FENCED_SEND, 16'h1234, 16'd64));
    send(rec_receive(c, 32'd100, 16'd10, 1'b1));
    send(rec_ordered(c, OP_TERMINATE, 16'h1235, 16'd28));
    drain("directed counts");

    $display("directed: one connection 1, 2, 3 and 4 cycles apart");
    c = 10'd77;
    send(rec_credit(c, 20'd50000));
    for (int gap = 0; gap < 5; gap++) begin
      for (int k = 0; k < 4; k++) begin
        send(rec_receive(c, rx_state[c][63:32], 16'(100 + k), 1'b1));
        for (int j = 0; j < gap; j++) begin
          send(rec_receive(10'(j + 200), 32'd5, 16'd1, 1'b0));
        end
        send(rec_credit(c, 20'(7 + k)));
        for (int j = 0; j < gap; j++) begin
          send(rec_credit(10'(j + 300), 20'd3));
        end
        send(rec_ordered(c, OP_SEND, 16'(gap), 16'd4));
        for (int j = 0; j < gap; j++) begin
          send(rec_config(10'(j + 69), CFG_RECEIVE, 1'b1, '0));
        end
        send(rec_config(c, CFG_RECEIVE, 1'b0, {32'd0, rx_word(32'(1000 * k), 20'd40000, 4'(k), 8'(k))}));
        for (int j = 0; j < gap; j++) begin
          send(rec_receive(10'(j + 400), 32'd0, 16'd0, 1'b0));
        end
        send(rec_config(c, CFG_RECEIVE, 1'b1, '0));
      end
    end
    drain("directed forwarding");

    $display("directed: global registers");
    send(rec_config(REG_ID, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b0, {64'd0, 32'hDEAD_BEEF}));
    send(rec_config(REG_SCRATCH, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_STATUS, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_FENCE_FREE, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(10'h3FF, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(10'h006, CFG_GLOBAL, 1'b0, {64'd0, 32'hFFFF_FFFF}));
    send(rec_config(10'h006, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(c, 2'd3, 1'b1, '0));
    idle_input(4);
    fence_free = 10'd300;
    bist_active = 1'b1;
    repeat (3) @(posedge clk);
    send(rec_config(REG_FENCE_FREE, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_STATUS, CFG_GLOBAL, 1'b1, '0));
    idle_input(2);
    bist_active = 1'b0;
    fence_free = 10'd512;
    repeat (3) @(posedge clk);
    pulse_events(5, 3);
    send(rec_config(REG_VIOLATIONS, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_SHORT, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_SHORT, CFG_GLOBAL, 1'b0, '0));
    send(rec_config(REG_SHORT, CFG_GLOBAL, 1'b1, '0));
    send(rec_config(REG_VIOLATIONS, CFG_GLOBAL, 1'b1, '0));
    idle_input(2);
    pulse_events(70000, 0);
    send(rec_config(REG_VIOLATIONS, CFG_GLOBAL, 1'b1, '0));

    // Clear and count in one cycle: the write lands one cycle after acceptance
    send(rec_config(REG_VIOLATIONS, CFG_GLOBAL, 1'b0, '0));
    @(negedge clk);
    hdr_valid = 1'b0;
    viol_pulse = 1'b1;
    @(negedge clk);
    viol_pulse = 1'b0;
    model_violations = 1;
    repeat (2) @(posedge clk);
    send(rec_config(REG_VIOLATIONS, CFG_GLOBAL, 1'b1, '0));
    drain("directed registers");

    $display("directed: transmit-state configuration between ordered operations");
    op_room_percent = 30;
    tx_ready_percent = 40;
    for (int k = 0; k < 6; k++) begin
      send(rec_ordered(10'(k), OP_FENCED_SEND, 16'(k), 16'd8));
      send(rec_config(10'(k), CFG_TRANSMIT, 1'b0, {39'd0, 57'(k * 1111)}));
      send(rec_ordered(10'(k), OP_SEND, 16'(k + 100), 16'd8));
      send(rec_config(10'(k), CFG_TRANSMIT, 1'b1, '0));
      send(rec_config(10'(k), CFG_TRANSMIT, 1'b1, '0));
      send(rec_config(10'(k), CFG_TRANSMIT, 1'b1, '0));
    end
    op_room_percent = 100;
    tx_ready_percent = 100;
    drain("directed transmit state");

    $display("directed: transmit-state reads back to back");
    for (int k = 0; k < 6; k++) begin
      send(rec_config(10'(k), CFG_TRANSMIT, 1'b1, '0));
    end
    for (int k = 0; k < 40; k++) begin
      send(rec_credit(10'(k), 20'd1));
    end
    drain("directed transmit-state reads");
  endtask

  // Drive the event counters
  task automatic pulse_events(input int violations, input int shorts);
    int n;
    n = (violations > shorts) ? violations : shorts;
    for (int i = 0; i < n; i++) begin
      @(negedge clk);
      viol_pulse = (i < violations);
      short_pulse = (i < shorts);
    end
    @(negedge clk);
    viol_pulse = 1'b0;
    short_pulse = 1'b0;
    @(posedge clk);
    model_violations = (model_violations + violations > 65535) ? 65535 : model_violations + violations;
    model_short = (model_short + shorts > 65535) ? 65535 : model_short + shorts;
  endtask

  // Headers every cycle with the sink always ready
  task automatic rate_run(input int count);
    int unsigned start_count;
    int unsigned start_cycle;
    real rate;
    sink_mode = 0;
    start_count = accepted;
    send(random_record());
    start_cycle = last_accept;
    random_traffic(count - 1);
    rate = real'(accepted - start_count) / real'(last_accept - start_cycle + 1);
    drain("rate");
    $display("FIGURE header_rate %0.4f", rate);
    if (rate < 0.999) begin
      fail($sformatf("header rate %0.4f below 0.999", rate));
    end
  endtask

  // Sink stalls at full input rate
  task automatic stall_run(input int count);
    sink_mode = 1;
    random_traffic(count / 2);
    sink_mode = 2;
    random_traffic(count / 2);
    sink_mode = 0;
    drain("stalls");
  endtask

  // Short ready windows between stalls
  // A stall, a short ready window and a second stall catch a backlog that the first stall
  // left behind, so every such pattern is swept at full input rate, once with headers
  // alone and once with error descriptors filling the gaps.
  task automatic stall_pattern_drive();
    for (int first = 1; first <= 3; first++) begin
      for (int window = 1; window <= 3; window++) begin
        for (int second = 1; second <= 8; second++) begin
          repeat (first) begin
            @(negedge clk);
            ack_ready = 1'b0;
          end
          repeat (window) begin
            @(negedge clk);
            ack_ready = 1'b1;
          end
          repeat (second) begin
            @(negedge clk);
            ack_ready = 1'b0;
          end
          repeat (12) begin
            @(negedge clk);
            ack_ready = 1'b1;
          end
        end
      end
    end
    traffic_stop = 1'b1;
  endtask

  task automatic stall_pattern_run(input int with_errors);
    sink_mode = 3;
    error_rate = with_errors;
    fork
      random_traffic(100000);
      stall_pattern_drive();
    join
    traffic_stop = 1'b0;
    error_rate = 0;
    sink_mode = 0;
    drain("stall patterns");
  endtask

  // Side descriptors with headers
  task automatic side_run(input int count);
    int unsigned caps_before;
    caps_before = scale_caps;
    sink_mode = 1;
    ordered_percent = 8;
    tx_config_percent = 4;
    config_percent = 6;
    op_room_percent = 60;
    tx_ready_percent = 60;
    error_rate = 40;
    random_traffic(count);
    error_rate = 0;
    ordered_percent = 0;
    tx_config_percent = 0;
    config_percent = 0;
    op_room_percent = 100;
    tx_ready_percent = 100;
    sink_mode = 0;
    drain("side");
    if (scale_caps == caps_before) begin
      fail("the random receive-state writes never drew scale 15");
    end
  endtask

  // Side descriptors with a gapless header stream
  // The sink never stalls and every record makes an ACK, so only the gaps that the ACK
  // builder asks for can carry the errors.
  task automatic gap_run(input int count);
    error_wait_max = 0;
    error_rate = 30;
    random_traffic(count);
    error_rate = 0;
    drain("gaps");
    $display("gaps: longest wait of an error descriptor %0d cycles", error_wait_max);
    if (error_wait_max > 12) begin
      fail($sformatf("an error descriptor waited %0d cycles for a gap", error_wait_max));
    end
  endtask

  // Error overflow: a burst of eight with the header stream full
  task automatic error_burst_run();
    int unsigned delivered_before;
    delivered_before = errors_delivered;
    sent_error_q.delete();
    sent_error_cycle_q.delete();
    fork
      random_traffic(60);
      begin
        repeat (5) @(posedge clk);
        error_burst = 8;
      end
    join
    drain("error burst");
    $display("error burst: %0d of 8 delivered", errors_delivered - delivered_before);
    if (errors_delivered - delivered_before < 4 || errors_delivered - delivered_before > 7) begin
      fail($sformatf("error burst delivered %0d of 8, expected 4 to 7", errors_delivered - delivered_before));
    end
  endtask

  // Core reset in mid-traffic
  task automatic reset_run();
    sink_mode = 1;
    config_percent = 5;
    fork
      random_traffic(100000);
      begin
        repeat (300) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    sink_mode = 0;
    config_percent = 0;
    $display("reset: core reset with traffic in flight");
    reset_and_sweep();
    send(rec_credit(10'd3, 20'd42));
    send(rec_receive(10'd3, 32'd0, 16'd42, 1'b1));
    send(rec_ordered(10'd3, OP_FENCED_SEND, 16'd9, 16'd1));
    drain("reset");
  endtask

  // Quiesce for BIST: input closes and idle rises
  task automatic quiesce_run();
    fork
      random_traffic(200);
      begin
        repeat (50) @(negedge clk);
        bist_quiesce = 1'b1;
        repeat (20) @(posedge clk);
        if (hdr_ready) begin
          fail("hdr_ready high in BIST quiesce");
        end
        if (!hdr_idle || !ack_idle) begin
          fail("not idle after BIST quiesce");
        end
        @(negedge clk);
        bist_quiesce = 1'b0;
      end
    join
    drain("quiesce");
  endtask

  // Side records free to leave
  // A record is free from the third edge after its acceptance, once every earlier record of its connection has left.
  // A write is free only two cycles after an operation of its connection was last queued and a transmit-state record
  // of it last left, because the side queue's marks lag by a cycle. Reads are left out, as they also wait for credit.
  // With the ports ready the side queue passes an entry or issues a waiting read in every cycle. Its four entries and
  // the waiting reads together allow three older entries and three waiting reads ahead, so 7 such cycles are enough.
  localparam int FREE_WAIT_LIMIT = 7;

  int unsigned free_wait [int unsigned];
  int unsigned free_wait_max = 0;
  int unsigned last_out [1024];
  int unsigned last_queued [1024];
  int unsigned side_path_peak = 0;
  int unsigned side_path_peak_cycle = 0;

  always @(negedge clk) begin
    int unsigned edge_cycle;
    bit          earlier [int unsigned];
    side_t       s;
    bit          free;
    string       kind;
    if (!rst && side_by_connection) begin
      edge_cycle = cycle + 1;
      earlier.delete();

      // Count the cycles in which each free record could leave
      for (int i = 0; i < exp_side_q.size(); i++) begin
        s = exp_side_q[i];
        free = !earlier.exists(s.conn) && !(s.tx && s.read) && edge_cycle >= s.at + 3;
        if (s.tx) begin
          free = free && edge_cycle >= last_out[s.conn] + 2 && edge_cycle >= last_queued[s.conn] + 2 && cfg_tx_ready;
        end else begin
          free = free && cfg_tx_ready && op_room;
        end
        if (free) begin
          free_wait[s.serial] = free_wait.exists(s.serial) ? free_wait[s.serial] + 1 : 1;
          if (free_wait[s.serial] > free_wait_max) begin
            free_wait_max = free_wait[s.serial];
          end
          if (free_wait[s.serial] == FREE_WAIT_LIMIT + 1) begin
            kind = "ordered operation";
            if (s.tx) begin
              kind = "transmit-state write";
            end
            fail($sformatf("%s of conn %0d accepted in cycle %0d free for %0d cycles and still waiting",
                           kind, s.conn, s.at, FREE_WAIT_LIMIT + 1));
          end
        end
        earlier[s.conn] = 1'b1;
      end

      // Note what leaves or is queued at the coming edge
      if (cfg_tx_valid && cfg_tx_ready) begin
        last_out[cfg_tx_conn] = edge_cycle;
      end
      if (op_valid && op_room) begin
        last_queued[op_conn] = edge_cycle;
      end
      for (int i = 0; i < 8; i++) begin
        if (op_queued[i]) begin
          last_queued[op_queued_conn[10*i +: 10]] = edge_cycle;
        end
      end

      // Check that an operation waits for room only alone
      if (op_valid && !op_room && exp_side_q.size() != 1) begin
        fail($sformatf("ordered operation waits for room with %0d records in the side path", exp_side_q.size()));
      end
      if (op_fill + exp_side_q.size() > side_path_peak) begin
        side_path_peak = op_fill + exp_side_q.size();
        side_path_peak_cycle = edge_cycle;
      end
    end
  end

  // Side queue passing
  // Operations of connection A stay queued in the ordering stand-in while A's write waits for them. Records of the
  // other connections must pass it, and A's later records must follow it. A passing record reaches its port 3 edges
  // after acceptance, plus a cycle for each of at most three older entries and one for a waiting read issued first.
  localparam int PASS_LATENCY = 7;

  logic [9:0] pass_pool [8] = '{10'd3, 10'd11, 10'd4, 10'd700, 10'd1023, 10'd0, 10'd8, 10'd520};
  int         pass_order [6];
  int unsigned pass_latency_max = 0;
  int unsigned pass_write_wait_max = 0;
  bit         mix_done = 1'b0;

  task automatic random_gap(input int most);
    int n;
    n = draw(PASS) % (most + 1);
    if (n > 0) begin
      idle_input(n);
    end
  endtask

  function automatic logic [127:0] pass_write(input logic [9:0] conn);
    return rec_config(conn, CFG_TRANSMIT, 1'b0, {39'd0, 57'({draw(PASS), draw(PASS)})});
  endfunction

  function automatic logic [127:0] pass_op(input logic [9:0] conn);
    return rec_ordered(conn, 2'(draw(PASS) % 3), 16'(draw(PASS)), 16'(draw(PASS)));
  endfunction

  // Draw an order of B's write, C's operation, D's read and A's operation, read and write
  // Keep at most one later record of A ahead of the last record of B, C and D. A's held records stay in the side
  // queue, and with two of them and the write the input closes until A's operations leave.
  function automatic void draw_pass_order();
    int ahead;
    int swap;
    int last_other;
    do begin
      for (int i = 0; i < 6; i++) begin
        pass_order[i] = i;
      end
      for (int i = 5; i > 0; i--) begin
        swap = draw(PASS) % (i + 1);
        {pass_order[i], pass_order[swap]} = {pass_order[swap], pass_order[i]};
      end
      last_other = 0;
      for (int i = 0; i < 6; i++) begin
        if (pass_order[i] < 3) begin
          last_other = i;
        end
      end
      ahead = 0;
      for (int i = 0; i < last_other; i++) begin
        if (pass_order[i] >= 3) begin
          ahead++;
        end
      end
    end while (ahead > 1);
  endfunction

  task automatic pass_round(input int round);
    string       names [6] = '{"B write", "C operation", "D read", "A operation", "A read", "A write"};
    logic [9:0]  conn [4];
    logic [9:0]  pick;
    bit          taken;
    int          held;
    int          waited;
    int unsigned serial [6];
    int unsigned at [6];
    int unsigned write_serial;
    int unsigned write_at;
    int unsigned write_left;
    int unsigned release_at;
    int unsigned latency;
    int unsigned round_latency;
    string       arrival;

    // Draw four different connections A, B, C and D
    for (int i = 0; i < 4; i++) begin
      do begin
        pick = pass_pool[draw(PASS) % 8];
        taken = 1'b0;
        for (int j = 0; j < i; j++) begin
          taken = taken || conn[j] == pick;
        end
      end while (taken);
      conn[i] = pick;
    end
    draw_pass_order();

    // Queue operations of A and hold them
    order_hold = 1'b1;
    held = 1 + draw(PASS) % 3;
    for (int k = 0; k < held; k++) begin
      send(pass_op(conn[0]));
      random_gap(2);
    end
    idle_input(1);
    while (exp_side_q.size() > 0) begin
      @(posedge clk);
    end

    // Offer A's write, then the others
    // The last of A's later records may find the input closed until A's operations leave, so the hold is lifted
    // beside the sender once B, C and D have left.
    write_serial = side_serial;
    send(pass_write(conn[0]));
    write_at = last_accept;
    arrival = "";
    for (int k = 0; k < 6; k++) begin
      serial[k] = '1;
    end
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          random_gap(3);
          serial[pass_order[k]] = side_serial;
          case (pass_order[k])
            0: send(pass_write(conn[1]));
            1: send(pass_op(conn[2]));
            2: send(rec_config(conn[3], CFG_TRANSMIT, 1'b1, '0));
            3: send(pass_op(conn[0]));
            4: send(rec_config(conn[0], CFG_TRANSMIT, 1'b1, '0));
            default: send(pass_write(conn[0]));
          endcase
          at[pass_order[k]] = last_accept;
          arrival = {arrival, (k == 0) ? "" : ", ", names[pass_order[k]]};
        end
        idle_input(1);
      end
      begin
        waited = 0;
        while (!(side_left_at.exists(serial[0]) && side_left_at.exists(serial[1])
                 && side_left_at.exists(serial[2])) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        repeat (8 + draw(PASS) % 32) @(posedge clk);
        @(negedge clk);
        release_at = cycle;
        order_hold = 1'b0;
      end
    join
    drain($sformatf("side_pass round %0d", round));

    // Check that B, C and D passed A's write in time
    write_left = side_left_at.exists(write_serial) ? side_left_at[write_serial] : 0;
    round_latency = 0;
    for (int k = 0; k < 3; k++) begin
      if (!side_left_at.exists(serial[k])) begin
        continue;
      end
      latency = side_left_at[serial[k]] - at[k];
      if (latency > round_latency) begin
        round_latency = latency;
      end
      if (latency > PASS_LATENCY) begin
        fail($sformatf("%s of conn %0d accepted in cycle %0d left %0d cycles later, behind A's write",
                       names[k], conn[k + 1], at[k], latency));
      end
      if (side_left_at[serial[k]] > write_left) begin
        fail($sformatf("%s of conn %0d left after A's write", names[k], conn[k + 1]));
      end
    end
    if (round_latency > pass_latency_max) begin
      pass_latency_max = round_latency;
    end

    // Check that A's write waited for its operations and its later records for the write
    if (write_left <= release_at) begin
      fail($sformatf("A's write of conn %0d left in cycle %0d, before the release in cycle %0d",
                     conn[0], write_left, release_at));
    end
    if (write_left - write_at > pass_write_wait_max) begin
      pass_write_wait_max = write_left - write_at;
    end
    for (int k = 3; k < 6; k++) begin
      if (side_left_at.exists(serial[k]) && side_left_at[serial[k]] <= write_left) begin
        fail($sformatf("%s of conn %0d left before A's write", names[k], conn[0]));
      end
    end
    $display("side_pass round %0d: conns %0d %0d %0d %0d, %0d held, %s: others within %0d cycles, A's write after %0d",
             round, conn[0], conn[1], conn[2], conn[3], held, arrival, round_latency, write_left - write_at);
  endtask

  // Random side traffic on three connections with held operations and transmit-state stalls
  task automatic pass_mix(input int count);
    logic [9:0] conn [3];
    int         pick;
    conn[0] = pass_pool[draw(PASS) % 8];
    do begin
      conn[1] = pass_pool[draw(PASS) % 8];
    end while (conn[1] == conn[0]);
    do begin
      conn[2] = pass_pool[draw(PASS) % 8];
    end while (conn[2] == conn[0] || conn[2] == conn[1]);
    $display("side_pass: random traffic on conns %0d %0d %0d", conn[0], conn[1], conn[2]);
    op_room_percent = 50;
    tx_ready_percent = 70;
    mix_done = 1'b0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          pick = draw(PASS) % 100;
          if (pick < 40) begin
            send(pass_op(conn[draw(PASS) % 3]));
          end else if (pick < 65) begin
            send(pass_write(conn[draw(PASS) % 3]));
          end else if (pick < 85) begin
            send(rec_config(conn[draw(PASS) % 3], CFG_TRANSMIT, 1'b1, '0));
          end else begin
            send(rec_credit(conn[draw(PASS) % 3], 20'(draw(PASS) % 4000)));
          end
          if (draw(PASS) % 3 == 0) begin
            random_gap(4);
          end
        end
        idle_input(1);
        mix_done = 1'b1;
      end
      begin
        while (!mix_done) begin
          order_hold = 1'b1;
          repeat (5 + draw(PASS) % 50) @(posedge clk);
          order_hold = 1'b0;
          repeat (3 + draw(PASS) % 30) @(posedge clk);
        end
      end
    join
    order_hold = 1'b0;
    op_room_percent = 100;
    tx_ready_percent = 100;
    drain("side_pass random");
  endtask

  task automatic side_pass_run();
    side_by_connection = 1'b1;
    queued_export = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      last_out[i] = 0;
      last_queued[i] = 0;
    end
    for (int round = 0; round < 16; round++) begin
      pass_round(round);
    end
    $display("FIGURE side_pass_latency_max %0d", pass_latency_max);
    $display("FIGURE side_pass_write_wait_max %0d", pass_write_wait_max);
    pass_mix(3000);
    $display("FIGURE side_free_wait_max %0d", free_wait_max);
    $display("FIGURE side_path_peak %0d", side_path_peak);
    $display("side_pass: side path peak first reached in cycle %0d", side_path_peak_cycle);
    side_by_connection = 1'b0;
    queued_export = 1'b0;
  endtask

  // Test sequence
  string test_name = "all";

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < 6; i++) begin
      stream_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h6A09_E667 * (i + 1);
    end
    for (int i = 0; i < 1024; i++) begin
      tx_table[i] = '0;
    end
    $display("hdr_tb: test %s seed %0d", test_name, seed);
    reset_and_sweep();
    if (test_name == "all" || test_name == "directed") begin
      directed();
    end
    if (test_name == "all" || test_name == "rate") begin
      rate_run(3000);
    end
    if (test_name == "all" || test_name == "stalls") begin
      stall_run(4000);
      stall_pattern_run(0);
      stall_pattern_run(3);
    end
    if (test_name == "all" || test_name == "side") begin
      side_run(4000);
      gap_run(2000);
      error_burst_run();
    end
    if (test_name == "all" || test_name == "side_pass") begin
      side_pass_run();
    end
    if (test_name == "all" || test_name == "quiesce") begin
      quiesce_run();
    end
    if (test_name == "all" || test_name == "reset") begin
      reset_run();
    end
    $display("FIGURE ack_latency_max %0d", latency_max);
    for (int i = 0; i < LATENCY_LIMIT + 8; i++) begin
      if (latency_histogram[i] != 0) begin
        $display("latency %0d: %0d descriptors", i, latency_histogram[i]);
      end
    end
    $display("scale: %0d receive-state writes of scale 15 stored as 14", scale_caps);
    $display("summary: %0d headers, %0d header descriptors, %0d side descriptors, %0d ordered operations, %0d transmit-state requests, %0d of %0d errors delivered, %0d duplicates, %0d read requests counted",
             accepted, acks_seen, side_seen, ops_taken, tx_requests, errors_delivered, errors_sent, duplicates, count_steps);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
