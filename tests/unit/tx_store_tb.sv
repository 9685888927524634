// Transmit write-back store bench

`timescale 1ns/1ps

module tx_store_tb;
  import toe_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_mode = 1'b0;
  logic [5:0]   mem_test_en = '0;
  logic         mem_test_wr = 1'b0;
  logic         mem_test_rd = 1'b0;
  logic [7:0]   mem_test_addr = '0;
  logic         mem_test_bit = 1'b0;
  logic         mem_test_cmp = 1'b0;
  logic         mem_test_expect = 1'b0;
  logic [5:0]   mem_test_fail;

  logic         op_valid = 1'b0;
  logic         op_room;
  logic [9:0]   op_conn = '0;
  logic [1:0]   op_kind = '0;
  logic [15:0]  op_handle = '0;
  logic [15:0]  op_length = '0;
  logic [7:0]   op_count = '0;
  logic [3:0]   op_fill;
  logic [7:0]   op_queued;
  logic [79:0]  op_queued_conn;
  logic         op_empty;

  logic         cfg_tx_valid = 1'b0;
  logic         cfg_tx_ready;
  logic         cfg_tx_read = 1'b0;
  logic [9:0]   cfg_tx_conn = '0;
  logic [56:0]  cfg_tx_data = '0;
  logic         txcfg_rsp_valid;
  logic [95:0]  txcfg_rsp_data;

  logic         start_valid = 1'b0;
  logic         start_ready;
  logic [9:0]   start_conn = '0;
  logic [3:0]   start_tid = '0;
  logic         start_rsp_valid;
  logic [3:0]   start_rsp_tid;
  logic [64:0]  start_rsp_word;
  logic         end_valid = 1'b0;
  logic         end_ready;
  logic [9:0]   end_conn = '0;
  logic [31:0]  end_snd_nxt = '0;
  logic         end_advance = 1'b0;
  logic         end_drop = 1'b0;

  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [95:0]  rel_data;
  logic [9:0]   fence_free;
  logic         bist_quiesce = 1'b0;
  logic         order_idle;
  logic         tx_idle;
  logic [9:0]   settle_conn = '0;
  logic         retry_valid = 1'b0;
  logic         retry_ready;
  logic [9:0]   retry_conn = '0;
  logic [3:0]   retry_tid = '0;
  logic         start_confirm = 1'b1;
  logic         settle_busy;

  toe_tx_order dut (.*);

  // Take the queue as empty once every queued operation has been checked
  assign op_empty = op_fill == 4'd0;

  always #5 clk = ~clk;

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Configuration of each connection as the bench last wrote it; no end advances a word here
  logic [56:0] written [1024];
  logic [95:0] cfg_expected [$];
  logic [64:0] start_expected [$];
  int          cfg_responses = 0;
  int          start_words = 0;
  int          stored_writes = 0;
  int          stored_hits = 0;

  function automatic logic [56:0] config_word(input logic [31:0] snd, input int mss);
    logic [56:0] word;
    word = '0;
    word[TS_SND_NXT_HI:TS_SND_NXT_LO] = snd;
    word[TS_MSS_HI:TS_MSS_LO] = 14'(mss);
    word[TS_MARKER_HI:TS_MARKER_LO] = 9'(snd[8:0] + 9'd5);
    word[TS_MARKER_EN] = 1'b1;
    word[TS_CRC_EN] = snd[0];
    return word;
  endfunction

  // Check every response against the last configuration
  always @(posedge clk) begin
    if (!rst) begin
      if (txcfg_rsp_valid) begin
        cfg_responses++;
        if (cfg_expected.size() == 0) begin
          fail("configuration response not expected");
        end else begin
          logic [95:0] want;
          want = cfg_expected.pop_front();
          if (txcfg_rsp_data !== want) begin
            fail($sformatf("configuration response %h, expected %h", txcfg_rsp_data[64:0], want[64:0]));
          end
        end
      end
      if (start_rsp_valid) begin
        start_words++;
        if (start_expected.size() == 0) begin
          fail("start word not expected");
        end else begin
          logic [64:0] want;
          want = start_expected.pop_front();
          if (start_rsp_word !== want) begin
            fail($sformatf("start word %h, expected %h", start_rsp_word, want));
          end
        end
      end
    end
  end

  // Count the store writes that reuse an entry of their own address, so that a run shows it reached them
  for (genvar b = 0; b < 4; b++) begin : g_watch
    always @(posedge clk) begin
      if (!rst && dut.u_tx_state.u_tx_bank[b].valid_c_q && dut.u_tx_state.u_tx_bank[b].write) begin
        stored_writes++;
        if (dut.u_tx_state.u_tx_bank[b].hold_hit) begin
          stored_hits++;
        end
      end
    end
  end

  // Offer one configuration request from a falling edge and return at the falling edge after it is taken, valid
  // still high, so that the next request follows without a gap
  task automatic put_cfg(input int conn, input logic read, input logic [56:0] data);
    int waited;
    cfg_tx_valid = 1'b1;
    cfg_tx_conn = 10'(conn);
    cfg_tx_read = read;
    cfg_tx_data = read ? 57'd0 : data;
    waited = 0;
    #1;
    while (!cfg_tx_ready && waited < 100) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("configuration request for conn %0d never taken", conn));
    end
    @(posedge clk);
    if (read) begin
      logic [95:0] want;
      want = '0;
      want[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
      want[DESC_CONN_HI:DESC_CONN_LO] = 10'(conn);
      want[CRSP_TARGET_HI:CRSP_TARGET_LO] = CFG_TRANSMIT;
      want[64:0] = {8'd0, written[conn]};
      cfg_expected.push_back(want);
    end else begin
      written[conn] = data;
    end
    @(negedge clk);
  endtask

  task automatic end_cfg();
    cfg_tx_valid = 1'b0;
  endtask

  // Start a response on a connection and fail if it is not taken within the bound
  task automatic put_start(input int conn, input logic [3:0] tid, input int bound);
    int waited;
    @(negedge clk);
    start_valid = 1'b1;
    start_conn = 10'(conn);
    start_tid = tid;
    waited = 0;
    #1;
    while (!start_ready && waited < bound) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (waited >= bound) begin
      fail($sformatf("start for conn %0d not taken after %0d cycles", conn, bound));
    end else begin
      @(posedge clk);
      start_expected.push_back({8'd0, written[conn]});
      $display("tx_store_tb: start for conn %0d taken after %0d cycles", conn, waited);
    end
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  // Zero every macro through the test bus, as the initialization sweep does
  task automatic sweep();
    @(negedge clk);
    mem_test_en = 6'h3f;
    mem_test_wr = 1'b1;
    mem_test_bit = 1'b0;
    for (int a = 0; a < 256; a++) begin
      mem_test_addr = 8'(a);
      @(negedge clk);
    end
    mem_test_en = '0;
    mem_test_wr = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic reset_engine();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    sweep();
    rst = 1'b0;
    for (int c = 0; c < 1024; c++) begin
      written[c] = '0;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Read back connections one at a time
  task automatic read_back(input int conns[]);
    foreach (conns[k]) begin
      @(negedge clk);
      put_cfg(conns[k], 1'b1, '0);
      end_cfg();
    end
    settle(10);
  endtask

  // Three writes in bank 2 back to back, then a start for a fourth connection of that bank
  task automatic test_fill_bank();
    $display("tx_store_tb: fill_bank");
    @(negedge clk);
    put_cfg(2, 1'b0, config_word(32'h1000_0002, 1460));
    put_cfg(6, 1'b0, config_word(32'h2000_0006, 1024));
    put_cfg(10, 1'b0, config_word(32'h3000_000a, 536));
    end_cfg();
    put_start(14, 4'd3, 40);
    settle(10);
    read_back('{2, 6, 10, 14});
  endtask

  // Writes to one connection back to back, so that each later one finds the earlier in the store
  task automatic test_rewrite();
    $display("tx_store_tb: rewrite");
    for (int bank = 0; bank < 4; bank++) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        put_cfg(4 * (k + 5) + bank, 1'b0, config_word(32'(k * 16 + bank), 100 + k));
        put_cfg(4 * (k + 5) + bank, 1'b0, config_word(32'(k * 16 + bank + 1), 200 + k));
      end
      end_cfg();
      put_start(4 * 8 + bank, 4'(bank), 40);
      settle(6);
      read_back('{4 * 5 + bank, 4 * 6 + bank, 4 * 7 + bank, 4 * 8 + bank});
    end
  endtask

  // A store word written just before the reset must not reach the macro after the sweep
  task automatic test_reset_store();
    $display("tx_store_tb: reset_store");
    @(negedge clk);
    put_cfg(2, 1'b0, config_word(32'hdead_0002, 900));
    put_cfg(2, 1'b0, config_word(32'hbeef_0002, 901));
    put_cfg(6, 1'b0, config_word(32'hcafe_0006, 902));
    end_cfg();
    settle(1);
    reset_engine();
    settle(20);
    read_back('{2, 6});
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    $display("tx_store_tb: test %s", test_name);
    reset_engine();

    if (test_name == "fill_bank" || test_name == "all") test_fill_bank();
    if (test_name == "rewrite" || test_name == "all") test_rewrite();
    if (test_name == "reset_store" || test_name == "all") test_reset_store();

    settle(20);
    if (cfg_expected.size() != 0) begin
      fail($sformatf("%0d configuration responses missing", cfg_expected.size()));
    end
    if (start_expected.size() != 0) begin
      fail($sformatf("%0d start words missing", start_expected.size()));
    end
    $display("tx_store_tb: %0d store writes, %0d of them to an entry of the same address, %0d configuration responses, %0d start words",
             stored_writes, stored_hits, cfg_responses, start_words);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
