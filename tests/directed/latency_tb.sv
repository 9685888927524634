// Worst-case latency testbench

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int ACK_BASE = 5;
  localparam int CRC_BASE = 5;
  localparam int ACK_LIMIT = 7;
  localparam int CRC_LIMIT = 10;
  localparam int WAIT_LIMIT = 2000;
  localparam int TRANSMIT_SETTLE = 50;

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

  // Clock
  real period_ns = 1.2047;
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Offsets that a damaged run adds to the derived figures
  int crc_offset = 0;
  int ack_offset = 0;

  int errors = 0;
  int cases_checked = 0;
  longint edges = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @edge %0d: %s", edges, message);
  endfunction

  // Headers waiting for their ACK, the ACKs taken, and the edges of recent ACK port transfers
  typedef struct {
    longint accepted;
    longint stalls;
    bit sink_ready;
  } pending_t;
  pending_t ack_pending [$];

  typedef struct {
    int latency;
    int ahead;
    bit sink_ready;
  } ack_result_t;
  ack_result_t ack_results [$];
  longint ack_out_edges [$];

  // Responses in flight on each tid
  seg_beat_t expect_beats [16][$];
  longint last_edge [16];
  longint last_stalls [16];
  bit last_port_busy [16];
  bit crc_seen [16];
  int crc_latency [16];
  bit done_seen [16];

  // Sample the ports at every rising edge. Inputs change only at the falling edge, and outputs are read before the
  // edge updates them.
  bit armed = 0;
  longint ack_stalls = 0;
  longint seg_stalls = 0;
  longint hdr_taken = -1;
  longint pay_taken = -1;
  int headers_taken = 0;
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b pay_done_valid %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));

      // Count stalls first, so a stall at this edge is not discounted from a latency that starts here
      if (ack_valid && !ack_ready)
        ack_stalls++;
      if (seg_tvalid && !seg_tready)
        seg_stalls++;

      if (ack_valid && ack_ready)
        take_descriptor(ack_data);
      if (seg_tvalid && seg_tready)
        take_segment_beat();
      if (pay_done_valid)
        done_seen[pay_done_tid] = 1;

      if (hdr_valid && hdr_ready)
        take_header(hdr_data);
      if (pay_tvalid && pay_tready) begin
        pay_taken = edges;
        if (pay_tlast) begin
          last_edge[pay_tid] = edges;
          last_stalls[pay_tid] = seg_stalls;
          last_port_busy[pay_tid] = seg_tvalid;
        end
      end
    end
  end

  // The bench sends only transmit-state writes, which give no descriptor, and zero-length receive headers on
  // connection 1, which is never written. Each of those is acceptable at rcv_nxt 0 and gives an ACK that is 0 but
  // for its connection.
  localparam logic [9:0] ACK_CONN = 10'd1;

  function automatic logic [95:0] expected_ack();
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
    d[DESC_CONN_HI:DESC_CONN_LO] = ACK_CONN;
    return d;
  endfunction

  function automatic void take_header(input logic [127:0] record);
    pending_t p;
    hdr_taken = edges;
    if (record[REC_TYPE_HI:REC_TYPE_LO] == REC_RECEIVE) begin
      p.accepted = edges;
      p.stalls = ack_stalls;
      p.sink_ready = ack_ready;
      headers_taken++;
      ack_pending.push_back(p);
    end else if (record[REC_TYPE_HI:REC_TYPE_LO] != REC_CONFIG || record[CF_READ]) begin
      fail($sformatf("bench sent a record it does not follow: %h", record));
    end
  endfunction

  // Time an ACK, and count the descriptors that left ahead of it from the edge at which it could have left
  function automatic void take_descriptor(input logic [95:0] data);
    pending_t p;
    ack_result_t r;
    if (data !== expected_ack()) begin
      fail($sformatf("descriptor %h, expected %h", data, expected_ack()));
      return;
    end
    if (ack_pending.size() == 0) begin
      fail("ACK descriptor with no header waiting for one");
      return;
    end
    p = ack_pending.pop_front();
    r.latency = int'((edges - p.accepted) - (ack_stalls - p.stalls));
    r.sink_ready = p.sink_ready && ack_stalls == p.stalls;
    r.ahead = 0;
    foreach (ack_out_edges[i])
      if (ack_out_edges[i] >= p.accepted + ACK_BASE)
        r.ahead++;
    ack_results.push_back(r);
    if (r.latency > ACK_LIMIT)
      fail($sformatf("header accepted at edge %0d: ACK %0d cycles after it, over the limit of %0d", p.accepted,
                     r.latency, ACK_LIMIT));
    ack_out_edges.push_back(edges);
    if (ack_out_edges.size() > 16)
      void'(ack_out_edges.pop_front());
  endfunction

  // Check one segment beat against the framing, and time the response's last beat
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
    if (expect_beats[t].size() == 0) begin
      crc_latency[t] = int'((edges - last_edge[t]) - (seg_stalls - last_stalls[t]));
      crc_seen[t] = 1;
    end
  endfunction

  // Offer one header and return at the falling edge after it was taken, with hdr_valid still 1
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
  endtask

  task automatic end_headers();
    hdr_valid = 0;
    hdr_data = '0;
  endtask

  // Transmit state of each connection as written by the bench
  logic [31:0] send_seq [1024];
  int conn_mss [1024];

  task automatic setup_transmit(input logic [9:0] conn, input logic [31:0] seq, input int mss);
    send_seq[conn] = seq;
    conn_mss[conn] = mss;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, 9'd0, mss, 0, 1)));
    end_headers();
    repeat (TRANSMIT_SETTLE) @(negedge clk);
  endtask

  // Send receive headers back to back, with ack_ready low at stall_edges edges from the one that takes header
  // stall_from, and wait for every ACK
  task automatic ack_stream(input int count, input int stall_from, input int stall_edges);
    int first;
    int waited;
    ack_results.delete();
    first = headers_taken;
    fork
      if (stall_edges > 0) begin
        while (headers_taken < first + stall_from)
          @(negedge clk);
        ack_ready = 0;
        repeat (stall_edges) @(negedge clk);
        ack_ready = 1;
      end
      begin
        for (int i = 0; i < count; i++)
          send_header(receive_record(ACK_CONN, 32'd0, 16'd0, 0));
        end_headers();
      end
    join
    waited = 0;
    while (ack_pending.size() > 0 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ack_pending.size() > 0) begin
      fail($sformatf("%0d ACKs missing", ack_pending.size()));
      ack_pending.delete();
    end
    repeat (20) @(negedge clk);
  endtask

  // Judge every ACK of a stream whose header was taken with the sink ready, 5 cycles plus one for each descriptor
  // ahead, and print the first such one from header pick_from on, which must have wanted_ahead descriptors ahead of
  // it (-1 for any)
  task automatic ack_case(input string label, input int count, input int stall_from, input int stall_edges,
                          input int pick_from, input int wanted_ahead);
    int picked;
    int seen;
    ack_stream(count, stall_from, stall_edges);
    cases_checked++;
    picked = -1;
    seen = 0;
    foreach (ack_results[i]) begin
      ack_result_t r;
      int derived;
      r = ack_results[i];
      if (!r.sink_ready)
        continue;
      derived = ACK_BASE + r.ahead + ack_offset;
      if (r.ahead > 1)
        fail($sformatf("%s: %0d descriptors ahead of header %0d, taken with the sink ready", label, r.ahead,
                       i));
      if (r.latency != derived)
        fail($sformatf("%s: header %0d: ACK %0d cycles after it, derived %0d (%0d ahead)", label, i, r.latency,
                       derived, r.ahead));
      if (picked < 0 && i >= pick_from)
        picked = i;
      seen++;
    end
    if (picked < 0) begin
      fail($sformatf("%s: no header from %0d on taken with the sink ready", label, pick_from));
      return;
    end
    $display("bench: ACK, %s: %0d cycles after its header, derived %0d (5 + %0d ahead), %0d more checked", label,
             ack_results[picked].latency, ACK_BASE + ack_results[picked].ahead + ack_offset,
             ack_results[picked].ahead, seen - 1);
    if (wanted_ahead >= 0 && ack_results[picked].ahead != wanted_ahead)
      fail($sformatf("%s: %0d descriptors ahead, the case needs %0d", label, ack_results[picked].ahead,
                     wanted_ahead));
  endtask

  // Output beats made by the last payload beat of a response without markers. An output beat is made by the payload
  // beat that holds its last payload byte, and a beat of pad and CRC alone by the one that holds the segment's last.
  function automatic int last_beat_outputs(input int length, input int mss);
    int limit;
    int last_start;
    int start;
    int count;
    limit = 4 * ((mss - 20) / 4);
    last_start = 32 * ((length - 1) / 32);
    start = 0;
    count = 0;
    while (start < length) begin
      int payload;
      int total;
      payload = (length - start < limit) ? length - start : limit;
      total = 20 + payload + (4 - payload % 4) % 4;
      for (int k = 0; k < (total + 31) / 32; k++) begin
        int wire_end;
        int last_payload;
        wire_end = (32 * k + 31 < total - 1) ? 32 * k + 31 : total - 1;
        last_payload = (wire_end - 16 < payload - 1) ? wire_end - 16 : payload - 1;
        if (start + last_payload >= last_start)
          count++;
      end
      start += payload;
    end
    return count;
  endfunction

  // Send one response with its beats back to back and check its CRC beat against 5 + n, plus one with seg_tready
  // low at the edge that takes the last beat
  int response_count = 0;
  task automatic crc_case(input logic [9:0] conn, input int tid, input int length, input int n, input bit stall);
    byte_queue_t payload;
    logic [31:0] stag;
    logic [63:0] offset;
    logic [31:0] end_seq;
    string label;
    string stall_note;
    int segments;
    int derived;
    int beats;
    int waited;
    // Name the case. Verilator pads a string literal in a conditional to the width of the other one, so the two
    // are assigned apart.
    stall_note = "";
    if (stall)
      stall_note = " + 1";
    label = $sformatf("n=%0d, %0d bytes at MSS %0d", n, length, conn_mss[conn]);
    if (stall)
      label = {label, ", stall"};

    // Frame the response
    response_count++;
    stag = 32'h5A00_0000 + 32'(response_count);
    offset = 64'h0000_0100_0000_0000 + 64'(response_count * 4096);
    for (int i = 0; i < length; i++)
      payload.push_back(payload_byte(response_count, i));
    frame_response(send_seq[conn], 9'd0, conn_mss[conn], 0, 1, stag, offset, payload, 0, conn, expect_beats[tid],
                   end_seq, segments);
    if (last_beat_outputs(length, conn_mss[conn]) != n)
      fail($sformatf("%s: the last beat makes %0d output beats", label, last_beat_outputs(length, conn_mss[conn])));
    crc_seen[tid] = 0;
    done_seen[tid] = 0;

    // Drive the beats, each offered until taken. pay_tready comes from a register, so a 1 seen here holds at the
    // next edge, and seg_tready is low at exactly that edge.
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      int count;
      bit last;
      count = (b == beats - 1) ? length - 32 * b : 32;
      last = b == beats - 1;
      pay_tvalid = 1;
      pay_tid = 4'(tid);
      pay_tlast = last;
      pay_tuser = (b == 0) ? pay_descriptor(conn, stag, offset, 32'(length), 0) : '0;
      pay_tdata = '0;
      pay_tkeep = '0;
      for (int i = 0; i < count; i++) begin
        pay_tdata[8*i +: 8] = payload[32 * b + i];
        pay_tkeep[i] = 1'b1;
      end
      waited = 0;
      forever begin
        seg_tready = !(stall && last && pay_tready === 1'b1);
        @(negedge clk);
        if (pay_taken == edges)
          break;
        if (++waited >= WAIT_LIMIT) begin
          fail($sformatf("%s: payload beat %0d not taken", label, b));
          break;
        end
      end
    end
    seg_tready = 1;
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;

    // Wait for the CRC beat and the context's return
    waited = 0;
    while (!(crc_seen[tid] && done_seen[tid]) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    send_seq[conn] = end_seq;
    derived = CRC_BASE + n + int'(stall) + crc_offset;
    cases_checked++;
    if (!crc_seen[tid]) begin
      fail($sformatf("%s: %0d segment beats missing", label, expect_beats[tid].size()));
      expect_beats[tid].delete();
    end else begin
      $display("bench: CRC, %s: %0d cycles after the last payload beat, derived %0d (5 + %0d%s)", label,
               crc_latency[tid], derived, n, stall_note);
      if (stall && !last_port_busy[tid])
        fail($sformatf("%s: no segment beat waited on the port at the stalled edge", label));
      if (crc_latency[tid] != derived)
        fail($sformatf("%s: CRC beat %0d cycles after the last payload beat, derived %0d", label, crc_latency[tid],
                       derived));
    end
    if (!done_seen[tid])
      fail($sformatf("%s: tid %0d not returned", label, tid));
    repeat (20) @(negedge clk);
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
    test_name = "latency";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("expect_crc_offset=%d", crc_offset));
    void'($value$plusargs("expect_ack_offset=%d", ack_offset));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "latency") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (crc_offset != 0 || ack_offset != 0)
      $display("bench: derived figures offset by %0d (CRC) and %0d (ACK)", crc_offset, ack_offset);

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

    // ACK with no descriptor ahead, alone and in a header every cycle
    ack_case("alone", 1, 0, 0, 0, 0);
    ack_case("8 headers back to back, the last", 8, 0, 0, 7, 0);

    // ACK with one descriptor ahead: the first header taken after a two-edge sink stall, in a header every cycle
    ack_case("first header after a 2-edge sink stall", 24, 4, 2, 4, 1);

    // After a longer stall the input reopens with at most one descriptor ahead
    ack_case("first header after an 8-edge sink stall", 24, 4, 8, 4, -1);

    // CRC beat at n = 1 to 4, without and with a stall at the acceptance edge. Every response is 10 or 11 beats
    // long, so a beat of it waits on the port at that edge.
    setup_transmit(10'd4, 32'h1000_0000, 1460);
    setup_transmit(10'd5, 32'h2000_0000, 320);
    setup_transmit(10'd6, 32'h3000_0000, 324);
    for (int stall = 0; stall < 2; stall++) begin
      crc_case(10'd4, 0, 330, 1, stall);
      crc_case(10'd4, 1, 352, 2, stall);
      crc_case(10'd5, 2, 320, 3, stall);
      crc_case(10'd6, 3, 320, 4, stall);
    end

    $display("bench: %0d cases checked", cases_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
