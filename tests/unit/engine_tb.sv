// Engine unit testbench

module engine_tb;
  import toe_pkg::*;
  import toe_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  always #1 clk = !clk;

  // Engine ports
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         pay_tvalid = 1'b0;
  logic         pay_tready;
  logic [255:0] pay_tdata = '0;
  logic [31:0]  pay_tkeep = '0;
  logic         pay_tlast = 1'b0;
  logic [3:0]   pay_tid = '0;
  logic [PAY_TUSER_W-1:0] pay_tuser = '0;
  logic         pay_done_valid;
  logic [3:0]   pay_done_tid;
  logic         ack_valid;
  logic         ack_ready = 1'b1;
  logic [95:0]  ack_data;
  logic         seg_tvalid;
  logic         seg_tready = 1'b1;
  logic [255:0] seg_tdata;
  logic [31:0]  seg_tkeep;
  logic         seg_tlast;
  logic [3:0]   seg_tid;
  logic [SEG_TUSER_W-1:0] seg_tuser;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

  toe_engine dut (
    .clk (clk), .rst_n (rst_n), .tck (1'b0), .tms (1'b1), .tdi (1'b0), .tdo (tdo), .tdo_en (tdo_en),
    .trst_n (trst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out),
    .hdr_valid (hdr_valid), .hdr_ready (hdr_ready), .hdr_data (hdr_data),
    .pay_tvalid (pay_tvalid), .pay_tready (pay_tready), .pay_tdata (pay_tdata), .pay_tkeep (pay_tkeep),
    .pay_tlast (pay_tlast), .pay_tid (pay_tid), .pay_tuser (pay_tuser),
    .pay_done_valid (pay_done_valid), .pay_done_tid (pay_done_tid),
    .ack_valid (ack_valid), .ack_ready (ack_ready), .ack_data (ack_data),
    .seg_tvalid (seg_tvalid), .seg_tready (seg_tready), .seg_tdata (seg_tdata), .seg_tkeep (seg_tkeep),
    .seg_tlast (seg_tlast), .seg_tid (seg_tid), .seg_tuser (seg_tuser)
  );

  // The top-level scoreboard checks every output against the interface specification
  toe_scoreboard sb (
    .clk (clk), .rst_n (rst_n),
    .hdr_valid (hdr_valid), .hdr_ready (hdr_ready), .hdr_data (hdr_data),
    .pay_tvalid (pay_tvalid), .pay_tready (pay_tready), .pay_tdata (pay_tdata), .pay_tkeep (pay_tkeep),
    .pay_tlast (pay_tlast), .pay_tid (pay_tid), .pay_tuser (pay_tuser),
    .pay_done_valid (pay_done_valid), .pay_done_tid (pay_done_tid),
    .ack_valid (ack_valid), .ack_ready (ack_ready), .ack_data (ack_data),
    .seg_tvalid (seg_tvalid), .seg_tready (seg_tready), .seg_tdata (seg_tdata), .seg_tkeep (seg_tkeep),
    .seg_tlast (seg_tlast), .seg_tid (seg_tid), .seg_tuser (seg_tuser)
  );

  longint cycle = 0;
  int     checks_failed = 0;

  function automatic void check(input bit good, input string message);
    if (!good) begin
      checks_failed++;
      $display("CHECK FAILED @cycle %0d: %s", cycle, message);
    end
  endfunction

  // Sources: header records and payload beats in order, each after its gap of idle cycles
  typedef struct {
    logic [127:0] data;
    int           gap;
  } record_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [3:0]   tid;
    logic [PAY_TUSER_W-1:0] user;
    int           gap;
  } beat_t;

  record_t records [$];
  beat_t   beats [$];
  bit      hdr_taken = 1'b0;
  bit      pay_taken = 1'b0;
  bit      sources_on = 1'b1;
  longint  last_pay_cycle = -1;

  // Print payload and segment transfers with +trace
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && rst_n && (pay_tvalid && pay_tready || seg_tvalid || pay_done_valid)) begin
      $display("EDGE %0d%s%s%s", cycle + 1,
               (pay_tvalid && pay_tready) ? $sformatf(" in tid %0d first %0d last %0d", pay_tid,
                                                      pay_tuser[PU_FIRST], pay_tlast) : "",
               (seg_tvalid && seg_tready) ? $sformatf(" out tid %0d tlast %0d", seg_tid, seg_tlast)
                                          : (seg_tvalid ? " stalled" : ""),
               pay_done_valid ? $sformatf(" done tid %0d", pay_done_tid) : "");
    end
  end

  // Longest wait of an offered payload beat
  int pay_wait = 0;
  int pay_wait_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && pay_tvalid && !pay_tready) begin
      pay_wait++;
      if (pay_wait > pay_wait_max) pay_wait_max = pay_wait;
    end else begin
      pay_wait = 0;
    end
    hdr_taken = hdr_valid && hdr_ready;
    pay_taken = pay_tvalid && pay_tready;
    if (pay_taken) last_pay_cycle = cycle;
  end

  always @(negedge clk) begin
    if (hdr_taken) begin
      void'(records.pop_front());
      hdr_valid = 1'b0;
      hdr_taken = 1'b0;
    end
    if (!hdr_valid && sources_on && records.size() != 0) begin
      if (records[0].gap > 0) begin
        records[0].gap--;
      end else begin
        hdr_valid = 1'b1;
        hdr_data = records[0].data;
      end
    end
    if (pay_taken) begin
      void'(beats.pop_front());
      pay_tvalid = 1'b0;
      pay_taken = 1'b0;
    end
    if (!pay_tvalid && sources_on && beats.size() != 0) begin
      if (beats[0].gap > 0) begin
        beats[0].gap--;
      end else begin
        pay_tvalid = 1'b1;
        pay_tdata = beats[0].data;
        pay_tkeep = beats[0].keep;
        pay_tlast = beats[0].last;
        pay_tid = beats[0].tid;
        pay_tuser = beats[0].user;
      end
    end
    if (!pay_tvalid) begin
      pay_tdata = '0;
      pay_tkeep = '0;
      pay_tlast = 1'b0;
      pay_tuser = '0;
    end
  end

  // Responses cut into beats, the descriptor on the first
  function automatic void response(input int id, input int tid, input logic [9:0] conn, input int length,
                                   input int first_beat = 0, input int beat_count = 1000, input int gap = 0);
    int position;
    int index;
    position = 0;
    index = 0;
    while (position < length) begin
      beat_t beat;
      int count;
      count = (length - position < 32) ? length - position : 32;
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < count; i++) begin
        beat.data[8 * i +: 8] = payload_byte(id, position + i);
        beat.keep[i] = 1'b1;
      end
      beat.last = position + count >= length;
      beat.tid = 4'(tid);
      beat.user = (position == 0) ? pay_descriptor(conn, 32'(id * 7), 64'(id * 1000), 32'(length), 1'b0) : '0;
      beat.gap = (index == first_beat) ? gap : 0;
      if (index >= first_beat && index < first_beat + beat_count) beats.push_back(beat);
      position += count;
      index++;
    end
  endfunction

  function automatic void set_up(input logic [9:0] conn, input logic [31:0] send_seq, input logic [31:0] rcv_nxt);
    record_t r;
    r.gap = 0;
    r.data = config_record(conn, CFG_RECEIVE, 1'b0, receive_word(rcv_nxt, 20'hFFFFF, 4'd0, 8'd0));
    records.push_back(r);
    r.data = config_record(conn, CFG_TRANSMIT, 1'b0, transmit_word(send_seq, 9'd0, 1460, 1'b1, 1'b1));
    records.push_back(r);
  endfunction

  function automatic void header(input logic [127:0] data, input int gap = 0);
    record_t r;
    r.data = data;
    r.gap = gap;
    records.push_back(r);
  endfunction

  task automatic wait_sources();
    while (records.size() != 0 || beats.size() != 0 || hdr_valid || pay_tvalid) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit = 5000);
    int waited;
    waited = 0;
    wait_sources();
    while (!sb.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("not idle %0d cycles after the sources emptied", limit));
    repeat (20) @(posedge clk);
  endtask

  // Hold the core reset, then wait for both inputs to open
  task automatic reset_engine();
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    trst_n = 1'b1;
    while (!(hdr_ready && pay_tready) && cycle < 100000) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // A response ends with ten fenced sends of its connection held behind it, and the DMA starts the next response
  // of that connection, one beat of two output beats, in the cycle after the first one's tid is returned. Another
  // context's last beat follows at once.
  task automatic run_late_word();
    logic [9:0] conn;
    logic [9:0] other;
    longint done_cycle;
    int start_gap;
    conn = 10'd5;
    other = 10'd6;
    $display("engine: ten fenced sends held behind a response, then a one-beat response of the same connection");
    set_up(conn, 32'h0001_0000, 32'h100);
    set_up(other, 32'h0002_0000, 32'h200);
    header(receive_record(conn, 32'h100, 16'd40, 1'b1));
    for (int i = 0; i < 10; i++) header(ordered_record(conn, OP_FENCED_SEND, 16'(i + 1), 16'd64));
    wait_sources();
    repeat (100) @(posedge clk);

    // Another context streams, then the first response of the connection
    response(2, 2, other, 1200, 0, 37);
    response(1, 0, conn, 200);
    wait_sources();
    while (!(pay_done_valid && pay_done_tid == 4'd0)) @(posedge clk);
    done_cycle = cycle;
    $display("engine: tid 0 returned %0d cycles after its last payload beat", done_cycle - last_pay_cycle);

    // Next response of the connection in the cycle after the return, or +start_gap cycles later, then the other
    // context's last beat
    if ($value$plusargs("start_gap=%d", start_gap)) repeat (start_gap) @(posedge clk);
    response(3, 1, conn, 24);
    response(2, 2, other, 1200, 37);
    wait_idle();
    check(last_pay_cycle > done_cycle, "the sources did not finish");
  endtask

  // The core reset falls while the DMA offers a response's last beat and the parser a header. The interface
  // keeps both inputs closed while rst_n is asserted.
  int pay_ready_edges = 0;
  int hdr_ready_edges = 0;
  int beats_in_reset = 0;
  int records_in_reset = 0;
  bit watching = 1'b0;
  int cut_tid = -1;
  int cut_beats = 0;

  // Count the segment beats of a response whose last beat was taken in the reset
  always @(posedge clk) begin
    if (cut_tid >= 0 && seg_tvalid && seg_tready && seg_tid == 4'(cut_tid)) cut_beats++;
  end

  always @(posedge clk) begin
    if (watching && !rst_n) begin
      if (pay_tready) pay_ready_edges++;
      if (hdr_ready) hdr_ready_edges++;
      if (pay_tvalid && pay_tready) begin
        beats_in_reset++;
        cut_tid = pay_tid;
        $display("engine: payload beat of tid %0d (last %0d) taken at an edge with rst_n 0", pay_tid, pay_tlast);
      end
      if (hdr_valid && hdr_ready) records_in_reset++;
    end
  end

  task automatic run_reset_ready();
    logic [9:0] conn;
    conn = 10'd9;
    $display("engine: core reset while a last payload beat and a header are offered");
    set_up(conn, 32'h0003_0000, 32'h300);
    wait_idle();
    repeat (60) @(posedge clk);
    response(4, 0, conn, 200, 0, 6);
    wait_sources();
    repeat (12) @(posedge clk);

    // Offer the last beat and a header, and assert rst_n a little after the next falling edge
    @(negedge clk);
    response(4, 0, conn, 200, 6);
    header(receive_record(conn, 32'h300, 16'd10, 1'b0));
    watching = 1'b1;
    #0.2 rst_n = 1'b0;

    // The DMA and the parser see the reset some cycles later and withdraw what is left
    repeat (5) @(posedge clk);
    @(negedge clk);
    sources_on = 1'b0;
    beats.delete();
    records.delete();
    pay_tvalid = 1'b0;
    hdr_valid = 1'b0;
    repeat (5) @(posedge clk);
    watching = 1'b0;
    sources_on = 1'b1;
    #0.4 rst_n = 1'b1;
    while (!(hdr_ready && pay_tready) && cycle < 100000) @(posedge clk);
    repeat (2) @(posedge clk);
    wait_idle();

    $display("FIGURE pay_tready_edges_in_reset %0d", pay_ready_edges);
    $display("FIGURE hdr_ready_edges_in_reset %0d", hdr_ready_edges);
    $display("FIGURE beats_taken_in_reset %0d", beats_in_reset);
    $display("FIGURE records_taken_in_reset %0d", records_in_reset);
    if (cut_tid >= 0) begin
      $display("engine: %0d segment beats of tid %0d left after its last beat was taken", cut_beats, cut_tid);
    end
    check(pay_ready_edges == 0, $sformatf("pay_tready 1 at %0d edges with rst_n asserted", pay_ready_edges));
    check(hdr_ready_edges == 0, $sformatf("hdr_ready 1 at %0d edges with rst_n asserted", hdr_ready_edges));
  endtask

  // Back-to-back 1 KB responses on four connections of transmit bank 0, while unfenced sends of another
  // connection of that bank arrive through the header stream, so that some first beats meet a send's update of
  // the bank in the cycle in which they are offered. Each such start must cost the segment port one cycle.
  int lost_reads = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_seg.u_input.port_lost) lost_reads++;
  end

  task automatic run_start_collision();
    longint first_out;
    longint last_out;
    int     outputs;
    int     lost_before;
    real    rate;
    $display("engine: 1 KB responses on bank 0 beside unfenced sends of another connection of bank 0");
    for (int c = 0; c < 5; c++) set_up(10'(4 + 4 * c), 32'(32'h0010_0000 * (c + 1)), 32'h500);
    wait_idle();
    lost_before = lost_reads;
    for (int r = 0; r < 24; r++) response(10 + r, r % 4, 10'(8 + 4 * (r % 4)), 1024);
    for (int h = 0; h < 120; h++) header(ordered_record(10'd4, OP_SEND, 16'(h), 16'd64), 5);
    first_out = -1;
    last_out = -1;
    outputs = 0;
    while (beats.size() != 0 || pay_tvalid || seg_tvalid || first_out < 0) begin
      @(posedge clk);
      if (seg_tvalid && seg_tready) begin
        if (first_out < 0) first_out = cycle;
        last_out = cycle;
        outputs++;
      end
    end
    wait_idle();
    rate = real'(outputs) / real'(last_out - first_out + 1);
    $display("FIGURE segment_rate %0.4f", rate);
    $display("FIGURE lost_port_reads %0d", lost_reads - lost_before);
    $display("FIGURE segment_rate_without_lost %0.4f",
             real'(outputs) / real'(last_out - first_out + 1 - (lost_reads - lost_before)));
    check(real'(outputs) / real'(last_out - first_out + 1 - (lost_reads - lost_before)) >= 0.995,
          "segment rate below 0.995 with one cycle granted to each start that met another update");
  endtask

  // A core reset of three cycles, the least that the interface allows, while a last beat and a header are offered.
  // The readies must stay 0 with rst_n asserted, and the sweep must run, so the reset reached the core.
  task automatic run_reset_short();
    logic [9:0] conn;
    longint     released;
    conn = 10'd9;
    $display("engine: core reset of three cycles while a last payload beat and a header are offered");
    set_up(conn, 32'h0003_0000, 32'h300);
    wait_idle();
    repeat (60) @(posedge clk);
    response(4, 0, conn, 200, 0, 6);
    wait_sources();
    repeat (12) @(posedge clk);

    @(negedge clk);
    response(4, 0, conn, 200, 6);
    header(receive_record(conn, 32'h300, 16'd10, 1'b0));
    watching = 1'b1;
    #0.2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    sources_on = 1'b0;
    beats.delete();
    records.delete();
    pay_tvalid = 1'b0;
    hdr_valid = 1'b0;
    #0.2 rst_n = 1'b1;
    watching = 1'b0;
    released = cycle;
    while (!hdr_ready && cycle < 100000) @(posedge clk);
    $display("engine: hdr_ready 1 again %0d cycles after rst_n rose", cycle - released);
    check(cycle - released >= 256, "the initialization sweep did not run after the short reset");
    sources_on = 1'b1;
    while (!(hdr_ready && pay_tready) && cycle < 100000) @(posedge clk);
    repeat (2) @(posedge clk);

    wait_idle();

    $display("FIGURE pay_tready_edges_in_reset %0d", pay_ready_edges);
    $display("FIGURE hdr_ready_edges_in_reset %0d", hdr_ready_edges);
    check(pay_ready_edges == 0, $sformatf("pay_tready 1 at %0d edges with rst_n asserted", pay_ready_edges));
    check(hdr_ready_edges == 0, $sformatf("hdr_ready 1 at %0d edges with rst_n asserted", hdr_ready_edges));
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("engine: watchdog");
    $display("engine: 0 passed, 1 failed");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "late_word";
    $display("engine: test %s", test);
    reset_engine();
    if (!(hdr_ready && pay_tready)) begin
      $display("engine: the inputs never opened, so no test ran");
      $display("engine: 0 passed, 1 failed");
      $finish;
    end
    case (test)
      "late_word": run_late_word();
      "reset_ready": run_reset_ready();
      "reset_short": run_reset_short();
      "start_collision": run_start_collision();
      default: check(1'b0, $sformatf("no test named %s", test));
    endcase
    sb.report_pending();
    $display("FIGURE crc_latency_max %0d", sb.crc_latency_max);
    $display("FIGURE payload_wait_max %0d", pay_wait_max);
    $display("engine: %0d checks failed, %0d scoreboard errors", checks_failed, sb.errors);
    if (checks_failed == 0 && sb.errors == 0) begin
      $display("engine: 1 passed, 0 failed");
    end else begin
      $display("engine: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
