// Segment output clear testbench

module output_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int CONTEXTS = 8;
  localparam int WAIT_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int TRANSMIT_SETTLE = 50;
  localparam int QUIET_CYCLES = 200;
  localparam int ERRORS_SHOWN = 8;
  localparam int SWEEP_CYCLES = 256;

  // Streaming response of both cases
  localparam int STREAM_LENGTH = 6000;
  localparam int STREAM_MSS = 9000;
  localparam int CHECK_LENGTH = 300;
  localparam int CHECK_MSS = 1460;

  // Core reset
  localparam int RESET_AFTER_BEATS = 80;
  localparam real RESET_OFFSET_NS = 0.3;
  localparam real RESET_HOLD_NS = 300.0;
  localparam real READY_FALL_NS = 1.2;
  localparam int VALID_CLEAR_EDGE = 4;

  // BIST entry
  localparam real TCK_HALF = 20.0;
  localparam int ENTRY_FIRST_BEATS = 40;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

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

  function automatic void begin_case(input string name, input string title);
    case_name = name;
    case_errors = 0;
    $display("bench: case %s, %s", name, title);
  endfunction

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

  // Damage switch for the run that must fail
  int corrupt_beat = 0;

  // Expected transmit state of every connection
  logic [31:0] send_seq [1024];
  int mss_of [1024];
  logic [7:0] completed [1024];

  function automatic logic [81:0] transmit_read_data(input logic [9:0] conn);
    logic [95:0] word;
    word = transmit_word(send_seq[conn], 9'd0, mss_of[conn], 0, 1);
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

  // Port events of a BIST entry point, by edge
  localparam int CLOSURE_MIN = 1000;
  bit entry_watch = 0;
  bit entry_ready_prev = 0;
  longint entry_falls [$];
  longint entry_rises [$];
  longint entry_reopen = -1;
  longint entry_hdr_fall = -1;
  longint entry_return_edges [$];
  int entry_return_tids [$];
  longint entry_error_edges [$];
  logic [95:0] entry_errors [$];

  // Tids returned by a core reset or a BIST exit, before the ports open
  bit count_bulk_returns = 0;
  int bulk_returns [16];
  longint first_bulk_return = -1;

  // Expected configuration responses, in order for each target, and no-first drops allowed after a BIST exit
  typedef struct {
    logic [95:0] data;
    string label;
  } expect_t;
  expect_t config_expect [4][$];
  int configs_checked = 0;
  int stray_descriptors = 0;
  int stray_beats = 0;
  int stray_returns = 0;
  int clear_errors = 0;
  bit allow_no_first = 0;
  bit quiet_steps = 0;
  int no_first_seen = 0;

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
    if (t >= CONTEXTS || !tid_busy[t] || expect_beats[t].size() == 0) begin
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
    if (count_bulk_returns) begin
      bulk_returns[t]++;
      if (first_bulk_return < 0)
        first_bulk_return = edges;
      return;
    end
    if (entry_watch) begin
      entry_return_edges.push_back(edges);
      entry_return_tids.push_back(t);
      if ((t >= CONTEXTS || !tid_busy[t]) && entry_reopen < 0)
        return;
    end
    if (t >= CONTEXTS || !tid_busy[t]) begin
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
    if (entry_watch && data[DESC_KIND_HI:DESC_KIND_LO] == DESC_ERROR) begin
      entry_error_edges.push_back(edges);
      entry_errors.push_back(data);
      return;
    end
    if (allow_no_first && data[DESC_KIND_HI:DESC_KIND_LO] == DESC_ERROR &&
        data[ERR_CODE_HI:ERR_CODE_LO] == ERR_NO_FIRST && data[DESC_CONN_HI:DESC_CONN_LO] == 10'd0 &&
        data[ERR_TID_HI:ERR_TID_LO] == 4'd0 && data[75:0] == '0) begin
      no_first_seen++;
      return;
    end
    if (data[DESC_KIND_HI:DESC_KIND_LO] != DESC_CONFIG || config_expect[target].size() == 0) begin
      fail_quiet(stray_descriptors, $sformatf("%s not expected", describe(data)));
      return;
    end
    e = config_expect[target].pop_front();
    configs_checked++;
    if (data !== e.data)
      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
  endfunction

  // Core reset timing, for the checks of the ready and valid outputs
  real fall_time = -1.0;
  longint fall_edges = -1;
  longint rise_edges = -1;
  longint hdr_open_edge = -1;
  longint pay_open_edge = -1;
  bit watch_reset = 0;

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
        fail_quiet(clear_errors, $sformatf(
            "segment outputs not 0 while seg_tvalid is 0: keep %h last %b tid %0d user %h, data %s", seg_tkeep,
            seg_tlast, seg_tid, seg_tuser, (seg_tdata === '0) ? "0" : "not 0"));
      if (!ack_valid && ack_data !== '0)
        fail($sformatf("ack_data %h while ack_valid is 0", ack_data));
      if (!pay_done_valid && pay_done_tid !== '0)
        fail($sformatf("pay_done_tid %0d while pay_done_valid is 0", pay_done_tid));

      // Readies low from 1.2 ns after the fall of rst_n, and every valid low after the fourth edge
      if (watch_reset && rise_edges < 0) begin
        if ($realtime - fall_time >= READY_FALL_NS && (hdr_ready !== 1'b0 || pay_tready !== 1'b0))
          fail($sformatf("hdr_ready %b pay_tready %b %.2f ns after the fall of rst_n", hdr_ready, pay_tready,
                         $realtime - fall_time));
        if (edges - fall_edges > VALID_CLEAR_EDGE && {ack_valid, seg_tvalid, pay_done_valid} !== 3'b000)
          fail($sformatf("ack_valid %b seg_tvalid %b pay_done_valid %b at edge %0d after the fall of rst_n",
                         ack_valid, seg_tvalid, pay_done_valid, edges - fall_edges));
      end
      if (watch_reset && rise_edges >= 0) begin
        if (hdr_open_edge < 0 && hdr_ready === 1'b1)
          hdr_open_edge = edges;
        if (pay_open_edge < 0 && pay_tready === 1'b1)
          pay_open_edge = edges;
      end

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
      if (entry_watch)
        watch_entry();
    end
  end

  // IEEE 1149.1 controller, followed by the bench from the tms sequence it drives
  typedef enum {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(input tap_state_t state, input bit tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  longint update_dr_edge = -1;

  // Drive tms and tdi while tck is low, and read tdo and tdo_en just before the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    bit shifting;
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    shifting = (tap_state == SHIFT_DR || tap_state == SHIFT_IR);
    if (tdo_en !== shifting)
      fail($sformatf("tdo_en %b in %s", tdo_en, tap_state.name()));
    if (tdo_en !== 1'b1 && tdo !== 1'b0)
      fail($sformatf("tdo %b in %s with tdo_en %b", tdo, tap_state.name(), tdo_en));
    tck = 1;
    tap_state = next_state(tap_state, tms_value);
    if (tap_state == UPDATE_DR)
      update_dr_edge = edges;
    #(TCK_HALF);
    tck = 0;
  endtask

  task automatic tap_move(input bit tms_value);
    logic unused;
    tap_step(tms_value, 0, unused);
  endtask

  // Catch a slip in the bench's own tms sequence
  function automatic void expect_state(input tap_state_t state);
    if (tap_state != state)
      fail($sformatf("stimulus: controller in %s, expected %s", tap_state.name(), state.name()));
  endfunction

  // Shift length bits LSB first; with leave set, the last bit moves on to Exit1
  task automatic tap_shift(input int length, input logic [31:0] value, input bit leave, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(leave && i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic [31:0] shifted;
    expect_state(RUN_TEST_IDLE);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    expect_state(SHIFT_IR);
    tap_shift(4, {28'd0, code}, 1, shifted);
    tap_move(1);
    tap_move(0);
    expect_state(RUN_TEST_IDLE);
    if (shifted[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b loading %s, expected %b", shifted[3:0], name, IR_CAPTURE));
  endtask

  // From Run-Test/Idle to Shift-DR, where the caller shifts
  task automatic enter_shift_dr();
    expect_state(RUN_TEST_IDLE);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    expect_state(SHIFT_DR);
  endtask

  // From Exit1-DR through Update-DR back to Run-Test/Idle
  task automatic leave_update_dr();
    expect_state(EXIT1_DR);
    tap_move(1);
    tap_move(0);
    expect_state(RUN_TEST_IDLE);
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    enter_shift_dr();
    tap_shift(length, value, 1, captured);
    leave_update_dr();
  endtask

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

  task automatic transmit_write(input logic [9:0] conn, input logic [31:0] seq, input int mss);
    send_seq[conn] = seq;
    mss_of[conn] = mss;
    completed[conn] = 8'd0;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, 9'd0, mss, 0, 1)));
  endtask

  // Response being driven
  byte_queue_t payload;
  logic [31:0] stag;
  logic [63:0] offset;
  int payload_beats = 0;
  int beats_sent = 0;

  // Frame a response into its tid's expected beats and advance its connection's expected state
  function automatic void expect_response(input int tid, input logic [9:0] conn, input int length,
                                          input int seed, input string label);
    logic [31:0] end_seq;
    int segments;
    payload.delete();
    for (int i = 0; i < length; i++)
      payload.push_back(payload_byte(seed, i));
    stag = 32'h7C00_0000 + 32'(seed);
    offset = 64'h0000_00C0_0000_0000 + 64'(seed) * 64'h10_0000;
    payload_beats = (length + 31) / 32;
    beats_sent = 0;
    expect_beats[tid].delete();
    frame_response(send_seq[conn], 9'd0, mss_of[conn], 0, 1, stag, offset, payload, 0, conn, expect_beats[tid],
                   end_seq, segments);
    if (corrupt_beat > 0 && case_name == "core_reset" && length == STREAM_LENGTH &&
        corrupt_beat <= expect_beats[tid].size()) begin
      expect_beats[tid][corrupt_beat - 1].data[7:0] = ~expect_beats[tid][corrupt_beat - 1].data[7:0];
      $display("bench: %s: expected byte 0 of beat %0d inverted", label, corrupt_beat);
    end
    send_seq[conn] = end_seq;
    completed[conn] = completed[conn] + 8'd1;
    tid_busy[tid] = 1;
    tid_total[tid] = expect_beats[tid].size();
    tid_out[tid] = 0;
    tid_differ[tid] = 0;
    tid_label[tid] = label;
  endfunction

  function automatic void offer_beat(input int tid, input logic [9:0] conn, input int b);
    int count;
    count = (b == payload_beats - 1) ? payload.size() - 32 * b : 32;
    pay_tvalid = 1;
    pay_tid = 4'(tid);
    pay_tlast = (b == payload_beats - 1);
    pay_tuser = (b == 0) ? pay_descriptor(conn, stag, offset, 32'(payload.size()), 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = payload[32 * b + i];
      pay_tkeep[i] = 1'b1;
    end
  endfunction

  // Drive beats of the current response back to back, each offered until taken, up to a beat count or until stop
  // is raised
  bit stop_beats = 0;
  task automatic send_beats(input int tid, input logic [9:0] conn, input int upto);
    int waited;
    while (beats_sent < upto && !stop_beats) begin
      int b;
      b = beats_sent;
      offer_beat(tid, conn, b);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (pay_taken != edges && waited < WAIT_LIMIT && !stop_beats);
      if (pay_taken == edges) begin
        beats_sent++;
      end else if (!stop_beats) begin
        fail($sformatf("%s: payload beat %0d not taken in %0d cycles", tid_label[tid], b, WAIT_LIMIT));
        break;
      end
    end
    idle_payload();
  endtask

  function automatic void idle_payload();
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tid = '0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endfunction

  function automatic bit drained();
    for (int t = 0; t < CONTEXTS; t++)
      if (tid_busy[t])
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
        if (tid_busy[t]) begin
          fail($sformatf("%s: %0d of %0d segment beats seen, tid not returned in %0d cycles", tid_label[t],
                         tid_out[t], tid_total[t], limit));
          tid_busy[t] = 0;
        end
      for (int t = 0; t < 4; t++) begin
        foreach (config_expect[t][i])
          fail($sformatf("%s: no configuration response", config_expect[t][i].label));
        config_expect[t].delete();
      end
    end
    if (!quiet_steps)
      $display("bench: %s after %0d cycles, %0d errors so far", step, waited, errors);
  endtask

  // Forget the cut response and the expected state, and count the tids that the engine returns until both ports
  // are open
  function automatic void begin_bulk_returns();
    for (int t = 0; t < 16; t++)
      bulk_returns[t] = 0;
    first_bulk_return = -1;
    count_bulk_returns = 1;
  endfunction

  function automatic void forget_responses();
    for (int t = 0; t < CONTEXTS; t++) begin
      tid_busy[t] = 0;
      expect_beats[t].delete();
    end
  endfunction

  task automatic wait_ports_open(input string after, output int waited);
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    count_bulk_returns = 0;
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      fail($sformatf("ports still closed %0d cycles after %s", WAIT_LIMIT, after));
      return;
    end
    for (int t = 0; t < 16; t++)
      if (bulk_returns[t] != ((t < CONTEXTS) ? 1 : 0))
        fail($sformatf("tid %0d returned %0d times after %s before the ports opened, expected %0d", t,
                       bulk_returns[t], after, (t < CONTEXTS) ? 1 : 0));
  endtask

  // Reset both domains and wait for the sweep and the tid returns
  task automatic reset_engine();
    int waited;
    armed = 0;
    rst_n = 0;
    trst_n = 0;
    tap_state = TEST_LOGIC_RESET;
    tms = 1;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    forget_responses();
    for (int t = 0; t < 4; t++)
      config_expect[t].delete();
    for (int c = 0; c < 1024; c++) begin
      send_seq[c] = '0;
      mss_of[c] = 0;
      completed[c] = '0;
    end
    stray_descriptors = 0;
    stray_beats = 0;
    stray_returns = 0;
    clear_errors = 0;
    stop_beats = 0;
    allow_no_first = 0;
    watch_reset = 0;
    begin_bulk_returns();
    armed = 1;
    rst_n = 1;
    wait_ports_open("the first reset", waited);
    if (!quiet_steps)
      $display("bench: ports open %0d cycles after reset", waited);
    repeat (4) @(negedge clk);
  endtask

  // After a cut, the swept state must read 0, and a new response must be framed at a new word
  task automatic check_after_cut(input logic [9:0] conn, input int tid, input int seed);
    config_read(conn, CFG_TRANSMIT, '0, $sformatf("transmit state read of connection %0d after the sweep", conn));
    wait_drained(WAIT_LIMIT, "swept transmit state read");
    transmit_write(conn, 32'h0BAD_0000 + 32'(seed), CHECK_MSS);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    expect_response(tid, conn, CHECK_LENGTH, seed,
                    $sformatf("response on tid %0d after the cut (connection %0d, %0d bytes)", tid, conn,
                              CHECK_LENGTH));
    send_beats(tid, conn, payload_beats);
    wait_drained(DRAIN_LIMIT, "new response returned");
    config_read(conn, CFG_TRANSMIT, transmit_read_data(conn),
                $sformatf("transmit state read of connection %0d after the new response", conn));
    wait_drained(WAIT_LIMIT, "its transmit state read");
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  // Core reset in the middle of a 6,000-byte response
  task automatic core_reset();
    localparam logic [9:0] CONN = 10'd33;
    int waited;
    begin_case("core_reset", "rst_n falls for 300 ns in the middle of a 6,000-byte response at MSS 9000");
    reset_engine();
    transmit_write(CONN, 32'h1357_0000, STREAM_MSS);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    expect_response(0, CONN, STREAM_LENGTH, 1,
                    $sformatf("response on tid 0 (connection %0d, %0d bytes)", CONN, STREAM_LENGTH));
    send_beats(0, CONN, RESET_AFTER_BEATS);

    // Fall just after an edge with the next beat offered, and take the DMA off at once
    offer_beat(0, CONN, beats_sent);
    @(posedge clk);
    #(RESET_OFFSET_NS);
    if (pay_taken == edges)
      beats_sent++;
    rst_n = 0;
    fall_time = $realtime;
    fall_edges = edges;
    rise_edges = -1;
    hdr_open_edge = -1;
    pay_open_edge = -1;
    watch_reset = 1;
    idle_payload();
    $display("bench: rst_n falls %.1f ns after edge %0d, %0d payload beats taken, %0d segment beats out", RESET_OFFSET_NS,
             fall_edges, beats_sent, tid_out[0]);
    #(READY_FALL_NS);
    if (hdr_ready !== 1'b0 || pay_tready !== 1'b0)
      fail($sformatf("hdr_ready %b pay_tready %b %.1f ns after the fall of rst_n", hdr_ready, pay_tready,
                     READY_FALL_NS));
    #(RESET_HOLD_NS - READY_FALL_NS);

    // Release, then expect the sweep and one return of every tid before the ports open
    begin_bulk_returns();
    $display("bench: rst_n rises after %0d edges low, %0d segment beats out", edges - fall_edges, tid_out[0]);
    forget_responses();
    rst_n = 1;
    rise_edges = edges;
    wait_ports_open("the core reset", waited);
    repeat (4) @(negedge clk);
    watch_reset = 0;
    $display("bench: hdr_ready open %0d and pay_tready %0d edges after the rise of rst_n, first return at %0d",
             hdr_open_edge - rise_edges, pay_open_edge - rise_edges, first_bulk_return - rise_edges);
    if (hdr_open_edge >= 0 && hdr_open_edge - rise_edges < SWEEP_CYCLES)
      fail($sformatf("hdr_ready open %0d edges after the rise of rst_n, inside the %0d-cycle sweep",
                     hdr_open_edge - rise_edges, SWEEP_CYCLES));
    if (pay_open_edge >= 0 && pay_open_edge - rise_edges < SWEEP_CYCLES)
      fail($sformatf("pay_tready open %0d edges after the rise of rst_n, inside the %0d-cycle sweep",
                     pay_open_edge - rise_edges, SWEEP_CYCLES));

    check_after_cut(CONN, 0, 2);
    config_read(REG_VIOLATIONS, CFG_GLOBAL, '0, "VIOLATIONS read");
    config_read(REG_SHORT, CFG_GLOBAL, '0, "SHORT read");
    wait_drained(WAIT_LIMIT, "counters read");
    $display("bench: case core_reset: %0d configuration responses checked, %0d clear errors", configs_checked,
             clear_errors);
    end_case();
  endtask

  // BIST requested while a 6,000-byte response streams, and ended by MBIST_CTRL during the entry
  task automatic bist_exit();
    localparam logic [9:0] CONN = 10'd34;
    logic [31:0] shifted;
    longint start_edge;
    longint end_edge;
    longint last_taken;
    int beats_at_start;
    int beats_at_end;
    int waited;
    begin_case("bist_exit", "a BIST run ended during its entry while a 6,000-byte response streams");
    reset_engine();
    tap_move(0);
    load_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
    transmit_write(CONN, 32'h2468_0000, STREAM_MSS);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    expect_response(0, CONN, STREAM_LENGTH, 3,
                    $sformatf("response on tid 0 (connection %0d, %0d bytes)", CONN, STREAM_LENGTH));
    send_beats(0, CONN, ENTRY_FIRST_BEATS);

    // Request a run of all macros with the response in progress
    tap_data(15, {17'd0, 14'd0, 1'b1}, shifted);
    start_edge = update_dr_edge;
    beats_at_start = beats_sent;
    tap_move(0);
    if (hdr_ready !== 1'b0)
      fail($sformatf("hdr_ready %b %0d edges after the start, expected 0 in the entry", hdr_ready,
                     edges - start_edge));
    $display("bench: BIST requested at edge %0d with %0d of %0d payload beats taken", start_edge, beats_at_start,
             payload_beats);

    // End the run with start 0, the response streaming again from two tck cycles ahead of the Update-DR
    enter_shift_dr();
    tap_shift(14, 32'd0, 0, shifted);
    fork
      send_beats(0, CONN, payload_beats);
      begin
        tap_shift(1, 32'd0, 1, shifted);
        allow_no_first = 1;
        tap_move(1);
        expect_state(UPDATE_DR);
        end_edge = edges;
        beats_at_end = beats_sent;
        last_taken = pay_taken;
        begin_bulk_returns();
        tap_move(0);

        // Take the DMA off at the first return, which reclaims the cut response's tid
        waited = 0;
        while (first_bulk_return < 0 && !(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        stop_beats = 1;
        wait_ports_open("the BIST exit", waited);
      end
    join
    stop_beats = 0;
    $display("bench: BIST ended at edge %0d with %0d of %0d payload beats taken, the last at edge %0d, %0d by the exit's returns",
             end_edge, beats_at_end, payload_beats, last_taken, beats_sent);
    if (beats_at_end >= payload_beats || end_edge - last_taken > 2)
      fail($sformatf("stimulus: %0d of %0d payload beats taken at the Update-DR that ends the run, the last %0d edges before it, so it did not fall in a streaming entry",
                     beats_at_end, payload_beats, end_edge - last_taken));
    $display("bench: ports open %0d edges after the exit's Update-DR, %0d segment beats of %0d out, %0d no-first drops",
             edges - end_edge, tid_out[0], tid_total[0], no_first_seen);
    forget_responses();
    allow_no_first = 0;
    repeat (4) @(negedge clk);

    // A run cut in its entry must read done 0
    load_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    tap_data(16, 32'd0, shifted);
    $display("bench: MBIST_STATUS %b after the cut run", shifted[15:0]);
    if (shifted[0] !== 1'b0)
      fail($sformatf("MBIST_STATUS %b, expected done 0 after a run ended in its entry", shifted[15:0]));

    check_after_cut(CONN, 0, 4);
    $display("bench: case bist_exit: %0d configuration responses checked, %0d clear errors", configs_checked,
             clear_errors);
    end_case();
  endtask

  // BIST entry with a first beat on a free tid
  localparam logic [9:0] ENTRY_STREAM_CONN = 10'd35;
  localparam logic [9:0] ENTRY_BEAT_CONN = 10'd37;
  localparam logic [9:0] ENTRY_CHECK_CONN = 10'd38;
  localparam int ENTRY_STREAM_LENGTH = 2000;
  localparam int ENTRY_BEAT_TID = 1;
  localparam int ENTRY_CHECK_TID = 2;
  localparam int ENTRY_OFFSET_FIRST = -4;
  localparam int ENTRY_OFFSET_LAST = 20;
  localparam int ENTRY_LEAD = 6;
  localparam int ENTRY_HOLD_LIMIT = 8000;
  localparam int QUIESCE_CYCLES = 16;
  localparam int MARCH_CYCLES = 2568;
  localparam int ENTRY_BEAT_LENGTH [3] = '{50, 90, 120};

  function automatic void watch_entry();
    if (pay_tready === 1'b0 && entry_ready_prev)
      entry_falls.push_back(edges);
    if (pay_tready === 1'b1 && !entry_ready_prev) begin
      entry_rises.push_back(edges);
      if (entry_reopen < 0 && entry_falls.size() > 0 && edges - entry_falls[$] > CLOSURE_MIN)
        entry_reopen = edges;
    end
    entry_ready_prev = (pay_tready === 1'b1);
    if (hdr_ready === 1'b0 && entry_hdr_fall < 0)
      entry_hdr_fall = edges;
  endfunction

  function automatic void clear_entry_events();
    entry_falls.delete();
    entry_rises.delete();
    entry_reopen = -1;
    entry_hdr_fall = -1;
    entry_return_edges.delete();
    entry_return_tids.delete();
    entry_error_edges.delete();
    entry_errors.delete();
    entry_ready_prev = (pay_tready === 1'b1);
  endfunction

  // The first beat's response
  byte_queue_t beat_payload;
  logic [31:0] beat_stag;
  logic [63:0] beat_offset;
  int beat_beats = 0;

  function automatic void make_entry_beat(input int length, input int seed);
    beat_payload.delete();
    for (int i = 0; i < length; i++)
      beat_payload.push_back(payload_byte(seed, i));
    beat_stag = 32'h7D00_0000 + 32'(seed);
    beat_offset = 64'h0000_00D0_0000_0000 + 64'(seed) * 64'h10_0000;
    beat_beats = (length + 31) / 32;
  endfunction

  function automatic void offer_entry_beat(input int b);
    int count;
    count = (b == beat_beats - 1) ? beat_payload.size() - 32 * b : 32;
    pay_tvalid = 1;
    pay_tid = 4'(ENTRY_BEAT_TID);
    pay_tlast = (b == beat_beats - 1);
    pay_tuser = (b == 0) ? pay_descriptor(ENTRY_BEAT_CONN, beat_stag, beat_offset, 32'(beat_payload.size()), 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = beat_payload[32 * b + i];
      pay_tkeep[i] = 1'b1;
    end
  endfunction

  // A response taken after the exit reads the swept transmit word: MSS 0, used as 128, markers and CRC off
  function automatic void expect_entry_beat_response();
    logic [31:0] end_seq;
    int segments;
    expect_beats[ENTRY_BEAT_TID].delete();
    frame_response(32'd0, 9'd0, 128, 0, 0, beat_stag, beat_offset, beat_payload, 0, ENTRY_BEAT_CONN,
                   expect_beats[ENTRY_BEAT_TID], end_seq, segments);
    tid_busy[ENTRY_BEAT_TID] = 1;
    tid_total[ENTRY_BEAT_TID] = expect_beats[ENTRY_BEAT_TID].size();
    tid_out[ENTRY_BEAT_TID] = 0;
    tid_differ[ENTRY_BEAT_TID] = 0;
    tid_label[ENTRY_BEAT_TID] = $sformatf("first beat's response on tid %0d after the exit (connection %0d, %0d bytes)",
                                          ENTRY_BEAT_TID, ENTRY_BEAT_CONN, beat_payload.size());
  endfunction

  // Drive the stream's last beat at a planned edge and the first beat's response from an offset to it, one beat on
  // the port at a time and each held until taken. The stream's last beat goes first when both are due.
  task automatic drive_entry_end(input int offset, input bit with_beat, output longint stream_last,
                                 output longint beat_first, output longint beat_last);
    longint last_plan;
    longint beat_plan;
    int offered;
    int beat_next;
    int waited;
    bit stream_done;
    last_plan = edges + ENTRY_LEAD;
    beat_plan = last_plan + offset;
    stream_done = 0;
    beat_next = with_beat ? 0 : beat_beats;
    offered = 0;
    stream_last = -1;
    beat_first = -1;
    beat_last = -1;
    waited = 0;
    while (!(stream_done && beat_next >= beat_beats) && waited < ENTRY_HOLD_LIMIT) begin
      if (offered == 0) begin
        if (!stream_done && edges + 1 >= last_plan) begin
          offer_beat(0, ENTRY_STREAM_CONN, payload_beats - 1);
          offered = 1;
        end else if (beat_next < beat_beats && (beat_next > 0 || edges + 1 >= beat_plan)) begin
          offer_entry_beat(beat_next);
          offered = 2;
        end
      end
      @(negedge clk);
      waited++;
      if (offered != 0 && pay_taken == edges) begin
        if (offered == 1) begin
          stream_done = 1;
          stream_last = edges;
          beats_sent++;
        end else begin
          if (beat_next == 0) begin
            beat_first = edges;
            if (entry_reopen >= 0 && edges >= entry_reopen)
              expect_entry_beat_response();
          end
          if (beat_next == beat_beats - 1)
            beat_last = edges;
          beat_next++;
        end
        offered = 0;
        idle_payload();
      end
    end
    idle_payload();
    if (!(stream_done && beat_next >= beat_beats))
      fail($sformatf("payload beats still not taken %0d cycles after the stream's last beat was due",
                     ENTRY_HOLD_LIMIT));
  endtask

  // Port state at an edge, from the recorded falls and rises
  function automatic bit ready_at(input longint edge_number, input bit start_state);
    bit state;
    longint changed;
    state = start_state;
    changed = -1;
    foreach (entry_falls[i])
      if (entry_falls[i] <= edge_number && entry_falls[i] > changed) begin
        changed = entry_falls[i];
        state = 0;
      end
    foreach (entry_rises[i])
      if (entry_rises[i] <= edge_number && entry_rises[i] > changed) begin
        changed = entry_rises[i];
        state = 1;
      end
    return state;
  endfunction

  function automatic string at_edge(input longint edge_number, input longint base);
    return (edge_number >= base) ? $sformatf("L+%0d", edge_number - base) : $sformatf("L-%0d", base - edge_number);
  endfunction

  // Results of the reference point
  longint closure_ref = -1;
  longint empty_ref = 0;
  int empty_hits [3];
  string entry_failed [$];
  string entry_seen;

  // Judge one point from its port events. L is the edge that takes the stream's last beat. The reference point
  // sends no first beat and gives the closure, from the fall of pay_tready to the ports reopening, which is fixed
  // once March C- starts. In every other point March C- is taken to start that long before the reopening.
  function automatic void judge_entry_point(input string label, input bit reference, input int length_index,
                                            input longint stream_last, input longint beat_first,
                                            input longint beat_last, input bit ready_before);
    longint base;
    longint reopen;
    longint last_fall;
    longint march;
    longint exit_first;
    longint stream_return;
    longint beat_return;
    int exit_from;
    int exit_seen [16];
    int beat_errors;
    bit beat_dropped;
    string text;
    base = stream_last;
    reopen = entry_reopen;
    if (reopen < 0) begin
      fail($sformatf("%s: pay_tready never closed for more than %0d cycles, so the run did not show", label,
                     CLOSURE_MIN));
      return;
    end
    last_fall = -1;
    foreach (entry_falls[i])
      if (entry_falls[i] < reopen)
        last_fall = entry_falls[i];

    // Stimulus: the entry must have waited past its quiesce cycles for the stream
    if (entry_hdr_fall < 0 || stream_last - entry_hdr_fall <= QUIESCE_CYCLES)
      fail($sformatf("%s: stimulus: stream's last beat taken %0d edges after hdr_ready fell, not more than %0d",
                     label, stream_last - entry_hdr_fall, QUIESCE_CYCLES));

    if (reference) begin
      closure_ref = reopen - last_fall;
      empty_ref = last_fall - 1 - base;
      march = last_fall;
      if (closure_ref < MARCH_CYCLES + SWEEP_CYCLES)
        fail($sformatf("%s: ports reopened %0d edges after pay_tready fell, shorter than March C- and the sweep",
                       label, closure_ref));
    end else begin
      march = reopen - closure_ref;
    end

    // The exit's returns are the last ones before the ports reopen
    exit_from = 0;
    foreach (entry_return_edges[i])
      if (entry_return_edges[i] < reopen)
        exit_from = i + 1;
    exit_from = exit_from - CONTEXTS;

    // Note what the point saw
    if (reference)
      entry_seen = "no first beat";
    else if (beat_first < 0)
      entry_seen = "first beat not taken";
    else
      entry_seen = $sformatf("first beat taken %s to %s", at_edge(beat_first, base), at_edge(beat_last, base));
    text = "";
    foreach (entry_falls[i])
      if (entry_falls[i] < reopen)
        text = {text, " ", at_edge(entry_falls[i], base)};
    entry_seen = {entry_seen, ", pay_tready falls", text};
    text = "";
    foreach (entry_rises[i])
      if (entry_rises[i] < reopen)
        text = {text, " ", at_edge(entry_rises[i], base)};
    entry_seen = {entry_seen, ", rises", (text == "") ? " none" : text};
    text = "";
    for (int i = 0; i < exit_from; i++)
      text = {text, $sformatf(" %0d@%s", entry_return_tids[i], at_edge(entry_return_edges[i], base))};
    entry_seen = {entry_seen, $sformatf(", returns%s, March C- from %s, reopen %s", text, at_edge(march, base),
                                        at_edge(reopen, base))};

    // The cycle in which the engine first reads empty
    if (!reference && beat_first == base + empty_ref)
      empty_hits[length_index]++;

    // Closed from the start of March C- to the reopening
    if (ready_at(march, ready_before))
      fail($sformatf("%s: pay_tready open at %s, where March C- starts %0d edges before the ports reopen", label,
                     at_edge(march, base), closure_ref));
    if (last_fall != march)
      fail($sformatf("%s: pay_tready fell for the last time at %s, %0d edges before the ports reopened, %0d in the reference point",
                     label, at_edge(last_fall, base), reopen - last_fall, closure_ref));
    foreach (entry_rises[i])
      if (entry_rises[i] > march && entry_rises[i] < reopen)
        fail($sformatf("%s: pay_tready rose at %s after falling for March C- at %s", label,
                       at_edge(entry_rises[i], base), at_edge(march, base)));

    // Returns: the stream's and the dropped beat's before March C-, then the exit's of every tid
    exit_first = -1;
    for (int t = 0; t < 16; t++)
      exit_seen[t] = 0;
    if (exit_from < 0) begin
      fail($sformatf("%s: fewer than %0d tid returns before the ports reopened", label, CONTEXTS));
      exit_from = 0;
    end else begin
      exit_first = entry_return_edges[exit_from];
      for (int i = exit_from; i < exit_from + CONTEXTS; i++)
        exit_seen[entry_return_tids[i]]++;
      for (int t = 0; t < CONTEXTS; t++)
        if (exit_seen[t] != 1)
          fail($sformatf("%s: tid %0d returned %0d times in the exit's last %0d returns", label, t, exit_seen[t],
                         CONTEXTS));
      if (exit_first < march)
        fail($sformatf("%s: exit's returns begin at %s, before March C- at %s", label, at_edge(exit_first, base),
                       at_edge(march, base)));
    end
    beat_dropped = beat_first >= 0 && beat_first < reopen;
    stream_return = -1;
    beat_return = -1;
    for (int i = 0; i < exit_from; i++) begin
      longint e;
      int t;
      e = entry_return_edges[i];
      t = entry_return_tids[i];
      if (e >= march) begin
        fail($sformatf("%s: tid %0d returned at %s, after March C- began at %s", label, t, at_edge(e, base),
                       at_edge(march, base)));
      end else if (t == 0 && stream_return < 0) begin
        stream_return = e;
      end else if (t == ENTRY_BEAT_TID && beat_dropped && beat_return < 0 && e > beat_first) begin
        beat_return = e;
      end else begin
        fail($sformatf("%s: tid %0d returned at %s with no response on it", label, t, at_edge(e, base)));
      end
    end
    if (stream_return < 0)
      fail($sformatf("%s: stream's tid 0 not returned before March C- at %s", label, at_edge(march, base)));

    // The dropped first beat: code 7 and its return, both before March C-, and no beat of it taken after the start
    beat_errors = 0;
    foreach (entry_errors[i]) begin
      logic [95:0] expected;
      expected = '0;
      expected[DESC_KIND_HI:DESC_KIND_LO] = DESC_ERROR;
      expected[DESC_CONN_HI:DESC_CONN_LO] = ENTRY_BEAT_CONN;
      expected[ERR_CODE_HI:ERR_CODE_LO] = ERR_BIST_DROP;
      expected[ERR_TID_HI:ERR_TID_LO] = 4'(ENTRY_BEAT_TID);
      if (beat_dropped && beat_errors == 0 && entry_errors[i] === expected && entry_error_edges[i] > beat_first) begin
        beat_errors++;
        entry_seen = {entry_seen, $sformatf(", code 7 at %s", at_edge(entry_error_edges[i], base))};
        if (entry_error_edges[i] >= march)
          fail($sformatf("%s: code 7 of the dropped first beat at %s, after March C- began at %s", label,
                         at_edge(entry_error_edges[i], base), at_edge(march, base)));
      end else begin
        fail($sformatf("%s: %s at %s not expected", label, describe(entry_errors[i]),
                       at_edge(entry_error_edges[i], base)));
      end
    end
    if (beat_dropped) begin
      if (beat_errors == 0)
        fail($sformatf("%s: no code 7 for the first beat taken at %s", label, at_edge(beat_first, base)));
      if (beat_return < 0)
        fail($sformatf("%s: tid %0d of the dropped first beat not returned before March C- at %s", label,
                       ENTRY_BEAT_TID, at_edge(march, base)));
      if (beat_last >= march)
        fail($sformatf("%s: dropped response's last beat taken at %s, after March C- began at %s", label,
                       at_edge(beat_last, base), at_edge(march, base)));
    end
  endfunction

  // One point: a run requested with a 2,000-byte response in progress, the stream's last beat, and the first beat
  // offset from it. An offset at or past the reference's last open edge tests the cycle in which the engine reads
  // empty, and one that reaches the closure waits through the run.
  task automatic entry_point(input int offset, input int length_index, input bit reference, input int seed);
    logic [31:0] shifted;
    longint stream_last;
    longint beat_first;
    longint beat_last;
    int errors_before;
    int waited;
    bit ready_before;
    string label;
    if (reference)
      label = "reference";
    else
      label = $sformatf("offset %0d, %0d beats", offset, (ENTRY_BEAT_LENGTH[length_index] + 31) / 32);
    errors_before = errors;
    reset_engine();
    tap_move(0);
    load_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
    transmit_write(ENTRY_STREAM_CONN, 32'h3579_0000 + 32'(seed), STREAM_MSS);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    expect_response(0, ENTRY_STREAM_CONN, ENTRY_STREAM_LENGTH, seed,
                    $sformatf("%s: response on tid 0 (connection %0d, %0d bytes)", label, ENTRY_STREAM_CONN,
                              ENTRY_STREAM_LENGTH));
    make_entry_beat(reference ? 0 : ENTRY_BEAT_LENGTH[length_index], seed + 1000);
    send_beats(0, ENTRY_STREAM_CONN, ENTRY_FIRST_BEATS);

    // Request a run of all macros with the response in progress, then finish the stream
    clear_entry_events();
    ready_before = entry_ready_prev;
    entry_watch = 1;
    tap_data(15, {17'd0, 14'd0, 1'b1}, shifted);
    send_beats(0, ENTRY_STREAM_CONN, payload_beats - 1);
    drive_entry_end(offset, !reference, stream_last, beat_first, beat_last);

    // Wait for the run, then read its status
    waited = 0;
    while (entry_reopen < 0 && waited < ENTRY_HOLD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    wait_drained(DRAIN_LIMIT, $sformatf("%s: run over", label));
    load_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    tap_data(16, 32'd0, shifted);
    if (shifted[15:0] !== 16'h0003)
      fail($sformatf("%s: MBIST_STATUS %b, expected done 1, pass 1 and no failing macro", label, shifted[15:0]));
    config_read(REG_VIOLATIONS, CFG_GLOBAL, (beat_first >= 0 && beat_first < entry_reopen) ? 82'd1 : 82'd0,
                $sformatf("%s: VIOLATIONS read", label));
    wait_drained(WAIT_LIMIT, $sformatf("%s: VIOLATIONS read", label));
    entry_watch = 0;
    judge_entry_point(label, reference, length_index, stream_last, beat_first, beat_last, ready_before);

    // The engine must work after the exit
    check_after_cut(ENTRY_CHECK_CONN, ENTRY_CHECK_TID, seed + 2000);
    if (errors == errors_before) begin
      $display("bench: %s PASS: %s", label, entry_seen);
    end else begin
      $display("bench: %s FAIL, %0d errors: %s", label, errors - errors_before, entry_seen);
      entry_failed.push_back(label);
    end
  endtask

  task automatic bist_entry_beat();
    int first;
    int last;
    int lengths;
    int seed;
    begin_case("bist_entry_beat", "a first beat on a free tid around the cycle in which BIST entry finds the engine empty");
    first = ENTRY_OFFSET_FIRST;
    last = ENTRY_OFFSET_LAST;
    if ($value$plusargs("entry_offset=%d", first))
      last = first;
    for (int k = 0; k < 3; k++)
      empty_hits[k] = 0;
    entry_failed.delete();
    quiet_steps = 1;
    entry_point(0, 0, 1, 1);
    $display("bench: reference: the engine first reads empty in the cycle that ends at L+%0d, the closure is %0d edges",
             empty_ref, closure_ref);
    seed = 2;
    for (int k = 0; k < 3; k++) begin
      for (int offset = first; offset <= last; offset++) begin
        entry_point(offset, k, 0, seed);
        seed++;
      end
      $display("bench: %0d-beat first beats: %0d of %0d points taken at L+%0d, %0d failing points so far", 
               (ENTRY_BEAT_LENGTH[k] + 31) / 32, empty_hits[k], last - first + 1, empty_ref, entry_failed.size());
      if (empty_hits[k] == 0 && first != last)
        fail($sformatf("stimulus: no %0d-beat first beat was taken at L+%0d, where the engine first reads empty",
                       (ENTRY_BEAT_LENGTH[k] + 31) / 32, empty_ref));
    end
    quiet_steps = 0;
    $display("bench: case bist_entry_beat: %0d of %0d points failed", entry_failed.size(), 3 * (last - first + 1));
    foreach (entry_failed[i])
      $display("bench:   %s", entry_failed[i]);
    end_case();
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    if ($test$plusargs("test=bist_entry_beat"))
      limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    string test_name;
    test_name = "output_clear";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "output_clear" && test_name != "core_reset" && test_name != "bist_exit" &&
        test_name != "bist_entry_beat") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if (test_name == "output_clear" || test_name == "core_reset")
      core_reset();
    if (test_name == "output_clear" || test_name == "bist_exit")
      bist_exit();
    if (test_name == "bist_entry_beat")
      bist_entry_beat();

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
