// Memory BIST procedure replayed through the TAP

module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_HALF = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  OPEN_LIMIT = 1000;

  // Ports, with the functional inputs idle and both sinks ready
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
  logic         ack_ready = 1'b1;
  wire  [95:0]  ack_data;
  wire          seg_tvalid;
  logic         seg_tready = 1'b1;
  wire  [255:0] seg_tdata;
  wire  [31:0]  seg_tkeep;
  wire          seg_tlast;
  wire  [3:0]   seg_tid;
  wire  [58:0]  seg_tuser;

  toe_engine dut (.*);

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

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Print each fall and rise of hdr_ready, which BIST entry closes and the exit reopens
  always @(hdr_ready) begin
    if (rst_n === 1'b1) begin
      $display("FIGURE hdr_ready %b in cycle %0d", hdr_ready, cycle);
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Print the bits that one scan shifted out, the first shifted last
  task automatic print_scan(input int scan, input int length, input logic [63:0] bits);
    $display("SCAN %0d length %0d tdo %h", scan, length, bits & ((64'd1 << length) - 1));
  endtask

  initial begin
    string       path;
    string       line;
    int          file;
    int          fields;
    int          row;
    int          vector_cycle;
    int          trst_value;
    int          tms_value;
    int          tdi_value;
    int          expected;
    int          mask;
    int          scan;
    int          bit_index;
    int          last_scan;
    int          last_length;
    logic [63:0] shifted;
    logic        sampled;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $display("bist: replaying %s", path);

    // Reset both domains from the unknown start and wait for the sweep
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clocks(RESET_CYCLES);
    trst_n = 1'b1;
    rst_n = 1'b1;
    while (hdr_ready !== 1'b1 && cycle < RESET_CYCLES + OPEN_LIMIT) begin
      @(negedge clk);
    end
    if (hdr_ready !== 1'b1) begin
      errors++;
      $display("MISS hdr_ready not 1 within %0d cycles of the reset", OPEN_LIMIT);
    end
    $display("FIGURE reset_to_ready %0d", cycle - RESET_CYCLES);

    // One TCK cycle a row, tdo strobed just before the rising edge
    row = 0;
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
          errors++;
          $display("MISS row %0d not read: %s", row, line);
        end
        continue;
      end
      if (scan != last_scan && last_scan != 0) begin
        print_scan(last_scan, last_length, shifted);
        shifted = '0;
      end
      trst_n = trst_value[0];
      tms = tms_value[0];
      tdi = tdi_value[0];
      #(TCK_HALF);
      sampled = tdo;
      if (scan != 0 && bit_index < 64) begin
        shifted[bit_index] = sampled;
        last_length = bit_index + 1;
      end
      if (mask != 0 && sampled !== expected[0]) begin
        errors++;
        $display("MISS vector %0d scan %0d bit %0d: tdo %b, expected %0d", vector_cycle, scan, bit_index, sampled,
                 expected);
      end
      last_scan = scan;
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      row++;
    end
    if (last_scan != 0) begin
      print_scan(last_scan, last_length, shifted);
    end
    $fclose(file);
    if (row == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("bist: %0d vectors replayed", row);

    if (errors != 0) begin
      $display("BIST FAIL %0d misses", errors);
      $fatal(1, "BIST procedure failed");
    end
    $display("BIST PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200_000);
    $display("BIST FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
