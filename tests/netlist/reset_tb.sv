// Four-state reset testbench

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_HALF = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  FIRST_RESET_CYCLES = 100;
  localparam int  SETTLE_CYCLES = 6;
  localparam int  OPEN_LIMIT = 1000;
  localparam int  CONTEXTS = 16;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire          tdo_en;
  logic         trst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         hdr_valid = 1'b0;
  wire          hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         pay_tvalid = 1'b0;
  wire          pay_tready;
  logic [255:0] pay_tdata = '0;
  logic [31:0]  pay_tkeep = '0;
  logic         pay_tlast = 1'b0;
  logic [3:0]   pay_tid = '0;
  logic [139:0] pay_tuser = '0;
  wire          pay_done_valid;
  wire  [3:0]   pay_done_tid;
  wire          ack_valid;
  logic         ack_ready = 1'b0;
  wire  [95:0]  ack_data;
  wire          seg_tvalid;
  logic         seg_tready = 1'b0;
  wire  [255:0] seg_tdata;
  wire  [31:0]  seg_tkeep;
  wire          seg_tlast;
  wire  [3:0]   seg_tid;
  wire  [58:0]  seg_tuser;

  toe_engine dut (.*);

  // Take the clk period from the run script, which reads it from design.json
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "give +period_ns=<ns>, the clk period");
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors = 0;
  int cycle = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("MISS in cycle %0d: %s", cycle, message);
  endtask

  `include "tap_tasks.svh"

  // Control outputs, checked on every falling edge of clk once the first reset has acted
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({hdr_ready, pay_tready, pay_done_valid, ack_valid, seg_tvalid, tdo_en})
          || (tdo_en === 1'b1 && $isunknown(tdo))) begin
        if (unknown_count < 10) begin
          fail($sformatf({"unknown control output: hdr_ready %b pay_tready %b pay_done_valid %b ack_valid %b ",
                          "seg_tvalid %b tdo_en %b tdo %b"},
                         hdr_ready, pay_tready, pay_done_valid, ack_valid, seg_tvalid, tdo_en, tdo));
        end
        unknown_count++;
      end
      if (in_reset && {hdr_ready, pay_tready, pay_done_valid, ack_valid, seg_tvalid} !== 5'b0) begin
        fail("a ready or valid is not 0 in core reset");
      end
    end
  end

  // Traffic: headers, one-beat responses on returned tids, and random sinks
  bit traffic = 1'b0;
  bit hdr_ready_seen = 1'b0;
  bit pay_tready_seen = 1'b0;
  int free_from [CONTEXTS] = '{default: -1};
  int headers = 0;
  int responses = 0;
  int returns = 0;

  task automatic new_header();
    hdr_valid = traffic & 1'($urandom);
    hdr_data = {1'b0, 1'($urandom), 10'($urandom), 116'({$urandom, $urandom, $urandom, $urandom})};
  endtask

  task automatic new_response();
    int tid;
    int length;
    pay_tvalid = 1'b0;
    if (!traffic || $urandom_range(3) != 0) begin
      return;
    end
    tid = $urandom_range(CONTEXTS - 1);
    if (free_from[tid] < 0 || free_from[tid] > cycle) begin
      return;
    end
    length = $urandom_range(32, 1);
    pay_tvalid = 1'b1;
    pay_tid = 4'(tid);
    pay_tlast = 1'b1;
    pay_tkeep = 32'((64'd1 << length) - 1);
    pay_tdata = {8{$urandom}};
    pay_tuser = {1'b0, 1'b1, 32'(length), 64'({$urandom, $urandom}), 32'($urandom), 10'(tid + 16 * $urandom_range(7))};
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      hdr_valid = 1'b0;
      pay_tvalid = 1'b0;
      for (int tid = 0; tid < CONTEXTS; tid++) begin
        free_from[tid] = -1;
      end
    end else begin
      if (hdr_valid && hdr_ready_seen) begin
        headers++;
      end
      if (!hdr_valid || hdr_ready_seen) begin
        new_header();
      end
      if (pay_tvalid && pay_tready_seen) begin
        responses++;
        free_from[pay_tid] = -1;
      end
      if (pay_done_valid === 1'b1 && !$isunknown(pay_done_tid)) begin
        returns++;
        free_from[pay_done_tid] = cycle + 1;
      end
      if (!pay_tvalid || pay_tready_seen) begin
        new_response();
      end
    end
    ack_ready = ($urandom_range(3) != 0);
    seg_tready = ($urandom_range(3) != 0);
    hdr_ready_seen = (hdr_ready === 1'b1);
    pay_tready_seen = (pay_tready === 1'b1);
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold rst_n low with the clocks running, then wait for the ports to open
  task automatic core_reset(input string label);
    int start;
    @(negedge clk);
    rst_n = 1'b0;
    clocks(SETTLE_CYCLES);
    in_reset = 1'b1;
    clocks(RESET_CYCLES - SETTLE_CYCLES);
    @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    start = cycle;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && cycle - start < OPEN_LIMIT) begin
      @(negedge clk);
    end
    if (hdr_ready !== 1'b1 || pay_tready !== 1'b1) begin
      fail($sformatf("%s: the ports did not open within %0d cycles", label, OPEN_LIMIT));
    end else begin
      $display("%s: ports open %0d cycles after the release of rst_n", label, cycle - start);
    end
  endtask

  task automatic check_idcode(input string label);
    logic [31:0] value;
    tap_read_idcode(value);
    if (value !== 32'h20E7_0001) begin
      fail($sformatf("%s: IDCODE read %h", label, value));
    end else begin
      $display("%s: IDCODE %h", label, value);
    end
  endtask

  // Run tck freely while the TAP tasks are not driving it
  bit tck_free = 1'b1;

  always begin
    #(TCK_HALF);
    if (tck_free) begin
      tck = ~tck;
    end
  end

  // Pulse trst_n in the middle of a data register scan, with tck running
  task automatic tap_reset_in_scan();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (12) tap_step(1'b0, 1'($urandom), unused);
    if (tdo_en !== 1'b1) begin
      fail($sformatf("tdo_en %b in Shift-DR", tdo_en));
    end
    trst_n = 1'b0;
    repeat (2) tap_step(1'b0, 1'($urandom), unused);
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en %b under trst_n", tdo_en));
    end
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("reset: seed %0d", seed);

    // Both resets from the unknown start, with the clocks running
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clocks(SETTLE_CYCLES);
    checking = 1'b1;
    in_reset = 1'b1;
    clocks(FIRST_RESET_CYCLES - SETTLE_CYCLES);
    wait (tck == 1'b0);
    tck_free = 1'b0;
    #1;
    trst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;

    // Wait for both ports, since the random sinks may close pay_tready again later
    begin
      int start;
      start = cycle;
      while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && cycle - start < OPEN_LIMIT) begin
        @(negedge clk);
      end
    end
    if (hdr_ready !== 1'b1 || pay_tready !== 1'b1) begin
      fail("first reset: the ports did not open");
    end
    $display("first reset: released, hdr_ready %b pay_tready %b", hdr_ready, pay_tready);

    // Traffic, and the TAP after its reset
    traffic = 1'b1;
    tap_idle(1);
    fork
      clocks(400);
      check_idcode("after both resets");
    join

    // Core reset alone in mid-traffic
    core_reset("rst_n alone");
    clocks(400);

    // TAP reset alone in mid-scan and in mid-traffic
    tap_reset_in_scan();
    check_idcode("trst_n alone");
    clocks(200);
    traffic = 1'b0;
    clocks(100);

    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE headers %0d", headers);
    $display("FIGURE responses %0d", responses);
    $display("FIGURE tid_returns %0d", returns);
    $display("FIGURE unknown_control_cycles %0d", unknown_count);
    if (errors != 0 || checked_cycles == 0) begin
      $display("RESET FAIL %0d misses", errors);
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200_000);
    $display("RESET FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
