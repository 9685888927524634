// Ordered-operation kinds testbench

module ordered_kinds_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int WAIT_LIMIT = 2000;
  localparam int TRANSMIT_SETTLE = 50;
  localparam int HOLD_CYCLES = 100;
  localparam int PIPELINE_REACH = 60;
  localparam int STALL_TAIL = 16;
  localparam int MSS = 1460;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  wire tdo_en;
  logic trst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic hdr_valid = 0;
  wire hdr_ready;
  logic [127:0] hdr_data = '0;
  logic pay_tvalid = 0;
  wire pay_tready;
  logic [255:0] pay_tdata = '0;
  logic [31:0] pay_tkeep = '0;
  logic pay_tlast = 0;
  logic [3:0] pay_tid = '0;
  logic [PAY_TUSER_W-1:0] pay_tuser = '0;
  wire pay_done_valid;
  wire [3:0] pay_done_tid;
  wire ack_valid;
  logic ack_ready = 1;
  wire [95:0] ack_data;
  wire seg_tvalid;
  logic seg_tready = 1;
  wire [255:0] seg_tdata;
  wire [31:0] seg_tkeep;
  wire seg_tlast;
  wire [3:0] seg_tid;
  wire [SEG_TUSER_W-1:0] seg_tuser;

  toe_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .pay_tvalid(pay_tvalid),
    .pay_tready(pay_tready),
    .pay_tdata(pay_tdata),
    .pay_tkeep(pay_tkeep),
    .pay_tlast(pay_tlast),
    .pay_tid(pay_tid),
    .pay_tuser(pay_tuser),
    .pay_done_valid(pay_done_valid),
    .pay_done_tid(pay_done_tid),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .seg_tvalid(seg_tvalid),
    .seg_tready(seg_tready),
    .seg_tdata(seg_tdata),
    .seg_tkeep(seg_tkeep),
    .seg_tlast(seg_tlast),
    .seg_tid(seg_tid),
    .seg_tuser(seg_tuser)
  );

  // Clock, at the period that the run script or the sign-off command passes from design.json
  real period_ns;
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: no clk period, give +period_ns=<ns>");
      $display("BENCH FAIL");
      $fatal(1);
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Errors, counted for the whole run and for the case in progress
  longint edges = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name = "reset";
  string results [$];

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR @edge %0d: case %s: %s", edges, case_name, message);
  endfunction

  function automatic void begin_case(input string name, input string title);
    case_name = name;
    case_errors = 0;
    $display("bench: case %s, %s", name, title);
  endfunction

  // Expected descriptors: ACKs in acceptance order, configuration responses in order for each target
  typedef struct {
    logic [95:0] data;
    string label;
  } expect_t;
  expect_t ack_expect [$];
  expect_t config_expect [4][$];
  int acks_checked = 0;

  // Release descriptors as they leave, each claimed once by the case that expects it
  typedef struct {
    logic [95:0] data;
    longint edge_out;
    bit claimed;
  } release_t;
  release_t releases [$];

  // Receive and transmit state of each connection as the bench expects it
  logic [31:0] rcv_nxt [1024];
  logic [19:0] rcv_window [1024];
  logic [31:0] send_seq [1024];
  logic [7:0] completed [1024];

  function automatic logic [95:0] ack_descriptor(input logic [9:0] conn);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
    d[DESC_CONN_HI:DESC_CONN_LO] = conn;
    d[ACK_NUMBER_HI:ACK_NUMBER_LO] = rcv_nxt[conn];
    d[ACK_WINDOW_HI:ACK_WINDOW_LO] = advertised(rcv_window[conn], 4'd0);
    return d;
  endfunction

  function automatic logic [95:0] release_descriptor(input logic [9:0] conn, input logic [15:0] handle,
                                                     input logic [31:0] seq, input logic [1:0] kind);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_RELEASE;
    d[DESC_CONN_HI:DESC_CONN_LO] = conn;
    d[REL_HANDLE_HI:REL_HANDLE_LO] = handle;
    d[REL_SEQ_HI:REL_SEQ_LO] = seq;
    d[REL_KIND_HI:REL_KIND_LO] = kind;
    return d;
  endfunction

  function automatic logic [95:0] config_response(input logic [9:0] address, input logic [1:0] target,
                                                  input logic [81:0] data);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
    d[DESC_CONN_HI:DESC_CONN_LO] = address;
    d[CRSP_TARGET_HI:CRSP_TARGET_LO] = target;
    d[CRSP_DATA_HI:CRSP_DATA_LO] = data;
    return d;
  endfunction

  // Responses in flight on each tid
  seg_beat_t expect_beats [16][$];
  byte_queue_t response_bytes [16];
  logic [9:0] response_conn [16];
  logic [31:0] response_stag [16];
  logic [63:0] response_offset [16];
  logic [31:0] response_end [16];
  longint last_beat_edge [16];
  longint segments_done_edge [16];
  int done_count [16];
  int response_count = 0;

  // Sample the ports at every rising edge. Inputs change only at the falling edge.
  bit armed = 0;
  longint hdr_taken = -1;
  longint pay_taken = -1;
  int ack_stall_edges = 0;
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b pay_done_valid %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));
      if (ack_valid && !ack_ready)
        ack_stall_edges++;
      if (ack_valid && ack_ready)
        take_descriptor(ack_data);
      if (seg_tvalid && seg_tready)
        take_segment_beat();
      if (pay_done_valid)
        done_count[pay_done_tid]++;
      if (hdr_valid && hdr_ready)
        hdr_taken = edges;
      if (pay_tvalid && pay_tready) begin
        pay_taken = edges;
        if (pay_tlast)
          last_beat_edge[pay_tid] = edges;
      end
    end
  end

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [1:0] target;
    if ($isunknown(data)) begin
      fail($sformatf("descriptor %h has unknown bits", data));
      return;
    end
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    case (data[DESC_KIND_HI:DESC_KIND_LO])
      DESC_ACK: begin
        if (ack_expect.size() == 0) begin
          fail($sformatf("ACK descriptor %h not expected", data));
          return;
        end
        e = ack_expect.pop_front();
        acks_checked++;
        if (data !== e.data)
          fail($sformatf("%s: ACK %h, expected %h", e.label, data, e.data));
      end
      DESC_RELEASE: begin
        release_t r;
        r.data = data;
        r.edge_out = edges;
        r.claimed = 0;
        releases.push_back(r);
      end
      DESC_CONFIG: begin
        if (config_expect[target].size() == 0) begin
          fail($sformatf("configuration response %h not expected", data));
          return;
        end
        e = config_expect[target].pop_front();
        if (data !== e.data)
          fail($sformatf("%s: response %h, expected %h", e.label, data, e.data));
      end
      default:
        fail($sformatf("error descriptor %h", data));
    endcase
  endfunction

  function automatic void take_segment_beat();
    seg_beat_t observed;
    seg_beat_t expected;
    int t;
    t = int'(seg_tid);
    observed.data = seg_tdata;
    observed.keep = seg_tkeep;
    observed.last = seg_tlast;
    observed.user = seg_tuser;
    if (expect_beats[t].size() == 0) begin
      fail($sformatf("segment beat on tid %0d, which has no response", t));
      return;
    end
    expected = expect_beats[t].pop_front();
    if (observed !== expected)
      fail($sformatf("tid %0d: segment beat differs: keep %h/%h last %0d/%0d user %h/%h", t, observed.keep,
                     expected.keep, observed.last, expected.last, observed.user, expected.user));
    if (expect_beats[t].size() == 0)
      segments_done_edge[t] = edges;
  endfunction

  // Releases of one handle seen so far
  function automatic int release_count(input logic [15:0] handle);
    int count;
    count = 0;
    foreach (releases[i])
      if (releases[i].data[REL_HANDLE_HI:REL_HANDLE_LO] == handle)
        count++;
    return count;
  endfunction

  // Words for progress lines. Verilator pads a string literal in a conditional to the width of the other one, so
  // each is assigned apart.
  function automatic string held_word(input logic [15:0] handle);
    string word;
    word = "released";
    if (release_count(handle) == 0)
      word = "held";
    return word;
  endfunction

  function automatic string compared(input bit stated);
    string word;
    word = "compared";
    if (!stated)
      word = "not compared";
    return word;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_release(input logic [15:0] handle);
    int waited;
    waited = 0;
    while (release_count(handle) == 0 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Check the one release of a handle against the fields stated for it, and return the edge it left at. The kind
  // field is compared only where kind_stated is 1.
  task automatic check_release(input string label, input logic [9:0] conn, input logic [15:0] handle,
                               input logic [31:0] seq, input bit kind_stated, input logic [1:0] kind,
                               output longint edge_out, output logic [1:0] kind_seen);
    logic [95:0] expected;
    logic [95:0] observed;
    int count;
    wait_release(handle);
    count = 0;
    edge_out = -1;
    kind_seen = 'x;
    foreach (releases[i])
      if (releases[i].data[REL_HANDLE_HI:REL_HANDLE_LO] == handle) begin
        count++;
        releases[i].claimed = 1;
        if (count == 1) begin
          observed = releases[i].data;
          edge_out = releases[i].edge_out;
        end
      end
    if (count != 1) begin
      fail($sformatf("%s: %0d release descriptors, expected exactly 1", label, count));
      if (count == 0)
        return;
    end
    kind_seen = observed[REL_KIND_HI:REL_KIND_LO];
    expected = release_descriptor(conn, handle, seq, kind);
    if (!kind_stated) begin
      observed[REL_KIND_HI:REL_KIND_LO] = '0;
      expected[REL_KIND_HI:REL_KIND_LO] = '0;
    end
    if (observed !== expected)
      fail($sformatf("%s: release %h, expected %h, kind field %s", label, observed, expected,
                     compared(kind_stated)));
    $display("bench: case %s: %s left at edge %0d, sequence %h, kind field %0d", case_name, label, edge_out,
             observed[REL_SEQ_HI:REL_SEQ_LO], kind_seen);
  endtask

  // Offer queued headers in order, each until taken. The stall case queues headers that can only be taken once
  // ack_ready returns, while the main sequence drives the payload stream.
  logic [127:0] header_queue [$];
  int headers_queued = 0;
  int headers_done = 0;
  always @(negedge clk) begin
    if (hdr_valid && hdr_taken == edges) begin
      hdr_valid = 0;
      hdr_data = '0;
      headers_done++;
    end
    if (!hdr_valid && header_queue.size() > 0) begin
      hdr_data = header_queue.pop_front();
      hdr_valid = 1;
    end
  end

  task automatic wait_headers();
    int waited;
    waited = 0;
    while (headers_done < headers_queued && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (headers_done < headers_queued) begin
      fail($sformatf("%0d headers not taken in %0d cycles", headers_queued - headers_done, WAIT_LIMIT));
      header_queue.delete();
      headers_done = headers_queued;
    end
  endtask

  task automatic send_header(input logic [127:0] record, input bit wait_taken = 1);
    header_queue.push_back(record);
    headers_queued++;
    if (wait_taken)
      wait_headers();
  endtask

  // Connection set-up: transmit state, and a receive window for read requests
  task automatic setup_connection(input logic [9:0] conn, input logic [31:0] seq, input logic [31:0] next);
    send_seq[conn] = seq;
    completed[conn] = 0;
    rcv_nxt[conn] = next;
    rcv_window[conn] = 20'h1_0000;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, 9'd0, MSS, 0, 1)));
    send_header(config_record(conn, CFG_RECEIVE, 0, receive_word(next, 20'h1_0000, 4'd0, 8'd0)));
    wait_cycles(TRANSMIT_SETTLE);
  endtask

  // An acceptable receive header, with the read-request flag or without it
  task automatic receive(input logic [9:0] conn, input logic [15:0] length, input bit read_request,
                         input string label, input bit wait_taken = 1);
    expect_t e;
    logic [31:0] seq;
    seq = rcv_nxt[conn];
    rcv_nxt[conn] = rcv_nxt[conn] + 32'(length);
    rcv_window[conn] = rcv_window[conn] - 20'(length);
    e.data = ack_descriptor(conn);
    e.label = label;
    ack_expect.push_back(e);
    send_header(receive_record(conn, seq, length, read_request), wait_taken);
  endtask

  task automatic ordered(input logic [9:0] conn, input logic [1:0] kind, input logic [15:0] handle,
                         input logic [15:0] length);
    send_header(ordered_record(conn, kind, handle, length));
  endtask

  task automatic read_transmit(input logic [9:0] conn, input string label);
    expect_t e;
    logic [95:0] word;
    word = transmit_word(send_seq[conn], 9'd0, MSS, 0, 1);
    word[TS_DONE_HI:TS_DONE_LO] = completed[conn];
    e.data = config_response(conn, CFG_TRANSMIT, {17'd0, word[64:0]});
    e.label = label;
    config_expect[CFG_TRANSMIT].push_back(e);
    send_header(config_record(conn, CFG_TRANSMIT, 1, '0));
  endtask

  task automatic read_id(input string label, input bit wait_taken = 1);
    expect_t e;
    e.data = config_response(REG_ID, CFG_GLOBAL, {50'd0, 32'h70E1_0208});
    e.label = label;
    config_expect[CFG_GLOBAL].push_back(e);
    send_header(config_record(REG_ID, CFG_GLOBAL, 1, '0), wait_taken);
  endtask

  // Frame a response from the connection's send sequence and offer its beats from first_beat up to end_beat
  task automatic frame(input int tid, input logic [9:0] conn, input int length);
    int segments;
    response_count++;
    response_conn[tid] = conn;
    response_stag[tid] = 32'h7100_0000 + 32'(response_count);
    response_offset[tid] = 64'h0000_0200_0000_0000 + 64'(response_count * 4096);
    response_bytes[tid].delete();
    for (int i = 0; i < length; i++)
      response_bytes[tid].push_back(payload_byte(response_count, i));
    expect_beats[tid].delete();
    frame_response(send_seq[conn], 9'd0, MSS, 0, 1, response_stag[tid], response_offset[tid], response_bytes[tid],
                   0, conn, expect_beats[tid], response_end[tid], segments);
    done_count[tid] = 0;
    last_beat_edge[tid] = -1;
    segments_done_edge[tid] = -1;
  endtask

  task automatic drive_beats(input int tid, input int first_beat, input int end_beat);
    int length;
    int beats;
    int waited;
    length = response_bytes[tid].size();
    beats = (length + 31) / 32;
    for (int b = first_beat; b < end_beat && b < beats; b++) begin
      int count;
      count = (b == beats - 1) ? length - 32 * b : 32;
      pay_tvalid = 1;
      pay_tid = 4'(tid);
      pay_tlast = b == beats - 1;
      pay_tuser = (b == 0) ? pay_descriptor(response_conn[tid], response_stag[tid], response_offset[tid],
                                            32'(length), 0) : '0;
      pay_tdata = '0;
      pay_tkeep = '0;
      for (int i = 0; i < count; i++) begin
        pay_tdata[8*i +: 8] = response_bytes[tid][32 * b + i];
        pay_tkeep[i] = 1'b1;
      end
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (pay_taken != edges && waited < WAIT_LIMIT);
      if (pay_taken != edges) begin
        fail($sformatf("tid %0d: payload beat %0d not taken in %0d cycles", tid, b, WAIT_LIMIT));
        break;
      end
    end
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endtask

  // Wait for the last segment beat and the tid's return, then take the response's end into the model
  task automatic finish_response(input int tid, input string label);
    int waited;
    waited = 0;
    while (!(expect_beats[tid].size() == 0 && done_count[tid] > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (expect_beats[tid].size() != 0) begin
      fail($sformatf("%s: %0d segment beats missing", label, expect_beats[tid].size()));
      expect_beats[tid].delete();
    end
    if (done_count[tid] != 1)
      fail($sformatf("%s: tid %0d returned %0d times", label, tid, done_count[tid]));
    send_seq[response_conn[tid]] = response_end[tid];
    completed[response_conn[tid]]++;
  endtask

  // Wait for every expected ACK and configuration response, then claim nothing more: any release left unclaimed
  // was not expected
  task automatic drain(input string label);
    int waited;
    waited = 0;
    while ((ack_expect.size() > 0 || config_expect[CFG_GLOBAL].size() > 0 ||
            config_expect[CFG_TRANSMIT].size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ack_expect.size() > 0)
      fail($sformatf("%s: %0d ACKs missing, the first %s", label, ack_expect.size(), ack_expect[0].label));
    if (config_expect[CFG_GLOBAL].size() + config_expect[CFG_TRANSMIT].size() > 0)
      fail($sformatf("%s: %0d configuration responses missing", label,
                     config_expect[CFG_GLOBAL].size() + config_expect[CFG_TRANSMIT].size()));
    ack_expect.delete();
    config_expect[CFG_GLOBAL].delete();
    config_expect[CFG_TRANSMIT].delete();
    wait_cycles(40);
    foreach (releases[i])
      if (!releases[i].claimed) begin
        fail($sformatf("%s: release %h at edge %0d not expected", label, releases[i].data, releases[i].edge_out));
        releases[i].claimed = 1;
      end
  endtask

  function automatic void end_case();
    string verdict;
    if (case_errors == 0)
      verdict = "PASS";
    else if (case_errors == 1)
      verdict = "FAIL, 1 error";
    else
      verdict = $sformatf("FAIL, %0d errors", case_errors);
    results.push_back($sformatf("case %s %s", case_name, verdict));
    $display("bench: case %s %s", case_name, verdict);
  endfunction

  // A fenced operation behind a response in progress: one read request, the response's first beat, the operation,
  // a hold, then the rest of the response. The operation must stay held through the hold and leave once after the
  // last payload beat, with the send sequence that the response's end left. A send of kind 1 then follows it.
  bit expect_kind3_early = 0;
  task automatic behind_response(input logic [9:0] conn, input int tid, input logic [1:0] kind,
                                 input logic [15:0] handle, input logic [15:0] wire_length, input bit kind_stated);
    longint edge_out;
    longint follow_edge;
    logic [1:0] kind_seen;
    logic [31:0] end_seq;
    bit early;
    early = expect_kind3_early && kind == OP_RESERVED;
    receive(conn, 16'd100, 1, $sformatf("read request on connection %0d", conn));
    frame(tid, conn, 200);
    drive_beats(tid, 0, 1);
    wait_cycles(4);
    ordered(conn, kind, handle, wire_length);

    // Hold the response open past the operation's way into the transmit-state pipeline
    wait_cycles(HOLD_CYCLES);
    if (early && release_count(handle) == 0)
      fail($sformatf("kind %0d operation %h still held with its response in progress, expected to leave before the response's end",
                     kind, handle));
    if (!early && release_count(handle) != 0)
      fail($sformatf("kind %0d operation %h left with its response in progress", kind, handle));
    $display("bench: case %s: kind %0d operation %h %s after %0d cycles with the response in progress", case_name,
             kind, handle, held_word(handle), HOLD_CYCLES);

    drive_beats(tid, 1, 7);
    finish_response(tid, $sformatf("response on tid %0d", tid));
    end_seq = send_seq[conn];
    check_release($sformatf("kind %0d operation %h", kind, handle), conn, handle, end_seq, kind_stated, kind,
                  edge_out, kind_seen);
    if (edge_out >= 0 && edge_out <= last_beat_edge[tid])
      fail($sformatf("kind %0d operation %h left at edge %0d, before the response's last payload beat at %0d", kind,
                     handle, edge_out, last_beat_edge[tid]));
    if (!kind_stated)
      $display("bench: case %s: the release of a kind %0d operation carries kind %0d, which the specification does not state",
               case_name, kind, kind_seen);
    send_seq[conn] = end_seq + 32'(wire_length);

    // The send sequence advanced by the wire length: an unfenced send now leaves at once after it
    ordered(conn, OP_SEND, handle + 16'h0100, 16'h0040);
    check_release($sformatf("kind 1 operation %h after it", handle + 16'h0100), conn, handle + 16'h0100,
                  send_seq[conn], 1, OP_SEND, follow_edge, kind_seen);
    if (follow_edge >= 0 && edge_out >= 0 && follow_edge <= edge_out)
      fail($sformatf("kind 1 operation %h left at edge %0d, not after the one before at %0d", handle + 16'h0100,
                     follow_edge, edge_out));
    send_seq[conn] = send_seq[conn] + 32'h40;
    read_transmit(conn, $sformatf("transmit state of connection %0d", conn));
    drain($sformatf("connection %0d", conn));
  endtask

  // An operation whose count is not reached while no response is in progress. A fenced one must wait for the
  // response's completion; an unfenced one must leave before the response starts, which then starts after it.
  task automatic count_only(input logic [9:0] conn, input int tid, input logic [1:0] kind, input logic [15:0] handle,
                            input logic [15:0] wire_length, input bit kind_stated);
    longint edge_out;
    logic [1:0] kind_seen;
    bit fenced;
    fenced = kind != OP_SEND;
    receive(conn, 16'd100, 1, $sformatf("read request on connection %0d", conn));
    ordered(conn, kind, handle, wire_length);
    wait_cycles(fenced ? HOLD_CYCLES : PIPELINE_REACH);
    if (fenced && release_count(handle) != 0)
      fail($sformatf("kind %0d operation %h left before its count was reached", kind, handle));
    if (!fenced && release_count(handle) == 0) begin
      wait_cycles(HOLD_CYCLES - PIPELINE_REACH);
      if (release_count(handle) == 0)
        fail($sformatf("kind 1 operation %h still held %0d cycles after it with no response in progress", handle,
                       HOLD_CYCLES));
    end
    $display("bench: case %s: kind %0d operation %h %s with its count not reached and no response in progress",
             case_name, kind, handle, held_word(handle));
    if (!fenced) begin
      check_release($sformatf("kind 1 operation %h", handle), conn, handle, send_seq[conn], 1, OP_SEND, edge_out,
                    kind_seen);
      send_seq[conn] = send_seq[conn] + 32'(wire_length);
    end

    // The response frames from the send sequence after an unfenced send and before a held one
    frame(tid, conn, 64);
    drive_beats(tid, 0, 2);
    finish_response(tid, $sformatf("response on tid %0d", tid));
    if (fenced) begin
      check_release($sformatf("kind %0d operation %h", kind, handle), conn, handle, send_seq[conn], kind_stated,
                    kind, edge_out, kind_seen);
      if (edge_out >= 0 && edge_out <= last_beat_edge[tid])
        fail($sformatf("kind %0d operation %h left at edge %0d, before the response's last payload beat at %0d",
                       kind, handle, edge_out, last_beat_edge[tid]));
      send_seq[conn] = send_seq[conn] + 32'(wire_length);
    end
    read_transmit(conn, $sformatf("transmit state of connection %0d", conn));
    drain($sformatf("connection %0d", conn));
  endtask

  // Fenced operations of kinds 0 and 3 in turn, held behind a response. ack_ready falls before the response's last
  // beats and stays low until the tid has been returned, which the specification puts after every release that the
  // completion allows, while headers and a register read wait at the input.
  localparam logic [9:0] STALL_CONN = 10'd43;
  localparam logic [9:0] ACK_CONN = 10'd50;
  task automatic held_release_stall(input int operations);
    longint ready_edge;
    longint previous_edge;
    longint edge_out;
    logic [1:0] kind_seen;
    logic [31:0] seq;
    int stalls_before;
    int releases_before;
    int stall_length;
    string previous;
    setup_connection(STALL_CONN, 32'h4300_0000, 32'h0004_3000);
    setup_connection(ACK_CONN, 32'h5000_0000, 32'h0005_0000);
    receive(STALL_CONN, 16'd100, 1, "read request on connection 43");
    frame(5, STALL_CONN, 200);
    drive_beats(5, 0, 1);
    wait_cycles(4);
    for (int i = 0; i < operations; i++)
      ordered(STALL_CONN, (i % 2 == 0) ? OP_FENCED_SEND : OP_RESERVED, 16'hC000 + 16'(i), 16'h0020 + 16'(i));
    wait_cycles(PIPELINE_REACH);
    for (int i = 0; i < operations; i++)
      if (release_count(16'hC000 + 16'(i)) != 0)
        fail($sformatf("operation %h left with its response in progress", 16'hC000 + 16'(i)));

    // Stall the ACK port, with ACKs of accepted headers in flight, then end the response under the stall
    receive(ACK_CONN, 16'd1, 0, "ACK 1 before the stall");
    receive(ACK_CONN, 16'd2, 0, "ACK 2 before the stall");
    ack_ready = 0;
    stalls_before = ack_stall_edges;
    releases_before = releases.size();
    receive(ACK_CONN, 16'd3, 0, "ACK 3 offered in the stall", 0);
    read_id("ID read offered in the stall", 0);
    receive(ACK_CONN, 16'd4, 0, "ACK 4 offered in the stall", 0);
    receive(ACK_CONN, 16'd5, 0, "ACK 5 offered in the stall", 0);
    drive_beats(5, 1, 7);
    stall_length = 0;
    while (done_count[5] == 0 && stall_length < WAIT_LIMIT) begin
      @(negedge clk);
      stall_length++;
    end
    wait_cycles(STALL_TAIL);
    if (releases.size() != releases_before)
      fail("a release left while ack_ready was 0");
    if (done_count[5] == 0)
      $display("bench: case %s: tid 5 not returned in %0d cycles of the stall", case_name, stall_length);
    else
      $display("bench: case %s: tid 5 returned %0d cycles after the last payload beat, in the stall", case_name,
               stall_length);
    $display("bench: case %s: ack_ready 0 for %0d edges with a descriptor waiting", case_name,
             ack_stall_edges - stalls_before);
    ack_ready = 1;
    ready_edge = edges + 1;
    wait_headers();

    // Every release once, in order of arrival, each at the sequence the one before left
    finish_response(5, "response on tid 5");
    seq = send_seq[STALL_CONN];
    previous_edge = ready_edge - 1;
    previous = "ack_ready returned";
    for (int i = 0; i < operations; i++) begin
      logic [1:0] kind;
      logic [15:0] handle;
      kind = (i % 2 == 0) ? OP_FENCED_SEND : OP_RESERVED;
      handle = 16'hC000 + 16'(i);
      check_release($sformatf("kind %0d operation %h", kind, handle), STALL_CONN, handle, seq, kind != OP_RESERVED,
                    kind, edge_out, kind_seen);
      if (edge_out >= 0 && edge_out <= previous_edge)
        fail($sformatf("operation %h left at edge %0d, not after edge %0d (%s)", handle, edge_out, previous_edge,
                       previous));
      if (edge_out >= 0)
        previous_edge = edge_out;
      previous = "the operation before";
      seq = seq + 32'h20 + 32'(i);
    end
    $display("bench: case %s: the last release left %0d cycles after ack_ready returned", case_name,
             previous_edge - ready_edge);
    send_seq[STALL_CONN] = seq;
    read_transmit(STALL_CONN, "transmit state of connection 43");
    drain("stalled ACK port");
  endtask


  // Watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    int waited;
    string test_name;
    test_name = "ordered_kinds";
    void'($value$plusargs("test=%s", test_name));
    expect_kind3_early = $test$plusargs("expect_kind3_early");
    #1;
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "ordered_kinds" && test_name != "release_burst") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (expect_kind3_early)
      $display("bench: expecting kind 3 to leave before its response ends");

    // Reset both domains, then wait for the sweep and the tid returns
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      $display("bench: the ports never opened, so no check ran");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ports open %0d cycles after reset", waited);
    wait_cycles(4);
    armed = 1;

    if (test_name == "ordered_kinds") begin
      // Kind 3 behind a response in progress, and with its count alone not reached
      begin_case("a1", "kind 3 behind a response in progress");
      setup_connection(10'd40, 32'h4000_0000, 32'h0004_0000);
      behind_response(10'd40, 0, OP_RESERVED, 16'hA003, 16'h0123, 0);
      end_case();

      begin_case("a2", "kind 3 with its count not reached and no response in progress");
      count_only(10'd40, 1, OP_RESERVED, 16'hA013, 16'h0077, 0);
      end_case();

      // Reference points: kind 0 behind a response, kind 1 with its count not reached, kind 1 behind a response
      begin_case("b1", "kind 0 behind a response in progress");
      setup_connection(10'd41, 32'h4100_0000, 32'h0004_1000);
      behind_response(10'd41, 2, OP_FENCED_SEND, 16'hB000, 16'h0123, 1);
      end_case();

      begin_case("b2", "kind 1 with its count not reached and no response in progress");
      setup_connection(10'd42, 32'h4200_0000, 32'h0004_2000);
      count_only(10'd42, 3, OP_SEND, 16'hB001, 16'h0055, 1);
      end_case();

      begin_case("b3", "kind 1 behind a response in progress");
      behind_response(10'd42, 4, OP_SEND, 16'hB011, 16'h0123, 1);
      end_case();

      begin_case("c", "four releases due while ack_ready is held low");
      held_release_stall(4);
      end_case();
    end else begin
      begin_case("d", "eight releases due while ack_ready is held low");
      held_release_stall(8);
      end_case();
    end

    // Nothing left over
    drain("end of run");
    foreach (results[i])
      $display("bench: %s", results[i]);
    $display("bench: %0d ACK descriptors and %0d release descriptors checked", acks_checked, releases.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
