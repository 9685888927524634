// Small-MSS segment rate and waited-start testbench

module small_mss_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int FIRST_DELAY = 6;
  localparam real RATE_MIN = 0.995;
  localparam int CLOSE_MOST = 2;
  localparam int CLOSE_MOST_LAST = 3;
  localparam int SIZED_FROM_LENGTH = 104;
  localparam int MSS_MIN = 128;
  localparam int MSS_MAX = 9000;
  localparam int SETTLE = 50;
  localparam int WAIT_LIMIT = 4000;
  localparam int PRINT_LIMIT = 10;

  // Rate test: one connection, one response, every MSS in turn
  localparam logic [9:0] RATE_CONN = 10'd33;
  localparam int RATE_TID = 0;
  localparam int RATE_LENGTH = 16384;
  localparam int RATE_MSS [15] = '{200, 160, 128, 96, 64, 132, 144, 176, 224, 256, 320, 536, 1000, 1460, 9000};

  // Stream test: 24 responses, connections 64 to 75 taken bank by bank
  localparam logic [9:0] STREAM_CONN = 10'd64;
  localparam int STREAM_SETS = 3;
  localparam int STREAM_TIDS = 8;
  localparam int STREAM_RESPONSES = 24;
  localparam int STREAM_SHORTEST = 300;
  localparam int STREAM_LONGEST = 4096;
  localparam int STREAM_MSS [4] = '{128, 160, 200, 1460};

  // Sweep test: short, tail, 300-byte and 1000-byte streams at every fourth MSS
  localparam int SWEEP_MSS_FIRST = 128;
  localparam int SWEEP_MSS_LAST = 256;
  localparam int SWEEP_MSS_STEP = 4;
  localparam int SWEEP_SHORT [7] = '{109, 112, 116, 124, 128, 148, 160};
  localparam int SWEEP_TAIL [5] = '{105, 106, 108, 137, 140};
  localparam int SWEEP_KB = 1000;

  // Stream variants, by their response lengths
  typedef enum int {STREAM_4K, STREAM_MIXED, STREAM_300, STREAM_SHORT, STREAM_TAIL, STREAM_1K} stream_kind_t;

  // Waited-start test: conn 20 and the written conn 24 share transmit bank 0, conn 21 is in bank 1
  localparam logic [9:0] SHORT_CONN = 10'd20;
  localparam logic [9:0] FOLLOW_CONN = 10'd21;
  localparam logic [9:0] WRITTEN_CONN = 10'd24;
  localparam int SHORT_TID = 1;
  localparam int FOLLOW_TID = 2;
  localparam int FOLLOW_LENGTH = 200;
  localparam int START_OFFSETS [4] = '{2, 3, 4, 5};
  localparam int SHORT_LENGTHS [4] = '{8, 12, 28, 32};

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

  // Damage switch for the run that must fail: cycles added to every expected first-output-beat delay
  int delay_offset = 0;

  // Errors, counted for the whole run and for the case in progress. Only the first few of a case are printed,
  // because one late beat at a small MSS makes every later beat of the response late too.
  longint edges = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name = "reset";
  string results [$];

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= PRINT_LIMIT)
      $display("ERROR @edge %0d: %s: %s", edges, case_name, message);
  endfunction

  function automatic void begin_case(input string name);
    case_name = name;
    case_errors = 0;
  endfunction

  function automatic void end_case();
    string verdict;
    if (case_errors > PRINT_LIMIT)
      $display("bench: %s: %0d more errors not printed", case_name, case_errors - PRINT_LIMIT);
    if (case_errors == 0)
      verdict = "PASS";
    else
      verdict = $sformatf("FAIL, %0d errors", case_errors);
    results.push_back($sformatf("%s %s", case_name, verdict));
  endfunction

  function automatic int used_mss(input int written);
    if (written < MSS_MIN)
      return MSS_MIN;
    if (written > MSS_MAX)
      return MSS_MAX;
    return written;
  endfunction

  // Output beats of a response in wire order, each named by the payload beat that makes it. An output beat is made
  // by the payload beat that holds its last payload byte, and a beat of pad, marker and CRC alone by the one that
  // holds its segment's last payload byte. Markers are laid out as the framing lays them out.
  typedef int int_queue_t[$];

  function automatic int_queue_t output_makers(input logic [31:0] start_seq, input logic [8:0] origin,
                                               input int mss, input bit markers, input int length);
    int_queue_t makers;
    logic [31:0] s;
    int start;
    s = start_seq;
    start = 0;
    while (start < length) begin
      int marks;
      int limit;
      int payload;
      int content;
      int layout [$];
      logic [31:0] seq;
      marks = markers ? markers_in(s, origin, mss) : 0;
      limit = 4 * ((mss - 4 * marks - 20) / 4);
      payload = (length - start < limit) ? length - start : limit;
      content = 16 + payload + (4 - (16 + payload) % 4) % 4 + 4;

      // Lay out the segment, -1 for every byte that is not payload
      seq = s;
      for (int i = 0; i < content; i++) begin
        if (markers && marker_due(seq, origin)) begin
          repeat (4) layout.push_back(-1);
          seq = seq + 4;
        end
        layout.push_back((i >= 16 && i < 16 + payload) ? start + i - 16 : -1);
        seq = seq + 1;
      end

      for (int first = 0; first < layout.size(); first += 32) begin
        int last_payload;
        last_payload = start + payload - 1;
        for (int i = first; i < first + 32 && i < layout.size(); i++)
          if (layout[i] >= 0)
            last_payload = layout[i];
        makers.push_back(last_payload / 32);
      end
      s = s + 32'(layout.size());
      start += payload;
    end
    return makers;
  endfunction

  // Responses in flight on each tid
  seg_beat_t expect_beats [16][$];
  int makers [16][$];
  bit tid_busy [16];
  string tid_label [16];
  int tid_beats [16];
  int tid_outputs [16];
  int tid_out [16];
  bit tid_done [16];
  longint accepted [16][$];
  int made [16][$];
  int close_least [16][$];
  int close_most [16][$];
  int closed [16][$];
  longint first_out [16][$];
  int first_delay [16][$];

  // Stream responses not yet returned, by transmit bank
  int tid_bank [16] = '{default: -1};
  int bank_open [4];
  longint bank_returned [4];

  // A first beat that may wait for its transmit read has its delay and closure judged by its case
  int waited_tid = -1;

  // Connection of each stream tid
  int tid_conn [16] = '{default: -1};

  // A sweep's first beat accepted while a response of another connection in its bank has taken its last beat and is
  // not yet returned may meet that response's end in the transmit state. The end is counted once, so it can make one
  // read wait. Such a wait shows as a first output beat 7 cycles after the beat and is the one exempt cycle of the
  // rate that the bench takes.
  bit exempt_allowed = 0;
  logic [15:0] shared_with [16];
  bit end_used [16];
  bit start_waited [16];
  int exempt_cycles = 0;
  int shared_starts = 0;

  // Per-case figures
  int window_tid = -1;
  longint window_first = -1;
  longint window_last = -1;
  int window_beats = 0;
  int delay_on_time = 0;
  int delay_late = 0;
  int delay_worst = 0;
  int close_over = 0;
  int close_worst = 0;
  int unkept_nonzero = 0;

  function automatic void clear_figures();
    window_first = -1;
    window_last = -1;
    window_beats = 0;
    delay_on_time = 0;
    delay_late = 0;
    delay_worst = 0;
    close_over = 0;
    close_worst = 0;
    exempt_cycles = 0;
    shared_starts = 0;
  endfunction

  // Frame a response and derive each payload beat's output beats and the closure that the specification allows
  // after it
  int response_count = 0;
  byte_queue_t tid_payload [16];
  logic [31:0] tid_stag [16];
  logic [63:0] tid_offset [16];
  logic [31:0] send_seq [1024];
  int mss_written [1024];
  bit markers_written [1024];
  logic [8:0] origin_written [1024];

  function automatic void start_response(input int tid, input logic [9:0] conn, input int length,
                                         input string label);
    logic [31:0] end_seq;
    int segments;
    int outputs [$];
    int counted_last;
    response_count++;
    tid_payload[tid].delete();
    for (int i = 0; i < length; i++)
      tid_payload[tid].push_back(payload_byte(response_count, i));
    tid_stag[tid] = 32'h6D00_0000 + 32'(response_count);
    tid_offset[tid] = 64'h0000_0300_0000_0000 + 64'(response_count) * 64'h10_0000;
    expect_beats[tid].delete();
    makers[tid] = output_makers(send_seq[conn], origin_written[conn], used_mss(mss_written[conn]),
                                markers_written[conn], length);
    frame_response(send_seq[conn], origin_written[conn], used_mss(mss_written[conn]), markers_written[conn], 1,
                   tid_stag[tid], tid_offset[tid], tid_payload[tid], 0, conn, expect_beats[tid], end_seq, segments);
    send_seq[conn] = end_seq;

    if (makers[tid].size() != expect_beats[tid].size())
      fail($sformatf("%s: bench sizing gives %0d output beats, framing %0d", label, makers[tid].size(),
                     expect_beats[tid].size()));
    tid_beats[tid] = (length + 31) / 32;
    outputs = {};
    for (int j = 0; j < tid_beats[tid]; j++)
      outputs.push_back(0);
    foreach (makers[tid][i])
      outputs[makers[tid][i]]++;

    // A response of at most 104 bytes is counted from its length with room for one marker, so its closures are
    // exact. A longer one may be counted at its most before its segment is sized.
    counted_last = (20 + length + (4 - length % 4) % 4 + 4 + 31) / 32 - (tid_beats[tid] - 1);
    made[tid] = outputs;
    close_least[tid].delete();
    close_most[tid].delete();
    for (int j = 0; j < tid_beats[tid]; j++) begin
      bit last;
      last = j == tid_beats[tid] - 1;
      if (length <= SIZED_FROM_LENGTH) begin
        close_least[tid].push_back(last ? counted_last - 1 : 0);
        close_most[tid].push_back(last ? counted_last - 1 : 0);
      end else begin
        close_least[tid].push_back(outputs[j] > 0 ? outputs[j] - 1 : 0);
        close_most[tid].push_back(last ? CLOSE_MOST_LAST : CLOSE_MOST);
      end
    end

    accepted[tid].delete();
    closed[tid].delete();
    first_out[tid].delete();
    first_delay[tid].delete();
    for (int j = 0; j < tid_beats[tid]; j++) begin
      first_out[tid].push_back(-1);
      first_delay[tid].push_back(-1);
      closed[tid].push_back(-1);
    end
    tid_busy[tid] = 1;
    tid_done[tid] = 0;
    shared_with[tid] = '0;
    end_used[tid] = 0;
    start_waited[tid] = 0;
    tid_label[tid] = label;
    tid_outputs[tid] = expect_beats[tid].size();
    tid_out[tid] = 0;
  endfunction

  // Check one segment beat against the framing and against the acceptance of the payload beat that makes it
  longint last_output [16];

  function automatic void take_segment_beat();
    seg_beat_t expected;
    int t;
    int maker;
    string text;
    t = int'(seg_tid);
    if (!tid_busy[t] || expect_beats[t].size() == 0) begin
      fail($sformatf("segment beat on tid %0d, which has no beat to send: keep %h last %0d user %h", t, seg_tkeep,
                     seg_tlast, seg_tuser));
      return;
    end
    expected = expect_beats[t].pop_front();
    maker = makers[t].pop_front();

    // Framing, with bytes past seg_tkeep counted but not judged
    text = "";
    if (seg_tkeep !== expected.keep)
      text = {text, $sformatf(", keep %h, expected %h", seg_tkeep, expected.keep)};
    if (seg_tlast !== expected.last)
      text = {text, $sformatf(", last %0d, expected %0d", seg_tlast, expected.last)};
    if (seg_tuser !== expected.user)
      text = {text, $sformatf(", user %h, expected %h", seg_tuser, expected.user)};
    for (int i = 31; i >= 0; i--)
      if (expected.keep[i] && seg_tdata[8*i +: 8] !== expected.data[8*i +: 8]) begin
        text = {text, $sformatf(", byte %0d %h, expected %h", i, seg_tdata[8*i +: 8], expected.data[8*i +: 8])};
        break;
      end
    for (int i = 0; i < 32; i++)
      if (!expected.keep[i] && seg_tdata[8*i +: 8] !== 8'h00)
        unkept_nonzero++;
    if (text != "")
      fail($sformatf("%s: output beat %0d of %0d differs%s", tid_label[t], tid_out[t], tid_outputs[t], text));

    // Timing: the first output beat of a payload beat 6 cycles after it, the others back to back
    if (maker >= accepted[t].size()) begin
      fail($sformatf("%s: output beat %0d left before payload beat %0d, which makes it, was accepted", tid_label[t],
                     tid_out[t], maker));
    end else if (first_out[t][maker] < 0) begin
      int delay;
      first_out[t][maker] = edges;
      delay = int'(edges - accepted[t][maker]);
      first_delay[t][maker] = delay;
      if (delay > delay_worst)
        delay_worst = delay;
      if (t == waited_tid && maker == 0) begin
        // Judged by the case, which learns from it whether the transmit read waited
      end else if (delay == FIRST_DELAY + delay_offset) begin
        delay_on_time++;
      end else if (maker == 0 && delay == FIRST_DELAY + delay_offset + 1 && unused_end(t) >= 0) begin
        int c;
        c = unused_end(t);
        end_used[c] = 1;
        start_waited[t] = 1;
        exempt_cycles++;
        $display("bench: %s: %s: first output beat %0d cycles after its first beat, which met the end of %s in the transmit bank, 1 exempt cycle",
                 case_name, tid_label[t], delay, tid_label[c]);
      end else begin
        delay_late++;
        fail($sformatf("%s: payload beat %0d of %0d, accepted at edge %0d: first output beat %0d cycles after it, expected %0d",
                       tid_label[t], maker, tid_beats[t], accepted[t][maker], delay, FIRST_DELAY + delay_offset));
      end
      if (maker == 0 && shared_with[t] != 0)
        judge_shared_start(t);
    end else if (edges != last_output[t] + 1) begin
      fail($sformatf("%s: payload beat %0d: output beat %0d left %0d cycles after the one before it, not back to back",
                     tid_label[t], maker, tid_out[t], edges - last_output[t]));
    end
    last_output[t] = edges;
    tid_out[t]++;

    // Rate window
    if (window_first >= 0 && edges >= window_first) begin
      window_last = edges;
      window_beats++;
    end
  endfunction

  function automatic void take_done(input int t);
    if (!tid_busy[t]) begin
      fail($sformatf("pay_done_valid for tid %0d, which has no response", t));
      return;
    end
    if (tid_done[t])
      fail($sformatf("%s: tid %0d returned twice", tid_label[t], t));
    if (expect_beats[t].size() > 0 || accepted[t].size() < tid_beats[t])
      fail($sformatf("%s: tid returned with %0d output beats still to come and %0d payload beats unsent",
                     tid_label[t], expect_beats[t].size(), tid_beats[t] - accepted[t].size()));
    tid_done[t] = 1;
    if (tid_bank[t] >= 0) begin
      bank_open[tid_bank[t]]--;
      bank_returned[tid_bank[t]] = edges;
      tid_bank[t] = -1;
    end
  endfunction

  // Closure after a first beat that may have met another response's end, once both it and the first output beat are
  // known. A waited read closes the port at the edge of the wait as well.
  function automatic void judge_shared_start(input int t);
    if (closed[t][0] < 0 || first_delay[t][0] < 0)
      return;
    judge_closure(t, 0, closed[t][0], close_least[t][0] + int'(start_waited[t]),
                  close_most[t][0] + int'(start_waited[t]));
  endfunction

  // Judge the closure of pay_tready after a beat, once the port reopens
  function automatic void judge_closure(input int t, input int j, input int count, input int least, input int most);
    if (count > close_worst)
      close_worst = count;
    if (least >= 0 && count > least)
      close_over++;
    if (count < least || count > most) begin
      string bounds;
      if (least == most)
        bounds = $sformatf("expected %0d", least);
      else
        bounds = $sformatf("expected %0d to %0d", least, most);
      fail($sformatf("%s: payload beat %0d of %0d, accepted at edge %0d: pay_tready 0 at %0d edges after it, %s",
                     tid_label[t], j, tid_beats[t], accepted[t][j], count, bounds));
    end
  endfunction

  // Responses of other connections in the bank whose last beat was taken at an earlier edge and whose tid is not
  // yet returned, so that their end may meet this first beat's read
  function automatic void find_shared_end(input int t);
    for (int c = 0; c < 16; c++)
      if (c != t && tid_bank[c] == tid_bank[t] && tid_conn[c] != tid_conn[t] && accepted[c].size() == tid_beats[c])
        shared_with[t][c] = 1;
    if (shared_with[t] != 0)
      shared_starts++;
  endfunction

  // One of those ends that has not yet made a read wait, since an end is counted once
  function automatic int unused_end(input int t);
    for (int c = 0; c < 16; c++)
      if (shared_with[t][c] && !end_used[c])
        return c;
    return -1;
  endfunction

  // Sample the ports at every rising edge. Inputs change only at the falling edge, and outputs are read before the
  // edge updates them.
  bit armed = 0;
  longint hdr_taken = -1;
  longint pay_taken = -1;
  bit closing = 0;
  int closing_tid;
  int closing_beat;
  int closing_count;
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b pay_done_valid %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));
      if (!seg_tvalid && (seg_tdata !== '0 || seg_tkeep !== '0 || seg_tlast !== 1'b0 || seg_tid !== '0 ||
                          seg_tuser !== '0))
        fail("segment outputs not 0 while seg_tvalid is 0");
      if (!pay_done_valid && pay_done_tid !== '0)
        fail($sformatf("pay_done_tid %0d while pay_done_valid is 0", pay_done_tid));

      // Transmit-state writes give no descriptor, and no response of the bench breaks a rule
      if (ack_valid && ack_ready)
        fail($sformatf("descriptor %h, none expected", ack_data));

      if (seg_tvalid && seg_tready)
        take_segment_beat();
      if (pay_done_valid)
        take_done(int'(pay_done_tid));
      if (hdr_valid && hdr_ready)
        hdr_taken = edges;

      // Closure after the beat accepted last, ended by the first edge with pay_tready at 1
      if (closing) begin
        if (pay_tready === 1'b1) begin
          closing = 0;
          closed[closing_tid][closing_beat] = closing_count;
          if (closing_beat == 0 && shared_with[closing_tid] != 0)
            judge_shared_start(closing_tid);
          else if (!(closing_beat == 0 && closing_tid == waited_tid))
            judge_closure(closing_tid, closing_beat, closing_count, close_least[closing_tid][closing_beat],
                          close_most[closing_tid][closing_beat]);
        end else begin
          closing_count++;
        end
      end
      if (pay_tvalid && pay_tready) begin
        int t;
        t = int'(pay_tid);
        pay_taken = edges;
        if (!tid_busy[t] || accepted[t].size() >= tid_beats[t]) begin
          fail($sformatf("bench sent a payload beat on tid %0d that it does not follow", t));
        end else begin
          accepted[t].push_back(edges);
          if (t == window_tid && accepted[t].size() == 1)
            window_first = edges + FIRST_DELAY;
          if (accepted[t].size() == 1 && exempt_allowed && tid_bank[t] >= 0)
            find_shared_end(t);
          closing = 1;
          closing_tid = t;
          closing_beat = accepted[t].size() - 1;
          closing_count = 0;
        end
      end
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

  task automatic transmit_write(input logic [9:0] conn, input logic [31:0] seq, input int mss,
                                input bit markers = 0, input logic [8:0] origin = '0);
    send_seq[conn] = seq;
    mss_written[conn] = mss;
    markers_written[conn] = markers;
    origin_written[conn] = origin;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, origin, mss, markers, 1)));
  endtask

  // Put payload beat b of a tid's response on the port
  function automatic void present_beat(input int tid, input logic [9:0] conn, input int b);
    int count;
    int length;
    length = tid_payload[tid].size();
    count = (b == tid_beats[tid] - 1) ? length - 32 * b : 32;
    pay_tvalid = 1;
    pay_tid = 4'(tid);
    pay_tlast = b == tid_beats[tid] - 1;
    pay_tuser = (b == 0) ? pay_descriptor(conn, tid_stag[tid], tid_offset[tid], 32'(length), 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = tid_payload[tid][32 * b + i];
      pay_tkeep[i] = 1'b1;
    end
  endfunction

  function automatic void idle_payload();
    pay_tvalid = 0;
    pay_tid = '0;
    pay_tlast = 0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endfunction

  // Offer beats from b on back to back, each until taken, and return at the falling edge after the last was taken
  task automatic stream_beats(input int tid, input logic [9:0] conn, input int b);
    for (; b < tid_beats[tid]; b++) begin
      int waited;
      present_beat(tid, conn, b);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (pay_taken != edges && waited < WAIT_LIMIT);
      if (pay_taken != edges) begin
        fail($sformatf("%s: payload beat %0d not taken in %0d cycles", tid_label[tid], b, WAIT_LIMIT));
        break;
      end
    end
    idle_payload();
  endtask

  // Wait for every output beat, the tid returns and the closure after the last beat
  task automatic wait_drained(input int tids [$]);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = closing;
      foreach (tids[i])
        if (expect_beats[tids[i]].size() > 0 || !tid_done[tids[i]])
          busy = 1;
      if (busy) begin
        @(negedge clk);
        waited++;
      end
    end while (busy && waited < WAIT_LIMIT);
    foreach (tids[i]) begin
      int t;
      t = tids[i];
      if (expect_beats[t].size() > 0)
        fail($sformatf("%s: %0d output beats missing", tid_label[t], expect_beats[t].size()));
      if (!tid_done[t])
        fail($sformatf("%s: tid %0d not returned", tid_label[t], t));
      expect_beats[t].delete();
      makers[t].delete();
      tid_busy[t] = 0;
    end
    if (closing) begin
      fail("pay_tready still 0 after the last beat");
      closing = 0;
    end
  endtask

  // Rate: one 16,384-byte response with pay_tvalid held at 1 and seg_tready at 1. The window runs from the edge
  // 6 cycles after the first payload beat, the first at which a segment beat can leave, to the edge of the last
  // segment beat.
  task automatic rate_case(input int mss);
    string label;
    real rate;
    int tids [$];
    if (used_mss(mss) == mss)
      label = $sformatf("rate, MSS %0d", mss);
    else
      label = $sformatf("rate, MSS %0d (used as %0d)", mss, used_mss(mss));
    begin_case(label);
    transmit_write(RATE_CONN, 32'h2000_0000 + 32'(mss) * 32'h1_0000, mss);
    repeat (SETTLE) @(negedge clk);

    clear_figures();
    start_response(RATE_TID, RATE_CONN, RATE_LENGTH, $sformatf("conn %0d", RATE_CONN));
    window_tid = RATE_TID;
    stream_beats(RATE_TID, RATE_CONN, 0);
    tids = {RATE_TID};
    wait_drained(tids);
    window_tid = -1;

    if (window_first < 0 || window_last < window_first) begin
      fail("no segment beat in the window");
      rate = 0.0;
    end else begin
      rate = real'(window_beats) / real'(window_last - window_first + 1);
    end
    if (window_beats != tid_outputs[RATE_TID])
      fail($sformatf("%0d of %0d segment beats in the window", window_beats, tid_outputs[RATE_TID]));
    if (rate < RATE_MIN)
      fail($sformatf("segment port busy in %.2f%% of the %0d-cycle window, below %.1f%%", 100.0 * rate,
                     window_last - window_first + 1, 100.0 * RATE_MIN));
    $display("FIGURE small_mss_segment_rate_%0d %.4f", mss, rate);
    $display("bench: %s: %0d segment beats in %0d cycles from edge %0d, %.2f%%, %0d first output beats at %0d cycles and %0d later (worst %0d), pay_tready closed 0 to %0d edges after a beat, %0d times beyond its output beats",
             label, window_beats, window_last - window_first + 1, window_first, 100.0 * rate, delay_on_time,
             FIRST_DELAY + delay_offset, delay_late, delay_worst, close_worst, close_over);
    end_case();
  endtask

  // Cases of one length and marker setting, for a line after them
  string group_label;
  int group_cases = 0;
  int group_exempt = 0;
  string group_failed [$];

  function automatic void end_group();
    string failed;
    failed = "";
    foreach (group_failed[i]) begin
      if (i == 0)
        failed = " at MSS ";
      else
        failed = {failed, ", "};
      failed = {failed, group_failed[i]};
    end
    $display("bench: %s: %0d of %0d cases failed%s, %0d exempt cycles", group_label, group_failed.size(),
             group_cases, failed, group_exempt);
    group_cases = 0;
    group_exempt = 0;
    group_failed.delete();
  endfunction

  function automatic bit conn_open(input logic [9:0] conn);
    for (int t = 0; t < 16; t++)
      if (tid_busy[t] && !tid_done[t] && tid_conn[t] == int'(conn))
        return 1;
    return 0;
  endfunction

  // Stream: responses back to back on tids 0 to 7 in turn, each from the next transmit bank, with pay_tvalid held
  // at 1 from the first beat to the last. Every response is longer than 104 bytes, so the exemption for the room of a
  // marker cannot arise. The 4 KB and mixed streams offer a first beat only once every earlier response of its bank
  // has been returned, because a response's end is counted in the transmit state before its tid comes back, so no
  // cycle of theirs is exempt. A sweep stream waits only for its tid and connection, and a first beat whose read meets
  // another response's end there costs the one exempt cycle that the bench allows.
  function automatic logic [9:0] stream_conn(input int response);
    return STREAM_CONN + 10'(4 * ((response / 4) % STREAM_SETS) + response % 4);
  endfunction

  task automatic stream_case(input int mss, input bit markers, input stream_kind_t kind);
    string variant;
    string lengths;
    string enable;
    string label;
    logic [31:0] random;
    int shortest;
    int longest;
    int outputs;
    int stalled;
    int closest;
    int last_tids [$];
    bit bank_wait;
    string test;
    real rate;
    bank_wait = kind == STREAM_4K || kind == STREAM_MIXED;
    test = "stream";
    if (!bank_wait)
      test = "sweep";
    case (kind)
      STREAM_4K: begin
        variant = "4k";
        lengths = "4 KB";
      end
      STREAM_MIXED: begin
        variant = "mixed";
        lengths = "300 B to 4 KB";
      end
      STREAM_300: begin
        variant = "300";
        lengths = "300 B";
      end
      STREAM_SHORT: begin
        variant = "short";
        lengths = "109 to 160 B";
      end
      STREAM_TAIL: begin
        variant = "tail";
        lengths = "105 to 140 B, last beat 9 to 12 B";
      end
      default: begin
        variant = "1k";
        lengths = $sformatf("%0d B", SWEEP_KB);
      end
    endcase
    enable = "off";
    if (markers)
      enable = "on";
    label = $sformatf("%s, %s, markers %s, MSS %0d", test, lengths, enable, mss);
    begin_case(label);

    // Write every connection's transmit word, the marker origins spread over the 512-byte period
    for (int c = 0; c < 4 * STREAM_SETS; c++) begin
      logic [9:0] conn;
      conn = STREAM_CONN + 10'(c);
      transmit_write(conn, 32'h7000_0000 + 32'(c) * 32'h0135_7913 + 32'(mss), mss, markers, 9'(c * 149 + mss));
    end
    repeat (SETTLE) @(negedge clk);

    clear_figures();
    exempt_allowed = !bank_wait;
    random = 32'(mss) * 32'h9E37_79B9 + (markers ? 32'h5BD1_E995 : 32'h0) + 32'h1234_5678;
    outputs = 0;
    stalled = 0;
    closest = -1;
    shortest = STREAM_LONGEST;
    longest = 0;
    for (int k = 0; k < STREAM_RESPONSES; k++) begin
      int tid;
      int bank;
      int length;
      int waited;
      logic [9:0] conn;
      tid = k % STREAM_TIDS;
      conn = stream_conn(k);
      bank = int'(conn[1:0]);
      case (kind)
        STREAM_4K: length = STREAM_LONGEST;
        STREAM_MIXED: begin
          random = random * 32'd1664525 + 32'd1013904223;
          length = STREAM_SHORTEST + int'(random[31:8] % 24'(STREAM_LONGEST - STREAM_SHORTEST + 1));
        end
        STREAM_300: length = STREAM_SHORTEST;
        STREAM_SHORT: length = SWEEP_SHORT[k % $size(SWEEP_SHORT)];
        STREAM_TAIL: length = SWEEP_TAIL[k % $size(SWEEP_TAIL)];
        default: length = SWEEP_KB;
      endcase
      if (length < shortest)
        shortest = length;
      if (length > longest)
        longest = length;

      // Wait for the tid, the connection and, in a 4 KB or mixed stream, the bank, which breaks the stream and is
      // reported
      waited = 0;
      while (((tid_busy[tid] && !tid_done[tid]) || conn_open(conn) || (bank_wait && bank_open[bank] > 0)) &&
             waited < WAIT_LIMIT) begin
        idle_payload();
        @(negedge clk);
        waited++;
      end
      if (waited > 0 && k > 0) begin
        stalled += waited;
        fail($sformatf("stimulus: response %0d waited %0d cycles for tid %0d, conn %0d or bank %0d, so pay_tvalid fell",
                       k, waited, tid, conn, bank));
      end
      if (k > 0 && bank_open[bank] == 0 && bank_returned[bank] >= 0 &&
          (closest < 0 || edges - bank_returned[bank] < closest))
        closest = int'(edges - bank_returned[bank]);

      start_response(tid, conn, length, $sformatf("response %0d (conn %0d, tid %0d, %0d bytes)", k, conn, tid,
                                                  length));
      tid_bank[tid] = bank;
      tid_conn[tid] = int'(conn);
      bank_open[bank]++;
      outputs += tid_outputs[tid];
      if (k == 0)
        window_tid = tid;
      for (int b = 0; b < tid_beats[tid]; b++) begin
        present_beat(tid, conn, b);
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (pay_taken != edges && waited < WAIT_LIMIT);
        if (pay_taken != edges) begin
          fail($sformatf("%s: payload beat %0d not taken in %0d cycles", tid_label[tid], b, WAIT_LIMIT));
          break;
        end
        window_tid = -1;
      end
    end
    idle_payload();
    for (int k = STREAM_RESPONSES - STREAM_TIDS; k < STREAM_RESPONSES; k++)
      last_tids.push_back(k % STREAM_TIDS);
    wait_drained(last_tids);
    exempt_allowed = 0;

    if (window_first < 0 || window_last < window_first) begin
      fail("no segment beat in the window");
      rate = 0.0;
    end else begin
      rate = real'(window_beats) / real'(window_last - window_first + 1 - exempt_cycles);
    end
    if (window_beats != outputs)
      fail($sformatf("%0d of %0d segment beats in the window", window_beats, outputs));
    if (rate < RATE_MIN)
      fail($sformatf("segment port busy in %.2f%% of the %0d-cycle window (%0d exempt), below %.1f%%", 100.0 * rate,
                     window_last - window_first + 1, exempt_cycles, 100.0 * RATE_MIN));
    $display("FIGURE small_mss_%s_rate_%s_markers_%s_%0d %.4f", test, variant, enable, mss, rate);
    $display("bench: %s: %0d responses of %0d to %0d bytes, %0d segment beats in %0d cycles from edge %0d, %.2f%% with %0d exempt cycles, %0d first output beats at %0d cycles and %0d later (worst %0d), pay_tready closed 0 to %0d edges after a beat, %0d times beyond its output beats, banks returned at least %0d cycles ahead of their next first beat, %0d first beats taken after another connection's end in their bank, %0d cycles stalled",
             label, STREAM_RESPONSES, shortest, longest, window_beats, window_last - window_first + 1, window_first, 100.0 * rate,
             exempt_cycles, delay_on_time, FIRST_DELAY + delay_offset, delay_late, delay_worst, close_worst, close_over,
             closest, shared_starts, stalled);
    group_label = $sformatf("%s, %s, markers %s", test, lengths, enable);
    group_cases++;
    group_exempt += exempt_cycles;
    if (case_errors > 0)
      group_failed.push_back($sformatf("%0d (%.4f)", mss, rate));
    end_case();
  endtask

  // Waited start: a transmit-state write of conn 24 taken at edge t, a one-beat response of conn 20 in the same bank
  // taken at t + offset, and conn 21's 200-byte response in another bank offered from the next cycle on
  int waits_at [int][int];

  task automatic waited_case(input int offset, input int length, input bit must_wait);
    string label;
    longint t;
    int delay;
    int waited_read;
    int follow_least;
    int follow_most;
    string read_note;
    int tids [$];
    label = $sformatf("waited_start, %0d bytes at t+%0d", length, offset);
    begin_case(label);
    clear_figures();
    mss_written[WRITTEN_CONN] = 1460;
    send_seq[WRITTEN_CONN] = send_seq[WRITTEN_CONN] + 32'h100;
    start_response(SHORT_TID, SHORT_CONN, length, $sformatf("conn %0d", SHORT_CONN));
    start_response(FOLLOW_TID, FOLLOW_CONN, FOLLOW_LENGTH, $sformatf("conn %0d", FOLLOW_CONN));
    waited_tid = SHORT_TID;

    // Write at edge t, then the short response's only beat at t + offset
    hdr_data = config_record(WRITTEN_CONN, CFG_TRANSMIT, 0, transmit_word(send_seq[WRITTEN_CONN], 9'd0, 1460, 0, 1));
    hdr_valid = 1;
    t = edges + 1;
    @(negedge clk);
    hdr_valid = 0;
    hdr_data = '0;
    if (hdr_taken != t)
      fail($sformatf("stimulus: the transmit-state write was not taken at edge %0d", t));
    repeat (offset - 1) @(negedge clk);
    present_beat(SHORT_TID, SHORT_CONN, 0);
    @(negedge clk);
    if (pay_taken != t + offset)
      fail($sformatf("stimulus: the %0d-byte beat was not taken at edge %0d", length, t + offset));
    stream_beats(FOLLOW_TID, FOLLOW_CONN, 0);
    tids = {SHORT_TID, FOLLOW_TID};
    wait_drained(tids);

    // The short beat's first output beat shows whether its transmit read waited: 6 cycles, or 7 after a wait
    delay = first_delay[SHORT_TID][0];
    waited_read = delay - FIRST_DELAY - delay_offset;
    if (delay < 0) begin
      fail("the short response's beat made no output beat");
      waited_read = 0;
    end else if (waited_read < 0 || waited_read > 1) begin
      fail($sformatf("payload beat 0 of conn %0d: first output beat %0d cycles after it, expected %0d, or %0d after a waited transmit read",
                     SHORT_CONN, delay, FIRST_DELAY + delay_offset, FIRST_DELAY + delay_offset + 1));
      waited_read = waited_read < 0 ? 0 : 1;
    end
    if (must_wait && waited_read == 0)
      fail($sformatf("stimulus: the transmit read of the %0d-byte beat did not wait, so the case was not made",
                     length));
    waits_at[offset][length] = waited_read;

    // Closed for the edge of the wait and for its output beats beyond the first, which must not overlap, or the next
    // beat's first output beat could not leave 6 cycles after it. After a wait, a beat counted with room for a marker
    // that it does not hold may spend that slot in the edge of the wait.
    if (closed[SHORT_TID][0] >= 0) begin
      if (waited_read)
        judge_closure(SHORT_TID, 0, closed[SHORT_TID][0], made[SHORT_TID][0], close_most[SHORT_TID][0] + 1);
      else
        judge_closure(SHORT_TID, 0, closed[SHORT_TID][0], close_least[SHORT_TID][0], close_most[SHORT_TID][0]);
    end
    waited_tid = -1;

    follow_least = -1;
    follow_most = -1;
    foreach (first_delay[FOLLOW_TID][j])
      if (first_delay[FOLLOW_TID][j] >= 0) begin
        if (follow_least < 0 || first_delay[FOLLOW_TID][j] < follow_least)
          follow_least = first_delay[FOLLOW_TID][j];
        if (first_delay[FOLLOW_TID][j] > follow_most)
          follow_most = first_delay[FOLLOW_TID][j];
      end
    // Set the note apart, because the simulator pads a string literal in a conditional to the other one's width
    read_note = "in its port cycle";
    if (waited_read)
      read_note = "waited";
    $display("bench: %s: read %s, pay_tready 0 at %0d edges after it (counted %0d beyond the first), first output beat %0d cycles after it, conn %0d's first output beats %0d to %0d cycles after their beats",
             label, read_note, closed[SHORT_TID][0], close_least[SHORT_TID][0],
             delay, FOLLOW_CONN, follow_least, follow_most);
    end_case();
    repeat (20) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    string test_name;
    limit_us = 200;
    if ($value$plusargs("test=%s", test_name) && test_name == "sweep")
      limit_us = 400;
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
    test_name = "small_mss";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("expect_delay_offset=%d", delay_offset));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "small_mss" && test_name != "rate" && test_name != "stream" && test_name != "waited_start" &&
        test_name != "sweep") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (delay_offset != 0)
      $display("bench: every first output beat expected %0d cycles after its payload beat", FIRST_DELAY + delay_offset);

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

    // Rate at every MSS, the three of the defect first
    if (test_name == "small_mss" || test_name == "rate")
      foreach (RATE_MSS[i])
        rate_case(RATE_MSS[i]);

    // Streams of 4 KB responses, then of mixed lengths, markers off and on
    if (test_name == "small_mss" || test_name == "stream") begin
      for (int b = 0; b < 4; b++)
        bank_returned[b] = -1;
      for (int kind = STREAM_4K; kind <= STREAM_MIXED; kind++)
        for (int markers = 0; markers < 2; markers++)
          foreach (STREAM_MSS[i])
            stream_case(STREAM_MSS[i], markers[0], stream_kind_t'(kind));
    end

    // Sweep: 300-byte, short, tail and 1000-byte streams at every fourth MSS from 128 to 256, markers off and on
    if (test_name == "sweep") begin
      for (int b = 0; b < 4; b++)
        bank_returned[b] = -1;
      for (int kind = STREAM_300; kind <= STREAM_1K; kind++)
        for (int markers = 0; markers < 2; markers++) begin
          for (int mss = SWEEP_MSS_FIRST; mss <= SWEEP_MSS_LAST; mss += SWEEP_MSS_STEP)
            stream_case(mss, markers[0], stream_kind_t'(kind));
          end_group();
        end
    end

    // Waited start: the case of the defect, then every offset and length
    if (test_name == "small_mss" || test_name == "waited_start") begin
      begin_case("waited_start set-up");
      transmit_write(SHORT_CONN, 32'h4000_0000, 1460);
      transmit_write(FOLLOW_CONN, 32'h5000_0000, 1460);
      transmit_write(WRITTEN_CONN, 32'h6000_0000, 1460);
      repeat (SETTLE) @(negedge clk);
      end_case();
      waited_case(3, 28, 1);
      foreach (START_OFFSETS[i])
        foreach (SHORT_LENGTHS[j])
          if (!(START_OFFSETS[i] == 3 && SHORT_LENGTHS[j] == 28))
            waited_case(START_OFFSETS[i], SHORT_LENGTHS[j], 0);

      // The wait depends on the offset alone, and the sweep must make it at least once for each length
      begin_case("waited_start sweep");
      foreach (SHORT_LENGTHS[j]) begin
        int count;
        string offsets;
        count = 0;
        offsets = " none";
        foreach (START_OFFSETS[i])
          if (waits_at[START_OFFSETS[i]][SHORT_LENGTHS[j]]) begin
            if (count == 0)
              offsets = "";
            count++;
            offsets = {offsets, $sformatf(" t+%0d", START_OFFSETS[i])};
          end
        $display("bench: waited_start, %0d bytes: read waited at%s", SHORT_LENGTHS[j], offsets);
        if (count == 0)
          fail($sformatf("no offset made the transmit read of the %0d-byte beat wait", SHORT_LENGTHS[j]));
        foreach (START_OFFSETS[i])
          if (waits_at[START_OFFSETS[i]][SHORT_LENGTHS[j]] != waits_at[START_OFFSETS[i]][SHORT_LENGTHS[0]])
            fail($sformatf("at t+%0d the read of the %0d-byte beat waited %0d cycles, that of the %0d-byte beat %0d",
                           START_OFFSETS[i], SHORT_LENGTHS[j], waits_at[START_OFFSETS[i]][SHORT_LENGTHS[j]],
                           SHORT_LENGTHS[0], waits_at[START_OFFSETS[i]][SHORT_LENGTHS[0]]));
      end
      end_case();
    end

    // Summary
    if (unkept_nonzero > 0)
      $display("bench: %0d bytes past seg_tkeep not 0 (not judged)", unkept_nonzero);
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
