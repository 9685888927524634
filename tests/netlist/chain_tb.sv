// Two engines in one JTAG chain

module chain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_HALF = 20.0;
  localparam int  ENGINES = 2;
  localparam int  RESET_CYCLES = 16;
  localparam int  OPEN_LIMIT = 1000;
  localparam int  SCAN_BITS = 128;

  // Shared clocks, resets and TAP inputs
  logic clk = 1'b0;
  logic rst_n;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n;

  // Chain links: engine_tdi[0] is the board's TDI, board_tdo the board's TDO
  wire [ENGINES-1:0] engine_tdi;
  wire [ENGINES-1:0] engine_tdo;
  wire [ENGINES-1:0] engine_tdo_en;
  wire [ENGINES-1:0] hdr_ready;
  wire               board_tdo;

  // Each tdo reaches the next input through a board buffer enabled by its tdo_en. A disabled buffer leaves the
  // next engine's tdi at 1, the level of the TDI pull-up that IEEE 1149.1 asks for, and board TDO floating.
  assign engine_tdi[0] = tdi;
  for (genvar engine = 1; engine < ENGINES; engine++) begin : link
    assign engine_tdi[engine] = (engine_tdo_en[engine - 1] === 1'b1) ? engine_tdo[engine - 1] : 1'b1;
  end
  assign board_tdo = (engine_tdo_en[ENGINES - 1] === 1'b1) ? engine_tdo[ENGINES - 1] : 1'bz;

  // Two instances of the netlist, each with its own macro models, functional inputs idle and sinks ready
  for (genvar engine = 0; engine < ENGINES; engine++) begin : engine_
    wire [15:0]  scan_out;
    wire         pay_tready;
    wire         pay_done_valid;
    wire  [3:0]  pay_done_tid;
    wire         ack_valid;
    wire  [95:0] ack_data;
    wire         seg_tvalid;
    wire [255:0] seg_tdata;
    wire  [31:0] seg_tkeep;
    wire         seg_tlast;
    wire  [3:0]  seg_tid;
    wire  [58:0] seg_tuser;

    toe_engine dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .tck           (tck),
      .tms           (tms),
      .tdi           (engine_tdi[engine]),
      .tdo           (engine_tdo[engine]),
      .tdo_en        (engine_tdo_en[engine]),
      .trst_n        (trst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (16'd0),
      .scan_out      (scan_out),
      .hdr_valid     (1'b0),
      .hdr_ready     (hdr_ready[engine]),
      .hdr_data      (128'd0),
      .pay_tvalid    (1'b0),
      .pay_tready    (pay_tready),
      .pay_tdata     (256'd0),
      .pay_tkeep     (32'd0),
      .pay_tlast     (1'b0),
      .pay_tid       (4'd0),
      .pay_tuser     (140'd0),
      .pay_done_valid(pay_done_valid),
      .pay_done_tid  (pay_done_tid),
      .ack_valid     (ack_valid),
      .ack_ready     (1'b1),
      .ack_data      (ack_data),
      .seg_tvalid    (seg_tvalid),
      .seg_tready    (1'b1),
      .seg_tdata     (seg_tdata),
      .seg_tkeep     (seg_tkeep),
      .seg_tlast     (seg_tlast),
      .seg_tid       (seg_tid),
      .seg_tuser     (seg_tuser)
    );
  end

  // Run clk at the period that the run script reads from design.json
  // Its edges start off tck's, since the two clocks are asynchronous.
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "give +period_ns=<ns>, the clk period");
    end
    #(period_ns * 0.185);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  int misses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Print the bits that one scan shifted out, the first shifted last
  task automatic print_scan(input string name, input int scan, input int length, input logic [SCAN_BITS-1:0] bits);
    $display("SCAN %s %0d length %0d tdo %h", name, scan, length, bits & ((SCAN_BITS'(1) << length) - 1));
  endtask

  // Hold rst_n low, then wait until both engines have swept their state and opened
  task automatic core_reset();
    int start;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (hdr_ready !== '1 && cycle < start + OPEN_LIMIT) begin
      @(negedge clk);
    end
    if (hdr_ready !== '1) begin
      misses++;
      $display("MISS core reset: hdr_ready %b, not all 1 within %0d cycles", hdr_ready, OPEN_LIMIT);
    end
    $display("chain: core reset, both engines open after %0d cycles", cycle - start);
  endtask

  // Replay one TCK vector table, one row a TCK cycle, with board TDO strobed just before the rising edge
  task automatic play(input string name, input string path);
    string                line;
    int                   file;
    int                   fields;
    int                   rows;
    int                   found;
    int                   vector_cycle;
    int                   trst_value;
    int                   tms_value;
    int                   tdi_value;
    int                   expected;
    int                   mask;
    int                   scan;
    int                   bit_index;
    int                   last_scan;
    int                   last_length;
    logic [SCAN_BITS-1:0] shifted;
    logic                 sampled;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $display("PROCEDURE %s begin, %s", name, path);
    rows = 0;
    found = 0;
    last_scan = 0;
    last_length = 0;
    shifted = '0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d", vector_cycle, trst_value, tms_value, tdi_value, expected,
                       mask, scan, bit_index);
      if (fields != 8) begin
        if (fields > 0) begin
          $fatal(1, "%s: row %0d not read: %s", path, rows, line);
        end
        continue;
      end
      if (scan != last_scan && last_scan != 0) begin
        print_scan(name, last_scan, last_length, shifted);
        shifted = '0;
      end
      trst_n = trst_value[0];
      tms = tms_value[0];
      tdi = tdi_value[0];
      #(TCK_HALF);
      sampled = board_tdo;

      // Every engine shifts at this edge, so every buffer must be on
      if (scan != 0 && engine_tdo_en !== '1) begin
        misses++;
        found++;
        $display("MISS %s vector %0d scan %0d bit %0d: tdo_en %b during a shift", name, vector_cycle, scan, bit_index,
                 engine_tdo_en);
      end
      if (scan != 0 && bit_index < SCAN_BITS) begin
        shifted[bit_index] = sampled;
        last_length = bit_index + 1;
      end
      if (mask != 0 && sampled !== expected[0]) begin
        misses++;
        found++;
        $display("MISS %s vector %0d scan %0d bit %0d: tdo %b, expected %0d", name, vector_cycle, scan, bit_index,
                 sampled, expected);
      end
      last_scan = scan;
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      rows++;
    end
    if (last_scan != 0) begin
      print_scan(name, last_scan, last_length, shifted);
    end
    $fclose(file);
    if (rows == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("PROCEDURE %s end, %0d vectors, %0d misses", name, rows, found);
  endtask

  // Run the playlist: "reset" resets the core, "play NAME FILE" replays one procedure
  initial begin
    string playlist;
    string line;
    string command;
    string name;
    string path;
    int    file;
    int    steps;
    int    fields;

    if (!$value$plusargs("playlist=%s", playlist)) begin
      $fatal(1, "give +playlist=FILE");
    end
    file = $fopen(playlist, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", playlist);
    end

    // Reset both domains from the unknown start
    #0.1;
    trst_n = 1'b0;
    core_reset();
    trst_n = 1'b1;

    steps = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      command = "";
      fields = $sscanf(line, "%s %s %s", command, name, path);
      if (fields <= 0 || command == "") begin
        continue;
      end
      if (command == "reset" && fields == 1) begin
        core_reset();
      end else if (command == "play" && fields == 3) begin
        play(name, path);
      end else begin
        $fatal(1, "%s: step not understood: %s", playlist, line);
      end
      steps++;
    end
    $fclose(file);
    if (steps == 0) begin
      $fatal(1, "no steps in %s", playlist);
    end
    $display("chain: %0d steps, %0d misses", steps, misses);
    $display("CHAIN REPLAYED");
    $finish;
  end

  // Stop a hung run
  initial begin
    int limit_us;
    if (!$value$plusargs("time_limit_us=%d", limit_us)) begin
      limit_us = 400;
    end
    #(limit_us * 1us);
    $display("CHAIN FAIL time-out after %0d us", limit_us);
    $fatal(1, "time-out");
  end

endmodule
