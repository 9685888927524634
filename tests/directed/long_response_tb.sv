// Long read response testbench

module long_response_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int WAIT_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int TRANSMIT_SETTLE = 50;
  localparam int QUIET_CYCLES = 200;
  localparam int ERRORS_SHOWN = 4;

  // Steps d below 16,384 + 1,440 of the responses at MSS 1460
  int carry_steps [5] = '{1, 4, 8, 12, 13};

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

  int errors = 0;
  longint edges = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @edge %0d: %s", edges, message);
  endfunction

  // Responses, each on its own connection and tid
  typedef struct {
    string name;
    logic [9:0] conn;
    int tid;
    logic [31:0] seq;
    logic [8:0] origin;
    int mss;
    int length;
    int carry_segment;
    logic [31:0] stag;
    logic [63:0] offset;
    logic [31:0] end_seq;
    int segments;
    int beats;
  } response_t;
  response_t responses [$];

  function automatic string label(input int index);
    response_t r;
    r = responses[index];
    return $sformatf("response %s, %0d bytes on connection %0d, tid %0d", r.name, r.length, r.conn, r.tid);
  endfunction

  // Expected beats and progress of the response on each tid
  seg_beat_t expect_beats [16][$];
  int owner [16];
  int segment_number [16];
  int beat_number [16];
  int beats_seen [16];
  int beat_errors [16];
  longint last_beat_edge [16];
  longint done_edge [16];
  bit done_seen [16];

  // Expected configuration responses, in order for each target
  typedef struct {
    logic [95:0] data;
    string label;
  } expect_t;
  expect_t config_expect [4][$];
  int responses_checked = 0;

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
    if (observed.user[SU_CONN_HI:SU_CONN_LO] !== expected.user[SU_CONN_HI:SU_CONN_LO])
      text = {text, $sformatf(", tuser connection %0d, expected %0d", observed.user[SU_CONN_HI:SU_CONN_LO],
                              expected.user[SU_CONN_HI:SU_CONN_LO])};
    if (observed.user[SU_SEQ_HI:SU_SEQ_LO] !== expected.user[SU_SEQ_HI:SU_SEQ_LO])
      text = {text, $sformatf(", tuser sequence %h, expected %h", observed.user[SU_SEQ_HI:SU_SEQ_LO],
                              expected.user[SU_SEQ_HI:SU_SEQ_LO])};
    if (observed.user[SU_LENGTH_HI:SU_LENGTH_LO] !== expected.user[SU_LENGTH_HI:SU_LENGTH_LO])
      text = {text, $sformatf(", tuser length %0d, expected %0d", observed.user[SU_LENGTH_HI:SU_LENGTH_LO],
                              expected.user[SU_LENGTH_HI:SU_LENGTH_LO])};
    if (observed.user[SU_BAD] !== expected.user[SU_BAD])
      text = {text, $sformatf(", tuser bad %b, expected %b", observed.user[SU_BAD], expected.user[SU_BAD])};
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

  // Check one segment beat against the framing of its response
  int unkept_nonzero = 0;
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
    if (owner[t] < 0 || expect_beats[t].size() == 0) begin
      fail($sformatf("segment beat on tid %0d, which has no response beat left: keep %h last %0d user %h", t,
                     seg_tkeep, seg_tlast, seg_tuser));
      return;
    end
    expected = expect_beats[t].pop_front();
    beats_seen[t]++;
    beat_number[t]++;
    difference = beat_difference(observed, expected);
    if (difference != "") begin
      beat_errors[t]++;
      if (beat_errors[t] <= ERRORS_SHOWN)
        fail($sformatf("%s: segment %0d, beat %0d: %s", label(owner[t]), segment_number[t], beat_number[t],
                       difference));
      else
        errors++;
    end

    // Bytes past seg_tkeep are not given by the specification, so they are counted but not judged
    for (int i = 0; i < 32; i++)
      if (!expected.keep[i] && seg_tdata[8*i +: 8] !== 8'h00) begin
        unkept_nonzero++;
        break;
      end
    if (expected.last) begin
      segment_number[t]++;
      beat_number[t] = 0;
    end
    if (expect_beats[t].size() == 0)
      last_beat_edge[t] = edges;
  endfunction

  // A context return must follow the last segment beat of its response, once
  function automatic void take_done(input int t);
    if (owner[t] < 0) begin
      fail($sformatf("tid %0d returned with no response on it", t));
      return;
    end
    if (done_seen[t]) begin
      fail($sformatf("%s: tid returned twice", label(owner[t])));
      return;
    end
    if (expect_beats[t].size() > 0)
      fail($sformatf("%s: tid returned with %0d segment beats still to come", label(owner[t]),
                     expect_beats[t].size()));
    done_seen[t] = 1;
    done_edge[t] = edges;
  endfunction

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [1:0] target;
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    if (data[DESC_KIND_HI:DESC_KIND_LO] != DESC_CONFIG || config_expect[target].size() == 0) begin
      fail($sformatf("descriptor %h not expected", data));
      return;
    end
    e = config_expect[target].pop_front();
    responses_checked++;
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
      if (!seg_tvalid && (seg_tdata !== '0 || seg_tkeep !== '0 || seg_tlast !== 1'b0 || seg_tid !== '0 ||
                          seg_tuser !== '0))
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

  task automatic config_read(input logic [9:0] address, input logic [1:0] target, input logic [81:0] data,
                             input string what);
    expect_t e;
    e.data = config_response(address, target, data);
    e.label = what;
    config_expect[target].push_back(e);
    send_header(config_record(address, target, 1, '0));
  endtask

  // Length of the segment at sequence s with the given bytes left, by the sizing rule, and its payload. The segment
  // holds every marker position that falls inside it, which lengthens it, so the count is repeated until it holds.
  function automatic int segment_length(input logic [31:0] s, input logic [8:0] origin, input int mss,
                                        input int left, output int payload);
    int marks;
    int full;
    int base;
    int held;
    int again;
    marks = markers_in(s, origin, mss);
    full = 4 * ((mss - 4 * marks - 20) / 4);
    payload = (left < full) ? left : full;
    base = 20 + payload + (4 - payload % 4) % 4;
    held = markers_in(s, origin, base);
    forever begin
      again = markers_in(s, origin, base + 4 * held);
      if (again == held)
        break;
      held = again;
    end
    return base + 4 * held;
  endfunction

  // Bytes left when segment k of a response is sized
  function automatic int left_at(input logic [31:0] seq, input logic [8:0] origin, input int mss, input int length,
                                 input int k);
    logic [31:0] s;
    int left;
    int payload;
    s = seq;
    left = length;
    for (int j = 0; j < k && left > 0; j++) begin
      s = s + 32'(segment_length(s, origin, mss, left, payload));
      left -= payload;
    end
    return left;
  endfunction

  // Length of a response whose segment k is sized with the given bytes left, every earlier segment being full
  function automatic int length_for(input logic [31:0] seq, input logic [8:0] origin, input int mss, input int k,
                                    input int left);
    logic [31:0] s;
    int total;
    int payload;
    s = seq;
    total = 0;
    for (int j = 0; j < k; j++) begin
      s = s + 32'(segment_length(s, origin, mss, 1 << 30, payload));
      total += payload;
    end
    return total + left;
  endfunction

  function automatic void add_response(input string name, input logic [9:0] conn, input logic [31:0] seq,
                                       input logic [8:0] origin, input int mss, input int length,
                                       input int carry_segment, input logic [63:0] offset);
    response_t r;
    r.name = name;
    r.conn = conn;
    r.tid = responses.size();
    r.seq = seq;
    r.origin = origin;
    r.mss = mss;
    r.length = length;
    r.carry_segment = carry_segment;
    r.stag = 32'h1A00_0000 + 32'(responses.size() * 32'h0101);
    r.offset = offset;
    responses.push_back(r);
  endfunction

  // Frame one response into its tid's expected beats, with one byte damaged when asked, then drive its beats, each
  // offered until taken
  int corrupt_response = -1;
  task automatic send_response(input int index);
    response_t r;
    byte_queue_t payload;
    seg_beat_t framed [$];
    logic [31:0] end_seq;
    logic [31:0] s;
    int segments;
    int sized_segments;
    int left;
    int size;
    int beats;
    int waited;
    r = responses[index];

    // Frame the response, and check the bench's own sizing against the framing
    for (int i = 0; i < r.length; i++)
      payload.push_back(payload_byte(index + 1, i));
    frame_response(r.seq, r.origin, r.mss, 1, 1, r.stag, r.offset, payload, 0, r.conn, framed, end_seq, segments);
    s = r.seq;
    left = r.length;
    sized_segments = 0;
    while (left > 0) begin
      s = s + 32'(segment_length(s, r.origin, r.mss, left, size));
      left -= size;
      sized_segments++;
    end
    if (s != end_seq || sized_segments != segments)
      fail($sformatf("%s: bench sizing gives %0d segments ending at %h, the framing %0d ending at %h", label(index),
                     sized_segments, s, segments, end_seq));
    responses[index].end_seq = end_seq;
    responses[index].segments = segments;
    responses[index].beats = framed.size();

    // Damage byte 7 of beat 3 of segment 2
    if (corrupt_response == index) begin
      int segment;
      int beat;
      segment = 1;
      beat = 1;
      foreach (framed[i]) begin
        if (segment == 2 && beat == 3) begin
          framed[i].data[8*7 +: 8] = ~framed[i].data[8*7 +: 8];
          $display("bench: %s: expected byte 7 of segment 2, beat 3 damaged", label(index));
          break;
        end
        if (framed[i].last) begin
          segment++;
          beat = 1;
        end else begin
          beat++;
        end
      end
    end

    owner[r.tid] = index;
    segment_number[r.tid] = 1;
    beat_number[r.tid] = 0;
    beats_seen[r.tid] = 0;
    beat_errors[r.tid] = 0;
    done_seen[r.tid] = 0;
    foreach (framed[i])
      expect_beats[r.tid].push_back(framed[i]);
    $display("bench: %s: %0d segments, %0d beats, segment %0d sized with %0d bytes left", label(index), segments,
             framed.size(), r.carry_segment + 1, left_at(r.seq, r.origin, r.mss, r.length, r.carry_segment));

    // Drive the payload
    beats = (r.length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      int count;
      count = (b == beats - 1) ? r.length - 32 * b : 32;
      pay_tvalid = 1;
      pay_tid = 4'(r.tid);
      pay_tlast = (b == beats - 1);
      pay_tuser = (b == 0) ? pay_descriptor(r.conn, r.stag, r.offset, 32'(r.length), 0) : '0;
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
      if (pay_taken != edges) begin
        fail($sformatf("%s: payload beat %0d not taken in %0d cycles", label(index), b, WAIT_LIMIT));
        break;
      end
    end
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tid = '0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endtask

  function automatic bit drained();
    foreach (responses[i])
      if (!done_seen[responses[i].tid])
        return 0;
    for (int t = 0; t < 4; t++)
      if (config_expect[t].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(input string step);
    int waited;
    waited = 0;
    while (!drained() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      foreach (responses[i]) begin
        int t;
        t = responses[i].tid;
        if (!done_seen[t])
          fail($sformatf("%s: %0d of %0d segment beats seen, tid not returned", label(i), beats_seen[t],
                         responses[i].beats));
      end
      for (int t = 0; t < 4; t++)
        foreach (config_expect[t][i])
          fail($sformatf("%s: no configuration response", config_expect[t][i].label));
    end
    $display("bench: %s after %0d cycles, %0d errors so far", step, waited, errors);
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
    test_name = "long_response";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("corrupt_response=%d", corrupt_response));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "long_response") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    for (int t = 0; t < 16; t++)
      owner[t] = -1;

    // Responses of 16,384 + 1,440 - d bytes at MSS 1460, whose second segment is sized just above 16,384 bytes
    // left, and the same sizing near 32,768 in a response that wraps the sequence space and the low 32 bits of the
    // tagged offset, and near 16,384 at MSS 9000
    foreach (carry_steps[i])
      add_response($sformatf("d=%0d", carry_steps[i]), 10'(220 + i), 32'h0000_E000 + 32'(1000 * i), 9'd0, 1460,
                   16384 + 1440 - carry_steps[i], 1, 64'h0000_0100_0000_0000 + 64'(i * 32'h0010_0000));
    add_response("long", 10'd225, 32'hFFFF_C1F3, 9'h1A5, 1460, length_for(32'hFFFF_C1F3, 9'h1A5, 1460, 6, 32772),
                 6, 64'h0000_0001_FFFF_8000);
    add_response("jumbo", 10'd226, 32'h8000_0040, 9'h040, 9000, length_for(32'h8000_0040, 9'h040, 9000, 1, 16388),
                 1, 64'h0000_0200_0000_0000);
    if (corrupt_response >= responses.size()) begin
      $display("bench: no response %0d to damage", corrupt_response);
      $display("BENCH FAIL");
      $finish;
    end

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
    repeat (4) @(negedge clk);
    armed = 1;

    // Write every connection's transmit state, markers and CRC on, and let the writes land
    foreach (responses[i])
      send_header(config_record(responses[i].conn, CFG_TRANSMIT, 0,
                                transmit_word(responses[i].seq, responses[i].origin, responses[i].mss, 1, 1)));
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    $display("bench: transmit state written for %0d connections", responses.size());

    // Send the responses back to back, each on its own tid
    foreach (responses[i])
      send_response(i);
    wait_drained("every tid returned");

    // Each response completed once and moved its send sequence past its segments
    foreach (responses[i]) begin
      response_t r;
      logic [95:0] word;
      r = responses[i];
      word = transmit_word(r.end_seq, r.origin, r.mss, 1, 1);
      config_read(r.conn, CFG_TRANSMIT, {17'd0, 8'd1, word[TS_CONFIG_W-1:0]},
                  $sformatf("%s: transmit state read", label(i)));
    end
    config_read(REG_VIOLATIONS, CFG_GLOBAL, '0, "VIOLATIONS read");
    config_read(REG_SHORT, CFG_GLOBAL, '0, "SHORT read");
    wait_drained("transmit state and counters read");

    // Nothing else may leave
    repeat (QUIET_CYCLES) @(negedge clk);
    foreach (responses[i]) begin
      int t;
      t = responses[i].tid;
      $display("bench: %s: %0d of %0d beats in %0d segments checked, %0d differ, returned %0d cycles after",
               label(i), beats_seen[t], responses[i].beats, responses[i].segments, beat_errors[t],
               done_edge[t] - last_beat_edge[t]);
    end
    if (unkept_nonzero > 0)
      $display("bench: %0d segment beats with nonzero bytes past seg_tkeep", unkept_nonzero);
    $display("bench: %0d responses and %0d configuration reads checked", responses.size(), responses_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
