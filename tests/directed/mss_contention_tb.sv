// MSS clamp and transmit-bank contention testbench

module mss_contention_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int CONTEXTS = 8;
  localparam int SETTLE = 50;
  localparam int DRAIN_LIMIT = 4000;
  localparam int OPEN_LIMIT = 2000;
  localparam int MSS_MIN = 128;
  localparam int MSS_MAX = 9000;

  // Case b: connections of one transmit bank, and the length of its traffic
  localparam logic [1:0] BANK = 2'd2;
  localparam int RESPONSE_CONNS = 12;
  localparam int WRITTEN_CONNS = 8;
  localparam int ORDERED_CONNS = 4;
  localparam int WRITE_WINDOW = 40;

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

  function automatic void end_case();
    string verdict;
    if (case_errors == 0)
      verdict = "PASS";
    else
      verdict = $sformatf("FAIL, %0d errors", case_errors);
    results.push_back($sformatf("case %s %s", case_name, verdict));
    $display("bench: case %s %s", case_name, verdict);
  endfunction

  // Damage switches for the run that must fail
  bit expect_unclamped = 0;
  int corrupt_response = 0;

  // Repeatable choices
  int unsigned seed = 32'h2545_F491;
  function automatic int pick(input int range);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return int'((seed >> 8) % 32'(range));
  endfunction

  function automatic int used_mss(input int written);
    if (expect_unclamped && case_name == "a")
      return written;
    if (written < MSS_MIN)
      return MSS_MIN;
    if (written > MSS_MAX)
      return MSS_MAX;
    return written;
  endfunction

  // Expected transmit state
  logic [31:0] send_seq [1024];
  logic [8:0] marker_origin [1024];
  int mss_written [1024];
  bit markers_on [1024];
  bit crc_on [1024];
  logic [7:0] completed [1024];

  function automatic logic [81:0] transmit_read_data(input logic [9:0] conn);
    logic [95:0] word;
    word = transmit_word(send_seq[conn], marker_origin[conn], mss_written[conn], markers_on[conn], crc_on[conn]);
    return {17'd0, completed[conn], word[56:0]};
  endfunction

  // Expected descriptors: releases in order for each connection, configuration responses in order for each target
  typedef struct {
    logic [95:0] data;
    string label;
  } expect_t;
  expect_t release_expect [1024][$];
  expect_t config_expect [4][$];
  expect_t error_expect [$];
  int releases_pending = 0;
  int releases_checked = 0;
  int responses_checked = 0;
  int errors_checked = 0;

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

  // Records to offer
  logic [127:0] records [$];
  bit stream_on = 0;
  bit hdr_offered = 0;
  longint hdr_taken = -1;

  function automatic void transmit_write(input logic [9:0] conn, input logic [31:0] seq, input logic [8:0] origin,
                                         input int mss, input bit markers, input bit crc);
    send_seq[conn] = seq;
    marker_origin[conn] = origin;
    mss_written[conn] = mss;
    markers_on[conn] = markers;
    crc_on[conn] = crc;
    records.push_back(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, origin, mss, markers, crc)));
  endfunction

  function automatic void transmit_read(input logic [9:0] conn, input string label);
    expect_t e;
    e.data = config_response(conn, CFG_TRANSMIT, transmit_read_data(conn));
    e.label = label;
    config_expect[CFG_TRANSMIT].push_back(e);
    records.push_back(config_record(conn, CFG_TRANSMIT, 1, '0));
  endfunction

  function automatic void global_read(input logic [9:0] address, input logic [31:0] value, input string label);
    expect_t e;
    e.data = config_response(address, CFG_GLOBAL, {50'd0, value});
    e.label = label;
    config_expect[CFG_GLOBAL].push_back(e);
    records.push_back(config_record(address, CFG_GLOBAL, 1, '0));
  endfunction

  // Every operation of the bench goes to a connection with no response, so it qualifies at once
  int handle_count = 0;
  function automatic void ordered(input logic [9:0] conn, input logic [1:0] kind, input logic [15:0] length);
    expect_t e;
    handle_count++;
    e.data = release_descriptor(conn, 16'(handle_count), send_seq[conn], kind);
    e.label = $sformatf("release of handle %0d on conn %0d", handle_count, conn);
    release_expect[conn].push_back(e);
    releases_pending++;
    send_seq[conn] = send_seq[conn] + 32'(length);
    records.push_back(ordered_record(conn, kind, 16'(handle_count), length));
  endfunction

  // Responses in flight on each tid
  seg_beat_t expect_beats [CONTEXTS][$];
  byte_queue_t tid_payload [CONTEXTS];
  bit tid_busy [CONTEXTS];
  logic [9:0] tid_conn [CONTEXTS];
  logic [31:0] tid_stag [CONTEXTS];
  logic [63:0] tid_offset [CONTEXTS];
  int tid_length [CONTEXTS];
  int tid_beats [CONTEXTS];
  int tid_next [CONTEXTS];
  int tid_out [CONTEXTS];
  int tid_total [CONTEXTS];
  int tid_differ [CONTEXTS];
  string tid_label [CONTEXTS];
  bit conn_busy [1024];
  bit write_waiting [1024];
  longint write_taken [1024];
  int response_count = 0;
  int responses_done = 0;

  // Frame a response and mark its tid and connection busy
  function automatic void start_response(input int tid, input logic [9:0] conn, input int length,
                                         input string label);
    logic [31:0] end_seq;
    int segments;
    response_count++;
    tid_payload[tid].delete();
    for (int i = 0; i < length; i++)
      tid_payload[tid].push_back(payload_byte(response_count, i));
    tid_stag[tid] = 32'h3C00_0000 + 32'(response_count);
    tid_offset[tid] = 64'h0000_0200_0000_0000 + 64'(response_count) * 64'h1_0000;
    expect_beats[tid].delete();
    frame_response(send_seq[conn], marker_origin[conn], used_mss(mss_written[conn]), markers_on[conn], crc_on[conn],
                   tid_stag[tid], tid_offset[tid], tid_payload[tid], 0, conn, expect_beats[tid], end_seq, segments);
    if (corrupt_response > 0 && response_count >= corrupt_response && expect_beats[tid].size() > 0) begin
      corrupt_response = 0;
      expect_beats[tid][0].data[8*20 +: 8] = expect_beats[tid][0].data[8*20 +: 8] ^ 8'h01;
      $display("bench: expected byte 20 of response %0d's first beat flipped", response_count);
    end
    send_seq[conn] = end_seq;
    completed[conn] = completed[conn] + 8'd1;
    tid_busy[tid] = 1;
    tid_conn[tid] = conn;
    tid_length[tid] = length;
    tid_beats[tid] = (length == 0) ? 1 : (length + 31) / 32;
    tid_next[tid] = 0;
    tid_out[tid] = 0;
    tid_total[tid] = expect_beats[tid].size();
    tid_differ[tid] = 0;
    tid_label[tid] = label;
    conn_busy[conn] = 1;
  endfunction

  // Check one segment beat against the framing
  function automatic void take_segment_beat();
    seg_beat_t observed;
    seg_beat_t expected;
    int t;
    string data_note;
    t = int'(seg_tid);
    observed.data = seg_tdata;
    observed.keep = seg_tkeep;
    observed.last = seg_tlast;
    observed.user = seg_tuser;
    if (t >= CONTEXTS || expect_beats[t].size() == 0) begin
      fail($sformatf("segment beat on tid %0d, which has no beat to send", t));
      return;
    end
    expected = expect_beats[t].pop_front();
    if (observed !== expected) begin
      tid_differ[t]++;
      if (tid_differ[t] == 1) begin
        data_note = "data equal";
        for (int i = 31; i >= 0; i--)
          if (observed.data[8*i +: 8] !== expected.data[8*i +: 8])
            data_note = $sformatf("first byte %0d", i);
        fail($sformatf("%s: beat %0d of %0d differs: %s, keep %h/%h, last %0d/%0d, user %h/%h", tid_label[t],
                       tid_out[t], tid_total[t], data_note, observed.keep, expected.keep, observed.last,
                       expected.last, observed.user, expected.user));
      end
    end
    tid_out[t]++;
  endfunction

  // A context is returned only after its last segment beat has left
  function automatic void take_done(input int t);
    if (t >= CONTEXTS || !tid_busy[t]) begin
      fail($sformatf("pay_done_valid for tid %0d, which has no response", t));
      return;
    end
    if (expect_beats[t].size() > 0 || tid_next[t] < tid_beats[t])
      fail($sformatf("%s: tid returned with %0d segment beats still to come and %0d payload beats unsent",
                     tid_label[t], expect_beats[t].size(), tid_beats[t] - tid_next[t]));
    if (tid_differ[t] > 1)
      fail($sformatf("%s: %0d of %0d segment beats differ", tid_label[t], tid_differ[t], tid_total[t]));
    expect_beats[t].delete();
    tid_busy[t] = 0;
    conn_busy[tid_conn[t]] = 0;
    responses_done++;
  endfunction

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [9:0] conn;
    logic [1:0] target;
    conn = data[DESC_CONN_HI:DESC_CONN_LO];
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    case (data[DESC_KIND_HI:DESC_KIND_LO])
      DESC_RELEASE: begin
        if (release_expect[conn].size() == 0) begin
          fail($sformatf("release descriptor %h not expected", data));
          return;
        end
        e = release_expect[conn].pop_front();
        releases_pending--;
        releases_checked++;
      end
      DESC_CONFIG: begin
        if (config_expect[target].size() == 0) begin
          fail($sformatf("configuration response %h not expected", data));
          return;
        end
        e = config_expect[target].pop_front();
        responses_checked++;
      end
      DESC_ERROR: begin
        foreach (error_expect[i])
          if (error_expect[i].data === data) begin
            error_expect.delete(i);
            errors_checked++;
            return;
          end
        fail($sformatf("error descriptor not expected: code %0d on tid %0d conn %0d", data[ERR_CODE_HI:ERR_CODE_LO],
                       data[ERR_TID_HI:ERR_TID_LO], conn));
        return;
      end
      default: begin
        fail($sformatf("ACK descriptor %h, but the bench sends no receive or credit header", data));
        return;
      end
    endcase
    if (data !== e.data)
      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
  endfunction

  // Header port figures of case b
  bit count_closed = 0;
  int closed_cycles = 0;
  int records_taken = 0;

  // Waits of first beats
  bit first_offered = 0;
  longint first_offer_edge = 0;
  int first_waits [4];

  // Sample the ports at every rising edge. Inputs change only at the falling edge, and outputs are read before the
  // edge updates them.
  bit armed = 0;
  longint pay_taken = -1;
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b pay_done_valid %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));
      if (!ack_valid && ack_data !== '0)
        fail($sformatf("ack_data %h while ack_valid is 0", ack_data));
      if (!seg_tvalid && {seg_tdata, seg_tkeep, seg_tlast, seg_tid, seg_tuser} !== '0)
        fail("segment outputs not 0 while seg_tvalid is 0");
      if (!pay_done_valid && pay_done_tid !== '0)
        fail($sformatf("pay_done_tid %0d while pay_done_valid is 0", pay_done_tid));

      if (ack_valid && ack_ready)
        take_descriptor(ack_data);
      if (seg_tvalid && seg_tready)
        take_segment_beat();
      if (pay_done_valid)
        take_done(int'(pay_done_tid));

      if (count_closed && hdr_ready === 1'b0)
        closed_cycles++;
      if (hdr_valid && hdr_ready) begin
        hdr_taken = edges;
        if (count_closed)
          records_taken++;
        if (hdr_data[REC_TYPE_HI:REC_TYPE_LO] == REC_CONFIG && hdr_data[CF_TARGET_HI:CF_TARGET_LO] == CFG_TRANSMIT &&
            !hdr_data[CF_READ]) begin
          write_taken[hdr_data[REC_CONN_HI:REC_CONN_LO]] = edges;
          write_waiting[hdr_data[REC_CONN_HI:REC_CONN_LO]] = 0;
        end
      end

      if (pay_tvalid && pay_tready) begin
        pay_taken = edges;
        if (first_offered) begin
          first_waits[(edges - first_offer_edge > 3) ? 3 : int'(edges - first_offer_edge) - 1]++;
          first_offered = 0;
        end
      end
    end
  end

  // The header stream of cases b and c: a transmit-state write of a connection of the bank without a response in
  // every record, but for an ordered operation every four to nine records, a read-back about one record in sixteen,
  // and in case c a new word for an idle response connection about one record in eight
  logic [9:0] written_conns [WRITTEN_CONNS];
  logic [9:0] ordered_conns [ORDERED_CONNS];
  logic [9:0] response_conns [RESPONSE_CONNS];
  int mss_choices [6] = '{100, 128, 200, 1460, 9500, 64};
  int op_gap = 0;
  int writes_sent = 0;
  int ops_sent = 0;
  int reads_sent = 0;
  int rewrites_sent = 0;
  bit rewrites_on = 0;
  longint traffic_start = 0;

  // A response connection may start again once its new word is sure to have reached the transmit state
  function automatic bit startable(input logic [9:0] conn);
    return !conn_busy[conn] && !write_waiting[conn] && edges >= write_taken[conn] + WRITE_WINDOW;
  endfunction

  function automatic void next_record();
    logic [9:0] conn;
    if (rewrites_on && op_gap != 0 && pick(8) == 0) begin
      conn = response_conns[pick(RESPONSE_CONNS)];
      if (!conn_busy[conn] && !write_waiting[conn]) begin
        write_waiting[conn] = 1;
        transmit_write(conn, 32'(pick(1 << 30)) << 2, 9'(pick(512)), mss_choices[pick(6)], pick(2) == 1,
                       pick(4) != 0);
        rewrites_sent++;
        op_gap--;
        return;
      end
    end
    if (op_gap == 0) begin
      conn = ordered_conns[pick(ORDERED_CONNS)];
      ordered(conn, 2'(pick(3)), 16'(pick(3000)));
      op_gap = 4 + pick(6);
      ops_sent++;
    end else if (pick(16) == 0) begin
      conn = written_conns[pick(WRITTEN_CONNS)];
      transmit_read(conn, $sformatf("read-back of conn %0d in the stream", conn));
      reads_sent++;
    end else begin
      conn = written_conns[pick(WRITTEN_CONNS)];
      transmit_write(conn, 32'(pick(1 << 24)) << 8 | 32'(pick(256)), 9'(pick(512)), pick(16384), pick(2) == 1,
                     pick(2) == 1);
      writes_sent++;
    end
    if (op_gap > 0)
      op_gap--;
  endfunction

  // Offer records at the falling edge, each held until taken
  always @(negedge clk) begin
    if (hdr_offered && hdr_taken == edges) begin
      hdr_offered = 0;
      hdr_valid = 0;
      hdr_data = '0;
    end
    if (!hdr_offered) begin
      if (records.size() == 0 && stream_on)
        next_record();
      if (records.size() > 0) begin
        hdr_data = records.pop_front();
        hdr_valid = 1;
        hdr_offered = 1;
      end
    end
  end

  // The payload of cases b and c: new responses on free tids and free connections, beats of those in flight, and idle cycles
  bit generate_on = 0;
  int pace = 0;
  bit sink_stalls = 0;
  int idle_left = 0;
  bit pay_offered = 0;
  int offered_tid = 0;

  function automatic int response_length();
    int choice;
    if (pick(12) == 0)
      return 0;
    if (pace == 3)
      return 1 + pick(8);
    choice = pick(10);
    if (choice < 6)
      return 1 + pick(32);
    if (choice < 9)
      return 33 + pick(72);
    return 105 + pick(140);
  endfunction

  // A first beat on a tid not below NUM_CONTEXTS is dropped and counts a completion for its connection, and the next
  // start is a response of that same connection, so that it meets the drop's update in the bank
  bit drops_on = 0;
  bit offered_drop = 0;
  int follow_conn = -1;
  int drops_sent = 0;

  function automatic void drive_drop(input logic [9:0] conn);
    expect_t e;
    int tid;
    int length;
    tid = CONTEXTS + pick(16 - CONTEXTS);
    length = 1 + pick(32);
    e.data = '0;
    e.data[DESC_KIND_HI:DESC_KIND_LO] = DESC_ERROR;
    e.data[DESC_CONN_HI:DESC_CONN_LO] = conn;
    e.data[ERR_CODE_HI:ERR_CODE_LO] = ERR_BAD_TID;
    e.data[ERR_TID_HI:ERR_TID_LO] = 4'(tid);
    e.label = $sformatf("bad tid %0d on conn %0d", tid, conn);
    error_expect.push_back(e);
    completed[conn] = completed[conn] + 8'd1;
    drops_sent++;
    pay_tvalid = 1;
    pay_tid = 4'(tid);
    pay_tlast = 1;
    pay_tuser = pay_descriptor(conn, 32'hBAD0_0000 + 32'(drops_sent), 64'd0, 32'(length), 0);
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < length; i++) begin
      pay_tdata[8*i +: 8] = payload_byte(-drops_sent, i);
      pay_tkeep[i] = 1'b1;
    end
    offered_drop = 1;
    follow_conn = conn;
  endfunction

  function automatic bit try_start();
    int tid;
    int conn_index;
    logic [9:0] conn;
    int length;
    string label;
    tid = -1;
    for (int k = 0, t = pick(CONTEXTS); k < CONTEXTS && tid < 0; k++, t = (t + 1) % CONTEXTS)
      if (!tid_busy[t])
        tid = t;
    conn_index = -1;
    for (int k = 0, c = pick(RESPONSE_CONNS); k < RESPONSE_CONNS && conn_index < 0; k++,
         c = (c + 1) % RESPONSE_CONNS)
      if (startable(response_conns[c]))
        conn_index = c;
    if (follow_conn >= 0 && startable(10'(follow_conn))) begin
      for (int c = 0; c < RESPONSE_CONNS; c++)
        if (response_conns[c] == 10'(follow_conn))
          conn_index = c;
    end
    if (tid < 0 || conn_index < 0)
      return 0;
    conn = response_conns[conn_index];
    if (drops_on && follow_conn < 0 && error_expect.size() < 2 && pick(8) == 0) begin
      drive_drop(conn);
      return 1;
    end
    follow_conn = -1;
    length = response_length();
    label = $sformatf("response %0d, tid %0d, conn %0d, %0d bytes", response_count + 1, tid, conn, length);
    if (rewrites_on && write_taken[conn] > traffic_start)
      label = {label, $sformatf(", offered %0d cycles after its transmit-state write was taken",
                                edges - write_taken[conn])};
    start_response(tid, conn, length, label);
    offered_tid = tid;
    return 1;
  endfunction

  function automatic bit pick_continuing();
    for (int k = 0, t = pick(CONTEXTS); k < CONTEXTS; k++, t = (t + 1) % CONTEXTS)
      if (tid_busy[t] && tid_next[t] > 0 && tid_next[t] < tid_beats[t]) begin
        offered_tid = t;
        return 1;
      end
    return 0;
  endfunction

  function automatic void drive_beat(input int t);
    int b;
    int count;
    b = tid_next[t];
    count = (b == tid_beats[t] - 1) ? tid_length[t] - 32 * b : 32;
    pay_tvalid = 1;
    pay_tid = 4'(t);
    pay_tlast = (b == tid_beats[t] - 1);
    pay_tuser = (b == 0) ? pay_descriptor(tid_conn[t], tid_stag[t], tid_offset[t], 32'(tid_length[t]),
                                          tid_length[t] == 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = tid_payload[t][32 * b + i];
      pay_tkeep[i] = 1'b1;
    end
    if (b == 0) begin
      first_offered = 1;
      first_offer_edge = edges;
    end
  endfunction

  always @(negedge clk) begin
    bit chosen;
    seg_tready = 1;
    if (pay_offered && pay_taken == edges) begin
      if (offered_drop)
        offered_drop = 0;
      else
        tid_next[offered_tid]++;
      pay_offered = 0;
      pay_tvalid = 0;
      pay_tlast = 0;
      pay_tuser = '0;
      pay_tdata = '0;
      pay_tkeep = '0;
    end
    if (!pay_offered) begin
      chosen = 0;
      if (idle_left > 0) begin
        idle_left--;
      end else if (generate_on) begin
        if (follow_conn >= 0 || pick(5) < 3)
          chosen = try_start();
        if (!chosen)
          chosen = pick_continuing();
        if (!chosen)
          chosen = try_start();
        case (pace)
          0: idle_left = (pick(4) == 0) ? 1 + pick(3) : 0;
          1: idle_left = (pick(2) == 0) ? 1 + pick(4) : 0;
          3: idle_left = 0;
          default: idle_left = 2 + pick(8);
        endcase
      end else begin
        chosen = pick_continuing();
        if (!chosen)
          for (int t = 0; t < CONTEXTS && !chosen; t++)
            if (tid_busy[t] && tid_next[t] == 0) begin
              offered_tid = t;
              chosen = 1;
            end
      end
      if (chosen) begin
        if (!offered_drop)
          drive_beat(offered_tid);
        pay_offered = 1;
      end
    end
    if (sink_stalls && pay_offered && pay_tuser[PU_FIRST]) begin
      seg_tready = pick(2) == 0;
    end
  end

  function automatic bit drained();
    bit idle;
    idle = records.size() == 0 && !hdr_offered && !pay_offered && releases_pending == 0 && error_expect.size() == 0;
    for (int t = 0; t < CONTEXTS; t++)
      idle = idle && !tid_busy[t];
    for (int target = 0; target < 4; target++)
      idle = idle && config_expect[target].size() == 0;
    return idle;
  endfunction

  task automatic wait_drained(input string step);
    int waited;
    waited = 0;
    while (!drained() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s: %0d records unsent, %0d releases, %0d configuration responses and %0d error descriptors missing",
                     step, records.size() + int'(hdr_offered), releases_pending,
                     config_expect[CFG_GLOBAL].size() + config_expect[CFG_TRANSMIT].size(), error_expect.size()));
      for (int t = 0; t < CONTEXTS; t++)
        if (tid_busy[t]) begin
          fail($sformatf("%s: not returned, %0d of %0d payload beats taken, %0d segment beats missing",
                         tid_label[t], tid_next[t], tid_beats[t], expect_beats[t].size()));
          expect_beats[t].delete();
          tid_busy[t] = 0;
          conn_busy[tid_conn[t]] = 0;
        end
      records.delete();
      for (int c = 0; c < 1024; c++)
        release_expect[c].delete();
      releases_pending = 0;
      for (int target = 0; target < 4; target++)
        config_expect[target].delete();
      error_expect.delete();
    end
    repeat (8) @(negedge clk);
  endtask

  // Case a: one response sent back to back on a connection written with an MSS outside 128 to 9000, then its
  // transmit state read back with the MSS as written
  int case_a_tid = 0;
  task automatic clamp_response(input logic [9:0] conn, input logic [31:0] seq, input logic [8:0] origin,
                                input int mss, input bit markers, input bit crc, input int length);
    string label;
    int tid;
    transmit_write(conn, seq, origin, mss, markers, crc);
    wait_drained($sformatf("transmit write of conn %0d", conn));
    repeat (SETTLE) @(negedge clk);
    tid = case_a_tid;
    case_a_tid = (case_a_tid + 1) % CONTEXTS;
    label = $sformatf("conn %0d, MSS %0d written, %0d expected, %0d bytes", conn, mss, used_mss(mss), length);
    if (markers)
      label = {label, " with markers"};
    start_response(tid, conn, length, label);
    $display("bench: case a %s, %0d segment beats expected", label, tid_total[tid]);
    wait_drained(label);
    transmit_read(conn, $sformatf("read-back of conn %0d after its response", conn));
    wait_drained($sformatf("read-back of conn %0d", conn));
  endtask

  // Case b and c traffic, a phase at a time
  task automatic traffic_begin();
    responses_done = 0;
    writes_sent = 0;
    rewrites_sent = 0;
    ops_sent = 0;
    reads_sent = 0;
    first_waits = '{0, 0, 0, 0};
    traffic_start = edges;
    stream_on = 1;
    generate_on = 1;
    count_closed = 1;
  endtask

  task automatic traffic(input string name, input int phase_pace, input int cycles, input bit stalls, input bit drops);
    int records_before;
    int closed_before;
    int responses_before;
    records_before = records_taken;
    closed_before = closed_cycles;
    responses_before = response_count;
    pace = phase_pace;
    sink_stalls = stalls;
    drops_on = drops;
    repeat (cycles) @(negedge clk);
    $display("bench: case %s, %s: %0d cycles, %0d responses started, %0d records taken, hdr_ready 0 in %0d",
             case_name, name, cycles, response_count - responses_before, records_taken - records_before,
             closed_cycles - closed_before);
  endtask

  task automatic traffic_end(input string name);
    stream_on = 0;
    generate_on = 0;
    sink_stalls = 0;
    drops_on = 0;
    count_closed = 0;
    wait_drained($sformatf("case %s traffic", name));
    $display("bench: case %s %0d responses, %0d transmit writes, %0d of them new words of response connections, %0d operations, %0d read-backs",
             name, responses_done, writes_sent + rewrites_sent, rewrites_sent, ops_sent, reads_sent);
    $display("bench: case %s first beats taken at once %0d, after 1 edge %0d, 2 edges %0d, 3 or more %0d", name,
             first_waits[0], first_waits[1], first_waits[2], first_waits[3]);
  endtask

  task automatic read_back_bank();
    for (int i = 0; i < RESPONSE_CONNS; i++)
      transmit_read(response_conns[i], $sformatf("read-back of response conn %0d", response_conns[i]));
    for (int i = 0; i < ORDERED_CONNS; i++)
      transmit_read(ordered_conns[i], $sformatf("read-back of operation conn %0d", ordered_conns[i]));
    for (int i = 0; i < WRITTEN_CONNS; i++)
      transmit_read(written_conns[i], $sformatf("read-back of written conn %0d", written_conns[i]));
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

    test_name = "mss_contention";
    void'($value$plusargs("test=%s", test_name));
    expect_unclamped = $test$plusargs("expect_unclamped");
    void'($value$plusargs("corrupt_response=%d", corrupt_response));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "mss_contention" && test_name != "write_latency") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (expect_unclamped)
      $display("bench: case a expects the MSS as written, unclamped");

    // Reset both domains, then wait for the sweep and the tid returns
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      $display("bench: the ports never opened, so no check ran");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ports open %0d cycles after reset", waited);
    repeat (4) @(negedge clk);
    armed = 1;

    // Case a: MSS below 128 and above 9000
    if (test_name == "mss_contention") begin
      begin_case("a", "responses of several segments at an MSS written outside 128 to 9000");
      clamp_response(10'd200, 32'h0100_0000, 9'd0, 64, 0, 1, 700);
      clamp_response(10'd201, 32'h0200_0013, 9'd77, 100, 1, 1, 700);
      clamp_response(10'd202, 32'h0300_0000, 9'd0, 127, 0, 1, 300);

      // At 9001 the span of one more byte holds a marker position, so a segment would lose 4 bytes of payload
      clamp_response(10'd203, 32'h0400_0000 - 32'd9000 + 32'd5, 9'd5, 9001, 1, 1, 20000);
      clamp_response(10'd204, 32'h0500_0000, 9'd0, 9500, 0, 1, 20000);
      clamp_response(10'd205, 32'h0600_0101, 9'd300, 16000, 1, 0, 20000);
      end_case();
    end

    // Case b: set the bank's response and operation connections, with MSS written inside and outside the range
    begin_case("b", $sformatf("first beats on transmit bank %0d among writes, operations and response ends", BANK));
    for (int i = 0; i < RESPONSE_CONNS; i++)
      response_conns[i] = 10'(4 * i) | 10'(BANK);
    for (int i = 0; i < WRITTEN_CONNS; i++)
      written_conns[i] = 10'(4 * (16 + i)) | 10'(BANK);
    for (int i = 0; i < ORDERED_CONNS; i++)
      ordered_conns[i] = 10'(4 * (32 + i)) | 10'(BANK);
    for (int i = 0; i < RESPONSE_CONNS; i++)
      transmit_write(response_conns[i], 32'(pick(1 << 30)) << 2, 9'(pick(512)), mss_choices[i % 6], i % 2 == 0,
                     i % 5 != 3);
    for (int i = 0; i < ORDERED_CONNS; i++)
      transmit_write(ordered_conns[i], 32'h7000_0000 + 32'(i << 24), 9'd0, 1460, 0, 1);
    wait_drained("case b set-up");
    repeat (SETTLE) @(negedge clk);

    // Run the header stream and the responses together at several paces of first beats
    traffic_begin();
    traffic("dense first beats", 0, 250, 0, 0);
    traffic("sparse first beats", 2, 350, 0, 0);
    traffic("medium first beats", 1, 300, 0, 0);
    traffic("dense first beats, seg_tready low under half of them", 0, 300, 1, 0);
    traffic("bursts of short responses", 3, 300, 0, 0);
    traffic("bursts with bad-tid drops", 3, 300, 0, 1);
    traffic_end("b");

    // Read back every connection of the bank that the case used, and the violations that the drops counted
    read_back_bank();
    global_read(REG_VIOLATIONS, 32'(drops_sent), "VIOLATIONS after the bad-tid drops");
    wait_drained("case b read-backs");
    end_case();

    // Case c: new words for the response connections while the bank stays busy, a test of its own after case b,
    // since it fails on this release
    if (test_name == "write_latency") begin
      begin_case("c", "a response more than 40 cycles after a transmit-state write of its connection, bank busy");
      rewrites_on = 1;
      traffic_begin();
      traffic("medium first beats", 1, 400, 0, 0);
      traffic("dense first beats", 0, 300, 0, 0);
      traffic("sparse first beats", 2, 300, 0, 0);
      traffic_end("c");
      rewrites_on = 0;
      read_back_bank();
      wait_drained("case c read-backs");
      end_case();
    end

    // Summary
    $display("bench: %0d releases, %0d configuration responses and %0d error descriptors checked", releases_checked,
             responses_checked, errors_checked);
    foreach (results[i])
      $display("bench: %s", results[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
