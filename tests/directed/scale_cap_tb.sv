// Window-scale cap and version testbench

module scale_cap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int ACK_LIMIT = 7;
  localparam int DRAIN_LIMIT = 2000;
  localparam real TCK_HALF = 20.0;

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

  longint edges = 0;
  always @(posedge clk)
    edges <= edges + 1;

  int errors = 0;
  int acks_checked = 0;
  int responses_checked = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @edge %0d: %s", edges, message);
  endfunction

  // Records to send, each with the descriptor it must give
  typedef struct {
    logic [127:0] record;
    int spacing;
    bit answers;
    logic [95:0] answer;
    string label;
  } item_t;
  item_t items [$];

  // Expected descriptors: ACKs in order, configuration responses in order for each target
  typedef struct {
    logic [95:0] data;
    longint accepted;
    string label;
  } expect_t;
  expect_t ack_expect [$];
  expect_t config_expect [4][$];

  // Cycles from a scale-15 write to the segment behind it
  int write_gaps [4] = '{1, 2, 3, 8};

  // Receive state of each connection as the bench expects it to be stored
  logic [31:0] rcv_nxt [1024];
  logic [19:0] rcv_window [1024];
  logic [3:0] rcv_scale [1024];
  logic [7:0] rcv_count [1024];

  function automatic logic [95:0] ack_descriptor(input logic [9:0] conn, input bit duplicate, input bit update);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
    d[DESC_CONN_HI:DESC_CONN_LO] = conn;
    d[ACK_NUMBER_HI:ACK_NUMBER_LO] = rcv_nxt[conn];
    d[ACK_WINDOW_HI:ACK_WINDOW_LO] = advertised(rcv_window[conn], rcv_scale[conn]);
    d[ACK_DUPLICATE] = duplicate;
    d[ACK_UPDATE] = update;
    return d;
  endfunction

  function automatic logic [95:0] config_response(input logic [9:0] address, input logic [1:0] target,
                                                  input logic [81:0] data);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
    d[DESC_CONN_HI:DESC_CONN_LO] = address;
    d[CRSP_TARGET_HI:CRSP_TARGET_LO] = target;
    d[81:0] = data;
    return d;
  endfunction

  function automatic string after(input int spacing);
    return (spacing > 0) ? $sformatf(", %0d cycles after the record before", spacing) : "";
  endfunction

  // Queue one record; spacing > 0 asks for it to be taken exactly that many cycles after the one before
  function automatic void send(input logic [127:0] record, input int spacing, input bit answers,
                               input logic [95:0] answer, input string label);
    item_t item;
    item.record = record;
    item.spacing = spacing;
    item.answers = answers;
    item.answer = answer;
    item.label = label;
    items.push_back(item);
  endfunction

  // Record steps, each updating the expected state first
  function automatic void receive_write(input logic [9:0] conn, input logic [31:0] next, input logic [19:0] window,
                                        input logic [3:0] scale, input logic [3:0] stored, input logic [7:0] count,
                                        input int spacing = 0);
    rcv_nxt[conn] = next;
    rcv_window[conn] = window;
    rcv_scale[conn] = stored;
    rcv_count[conn] = count;
    send(config_record(conn, CFG_RECEIVE, 0, receive_word(next, window, scale, count)), spacing, 0, '0,
         $sformatf("receive write conn %0d scale %0d", conn, scale));
  endfunction

  function automatic void receive_read(input logic [9:0] conn, input int spacing = 0);
    send(config_record(conn, CFG_RECEIVE, 1, '0), spacing, 1,
         config_response(conn, CFG_RECEIVE, {18'd0, rcv_nxt[conn], rcv_window[conn], rcv_scale[conn], rcv_count[conn]}),
         $sformatf("receive read conn %0d%s", conn, after(spacing)));
  endfunction

  function automatic void segment(input logic [9:0] conn, input logic [31:0] seq, input logic [15:0] length,
                                  input int spacing = 0);
    bit acceptable;
    string name;
    acceptable = (seq == rcv_nxt[conn]) && ({4'd0, length} <= rcv_window[conn]);
    if (acceptable) begin
      rcv_nxt[conn] = rcv_nxt[conn] + 32'(length);
      rcv_window[conn] = rcv_window[conn] - 20'(length);
      if (length != 0)
        rcv_count[conn] = rcv_count[conn] + 8'd1;
    end
    name = acceptable ? "segment" : "duplicate";
    send(receive_record(conn, seq, length, 1), spacing, 1, ack_descriptor(conn, !acceptable, 0),
         $sformatf("%s conn %0d length %0d%s", name, conn, length, after(spacing)));
  endfunction

  function automatic void credit(input logic [9:0] conn, input logic [19:0] bytes, input int spacing = 0);
    logic [20:0] sum;
    sum = {1'b0, rcv_window[conn]} + {1'b0, bytes};
    rcv_window[conn] = sum[20] ? 20'hFFFFF : sum[19:0];
    send(credit_record(conn, bytes), spacing, 1, ack_descriptor(conn, 0, 1),
         $sformatf("credit conn %0d%s", conn, after(spacing)));
  endfunction

  function automatic void global_write(input logic [9:0] address, input logic [31:0] value, input int spacing = 0);
    send(config_record(address, CFG_GLOBAL, 0, {64'd0, value}), spacing, 0, '0,
         $sformatf("global write %03h", address));
  endfunction

  function automatic void global_read(input logic [9:0] address, input logic [31:0] value, input int spacing = 0);
    send(config_record(address, CFG_GLOBAL, 1, '0), spacing, 1, config_response(address, CFG_GLOBAL, {50'd0, value}),
         $sformatf("global read %03h", address));
  endfunction

  // Drive records and take descriptors at the falling edge. hdr_ready and the ACK port come from registers, so
  // what is seen here holds through the next rising edge.
  bit armed = 0;
  bit offered = 0;
  bit ready_seen = 0;
  int idle_left = -1;
  item_t current;
  longint last_accepted = 0;
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({ack_valid, hdr_ready}))
        fail($sformatf("ack_valid %b hdr_ready %b", ack_valid, hdr_ready));
      else if (ack_valid)
        take_descriptor(ack_data);
    end

    // The record offered before this edge was taken at it
    if (offered && ready_seen) begin
      if (current.spacing > 0 && edges - last_accepted != current.spacing)
        fail($sformatf("stimulus: %s taken %0d cycles after the record before", current.label,
                       edges - last_accepted));
      last_accepted = edges;
      if (current.answers) begin
        expect_t e;
        e.data = current.answer;
        e.accepted = edges;
        e.label = current.label;
        if (current.answer[DESC_KIND_HI:DESC_KIND_LO] == DESC_ACK)
          ack_expect.push_back(e);
        else
          config_expect[current.answer[CRSP_TARGET_HI:CRSP_TARGET_LO]].push_back(e);
      end
      offered = 0;
      hdr_valid = 0;
      hdr_data = '0;
    end

    // Offer the next record after its idle cycles
    if (!offered && items.size() > 0) begin
      if (idle_left < 0)
        idle_left = (items[0].spacing > 1) ? items[0].spacing - 1 : 0;
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        current = items.pop_front();
        hdr_data = current.record;
        hdr_valid = 1;
        offered = 1;
        idle_left = -1;
      end
    end
    ready_seen = (hdr_ready === 1'b1);
  end

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [1:0] target;
    if ($isunknown(data)) begin
      fail($sformatf("descriptor %h has unknown bits", data));
      return;
    end
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    if (data[DESC_KIND_HI:DESC_KIND_LO] == DESC_ACK) begin
      if (ack_expect.size() == 0) begin
        fail($sformatf("ACK descriptor %h not expected", data));
        return;
      end
      e = ack_expect.pop_front();
      acks_checked++;
      if (edges - e.accepted > ACK_LIMIT)
        fail($sformatf("%s: ACK valid %0d cycles after its header", e.label, edges - e.accepted));
    end else if (data[DESC_KIND_HI:DESC_KIND_LO] == DESC_CONFIG && config_expect[target].size() > 0) begin
      e = config_expect[target].pop_front();
      responses_checked++;
    end else begin
      fail($sformatf("descriptor %h not expected", data));
      return;
    end
    if (data !== e.data)
      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
  endfunction

  function automatic bit drained();
    return items.size() == 0 && !offered && ack_expect.size() == 0 && config_expect[CFG_GLOBAL].size() == 0 &&
           config_expect[CFG_RECEIVE].size() == 0 && config_expect[CFG_TRANSMIT].size() == 0;
  endfunction

  task automatic wait_drained(input string step);
    int waited;
    waited = 0;
    while (!drained() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s: %0d records unsent, %0d ACKs and %0d/%0d/%0d configuration responses missing", step,
                     items.size(), ack_expect.size(), config_expect[CFG_GLOBAL].size(),
                     config_expect[CFG_RECEIVE].size(), config_expect[CFG_TRANSMIT].size()));
      items.delete();
      ack_expect.delete();
      for (int t = 0; t < 4; t++)
        config_expect[t].delete();
    end
    repeat (8) @(negedge clk);
    $display("bench: %s done, %0d errors so far", step, errors);
  endtask

  // TAP: tms and tdi change while tck is low, and tdo is read just before the rising edge
  logic tdo_en_seen;
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tdo_en_seen = tdo_en;
    tck = 1;
    #(TCK_HALF);
    tck = 0;
  endtask

  task automatic tap_shift(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      if (tdo_en_seen !== 1'b1)
        fail("tdo_en not 1 in a shift state");
      captured[i] = bit_out;
    end
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic [31:0] shifted;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_shift(4, {28'd0, code}, shifted);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    captured = shifted[3:0];
  endtask

  task automatic tap_data(input int length, output logic [31:0] captured);
    logic unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_shift(length, 32'd0, captured);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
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
    logic [3:0] ir;
    logic [31:0] id;
    logic unused;
    logic [95:0] transmit;
    int waited;
    string test_name;
    test_name = "scale_cap";
    void'($value$plusargs("test=%s", test_name));
    $display("bench: test %s, period %.4f ns", test_name, period_ns);
    if (test_name != "scale_cap") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset both domains, then wait for the sweep and the tid returns. Both resets fall after time 0, because the
    // TAP's registers clear only on the falling edge of trst_n while tck is stopped.
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      $display("bench: the ports never opened, so no check ran");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ports open %0d cycles after reset", waited);
    @(negedge clk);
    armed = 1;

    // IDCODE is the instruction after a TAP reset, then loaded again
    tap_step(0, 0, unused);
    tap_data(32, id);
    if (id !== 32'h20E7_0001)
      fail($sformatf("IDCODE after trst_n %h, expected 20e70001", id));
    tap_instruction(IR_IDCODE, ir);
    if (ir !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", ir));
    tap_data(32, id);
    if (id !== 32'h20E7_0001)
      fail($sformatf("IDCODE %h, expected 20e70001", id));
    $display("bench: IDCODE %h", id);

    // ID register at NUM_CONTEXTS 8, and SCRATCH with bits 11:8 set, read at once and later
    global_write(REG_SCRATCH, 32'h0000_0F00);
    global_read(REG_SCRATCH, 32'h0000_0F00, 1);
    global_read(REG_ID, 32'h70E1_0208);
    wait_drained("ID and SCRATCH");
    repeat (20) @(negedge clk);
    global_read(REG_SCRATCH, 32'h0000_0F00);
    global_read(REG_ID, 32'h70E1_0208);
    wait_drained("ID and SCRATCH later");

    // Transmit state with send sequence bits 11:8 at 0xF, read back unchanged at once and later
    transmit = transmit_word(32'hA5A5_AF5A, 9'h0F5, 1460, 1, 1);
    send(config_record(10'd9, CFG_TRANSMIT, 0, transmit), 0, 0, '0, "transmit write conn 9");
    send(config_record(10'd9, CFG_TRANSMIT, 1, '0), 1, 1, config_response(10'd9, CFG_TRANSMIT, {25'd0, transmit[56:0]}),
         "transmit read conn 9 at once");
    wait_drained("transmit state");
    repeat (20) @(negedge clk);
    send(config_record(10'd9, CFG_TRANSMIT, 1, '0), 0, 1, config_response(10'd9, CFG_TRANSMIT, {25'd0, transmit[56:0]}),
         "transmit read conn 9 later");
    wait_drained("transmit state later");

    // Scales 14 and 7 stored as written, seen by a segment right behind the write and read back
    receive_write(10'd20, 32'h1000_0000, 20'hFFFFF, 4'd14, 4'd14, 8'd0);
    segment(10'd20, 32'h1000_0000, 16'd100, 1);
    receive_read(10'd20, 1);
    wait_drained("scale 14");
    receive_write(10'd22, 32'h2000_0000, 20'hFFFFF, 4'd7, 4'd7, 8'd0);
    segment(10'd22, 32'h2000_0000, 16'd100, 1);
    receive_read(10'd22, 1);
    wait_drained("scale 7");

    // Scale 15: an acceptable segment 1, 2, 3 and 8 cycles after the write, each advertising window >> 14
    foreach (write_gaps[i]) begin
      int gap;
      gap = write_gaps[i];
      receive_write(10'd21, 32'h3000_0000 + 32'(gap << 20), 20'hFFFFF - 20'(gap * 4099), 4'd15, 4'd14, 8'(gap));
      segment(10'd21, 32'h3000_0000 + 32'(gap << 20), 16'(200 * gap), gap);
      wait_drained($sformatf("scale 15, segment %0d cycles after the write", gap));
    end

    // Scale 15: segments 1, 2 and 3 cycles after the write back to back, then a credit and a duplicate
    receive_write(10'd21, 32'hFFFF_FF00, 20'h7FFFF, 4'd15, 4'd14, 8'd200);
    segment(10'd21, 32'hFFFF_FF00, 16'h0100, 1);
    segment(10'd21, 32'h0000_0000, 16'h4000, 1);
    segment(10'd21, 32'h0000_4000, 16'h0010, 1);
    credit(10'd21, 20'h8_0000, 1);
    segment(10'd21, 32'h0000_3FFF, 16'h0001, 1);
    receive_read(10'd21, 1);
    wait_drained("scale 15, back-to-back records");

    // Scale 15: a credit to saturation right behind the write and a duplicate, then after another write a segment,
    // a credit and an over-window segment
    receive_write(10'd21, 32'h0040_0000, 20'h0_4000, 4'd15, 4'd14, 8'd0);
    credit(10'd21, 20'hF_FFFF, 1);
    segment(10'd21, 32'h003F_FFF0, 16'h0010, 2);
    segment(10'd21, 32'h0040_0000, 16'hFFFF, 3);
    receive_write(10'd21, 32'h0040_0000, 20'h0_C000, 4'd15, 4'd14, 8'd0, 4);
    segment(10'd21, 32'h0040_0000, 16'h0100, 1);
    credit(10'd21, 20'h0_0100, 2);
    segment(10'd21, 32'h0040_0100, 16'hC001, 1);
    wait_drained("scale 15, credit and duplicate");

    // Scale 15 read back 1, 2 and 3 cycles after the write, then later
    for (int gap = 1; gap <= 3; gap++) begin
      receive_write(10'd23, 32'hCAFE_0000 + 32'(gap), 20'hABCDE, 4'd15, 4'd14, 8'(gap * 17));
      receive_read(10'd23, gap);
      wait_drained($sformatf("scale 15, read %0d cycles after the write", gap));
    end
    repeat (40) @(negedge clk);
    receive_read(10'd23);
    receive_read(10'd21);
    receive_read(10'd20);
    receive_read(10'd22);
    wait_drained("later reads");

    // A scale of 15 in a connection of every receive bank, each read back
    for (int bank = 0; bank < 8; bank++) begin
      receive_write(10'(64 + bank), 32'(bank), 20'(bank * 1000 + 65536), 4'd15, 4'd14, 8'(bank));
      segment(10'(64 + bank), 32'(bank), 16'd1, 1);
    end
    for (int bank = 0; bank < 8; bank++)
      receive_read(10'(64 + bank));
    wait_drained("every receive bank");

    $display("bench: %0d ACK descriptors and %0d configuration responses checked", acks_checked, responses_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
