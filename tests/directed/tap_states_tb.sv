// TAP pause states and MBIST_CTRL testbench

module tap_states_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_HALF = 20.0;
  localparam int PAUSE_CYCLES = 6;
  localparam int OPEN_LIMIT = 2000;
  localparam int BIST_WAIT_TCK = 100;
  localparam int MARCH_CYCLES = 2568;
  localparam int SWEEP_CYCLES = 256;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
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
  logic [139:0] pay_tuser = '0;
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
  wire [58:0] seg_tuser;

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

  // Errors, counted for the whole run and for the case in progress
  int errors = 0;
  int case_errors = 0;
  string case_name = "reset";
  string results [$];

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR @edge %0d: case %s: %s", edges, case_name, message);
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
    else
      verdict = $sformatf("FAIL, %0d error%s", case_errors, (case_errors == 1) ? "" : "s");
    results.push_back($sformatf("case %s %s", case_name, verdict));
    $display("bench: case %s %s", case_name, verdict);
  endfunction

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
  longint tck_count = 0;
  longint update_dr_edge = 0;
  int pause_samples = 0;

  // Drive tms and tdi while tck is low, and read tdo and tdo_en just before the rising edge. The bench checks
  // tdo_en in every state, because the port table gives it as 1 in the two shift states and nowhere else.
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
    if (shifting && $isunknown(tdo))
      fail($sformatf("tdo %b in %s", tdo, tap_state.name()));
    if (tap_state == PAUSE_DR || tap_state == PAUSE_IR)
      pause_samples++;
    tck = 1;
    tap_state = next_state(tap_state, tms_value);
    tck_count++;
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

  // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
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
    captured = shifted[3:0];
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic [3:0] captured;
    tap_instruction(code, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b loading %s, expected %b", captured, name, IR_CAPTURE));
  endtask

  // From Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    expect_state(RUN_TEST_IDLE);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    expect_state(SHIFT_DR);
    tap_shift(length, value, 1, captured);
    tap_move(1);
    tap_move(0);
    expect_state(RUN_TEST_IDLE);
  endtask

  task automatic wait_ports_open(input int limit, output int waited);
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // First edge at which hdr_ready is 1 again after a BIST start
  bit watch_reopen = 0;
  longint reopen_edge = -1;
  always @(negedge clk)
    if (watch_reopen && reopen_edge < 0 && hdr_ready === 1'b1)
      reopen_edge = edges;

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
    logic [31:0] expected_idcode;
    logic [31:0] id;
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic [31:0] shifted;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [3:0] ir;
    logic [13:0] first_select;
    logic [13:0] second_select;
    longint start_tck;
    longint start_edge;
    longint second_edge;
    int waited;
    string test_name;

    test_name = "tap_states";
    void'($value$plusargs("test=%s", test_name));
    expected_idcode = 32'h20E7_0001;
    void'($value$plusargs("expect_idcode=%h", expected_idcode));
    $display("bench: test %s, period %.4f ns, tck %.1f ns, IDCODE expected %h", test_name, period_ns,
             2.0 * TCK_HALF, expected_idcode);
    if (test_name != "tap_states") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset both domains with tck stopped, then wait for the sweep and the tid returns
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ports_open(OPEN_LIMIT, waited);
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      $display("bench: the ports never opened, so no check ran");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ports open %0d cycles after reset", waited);

    // Case a: IDCODE after trst_n, read in two halves around Pause-DR
    begin_case("a", "IDCODE after trst_n in two halves around Pause-DR");
    expect_state(TEST_LOGIC_RESET);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    expect_state(SHIFT_DR);
    tap_shift(16, 32'd0, 1, low_half);
    expect_state(EXIT1_DR);
    tap_move(0);
    expect_state(PAUSE_DR);
    pause_samples = 0;
    repeat (PAUSE_CYCLES)
      tap_move(0);
    tap_move(1);
    expect_state(EXIT2_DR);
    if (pause_samples != PAUSE_CYCLES + 1)
      fail($sformatf("stimulus: %0d tck cycles in Pause-DR, expected %0d", pause_samples, PAUSE_CYCLES + 1));
    tap_move(0);
    expect_state(SHIFT_DR);
    tap_shift(16, 32'd0, 1, high_half);
    expect_state(EXIT1_DR);
    tap_move(1);
    tap_move(0);
    expect_state(RUN_TEST_IDLE);
    id = {high_half[15:0], low_half[15:0]};
    $display("bench: case a read %h (%0d tck cycles in Pause-DR)", id, pause_samples);
    if (id !== expected_idcode)
      fail($sformatf("IDCODE read in two halves %h, expected %h", id, expected_idcode));
    end_case();

    // Case b: Capture-DR straight to Exit1-DR and Update-DR, then a whole IDCODE read
    begin_case("b", "Capture-DR left at once for Exit1-DR, then an IDCODE read");
    tap_move(1);
    tap_move(0);
    expect_state(CAPTURE_DR);
    tap_move(1);
    expect_state(EXIT1_DR);
    tap_move(1);
    expect_state(UPDATE_DR);
    tap_move(0);
    tap_data(32, 32'd0, id);
    $display("bench: case b read %h", id);
    if (id !== expected_idcode)
      fail($sformatf("IDCODE after an empty scan %h, expected %h", id, expected_idcode));
    end_case();

    // Case c: BYPASS loaded in two halves around Pause-IR, then the one-bit register
    begin_case("c", "BYPASS loaded in two halves around Pause-IR, then a bypass scan");
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    expect_state(SHIFT_IR);
    tap_shift(2, {30'd0, IR_BYPASS[1:0]}, 1, low_half);
    expect_state(EXIT1_IR);
    tap_move(0);
    expect_state(PAUSE_IR);
    pause_samples = 0;
    repeat (PAUSE_CYCLES)
      tap_move(0);
    tap_move(1);
    expect_state(EXIT2_IR);
    if (pause_samples != PAUSE_CYCLES + 1)
      fail($sformatf("stimulus: %0d tck cycles in Pause-IR, expected %0d", pause_samples, PAUSE_CYCLES + 1));
    tap_move(0);
    expect_state(SHIFT_IR);
    tap_shift(2, {30'd0, IR_BYPASS[3:2]}, 1, high_half);
    expect_state(EXIT1_IR);
    tap_move(1);
    expect_state(UPDATE_IR);
    tap_move(0);
    ir = {high_half[1:0], low_half[1:0]};
    $display("bench: case c instruction register shifted out %b", ir);
    if (ir !== IR_CAPTURE)
      fail($sformatf("instruction register shifted out %b around Pause-IR, expected %b", ir, IR_CAPTURE));

    // Expect the captured 0 first, then tdi one bit late
    pattern = 32'h0000_00B5;
    tap_data(9, pattern, shifted);
    expected = {pattern[30:0], 1'b0} & 32'h1FF;
    $display("bench: case c bypass scan of %b gave %b", pattern[8:0], shifted[8:0]);
    if (shifted !== expected)
      fail($sformatf("bypass scan of %b gave %b, expected %b", pattern[8:0], shifted[8:0], expected[8:0]));
    end_case();

    // Case d: Capture-IR straight to Exit1-IR, through Pause-IR and Exit2-IR to Update-IR
    begin_case("d", "Capture-IR left at once, Pause-IR, Exit2-IR to Update-IR, then an IDCODE read");
    tap_move(1);
    tap_move(1);
    tap_move(0);
    expect_state(CAPTURE_IR);
    tap_move(1);
    expect_state(EXIT1_IR);
    tap_move(0);
    expect_state(PAUSE_IR);
    pause_samples = 0;
    repeat (PAUSE_CYCLES)
      tap_move(0);
    tap_move(1);
    expect_state(EXIT2_IR);
    if (pause_samples != PAUSE_CYCLES + 1)
      fail($sformatf("stimulus: %0d tck cycles in Pause-IR, expected %0d", pause_samples, PAUSE_CYCLES + 1));
    tap_move(1);
    expect_state(UPDATE_IR);
    tap_move(0);
    tap_data(32, 32'd0, id);
    $display("bench: case d read %h", id);
    if (id !== expected_idcode)
      fail($sformatf("data register after an unshifted instruction scan %h, expected IDCODE %h", id,
                     expected_idcode));
    end_case();

    // Case e: a second start while a run is requested keeps the first select
    begin_case("e", "MBIST_CTRL updated again during a run, then MBIST_STATUS");
    first_select = 14'b01_0010_0010_0001;
    second_select = 14'b10_0000_0000_0110;
    load_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
    tap_data(15, {17'd0, first_select, 1'b1}, shifted);
    start_tck = tck_count;
    start_edge = update_dr_edge;
    watch_reopen = 1;
    $display("bench: case e start with select %b, captured %b before it", first_select, shifted[14:0]);
    if (shifted[14:0] !== 15'd0)
      fail($sformatf("MBIST_CTRL captured %b after the TAP and core resets, expected all 0", shifted[14:0]));

    // Expect the run entered, then request again with another select
    if (hdr_ready !== 1'b0)
      fail($sformatf("hdr_ready %b %0d tck cycles after the start, expected 0 in a run", hdr_ready,
                     tck_count - start_tck));
    tap_data(15, {17'd0, second_select, 1'b1}, shifted);
    second_edge = update_dr_edge;
    $display("bench: case e second start with select %b, captured %b before it", second_select, shifted[14:0]);
    if (shifted[14:0] !== {first_select, 1'b1})
      fail($sformatf("MBIST_CTRL captured %b before the second start, expected %b", shifted[14:0],
                     {first_select, 1'b1}));

    // Read the select and start in force, writing the same request again
    tap_data(15, {17'd0, second_select, 1'b1}, shifted);
    $display("bench: case e MBIST_CTRL captured %b after the second start, %0d tck cycles into the run",
             shifted[14:0], tck_count - start_tck);
    if (shifted[14:0] !== {first_select, 1'b1})
      fail($sformatf("MBIST_CTRL captured %b after a second start in the run, expected %b (the run's select)",
                     shifted[14:0], {first_select, 1'b1}));
    if (hdr_ready !== 1'b0)
      fail("hdr_ready 1 before the capture read, so the second start did not fall in the run");

    // Idle for the stated run time from the start, then read the status
    while (tck_count - start_tck < BIST_WAIT_TCK)
      tap_move(0);
    load_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
    tap_data(16, 32'd0, shifted);
    $display("bench: case e MBIST_STATUS %b, %0d tck cycles after the start", shifted[15:0],
             tck_count - start_tck);
    if (shifted[15:0] !== 16'b11)
      fail($sformatf("MBIST_STATUS %b (done %b, pass %b, map %b), expected done 1, pass 1, map 0", shifted[15:0],
                     shifted[0], shifted[1], shifted[15:2]));

    // Expect the ports open again, sooner than a run restarted by the second start could end and sweep
    wait_ports_open(OPEN_LIMIT, waited);
    watch_reopen = 0;
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      fail($sformatf("ports still closed %0d cycles after the status read", OPEN_LIMIT));
    end else begin
      $display("bench: case e hdr_ready open again %0d cycles after the start, %0d after the second start",
               reopen_edge - start_edge, reopen_edge - second_edge);
      if (reopen_edge - second_edge >= MARCH_CYCLES + SWEEP_CYCLES)
        fail($sformatf("hdr_ready open again %0d cycles after the second start, as late as a run restarted by it",
                       reopen_edge - second_edge));
    end
    end_case();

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
