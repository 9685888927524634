// Test logic unit testbench

module mbist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import toe_pkg::*;

  localparam int TCK_HALF = 20000;
  localparam int MACROS = 14;
  localparam int RX_BANKS = 8;
  localparam int TX_BANKS = 4;
  localparam int FQ_BANKS = 2;
  localparam int FIRST_TX = 8;
  localparam int FIRST_FQ = 12;
  localparam int SWEEP_WRITES = 256;
  localparam int MARCH_OPS = 2560;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic tdo_en;
  logic test_mode = 1'b0;
  logic engine_idle = 1'b1;
  logic traffic = 1'b0;

  // Take the clk period from the run script, which reads it from design.json
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "FAIL give the clk period as +period_ns=<ns>");
    end
    $display("clk period %.4f ns", period_ns);
    forever #(period_ns * 500.0) clk = ~clk;
  end

  // Test logic
  logic              bist_request;
  logic [13:0]       bist_select;
  logic              status_done;
  logic              status_pass;
  logic [13:0]       status_fail_map;
  logic [MACROS-1:0] mem_test_en;
  logic              mem_test_wr;
  logic              mem_test_rd;
  logic [7:0]        mem_test_addr;
  logic              mem_test_bit;
  logic              mem_test_cmp;
  logic              mem_test_expect;
  logic [MACROS-1:0] mem_test_fail;
  logic              bist_quiesce;
  logic              ports_open;
  logic              state_clear;
  logic              bist_active;

  toe_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  toe_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_fail_map(status_fail_map),
    .bist_request   (bist_request),
    .bist_select    (bist_select)
  );

  toe_mbist u_mbist (
    .clk            (clk),
    .rst            (rst),
    .bist_request   (bist_request),
    .bist_select    (bist_select),
    .engine_idle    (engine_idle),
    .mem_test_fail  (mem_test_fail),
    .mem_test_en    (mem_test_en),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (mem_test_rd),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (mem_test_bit),
    .mem_test_cmp   (mem_test_cmp),
    .mem_test_expect(mem_test_expect),
    .bist_quiesce   (bist_quiesce),
    .ports_open     (ports_open),
    .state_clear    (state_clear),
    .bist_active    (bist_active),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_fail_map(status_fail_map)
  );

  // Test bus to the wrappers, random in the unknown-value test as after a scan load
  logic              random_bus = 1'b0;
  logic [MACROS-1:0] bus_en;
  logic              bus_wr;
  logic              bus_rd;
  logic [7:0]        bus_addr;
  logic              bus_bit;
  logic              bus_cmp;
  logic              bus_expect;
  logic [MACROS-1:0] random_en;
  logic [12:0]       random_fields;

  always @(posedge clk) begin
    random_en <= MACROS'($urandom);
    random_fields <= 13'($urandom);
  end

  assign bus_en = random_bus ? random_en : mem_test_en;
  assign {bus_wr, bus_rd, bus_addr, bus_bit, bus_cmp, bus_expect} = random_bus ? random_fields : {mem_test_wr, mem_test_rd, mem_test_addr, mem_test_bit, mem_test_cmp, mem_test_expect};

  // Wrappers with their functional ports driven by the bench
  event check_memory;
  int   nonzero_words [MACROS];
  int   unknown_outputs [MACROS];
  int   unknown_macro_outputs [MACROS];

  for (genvar bank = 0; bank < RX_BANKS; bank++) begin : u_rx_bank
    logic        rd_en;
    logic [6:0]  rd_addr;
    logic [63:0] rd_data;
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;

    toe_sram_rx u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .rd_en          (rd_en),
      .rd_addr        (rd_addr),
      .rd_data        (rd_data),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .mem_test_en    (bus_en[bank]),
      .mem_test_wr    (bus_wr),
      .mem_test_rd    (bus_rd),
      .mem_test_addr  (bus_addr),
      .mem_test_bit   (bus_bit),
      .mem_test_cmp   (bus_cmp),
      .mem_test_expect(bus_expect),
      .mem_test_fail  (mem_test_fail[bank])
    );

    always @(posedge clk) begin
      rd_en <= traffic & 1'($urandom);
      rd_addr <= 7'($urandom);
      wr_en <= traffic & 1'($urandom);
      wr_addr <= 7'($urandom);
      wr_data <= {$urandom, $urandom};
    end

    always @(negedge clk) begin
      unknown_outputs[bank] += int'($isunknown({rd_data, mem_test_fail[bank]}));
      unknown_macro_outputs[bank] += int'($isunknown(u_ram.macro_rdata));
    end

    always @(check_memory) begin
      nonzero_words[bank] = 0;
      for (int word = 0; word < 128; word++) begin
        nonzero_words[bank] += int'(u_ram.u_macro.memory[word] !== '0);
      end
    end
  end

  for (genvar bank = 0; bank < TX_BANKS; bank++) begin : u_tx_bank
    logic         en;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wr_data;
    logic [127:0] rd_data;

    toe_sram_tx u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .en             (en),
      .we             (we),
      .addr           (addr),
      .wr_data        (wr_data),
      .rd_data        (rd_data),
      .mem_test_en    (bus_en[FIRST_TX + bank]),
      .mem_test_wr    (bus_wr),
      .mem_test_rd    (bus_rd),
      .mem_test_addr  (bus_addr),
      .mem_test_bit   (bus_bit),
      .mem_test_cmp   (bus_cmp),
      .mem_test_expect(bus_expect),
      .mem_test_fail  (mem_test_fail[FIRST_TX + bank])
    );

    always @(posedge clk) begin
      en <= traffic & 1'($urandom);
      we <= 1'($urandom);
      addr <= 8'($urandom);
      wr_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    always @(negedge clk) begin
      unknown_outputs[FIRST_TX + bank] += int'($isunknown({rd_data, mem_test_fail[FIRST_TX + bank]}));
      unknown_macro_outputs[FIRST_TX + bank] += int'($isunknown(u_ram.macro_rd));
    end

    always @(check_memory) begin
      nonzero_words[FIRST_TX + bank] = 0;
      for (int word = 0; word < 256; word++) begin
        nonzero_words[FIRST_TX + bank] += int'(u_ram.u_macro.memory[word] !== '0);
      end
    end
  end

  for (genvar bank = 0; bank < FQ_BANKS; bank++) begin : u_fq_bank
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wr_data;
    logic [63:0] rd_data;

    toe_sram_fq u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .en             (en),
      .we             (we),
      .addr           (addr),
      .wr_data        (wr_data),
      .rd_data        (rd_data),
      .mem_test_en    (bus_en[FIRST_FQ + bank]),
      .mem_test_wr    (bus_wr),
      .mem_test_rd    (bus_rd),
      .mem_test_addr  (bus_addr),
      .mem_test_bit   (bus_bit),
      .mem_test_cmp   (bus_cmp),
      .mem_test_expect(bus_expect),
      .mem_test_fail  (mem_test_fail[FIRST_FQ + bank])
    );

    always @(posedge clk) begin
      en <= traffic & 1'($urandom);
      we <= 1'($urandom);
      addr <= 8'($urandom);
      wr_data <= {$urandom, $urandom};
    end

    always @(negedge clk) begin
      unknown_outputs[FIRST_FQ + bank] += int'($isunknown({rd_data, mem_test_fail[FIRST_FQ + bank]}));
      unknown_macro_outputs[FIRST_FQ + bank] += int'($isunknown(u_ram.macro_rd));
    end

    always @(check_memory) begin
      nonzero_words[FIRST_FQ + bank] = 0;
      for (int word = 0; word < 256; word++) begin
        nonzero_words[FIRST_FQ + bank] += int'(u_ram.u_macro.memory[word] !== '0);
      end
    end
  end

  // Bookkeeping
  int   errors = 0;
  int   cycle = 0;
  int   sweep_count = 0;
  int   sweep_writes = 0;
  int   march_writes = 0;
  int   march_reads = 0;
  int   active_cycles = 0;
  int   clear_pulses = 0;
  int   reset_release_cycle = 0;
  int   open_cycle = 0;
  logic rst_previous = 1'b1;
  logic state_clear_previous = 1'b0;
  logic ports_open_previous = 1'b0;
  logic [MACROS-1:0] expected_enable = '1;
  int   faulty_macro = -1;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Count sweep writes from each clear or reset to the opening of the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_previous <= rst;
    state_clear_previous <= state_clear;
    ports_open_previous <= ports_open;
    if (rst_previous & ~rst) begin
      reset_release_cycle <= cycle;
    end
    if (rst | state_clear) begin
      sweep_count <= 0;
    end else if ((mem_test_en == '1) & mem_test_wr & ~bist_active) begin
      sweep_count <= sweep_count + 1;
    end
    if (ports_open & ~ports_open_previous) begin
      sweep_writes <= sweep_count;
      open_cycle <= cycle;
    end
    if (!rst) begin
      if (state_clear & ~state_clear_previous) begin
        clear_pulses <= clear_pulses + 1;
      end
      if (state_clear & state_clear_previous & ~rst_previous) begin
        fail("state_clear held for more than one cycle");
      end
      if (bist_active) begin
        active_cycles <= active_cycles + 1;
        march_writes <= march_writes + int'(mem_test_wr);
        march_reads <= march_reads + int'(mem_test_rd);
        if (mem_test_en != expected_enable) begin
          fail($sformatf("mem_test_en %h during March, expected %h", mem_test_en, expected_enable));
        end
      end
      if (ports_open & ((|mem_test_en) | bist_quiesce | bist_active)) begin
        fail("ports_open while the test logic holds the macros");
      end
      if (mem_test_wr & mem_test_rd) begin
        fail("test write and read in one cycle");
      end
    end
  end

  // Clock cycles
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // TAP access, tck driven only here
  logic sampled_tdo_en;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    sampled_tdo_en = tdo_en;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
      if (sampled_tdo_en !== 1'b1) begin
        fail("tdo_en low in Shift-IR");
      end
    end
    tap_step(1'b1, 1'b0, unused);
    if (sampled_tdo_en !== 1'b0) begin
      fail("tdo_en high in Exit1-IR");
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
      if (sampled_tdo_en !== 1'b1) begin
        fail("tdo_en low in Shift-DR");
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic bist_start(input logic [13:0] select);
    logic [3:0]  ir_captured;
    logic [31:0] dr_captured;
    expected_enable = (select == '0) ? '1 : select;
    tap_shift_ir(IR_MBIST_CTRL, ir_captured);
    tap_shift_dr(15, {17'd0, select, 1'b0}, dr_captured);
    tap_shift_dr(15, {17'd0, select, 1'b1}, dr_captured);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [3:0]  ir_captured;
    logic [31:0] dr_captured;
    tap_shift_ir(IR_MBIST_STATUS, ir_captured);
    tap_shift_dr(16, 32'd0, dr_captured);
    status = dr_captured[15:0];
  endtask

  // Resets
  task automatic wait_ports_open(input string label);
    int start_cycle;
    start_cycle = cycle;
    while (!ports_open && cycle - start_cycle < 2000) begin
      @(posedge clk);
    end
    if (!ports_open) begin
      fail($sformatf("%s: ports_open did not return", label));
    end
    clocks(2);
  endtask

  task automatic check_memories_zero(input string label);
    int total;
    ->check_memory;
    #1;
    total = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro != faulty_macro) begin
        total += nonzero_words[macro];
      end
    end
    if (total != 0) begin
      fail($sformatf("%s: %0d words not zero after the sweep", label, total));
    end else begin
      $display("%s: every word of the fault-free macros is zero", label);
    end
  endtask

  task automatic reset_all();
    #1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    clocks(8);
    if ($isunknown({mem_test_en, mem_test_wr, mem_test_rd, mem_test_cmp, ports_open, bist_quiesce, state_clear, bist_active, status_done})) begin
      fail("test bus or port control unknown in reset");
    end
    if ($isunknown({bist_request, tdo, tdo_en})) begin
      fail("TAP outputs unknown in reset");
    end
    trst_n = 1'b1;
    rst_n = 1'b1;
    tap_idle(1);
    wait_ports_open("reset");
    $display("FIGURE sweep_writes %0d", sweep_writes);
    $display("FIGURE ports_open_after_reset %0d", open_cycle - reset_release_cycle);
    if (sweep_writes != SWEEP_WRITES) begin
      fail($sformatf("sweep wrote %0d cycles, expected %0d", sweep_writes, SWEEP_WRITES));
    end
  endtask

  // Run March C- and check the status through the TAP
  task automatic run_bist(input logic [13:0] select, input logic [13:0] expected_map, input int idle_delay);
    logic [15:0] status;
    logic [15:0] expected_status;
    int          quiesce_cycle;
    int          clears_before;
    $display("BIST run: select %h, expected map %h", select, expected_map);
    active_cycles = 0;
    march_writes = 0;
    march_reads = 0;
    engine_idle = (idle_delay == 0);
    bist_start(select);
    quiesce_cycle = cycle;
    while (!bist_quiesce && cycle - quiesce_cycle < 100) begin
      @(posedge clk);
    end
    if (!bist_quiesce) begin
      fail("bist_quiesce did not rise");
    end
    if (idle_delay != 0) begin
      clocks(idle_delay);
      if (bist_active) begin
        fail("March started before engine_idle");
      end
      engine_idle = 1'b1;
    end
    quiesce_cycle = cycle;
    @(posedge bist_active);
    if (idle_delay != 0) begin
      $display("FIGURE idle_to_march %0d", cycle - quiesce_cycle);
    end
    clears_before = clear_pulses;
    @(negedge bist_active);
    wait_ports_open("BIST exit");
    if (clear_pulses != clears_before + 1) begin
      fail("no state_clear pulse at the end of BIST");
    end
    $display("FIGURE march_cycles %0d", active_cycles);
    $display("FIGURE march_writes %0d", march_writes);
    $display("FIGURE march_reads %0d", march_reads);
    $display("FIGURE exit_sweep_writes %0d", sweep_writes);
    if (march_writes + march_reads != MARCH_OPS) begin
      fail($sformatf("March ran %0d operations, expected %0d", march_writes + march_reads, MARCH_OPS));
    end
    if (sweep_writes != SWEEP_WRITES) begin
      fail($sformatf("exit sweep wrote %0d cycles", sweep_writes));
    end
    bist_status(status);
    expected_status = {expected_map, expected_map == '0, 1'b1};
    $display("BIST status %h: done %b pass %b map %h", status, status[0], status[1], status[15:2]);
    if (status !== expected_status) begin
      fail($sformatf("status %h, expected %h", status, expected_status));
    end
    check_memories_zero("BIST exit");
  endtask

  // Abort a run in mid-March and check the recovery
  task automatic check_recovery(input string label, input int abort_cycle);
    int clears_before;
    int inactive_cycle;
    clears_before = clear_pulses;
    while (bist_active && cycle - abort_cycle < 50) begin
      @(posedge clk);
    end
    inactive_cycle = cycle;
    if (bist_active) begin
      fail($sformatf("%s: BIST still active", label));
    end
    $display("FIGURE %s_to_inactive %0d", label, inactive_cycle - abort_cycle);
    wait_ports_open(label);
    $display("FIGURE %s_to_ports_open %0d", label, open_cycle - abort_cycle);
    if (sweep_writes != SWEEP_WRITES) begin
      fail($sformatf("%s: sweep wrote %0d cycles", label, sweep_writes));
    end
    if (label == "trst" && clear_pulses != clears_before + 1) begin
      fail($sformatf("%s: %0d state_clear pulses", label, clear_pulses - clears_before));
    end
    check_memories_zero(label);
  endtask

  task automatic start_and_wait_march(input int march_cycles);
    bist_start(14'd0);
    @(posedge bist_active);
    clocks(march_cycles);
    if (!bist_active) begin
      fail("BIST not active in mid-March");
    end
  endtask

  // Tests
  task automatic test_tap();
    logic [3:0]  ir_captured;
    logic [31:0] dr_captured;
    logic [31:0] pattern;
    reset_all();
    tap_shift_dr(32, 32'd0, dr_captured);
    $display("IDCODE after trst_n: %h", dr_captured);
    if (dr_captured !== 32'h20E7_0001) begin
      fail("IDCODE after trst_n");
    end
    tap_shift_ir(IR_BYPASS, ir_captured);
    if (ir_captured !== 4'b0001) begin
      fail($sformatf("IR capture %b", ir_captured));
    end
    pattern = 32'h5A3C_96E1;
    tap_shift_dr(32, pattern, dr_captured);
    if (dr_captured !== {pattern[30:0], 1'b0}) begin
      fail($sformatf("BYPASS gave %h", dr_captured));
    end
    tap_shift_ir(4'h5, ir_captured);
    tap_shift_dr(32, pattern, dr_captured);
    if (dr_captured !== {pattern[30:0], 1'b0}) begin
      fail($sformatf("unused instruction gave %h", dr_captured));
    end
    tap_shift_ir(IR_MBIST_CTRL, ir_captured);
    tap_shift_dr(15, {17'd0, 14'h2A5C, 1'b0}, dr_captured);
    tap_shift_dr(15, 32'd0, dr_captured);
    if (dr_captured[14:0] !== {14'h2A5C, 1'b0}) begin
      fail($sformatf("MBIST_CTRL read back %h", dr_captured[14:0]));
    end
    tap_shift_ir(IR_MBIST_STATUS, ir_captured);
    tap_shift_dr(16, 32'hFFFF, dr_captured);
    if (dr_captured[15:0] !== 16'd0) begin
      fail($sformatf("MBIST_STATUS before any run %h", dr_captured[15:0]));
    end
    tap_reset_by_tms();
    tap_shift_dr(32, 32'd0, dr_captured);
    if (dr_captured !== 32'h20E7_0001) begin
      fail("IDCODE after five TMS-high clocks");
    end
    tap_shift_ir(IR_MBIST_CTRL, ir_captured);
    tap_shift_dr(15, 32'd0, dr_captured);
    if (dr_captured[14:0] !== 15'd0) begin
      fail("MBIST_CTRL not cleared by Test-Logic-Reset");
    end
    if (ports_open !== 1'b1 || bist_quiesce !== 1'b0) begin
      fail("TAP access disturbed the ports");
    end
  endtask

  task automatic test_pass();
    reset_all();
    check_memories_zero("reset");
    run_bist(14'd0, 14'd0, 300);
    run_bist(14'b10_0010_0000_0001, 14'd0, 0);
  endtask

  task automatic test_fault();
    int macro;
    logic [13:0] map;
    if (!$value$plusargs("fault_macro=%d", macro)) begin
      fail("+fault_macro missing");
      return;
    end
    map = 14'd1 << macro;
    faulty_macro = macro;
    reset_all();
    run_bist(14'd0, map, 0);
    run_bist(~map, 14'd0, 0);
    run_bist(map, map, 0);
  endtask

  task automatic test_trst();
    logic [15:0] status;
    int          abort_cycle;
    reset_all();
    start_and_wait_march(700);
    $display("pulsing trst_n with tck stopped");
    trst_n = 1'b0;
    #1;
    if (bist_request !== 1'b0) begin
      fail("bist_request still high under trst_n");
    end
    abort_cycle = cycle;
    fork
      begin
        #(100000);
        trst_n = 1'b1;
      end
    join_none
    check_recovery("trst", abort_cycle);
    tap_idle(1);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("done after a trst_n abort, status %h", status));
    end
    run_bist(14'd0, 14'd0, 0);
  endtask

  task automatic test_reset();
    logic [15:0] status;
    int          abort_cycle;
    reset_all();
    start_and_wait_march(1500);
    $display("pulsing rst_n in mid-March");
    abort_cycle = cycle;
    rst_n = 1'b0;
    clocks(6);
    rst_n = 1'b1;
    check_recovery("reset", abort_cycle);
    $display("request still high, waiting for no restart");
    clocks(4000);
    if (bist_quiesce | bist_active | ~ports_open) begin
      fail("BIST restarted without a new start");
    end
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("done after a core reset abort, status %h", status));
    end
    run_bist(14'd0, 14'd0, 0);
  endtask

  task automatic test_unknown();
    logic probe;
    int   unknown_total;
    int   macro_unknown_total;
    probe = 1'bx;
    if (!$isunknown(probe)) begin
      fail("this simulator has no unknown state, so the check cannot run");
      return;
    end
    test_mode = 1'b1;
    #1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    clocks(10);
    for (int macro = 0; macro < MACROS; macro++) begin
      unknown_outputs[macro] = 0;
      unknown_macro_outputs[macro] = 0;
    end
    clocks(50);
    rst_n = 1'b1;
    traffic = 1'b1;
    clocks(2000);
    $display("random test bus");
    random_bus = 1'b1;
    clocks(2000);
    unknown_total = 0;
    macro_unknown_total = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      unknown_total += unknown_outputs[macro];
      macro_unknown_total += (unknown_macro_outputs[macro] != 0);
    end
    $display("FIGURE macros_with_unknown_output %0d", macro_unknown_total);
    $display("FIGURE unknown_wrapper_output_cycles %0d", unknown_total);
    if (macro_unknown_total != MACROS) begin
      fail("not every macro output was unknown at some point");
    end
    if (unknown_total != 0) begin
      fail("a wrapper output was unknown in test_mode");
    end
  endtask

  // Run the selected test
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "pass";
    end
    $display("test %s", test);
    case (test)
      "tap":     test_tap();
      "pass":    test_pass();
      "fault":   test_fault();
      "trst":    test_trst();
      "reset":   test_reset();
      "unknown": test_unknown();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    if (errors != 0) begin
      $fatal(1, "FAIL test %s, %0d errors", test, errors);
    end
    $display("PASS test %s", test);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400_000_000);
    $fatal(1, "FAIL time-out");
  end

endmodule
