// Sixteen-context testbench

module contexts16_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  parameter int CONTEXTS = 16;
  localparam int WAIT_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int TRANSMIT_SETTLE = 50;
  localparam int QUIET_CYCLES = 200;
  localparam int ERRORS_SHOWN = 8;

  // Connection 5 of the single-response test
  localparam logic [9:0] SINGLE_CONN = 10'd5;
  localparam logic [31:0] SINGLE_SEQ = 32'd1000;
  localparam int SINGLE_LENGTH = 100;
  localparam int RESPONSE_MSS = 1460;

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

  toe_engine #(
    .NUM_CONTEXTS(CONTEXTS)
  ) dut (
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
  bit clock_free = 1;
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: no clk period, give +period_ns=<ns>");
      $display("BENCH FAIL");
      $fatal(1);
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      wait (clock_free);
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Stop the clock low, so that a test can pulse it at its own times
  task automatic stop_clock();
    @(negedge clk);
    clock_free = 0;
    @(negedge clk);
  endtask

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

  // Count an error, and print it only while few of its kind have been printed
  function automatic void fail_quiet(inout int shown, input string message);
    shown++;
    if (shown <= ERRORS_SHOWN) begin
      fail(message);
    end else begin
      errors++;
      case_errors++;
    end
  endfunction

  // Count the design's own checks that fail. Verilator stops at the first $error unless its error limit is raised,
  // so the bench raises it and fails the case, which then still prints its own lines and verdict.
  int case_checks_start = 0;

  function automatic int design_checks_failed();
`ifdef VERILATOR
    return $c32("Verilated::threadContextp()->errorCount()");
`else
    return 0;
`endif
  endfunction

  task automatic count_design_checks();
`ifdef VERILATOR
    $c("Verilated::threadContextp()->errorLimit(1000000);");
`endif
  endtask

  function automatic void begin_case(input string name, input string title);
    case_name = name;
    case_errors = 0;
    case_checks_start = design_checks_failed();
    $display("bench: case %s, %s", name, title);
  endfunction

  // Return the design's failed checks since the last call of the case, and move the mark past them
  function automatic int new_design_checks();
    int now;
    now = design_checks_failed();
    new_design_checks = now - case_checks_start;
    case_checks_start = now;
  endfunction

  function automatic void end_case();
    string verdict;
    int checks;
    checks = new_design_checks();
    if (checks > 0)
      fail($sformatf("%0d checks of the design failed (the simulator's %%Error lines)", checks));
    if (case_errors == 0)
      verdict = "PASS";
    else if (case_errors == 1)
      verdict = "FAIL, 1 error";
    else
      verdict = $sformatf("FAIL, %0d errors", case_errors);
    results.push_back($sformatf("case %s %s", case_name, verdict));
    $display("bench: case %s %s", case_name, verdict);
  endfunction

  // Damage switch for the run that must fail
  int corrupt_tid = -1;

  // Expected transmit state of every connection
  logic [31:0] send_seq [1024];
  logic [7:0] completed [1024];

  function automatic logic [81:0] transmit_read_data(input logic [9:0] conn);
    logic [95:0] word;
    word = transmit_word(send_seq[conn], 9'd0, RESPONSE_MSS, 0, 1);
    return {17'd0, completed[conn], word[TS_CONFIG_W-1:0]};
  endfunction

  // Response in flight on each tid
  seg_beat_t expect_beats [CONTEXTS][$];
  bit tid_busy [CONTEXTS];
  int tid_total [CONTEXTS];
  int tid_out [CONTEXTS];
  int tid_differ [CONTEXTS];
  int tid_returns [CONTEXTS];
  string tid_label [CONTEXTS];
  int response_count = 0;

  // Tids returned after a core reset, before the ports open
  bit count_reset_returns = 0;
  int reset_returns [CONTEXTS];

  // Expected configuration responses, in order for each target
  typedef struct {
    logic [95:0] data;
    string label;
  } expect_t;
  expect_t config_expect [4][$];
  int configs_checked = 0;
  int stray_descriptors = 0;
  int stray_beats = 0;
  int stray_returns = 0;

  function automatic string describe(input logic [95:0] data);
    logic [9:0] conn;
    conn = data[DESC_CONN_HI:DESC_CONN_LO];
    case (data[DESC_KIND_HI:DESC_KIND_LO])
      DESC_ERROR:
        return $sformatf("error descriptor, code %0d, connection %0d, tid %0d", data[ERR_CODE_HI:ERR_CODE_LO], conn,
                         data[ERR_TID_HI:ERR_TID_LO]);
      DESC_RELEASE:
        return $sformatf("release descriptor %h, connection %0d", data, conn);
      DESC_CONFIG:
        return $sformatf("configuration response %h, address %0d", data, conn);
      default:
        return $sformatf("ACK descriptor %h, connection %0d", data, conn);
    endcase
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

  // Name every field in which a segment beat differs from the expected one
  function automatic string beat_difference(input seg_beat_t observed, input seg_beat_t expected);
    string text;
    int first_byte;
    int bytes_differing;
    text = "";
    if (observed.keep !== expected.keep)
      text = {text, $sformatf(", keep %h, expected %h", observed.keep, expected.keep)};
    if (observed.last !== expected.last)
      text = {text, $sformatf(", last %b, expected %b", observed.last, expected.last)};
    if (observed.user !== expected.user)
      text = {text, $sformatf(", tuser %h, expected %h", observed.user, expected.user)};
    first_byte = -1;
    bytes_differing = 0;
    for (int i = 0; i < 32; i++)
      if (expected.keep[i] && observed.data[8*i +: 8] !== expected.data[8*i +: 8]) begin
        if (first_byte < 0)
          first_byte = i;
        bytes_differing++;
      end
    if (first_byte >= 0) begin
      text = {text, $sformatf(", byte %0d %h, expected %h", first_byte, observed.data[8*first_byte +: 8],
                              expected.data[8*first_byte +: 8])};
      if (bytes_differing > 1)
        text = {text, $sformatf(" (%0d bytes differ)", bytes_differing)};
    end
    return (text.len() > 2) ? text.substr(2, text.len() - 1) : text;
  endfunction

  // Check one segment beat against the framing of its tid's response
  function automatic void take_segment_beat();
    seg_beat_t observed;
    seg_beat_t expected;
    string difference;
    int t;
    t = int'(seg_tid);
    observed.data = seg_tdata;
    observed.keep = seg_tkeep;
    observed.last = seg_tlast;
    observed.user = seg_tuser;
    if (!tid_busy[t] || expect_beats[t].size() == 0) begin
      fail_quiet(stray_beats, $sformatf("segment beat on tid %0d, which has no beat to send: keep %h last %0d user %h",
                                        t, seg_tkeep, seg_tlast, seg_tuser));
      return;
    end
    expected = expect_beats[t].pop_front();
    tid_out[t]++;
    difference = beat_difference(observed, expected);
    if (difference != "") begin
      tid_differ[t]++;
      if (tid_differ[t] <= 2)
        fail($sformatf("%s: beat %0d of %0d: %s", tid_label[t], tid_out[t], tid_total[t], difference));
      else
        errors++;
    end
  endfunction

  // A context is returned once, after the last segment beat of its response
  function automatic void take_done(input int t);
    if (count_reset_returns) begin
      reset_returns[t]++;
      return;
    end
    if (!tid_busy[t]) begin
      fail_quiet(stray_returns, $sformatf("tid %0d returned with no response on it", t));
      return;
    end
    if (expect_beats[t].size() > 0)
      fail($sformatf("%s: tid returned with %0d of %0d segment beats still to come", tid_label[t],
                     expect_beats[t].size(), tid_total[t]));
    tid_busy[t] = 0;
    tid_returns[t]++;
  endfunction

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [1:0] target;
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    if (data[DESC_KIND_HI:DESC_KIND_LO] != DESC_CONFIG || config_expect[target].size() == 0) begin
      fail_quiet(stray_descriptors, $sformatf("%s not expected", describe(data)));
      return;
    end
    e = config_expect[target].pop_front();
    configs_checked++;
    if (data !== e.data)
      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
  endfunction

  // Sample the ports at every rising edge. Inputs change only at the falling edge, and outputs are read before the
  // edge updates them.
  bit armed = 0;
  longint hdr_taken = -1;
  longint pay_taken = -1;
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b done %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));
      if (!seg_tvalid && {seg_tdata, seg_tkeep, seg_tlast, seg_tid, seg_tuser} !== '0)
        fail("segment outputs not 0 while seg_tvalid is 0");
      if (!ack_valid && ack_data !== '0)
        fail($sformatf("ack_data %h while ack_valid is 0", ack_data));
      if (!pay_done_valid && pay_done_tid !== '0)
        fail($sformatf("pay_done_tid %0d while pay_done_valid is 0", pay_done_tid));

      if (seg_tvalid === 1'b1 && seg_tready)
        take_segment_beat();
      if (ack_valid === 1'b1 && ack_ready)
        take_descriptor(ack_data);
      if (pay_done_valid === 1'b1)
        take_done(int'(pay_done_tid));
      if (hdr_valid && hdr_ready === 1'b1)
        hdr_taken = edges;
      if (pay_tvalid && pay_tready === 1'b1)
        pay_taken = edges;
    end
  end

  // Offer one header and return at the falling edge after it was taken
  task automatic send_header(input logic [127:0] record);
    int waited;
    hdr_data = record;
    hdr_valid = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (hdr_taken != edges && waited < WAIT_LIMIT);
    if (hdr_taken != edges)
      fail($sformatf("header not taken in %0d cycles", WAIT_LIMIT));
    hdr_valid = 0;
    hdr_data = '0;
  endtask

  task automatic config_read(input logic [9:0] address, input logic [1:0] target, input logic [81:0] data,
                             input string what);
    expect_t e;
    e.data = config_response(address, target, data);
    e.label = what;
    config_expect[target].push_back(e);
    send_header(config_record(address, target, 1, '0));
  endtask

  task automatic transmit_write(input logic [9:0] conn, input logic [31:0] seq);
    send_seq[conn] = seq;
    completed[conn] = 8'd0;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, 9'd0, RESPONSE_MSS, 0, 1)));
  endtask

  // Frame a response into its tid's expected beats and advance its connection's expected state
  function automatic void expect_response(input int tid, input logic [9:0] conn, input byte_queue_t payload,
                                          input logic [31:0] stag, input logic [63:0] offset, input string label);
    logic [31:0] end_seq;
    int segments;
    expect_beats[tid].delete();
    frame_response(send_seq[conn], 9'd0, RESPONSE_MSS, 0, 1, stag, offset, payload, 0, conn, expect_beats[tid],
                   end_seq, segments);
    if (tid == corrupt_tid && case_name == "one_response") begin
      expect_beats[tid][0].data[8*20 +: 8] = ~expect_beats[tid][0].data[8*20 +: 8];
      $display("bench: %s: expected byte 20 of the first beat inverted", label);
    end
    send_seq[conn] = end_seq;
    completed[conn] = completed[conn] + 8'd1;
    tid_busy[tid] = 1;
    tid_total[tid] = expect_beats[tid].size();
    tid_out[tid] = 0;
    tid_differ[tid] = 0;
    tid_label[tid] = label;
  endfunction

  // Offer beat b of a response until it is taken or the wait runs out
  task automatic send_beat(input int tid, input logic [9:0] conn, input byte_queue_t payload, input int b,
                           input logic [31:0] stag, input logic [63:0] offset, input string label, output bit taken);
    int beats;
    int count;
    int waited;
    beats = (payload.size() + 31) / 32;
    count = (b == beats - 1) ? payload.size() - 32 * b : 32;
    pay_tvalid = 1;
    pay_tid = 4'(tid);
    pay_tlast = (b == beats - 1);
    pay_tuser = (b == 0) ? pay_descriptor(conn, stag, offset, 32'(payload.size()), 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = payload[32 * b + i];
      pay_tkeep[i] = 1'b1;
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (pay_taken != edges && waited < WAIT_LIMIT);
    taken = (pay_taken == edges);
    if (!taken)
      fail($sformatf("%s: payload beat %0d not taken in %0d cycles", label, b, WAIT_LIMIT));
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tid = '0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endtask

  // Drive a response, one beat after the other, each offered until taken
  task automatic send_response(input int tid, input logic [9:0] conn, input byte_queue_t payload,
                               input logic [31:0] stag, input logic [63:0] offset, input string label);
    bit taken;
    for (int b = 0; b < (payload.size() + 31) / 32; b++) begin
      send_beat(tid, conn, payload, b, stag, offset, label, taken);
      if (!taken)
        break;
    end
  endtask

  function automatic int busy_tids();
    int count;
    count = 0;
    for (int t = 0; t < CONTEXTS; t++)
      if (tid_busy[t])
        count++;
    return count;
  endfunction

  function automatic bit drained();
    if (busy_tids() > 0)
      return 0;
    for (int t = 0; t < 4; t++)
      if (config_expect[t].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(input int limit, input string step);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      for (int t = 0; t < CONTEXTS; t++)
        if (tid_busy[t])
          fail($sformatf("%s: %0d of %0d segment beats seen, tid not returned in %0d cycles", tid_label[t],
                         tid_out[t], tid_total[t], limit));
      for (int t = 0; t < 4; t++)
        foreach (config_expect[t][i])
          fail($sformatf("%s: no configuration response", config_expect[t][i].label));
      for (int t = 0; t < 4; t++)
        config_expect[t].delete();
    end
    $display("bench: %s after %0d cycles, %0d errors so far", step, waited, errors);
  endtask

  // Reset the engine and expect every tid below CONTEXTS returned once before the ports open
  task automatic reset_engine();
    armed = 0;
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    open_ports();
  endtask

  // Clear what the bench expects, release rst_n and expect every tid returned once before the ports open
  task automatic open_ports();
    int waited;
    for (int t = 0; t < CONTEXTS; t++) begin
      reset_returns[t] = 0;
      tid_busy[t] = 0;
      tid_returns[t] = 0;
      expect_beats[t].delete();
    end
    for (int t = 0; t < 4; t++)
      config_expect[t].delete();
    for (int c = 0; c < 1024; c++) begin
      send_seq[c] = '0;
      completed[c] = '0;
    end
    stray_descriptors = 0;
    stray_beats = 0;
    stray_returns = 0;
    count_reset_returns = 1;
    armed = 1;
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    count_reset_returns = 0;
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      fail($sformatf("ports still closed %0d cycles after reset", WAIT_LIMIT));
      return;
    end
    $display("bench: ports open %0d cycles after reset", waited);
    for (int t = 0; t < CONTEXTS; t++)
      if (reset_returns[t] != 1)
        fail($sformatf("tid %0d returned %0d times after reset before the ports opened, expected once", t,
                       reset_returns[t]));
    repeat (4) @(negedge clk);
  endtask

  // A 100-byte response of connection 5 on each tid in turn
  task automatic one_response();
    logic [31:0] id_expected;
    begin_case("one_response", "a 100-byte response of connection 5 on each of tids 0 to 15 in turn");
    reset_engine();
    id_expected = {16'h70E1, 8'h02, 8'(CONTEXTS)};
    config_read(REG_ID, CFG_GLOBAL, {50'd0, id_expected}, "ID register read");
    transmit_write(SINGLE_CONN, SINGLE_SEQ);
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    for (int t = 0; t < CONTEXTS; t++) begin
      byte_queue_t payload;
      logic [31:0] stag;
      logic [63:0] offset;
      logic [31:0] start_seq;
      string label;
      int waited;
      response_count++;
      for (int i = 0; i < SINGLE_LENGTH; i++)
        payload.push_back(payload_byte(response_count, i));
      stag = 32'h5100_0000 + 32'(t);
      offset = 64'h0000_0040_0000_0000 + 64'(t) * 64'h1000;
      start_seq = send_seq[SINGLE_CONN];
      label = $sformatf("response on tid %0d (connection %0d, %0d bytes)", t, SINGLE_CONN, SINGLE_LENGTH);
      expect_response(t, SINGLE_CONN, payload, stag, offset, label);
      send_response(t, SINGLE_CONN, payload, stag, offset, label);

      // The connection's next response may start only after this one's return
      waited = 0;
      while (tid_busy[t] && waited < DRAIN_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (tid_busy[t]) begin
        fail($sformatf("%s: %0d of %0d segment beats seen, tid not returned in %0d cycles, so the rest is not sent",
                       label, tid_out[t], tid_total[t], DRAIN_LIMIT));
        tid_busy[t] = 0;
        expect_beats[t].delete();
        break;
      end
      $display("bench: tid %0d: %0d beats at sequence %0d, returned %0d cycles after its last payload beat", t,
               tid_total[t], start_seq, waited);
    end

    config_read(SINGLE_CONN, CFG_TRANSMIT, transmit_read_data(SINGLE_CONN),
                $sformatf("transmit state read of connection %0d", SINGLE_CONN));
    config_read(REG_VIOLATIONS, CFG_GLOBAL, '0, "VIOLATIONS read");
    config_read(REG_SHORT, CFG_GLOBAL, '0, "SHORT read");
    wait_drained(WAIT_LIMIT, "transmit state and counters read");
    repeat (QUIET_CYCLES) @(negedge clk);
    for (int t = 0; t < CONTEXTS; t++)
      if (tid_returns[t] != 1)
        fail($sformatf("tid %0d returned %0d times, expected once", t, tid_returns[t]));
    $display("bench: case one_response: %0d configuration responses checked, %0d stray descriptors", configs_checked,
             stray_descriptors);
    end_case();
  endtask

  // Sixteen one-beat responses ending on transmit bank 0, back to back, in two rounds
  task automatic bank_ends();
    begin_case("bank_ends", "one-beat responses on tids 0 to 15 for connections 0 to 60 of transmit bank 0");
    reset_engine();
    for (int t = 0; t < CONTEXTS; t++)
      transmit_write(10'(4 * t), 32'h4000_0000 + 32'(t) * 32'h0001_0000 + 32'(t));
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    for (int round = 1; round <= 2; round++) begin
      byte_queue_t payloads [CONTEXTS];
      logic [31:0] stags [CONTEXTS];
      logic [63:0] offsets [CONTEXTS];
      string labels [CONTEXTS];
      int unreturned;

      // Frame every response first, then send them back to back
      for (int t = 0; t < CONTEXTS; t++) begin
        int length;
        length = (round == 1) ? 1 + t % 12 : 12 - t % 12;
        response_count++;
        for (int i = 0; i < length; i++)
          payloads[t].push_back(payload_byte(response_count, i));
        stags[t] = 32'h6200_0000 + 32'(round) * 32'h100 + 32'(t);
        offsets[t] = 64'h0000_0080_0000_0000 + 64'(round) * 64'h10_0000 + 64'(t) * 64'h100;
        labels[t] = $sformatf("round %0d response on tid %0d (connection %0d, %0d bytes)", round, t, 4 * t, length);
        expect_response(t, 10'(4 * t), payloads[t], stags[t], offsets[t], labels[t]);
      end
      for (int t = 0; t < CONTEXTS; t++)
        send_response(t, 10'(4 * t), payloads[t], stags[t], offsets[t], labels[t]);
      wait_drained(DRAIN_LIMIT, $sformatf("round %0d sent and drained", round));

      // Give up the tids that were not returned, so that later waits do not report them again
      unreturned = 0;
      for (int t = 0; t < CONTEXTS; t++)
        if (tid_returns[t] != round) begin
          unreturned++;
          tid_busy[t] = 0;
          expect_beats[t].delete();
        end

      // Read every connection's send sequence and completed count
      for (int t = 0; t < CONTEXTS; t++)
        config_read(10'(4 * t), CFG_TRANSMIT, transmit_read_data(10'(4 * t)),
                    $sformatf("round %0d transmit state read of connection %0d", round, 4 * t));
      wait_drained(WAIT_LIMIT, $sformatf("round %0d transmit states read", round));

      // Reusing a tid that was never returned would break the DMA rules, so a short round ends the case
      if (unreturned > 0) begin
        fail($sformatf("round %0d: %0d tids not returned once, so round %0d is not run", round, unreturned,
                       round + 1));
        break;
      end
    end

    config_read(REG_VIOLATIONS, CFG_GLOBAL, '0, "VIOLATIONS read");
    config_read(REG_SHORT, CFG_GLOBAL, '0, "SHORT read");
    wait_drained(WAIT_LIMIT, "counters read");
    repeat (QUIET_CYCLES) @(negedge clk);
    $display("bench: case bank_ends: %0d configuration responses checked, %0d stray descriptors", configs_checked,
             stray_descriptors);
    end_case();
  endtask

  // Scan shift: chain length, shift period, core reset hold and the connections of the traffic around it
  localparam int CHAIN_CELLS = 1410;
  localparam real SHIFT_NS = 10.0;
  localparam int RESET_HOLD = 10;
  localparam int TRAFFIC_CONN = 300;

  longint unsigned random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // Drive every stream, TAP and scan input from the generator. A shaped draw holds the readies at 1 in 15 cycles of
  // 16, makes 7 beats in 8 whole, 3 in 4 first beats and every length shorter than 256 bytes, because beats must
  // pass and responses end for the segmenter's end checks to see them.
  function automatic void drive_random_inputs(input bit shaped);
    logic [159:0] user;
    logic [31:0] bits;
    logic [31:0] shape;
    for (int w = 0; w < 4; w++)
      hdr_data[32*w +: 32] = next_random();
    for (int w = 0; w < 8; w++)
      pay_tdata[32*w +: 32] = next_random();
    for (int w = 0; w < 5; w++)
      user[32*w +: 32] = next_random();
    pay_tkeep = next_random();
    bits = next_random();
    hdr_valid = bits[0];
    pay_tvalid = bits[1];
    pay_tlast = bits[2];
    ack_ready = bits[3];
    seg_tready = bits[4];
    tms = bits[5];
    tdi = bits[6];
    pay_tid = bits[10:7];
    scan_in = bits[31:16];
    if (shaped) begin
      shape = next_random();
      ack_ready = ack_ready || shape[2:0] != 3'd0;
      seg_tready = seg_tready || shape[5:3] != 3'd0;
      if (shape[8:6] != 3'd0)
        pay_tkeep = '1;
      user[PU_LENGTH_HI:PU_LENGTH_LO] = {24'd0, user[PU_LENGTH_LO +: 8]};
      user[PU_FIRST] = user[PU_FIRST] || shape[9];
      user[PU_NULL] = user[PU_NULL] && shape[11:10] == 2'd0;
    end
    pay_tuser = user[PAY_TUSER_W-1:0];
  endfunction

  function automatic void drive_idle_inputs();
    hdr_valid = 0;
    hdr_data = '0;
    pay_tvalid = 0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 0;
    pay_tid = '0;
    pay_tuser = '0;
    ack_ready = 1;
    seg_tready = 1;
    tms = 1;
    tdi = 0;
    scan_in = '0;
  endfunction

  // Shift one cycle: inputs change at 1 ns, clk and tck rise together at 5 ns
  task automatic shift_cycle(input bit shaped);
    #1.0;
    drive_random_inputs(shaped);
    #4.0;
    clk = 1;
    tck = 1;
    #(SHIFT_NS - 5.0);
    clk = 0;
    tck = 0;
  endtask

  // Launch and capture at the mission period, each pulse high for its first half, between the slow cycles of scan_en
  task automatic capture_cycles();
    #1.0;
    scan_en = 0;
    #(SHIFT_NS - 1.0);
    repeat (2) begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
    #1.0;
    scan_en = 1;
    #(SHIFT_NS - 1.0);
  endtask

  // Check the registers and a word of every bank that no record has written since the reset
  task automatic read_cleared_state(input string step);
    config_read(REG_ID, CFG_GLOBAL, {50'd0, 16'h70E1, 8'h02, 8'(CONTEXTS)}, $sformatf("%s: ID register read", step));
    config_read(REG_SCRATCH, CFG_GLOBAL, '0, $sformatf("%s: SCRATCH read", step));
    for (int bank = 0; bank < 8; bank++)
      config_read(10'(900 + bank), CFG_RECEIVE, '0,
                  $sformatf("%s: receive state read of unwritten connection %0d", step, 900 + bank));
    for (int bank = 0; bank < 4; bank++)
      config_read(10'(900 + bank), CFG_TRANSMIT, '0,
                  $sformatf("%s: transmit state read of unwritten connection %0d", step, 900 + bank));
    wait_drained(WAIT_LIMIT, $sformatf("%s: registers and unwritten words read", step));
  endtask

  // Write a connection for every tid, spread over the banks, and send one response of 1 to 200 bytes on each tid. A
  // round left in flight has responses of 97 to 200 bytes, sent interleaved beat by beat without their last beats.
  task automatic send_round(input string step, input int round, input bit in_flight);
    byte_queue_t payloads [CONTEXTS];
    logic [31:0] stags [CONTEXTS];
    logic [63:0] offsets [CONTEXTS];
    string labels [CONTEXTS];
    bit taken;

    for (int t = 0; t < CONTEXTS; t++)
      transmit_write(10'(TRAFFIC_CONN + 7 * t), 32'h7000_0000 + 32'(round) * 32'h0100_0000 + 32'(t) * 32'h0001_0000);
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    // Frame every response
    for (int t = 0; t < CONTEXTS; t++) begin
      int length;
      length = in_flight ? 97 + (37 * t + 11 * round) % 104 : 1 + (37 * t + 11 * round) % 200;
      response_count++;
      for (int i = 0; i < length; i++)
        payloads[t].push_back(payload_byte(response_count, i));
      stags[t] = 32'h7300_0000 + 32'(round) * 32'h100 + 32'(t);
      offsets[t] = 64'h0000_00C0_0000_0000 + 64'(round) * 64'h10_0000 + 64'(t) * 64'h1000;
      labels[t] = $sformatf("%s: response on tid %0d (connection %0d, %0d bytes)", step, t, TRAFFIC_CONN + 7 * t,
                            length);
      expect_response(t, 10'(TRAFFIC_CONN + 7 * t), payloads[t], stags[t], offsets[t], labels[t]);
    end

    // Send them back to back, or interleaved and short of their last beats
    if (!in_flight) begin
      for (int t = 0; t < CONTEXTS; t++)
        send_response(t, 10'(TRAFFIC_CONN + 7 * t), payloads[t], stags[t], offsets[t], labels[t]);
      return;
    end
    for (int b = 0; b < 6; b++)
      for (int t = 0; t < CONTEXTS; t++)
        if (b < (payloads[t].size() + 31) / 32 - 1)
          send_beat(t, 10'(TRAFFIC_CONN + 7 * t), payloads[t], b, stags[t], offsets[t], labels[t], taken);
  endtask

  // A round of responses drained and checked, then reads of the transmit states and counters
  task automatic traffic(input string step, input int round);
    read_cleared_state(step);
    send_round(step, round, 0);
    wait_drained(DRAIN_LIMIT, $sformatf("%s: responses sent and drained", step));
    for (int t = 0; t < CONTEXTS; t++)
      if (tid_returns[t] != 1) begin
        fail($sformatf("%s: tid %0d returned %0d times, expected once", step, t, tid_returns[t]));
        tid_busy[t] = 0;
        expect_beats[t].delete();
      end
    for (int t = 0; t < CONTEXTS; t++)
      config_read(10'(TRAFFIC_CONN + 7 * t), CFG_TRANSMIT, transmit_read_data(10'(TRAFFIC_CONN + 7 * t)),
                  $sformatf("%s: transmit state read of connection %0d", step, TRAFFIC_CONN + 7 * t));
    config_read(REG_VIOLATIONS, CFG_GLOBAL, '0, $sformatf("%s: VIOLATIONS read", step));
    config_read(REG_SHORT, CFG_GLOBAL, '0, $sformatf("%s: SHORT read", step));
    wait_drained(WAIT_LIMIT, $sformatf("%s: transmit states and counters read", step));
  endtask

  // Traffic, a scan shift with captures between its loads, the power-up sequence and traffic again
  task automatic scan_session(input int seed, input int loads, input int cycles, input bit in_flight,
                              input bit shaped);
    int checks;
    string loads_text;
    string entry_text;

    loads_text = (loads == 1) ? string'("1 load") : $sformatf("%0d loads", loads);
    entry_text = in_flight ? string'("entered with responses in flight") : string'("entered idle");
    begin_case($sformatf("scan_shift_%0d", seed),
               $sformatf("seed %0d, %s of %0d shift cycles, %s, %s inputs", seed, loads_text, cycles, entry_text,
                         shaped ? string'("shaped") : string'("uniform")));
    random_state = {32'h9E37_79B9, 32'(seed)} | 64'd1;
    reset_engine();
    traffic("before scan", 3 * seed);

    // Leave a round of responses in flight
    if (in_flight) begin
      send_round("in flight", 3 * seed + 1, 1);
      $display("bench: %0d tids busy as the scan starts", busy_tids());
    end
    checks = new_design_checks();
    if (checks > 0)
      fail($sformatf("%0d checks of the design failed in the traffic before the scan", checks));

    // Enter test mode in a slow cycle without a clock edge
    stop_clock();
    armed = 0;
    #1.0;
    test_mode = 1;
    scan_en = 1;
    trst_n = 0;
    #(SHIFT_NS - 1.0);

    // Shift every load, with a capture ahead of each load after the first
    for (int load = 0; load < loads; load++) begin
      if (load > 0)
        capture_cycles();
      repeat (cycles) shift_cycle(shaped);
    end
    checks = new_design_checks();
    $display("bench: %0d shift cycles and %0d captures at seed %0d, %0d checks of the design failed", loads * cycles,
             loads - 1, seed, checks);
    if (checks > 0)
      fail($sformatf("%0d checks of the design failed in test mode", checks));

    // Start the power-up with rst_n and trst_n low and test_mode and scan_en at 0, in a slow cycle
    #1.0;
    rst_n = 0;
    drive_idle_inputs();
    #1.2;
    if (hdr_ready !== 1'b0 || pay_tready !== 1'b0)
      fail($sformatf("hdr_ready %b and pay_tready %b 1.2 ns after rst_n fell", hdr_ready, pay_tready));
    test_mode = 0;
    scan_en = 0;
    #(SHIFT_NS - 2.2);
    clock_free = 1;

    // Hold rst_n low, then expect every valid 0 and every tid returned once before the ports open
    repeat (RESET_HOLD) @(posedge clk);
    @(negedge clk);
    if ({seg_tvalid, ack_valid, pay_done_valid, hdr_ready, pay_tready} !== '0)
      fail($sformatf("%0d edges into the reset: seg_tvalid %b ack_valid %b pay_done_valid %b hdr_ready %b pay_tready %b",
                     RESET_HOLD, seg_tvalid, ack_valid, pay_done_valid, hdr_ready, pay_tready));
    open_ports();
    trst_n = 1;
    checks = new_design_checks();
    if (checks > 0)
      fail($sformatf("%0d checks of the design failed in the power-up after test mode", checks));

    traffic("after scan", 3 * seed + 2);
    repeat (QUIET_CYCLES) @(negedge clk);
    $display("bench: case %s: %0d configuration responses checked, %0d stray descriptors", case_name,
             configs_checked, stray_descriptors);
    end_case();
  endtask

  // The sessions of the test, or one session given by plusargs
  task automatic scan_shift();
    int seed;
    int loads;
    int cycles;
    if ($value$plusargs("scan_seed=%d", seed)) begin
      loads = 1;
      cycles = CHAIN_CELLS;
      void'($value$plusargs("scan_loads=%d", loads));
      void'($value$plusargs("scan_cycles=%d", cycles));
      scan_session(seed, loads, cycles, $test$plusargs("scan_in_flight"), !$test$plusargs("scan_uniform"));
      return;
    end
    scan_session(1, 1, CHAIN_CELLS, 0, 1);
    scan_session(6, 1, CHAIN_CELLS, 1, 1);
    scan_session(3, 3, CHAIN_CELLS, 0, 1);
    scan_session(4, 1, 4 * CHAIN_CELLS + 7, 0, 1);
    scan_session(5, 1, 4 * CHAIN_CELLS + 7, 1, 0);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    string test_name;
    test_name = "contexts16";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("corrupt_tid=%d", corrupt_tid));
    $display("bench: test %s, period %.4f ns, NUM_CONTEXTS %0d", test_name, period_ns, CONTEXTS);
    count_design_checks();
    if (test_name != "contexts16" && test_name != "one_response" && test_name != "bank_ends" &&
        test_name != "scan_shift") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if (test_name == "contexts16" || test_name == "one_response")
      one_response();
    if (test_name == "contexts16" || test_name == "bank_ends")
      bank_ends();
    if (test_name == "contexts16" || test_name == "scan_shift")
      scan_shift();

    // Summary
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
