// Transmit state and ordering unit bench

`timescale 1ns/1ps

module tx_order_tb;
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
  logic         rel_ready;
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
  int    seed = 1;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Reference state: the interface's outcome, each request taken whole
  typedef struct {
    logic [31:0] snd;
    logic [24:0] config_bits;
    logic [7:0]  done;
    logic        active;
  } ref_state_t;

  typedef struct {
    logic [9:0]  conn;
    logic [1:0]  kind;
    logic [15:0] handle;
    logic [15:0] length;
    logic [7:0]  count;
  } ref_op_t;

  ref_state_t  ref_tx [1024];
  ref_op_t     ref_held [1024][$];
  logic [95:0] expected_releases [1024][$];
  int          held_total = 0;
  int          releases_seen = 0;
  int          releases_expected = 0;

  function automatic logic [64:0] ref_word(input int conn);
    return {ref_tx[conn].done, ref_tx[conn].config_bits, ref_tx[conn].snd};
  endfunction

  function automatic logic ref_qualifies(input ref_op_t op);
    logic [7:0] gap;
    gap = ref_tx[op.conn].done - op.count;
    return !ref_tx[op.conn].active && (op.kind == OP_SEND || !gap[7]);
  endfunction

  function automatic void ref_release(input ref_op_t op);
    logic [95:0] descriptor;
    descriptor = '0;
    descriptor[DESC_KIND_HI:DESC_KIND_LO] = DESC_RELEASE;
    descriptor[DESC_CONN_HI:DESC_CONN_LO] = op.conn;
    descriptor[REL_HANDLE_HI:REL_HANDLE_LO] = op.handle;
    descriptor[REL_SEQ_HI:REL_SEQ_LO] = ref_tx[op.conn].snd;
    descriptor[REL_KIND_HI:REL_KIND_LO] = op.kind;
    expected_releases[op.conn].push_back(descriptor);
    releases_expected++;
    ref_tx[op.conn].snd = ref_tx[op.conn].snd + {16'd0, op.length};
  endfunction

  function automatic void ref_operation(input ref_op_t op);
    if (op.kind == 2'd3) begin
      op.kind = OP_FENCED_SEND;
    end
    if (ref_held[op.conn].size() == 0 && ref_qualifies(op)) begin
      ref_release(op);
    end else begin
      ref_held[op.conn].push_back(op);
      held_total++;
    end
  endfunction

  function automatic void ref_completion(input int conn, input logic [31:0] snd, input logic advance,
                                         input logic drop);
    ref_tx[conn].done = ref_tx[conn].done + 8'd1;
    if (!drop) begin
      ref_tx[conn].active = 1'b0;
      if (advance) begin
        ref_tx[conn].snd = snd;
      end
    end
    while (ref_held[conn].size() != 0 && ref_qualifies(ref_held[conn][0])) begin
      ref_release(ref_held[conn].pop_front());
      held_total--;
    end
  endfunction

  // Record every transfer at the edge that takes it
  int op_taken_at;
  int start_taken_at [$];
  logic [3:0] start_taken_tid [$];
  logic [64:0] start_expected [$];
  int end_taken_at;
  int last_release_at;
  int starts_checked = 0;
  logic [95:0] cfg_expected [$];
  int cfg_responses = 0;
  int start_stalls = 0;
  int checks_applied = 0;
  int check_retries = 0;
  int ops_sent = 0;

  // Apply an operation to the reference when its check enters the pipeline, which orders it against starts
  logic retry_next = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.ord_valid && dut.ord_ready && !dut.ord_release) begin
        if (!retry_next) begin
          ref_op_t op;
          op.conn = dut.ord_conn;
          op.kind = dut.ord_kind;
          op.handle = dut.u_order.queue_handle[dut.u_order.queue_head_q];
          op.length = dut.ord_length;
          op.count = dut.ord_count;
          ref_operation(op);
          checks_applied++;
        end
        retry_next <= 1'b0;
      end
      if (dut.u_order.result_check && dut.res_wait) begin
        retry_next <= 1'b1;
        check_retries++;
      end
    end
  end

  // Release sink: ready low for a random time after each take, as the ACK builder's holding register
  logic rel_held = 1'b0;

  assign rel_ready = !rel_held;

  always @(posedge clk) begin
    if (rst) begin
      rel_held <= 1'b0;
    end else if (rel_valid && rel_ready) begin
      rel_held <= 1'b1;
    end else if (rel_held && ($urandom % 3) == 0) begin
      rel_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (op_valid && op_room) begin
        op_taken_at <= cycle;
      end
      if (end_valid && end_ready) begin
        end_taken_at <= cycle;
      end
      if (start_valid && !start_ready) begin
        start_stalls <= start_stalls + 1;
      end
      if (rel_valid && rel_ready) begin
        int conn;
        conn = int'(rel_data[DESC_CONN_HI:DESC_CONN_LO]);
        releases_seen++;
        last_release_at <= cycle;
        if (expected_releases[conn].size() == 0) begin
          fail($sformatf("release not expected: conn %0d handle %h seq %h", conn,
                         rel_data[REL_HANDLE_HI:REL_HANDLE_LO], rel_data[REL_SEQ_HI:REL_SEQ_LO]));
        end else begin
          logic [95:0] want;
          want = expected_releases[conn].pop_front();
          if (rel_data !== want) begin
            fail($sformatf("release conn %0d: got handle %h seq %h kind %0d, expected handle %h seq %h kind %0d",
                           conn, rel_data[REL_HANDLE_HI:REL_HANDLE_LO], rel_data[REL_SEQ_HI:REL_SEQ_LO],
                           rel_data[REL_KIND_HI:REL_KIND_LO], want[REL_HANDLE_HI:REL_HANDLE_LO],
                           want[REL_SEQ_HI:REL_SEQ_LO], want[REL_KIND_HI:REL_KIND_LO]));
          end
        end
      end
      if (start_rsp_valid) begin
        if (start_taken_at.size() == 0) begin
          fail("start response without a start");
        end else begin
          int taken;
          logic [3:0] tid;
          logic [64:0] word;
          taken = start_taken_at.pop_front();
          tid = start_taken_tid.pop_front();
          word = start_expected.pop_front();
          starts_checked++;
          if (cycle != taken + 2) begin
            fail($sformatf("start word %0d cycles after the request, expected 2", cycle - taken));
          end
          if (start_rsp_tid !== tid || start_rsp_word !== word) begin
            fail($sformatf("start word tid %0d %h, expected tid %0d %h", start_rsp_tid, start_rsp_word, tid, word));
          end
        end
      end
      if (txcfg_rsp_valid) begin
        cfg_responses++;
        if (cfg_expected.size() == 0) begin
          fail("configuration response not expected");
        end else begin
          logic [95:0] want;
          want = cfg_expected.pop_front();
          if (txcfg_rsp_data !== want) begin
            fail($sformatf("configuration response %h, expected %h", txcfg_rsp_data, want));
          end
        end
      end
    end
  end

  // Drivers: inputs change at the falling edge, a transfer happens at the next rising edge with valid and ready
  task automatic send_op(input int conn, input logic [1:0] kind, input logic [15:0] handle,
                         input logic [15:0] length, input logic [7:0] count);
    @(negedge clk);
    op_valid = 1'b1;
    op_conn = 10'(conn);
    op_kind = kind;
    op_handle = handle;
    op_length = length;
    op_count = count;
    #1;
    while (!op_room) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    ops_sent++;
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic do_start(input int conn, input logic [3:0] tid, input bit now = 1'b0);
    if (!now) @(negedge clk);
    start_valid = 1'b1;
    start_conn = 10'(conn);
    start_tid = tid;
    #1;
    while (!start_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    start_taken_at.push_back(cycle);
    start_taken_tid.push_back(tid);
    start_expected.push_back(ref_word(conn));
    ref_tx[conn].active = 1'b1;
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  task automatic do_end(input int conn, input logic [31:0] snd, input logic advance, input logic drop,
                        input bit now = 1'b0);
    if (!now) @(negedge clk);
    end_valid = 1'b1;
    end_conn = 10'(conn);
    end_snd_nxt = snd;
    end_advance = advance;
    end_drop = drop;
    #1;
    while (!end_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    ref_completion(conn, snd, advance, drop);
    @(negedge clk);
    end_valid = 1'b0;
  endtask

  task automatic do_cfg(input int conn, input logic read, input logic [56:0] data);
    @(negedge clk);
    while (!op_empty) begin
      @(negedge clk);
    end
    cfg_tx_valid = 1'b1;
    cfg_tx_conn = 10'(conn);
    cfg_tx_read = read;
    cfg_tx_data = read ? 57'd0 : data;
    #1;
    while (!cfg_tx_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    if (read) begin
      logic [95:0] want;
      want = '0;
      want[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
      want[DESC_CONN_HI:DESC_CONN_LO] = 10'(conn);
      want[CRSP_TARGET_HI:CRSP_TARGET_LO] = CFG_TRANSMIT;
      want[64:0] = ref_word(conn);
      cfg_expected.push_back(want);
    end else begin
      ref_tx[conn].snd = data[31:0];
      ref_tx[conn].config_bits = data[56:32];
    end
    @(negedge clk);
    cfg_tx_valid = 1'b0;
  endtask

  function automatic logic [56:0] config_word(input logic [31:0] snd, input int mss);
    logic [56:0] word;
    word = '0;
    word[TS_SND_NXT_HI:TS_SND_NXT_LO] = snd;
    word[TS_MSS_HI:TS_MSS_LO] = 14'(mss);
    word[TS_MARKER_HI:TS_MARKER_LO] = 9'(snd[8:0] + 9'd7);
    word[TS_MARKER_EN] = 1'b1;
    word[TS_CRC_EN] = 1'b1;
    return word;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(order_idle && tx_idle && op_empty && !rel_valid && !op_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (waited >= limit) begin
      fail("engine never went idle");
    end
  endtask

  task automatic check_drained(input string step);
    int missing;
    missing = 0;
    for (int c = 0; c < 1024; c++) begin
      missing += expected_releases[c].size();
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d expected releases never came", step, missing));
    end
    if (int'(fence_free) != 512 - held_total - count_lists()) begin
      fail($sformatf("%s: fence_free %0d, expected %0d", step, fence_free, 512 - held_total - count_lists()));
    end
  endtask

  // Each connection with held operations keeps one spare entry at its list end
  function automatic int count_lists();
    int lists;
    lists = 0;
    for (int c = 0; c < 1024; c++) begin
      if (ref_held[c].size() != 0) begin
        lists++;
      end
    end
    return lists;
  endfunction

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
      ref_tx[c] = '{snd: 32'd0, config_bits: 25'd0, done: 8'd0, active: 1'b0};
      ref_held[c].delete();
      expected_releases[c].delete();
    end
    held_total = 0;
    repeat (2) @(negedge clk);
    if (fence_free != 10'd512) begin
      fail($sformatf("fence_free %0d after reset, expected 512", fence_free));
    end
  endtask

  // An ordered operation from 8 cycles before to 8 after its connection's only outstanding completion
  task automatic test_r1_sweep();
    int conn;
    logic [31:0] base;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        int released_before;
        int op_at;
        logic [7:0] count;
        conn = 4 * (offset + 8) + kind;
        base = 32'h1000_0000 * (kind + 1) + 32'(offset * 4096);
        do_cfg(conn, 1'b0, config_word(base, 1460));
        // Take the completed count toward the wrap of 256 with dropped responses, a different distance each time
        for (int n = 0; n < (offset + 8) * 15 + 10; n++) begin
          do_end(conn, 32'd0, 1'b0, 1'b1);
        end
        do_start(conn, 4'(offset + 8));
        wait_idle(200);
        released_before = releases_seen;
        count = ref_tx[conn].done + 8'd1;
        fork
          begin
            repeat (8 + offset) @(negedge clk);
            send_op(conn, 2'(kind), 16'(100 + offset), 16'd60, count);
            op_at = op_taken_at;
          end
          begin
            repeat (8) @(negedge clk);
            do_end(conn, base + 32'd3000, 1'b1, 1'b0);
          end
        join
        wait_idle(400);
        if (releases_seen - released_before != 1) begin
          fail($sformatf("kind %0d offset %0d: %0d releases, expected 1", kind, offset,
                         releases_seen - released_before));
        end
        if (last_release_at <= end_taken_at) begin
          fail($sformatf("kind %0d offset %0d: released at cycle %0d, before the completion at %0d", kind, offset,
                         last_release_at, end_taken_at));
        end
        if (fence_free != 10'd512) begin
          fail($sformatf("kind %0d offset %0d: fence_free %0d", kind, offset, fence_free));
        end
        $display("r1_sweep kind %0d offset %0d: op at %0d, completion at %0d, release at %0d", kind, offset,
                 op_at, end_taken_at, last_release_at);
      end
    end
    check_drained("r1_sweep");
  endtask

  // Configuration written while a response is in progress
  task automatic test_cfg_mid_response();
    for (int conn = 40; conn < 48; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'h2000 + 32'(conn), 1460));
      do_start(conn, 4'(conn % 12));
      send_op(conn, OP_SEND, 16'(conn), 16'd40, 8'd0);
      do_cfg(conn, 1'b0, config_word(32'h7000_0000, 536 + conn));
      do_cfg(conn, 1'b1, '0);
      do_end(conn, 32'h2000 + 32'(conn * 100), 1'b1, 1'b0);
      wait_idle(100);
      do_cfg(conn, 1'b1, '0);
      wait_idle(200);
      $display("cfg_mid_response conn %0d: %0d releases so far", conn, releases_seen);
    end
    check_drained("cfg_mid_response");
  endtask

  // Wait for the operation's check and raise a start and an end in its cycle
  task automatic with_check(input int start_on, input int end_on, input logic [31:0] end_snd, input logic drop);
    @(negedge clk);
    while (!dut.ord_valid) begin
      @(negedge clk);
    end
    fork
      do_start(start_on, 4'd6, 1'b1);
      do_end(end_on, end_snd, !drop, drop, 1'b1);
    join
  endtask

  // Several writers of one bank in one cycle
  task automatic test_writers();
    for (int round = 0; round < 6; round++) begin
      int conn;
      int other;
      int third;
      conn = 64 + 4 * round + (round % 4);
      other = conn + 4 * 32;
      third = conn + 4 * 64;
      do_cfg(conn, 1'b0, config_word(32'h3000 * (round + 1), 1024));
      do_start(other, 4'd1);
      wait_idle(100);

      // Start, configuration and end of three connections
      fork
        do_start(conn, 4'd2);
        do_cfg(third, 1'b0, config_word(32'h5555_0000 + 32'(round), 2000));
        do_end(other, 32'h4444_0000 + 32'(round), 1'b1, 1'b0);
      join
      do_cfg(conn, 1'b1, '0);
      do_cfg(other, 1'b1, '0);
      do_cfg(third, 1'b1, '0);
      wait_idle(100);

      // Start, end and an ordering check; the check finds the connection active
      do_start(other, 4'd3);
      fork
        send_op(conn, 2'(round % 3), 16'(round), 16'd80, ref_tx[conn].done);
        with_check(third, conn, 32'h9000_0000 + 32'(round), 1'b0);
      join
      wait_idle(100);
      send_op(third, OP_FENCED_SEND, 16'h100 + 16'(round), 16'd80, ref_tx[third].done);
      fork
        send_op(other, OP_SEND, 16'h200 + 16'(round), 16'd80, ref_tx[other].done);
        with_check(conn, other, 32'hA000_0000 + 32'(round), 1'b0);
      join
      do_end(third, 32'hB000_0000 + 32'(round), 1'b1, 1'b0);
      do_end(conn, 32'hC000_0000 + 32'(round), 1'b1, 1'b0);
      wait_idle(200);
      do_cfg(conn, 1'b1, '0);
      do_cfg(other, 1'b1, '0);
      do_cfg(third, 1'b1, '0);
      wait_idle(100);
      $display("writers round %0d: %0d releases so far", round, releases_seen);
    end

    // One connection: start, busy-connection drop and a send check in one cycle
    for (int round = 0; round < 4; round++) begin
      int conn;
      conn = 300 + 4 * round + round;
      do_cfg(conn, 1'b0, config_word(32'h0BAD_0000, 1500));
      fork
        send_op(conn, OP_SEND, 16'h5E00 + 16'(round), 16'd48, 8'd0);
        with_check(conn, conn, 32'd0, 1'b1);
      join
      wait_idle(100);
      do_cfg(conn, 1'b1, '0);
      do_cfg(conn, 1'b0, config_word(32'h0C0F_0000, 700));
      do_end(conn, 32'h0C0F_1000, 1'b1, 1'b0);
      wait_idle(100);
      do_cfg(conn, 1'b1, '0);
      wait_idle(100);
      $display("writers one connection %0d: %0d releases so far", conn, releases_seen);
    end
    check_drained("writers");
  endtask

  // Fill the fence queue behind two active responses, then drain it
  int fence_sent;
  int fence_room_low;

  task automatic test_fence_full();
    do_cfg(500, 1'b0, config_word(32'hA000_0000, 1460));
    do_cfg(501, 1'b0, config_word(32'hB000_0000, 1460));
    do_start(500, 4'd0);
    do_start(501, 4'd1);
    fence_room_low = 0;
    fence_sent = 0;
    fork
      begin
        for (int n = 0; n < 530; n++) begin
          send_op(500 + (n % 2), 2'(n % 3), 16'(n), 16'(n + 1), ref_tx[500 + (n % 2)].done + 8'd1);
          fence_sent++;
        end
      end
      begin
        while (fence_sent < 530) begin
          @(negedge clk);
          if (!op_room) begin
            fence_room_low++;
          end
        end
      end
    join_none
    wait (fence_sent >= 515);
    repeat (100) @(negedge clk);
    $display("fence_full: %0d fence_sent, fence_free %0d, op_room low for %0d cycles", fence_sent, fence_free, fence_room_low);
    if (fence_free > 10'd1) begin
      fail($sformatf("fence queue not full: fence_free %0d", fence_free));
    end
    if (fence_room_low == 0) begin
      fail("the input queue never filled");
    end
    do_end(500, 32'hA100_0000, 1'b1, 1'b0);
    wait (fence_sent == 530);
    do_end(501, 32'hB100_0000, 1'b1, 1'b0);
    wait_idle(20000);
    do_end(500, 32'd0, 1'b0, 1'b1);
    wait_idle(20000);
    $display("fence_full: %0d releases, fence_free %0d", releases_seen, fence_free);
    check_drained("fence_full");
  endtask

  // A start in the cycle after a completion that lets a held operation go: the operation leaves first
  task automatic test_start_after_end();
    for (int conn = 620; conn < 632; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'h6000_0000 + 32'(conn << 16), 1460));
      do_start(conn, 4'd4);
      send_op(conn, 2'(conn % 3), 16'(conn), 16'd120, ref_tx[conn].done + 8'd1);
      send_op(conn, OP_SEND, 16'(conn + 1), 16'd64, ref_tx[conn].done + 8'd1);
      wait_idle(200);
      do_end(conn, 32'h6000_0000 + 32'(conn << 16) + 32'd4000, 1'b1, 1'b0);
      do_start(conn, 4'd5, 1'b1);
      do_end(conn, 32'h6100_0000 + 32'(conn << 16), 1'b1, 1'b0);
      wait_idle(200);
      $display("start_after_end conn %0d: %0d releases so far", conn, releases_seen);
    end
    check_drained("start_after_end");
  endtask

  // A dropped response on a busy connection keeps it active
  task automatic test_drop_busy();
    for (int conn = 600; conn < 608; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'hD000_0000 + 32'(conn << 12), 1460));
      do_start(conn, 4'd5);
      do_end(conn, 32'd0, 1'b0, 1'b1);
      send_op(conn, OP_SEND, 16'(conn), 16'd100, 8'd0);
      send_op(conn, OP_FENCED_SEND, 16'(conn + 1), 16'd100, ref_tx[conn].done + 8'd1);
      wait_idle(200);
      if (expected_releases[conn].size() != 0 || ref_held[conn].size() != 2) begin
        fail("reference released during the busy drop");
      end
      do_cfg(conn, 1'b1, '0);
      do_end(conn, 32'hD000_0000 + 32'(conn << 12) + 32'd5000, 1'b1, 1'b0);
      wait_idle(200);
      $display("drop_busy conn %0d: %0d releases so far", conn, releases_seen);
    end
    check_drained("drop_busy");
  endtask

  // A null response completes the read that a terminate waits for
  task automatic test_null_terminate();
    for (int conn = 700; conn < 712; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'hE000_0000 + 32'(conn), 1460));
      send_op(conn, OP_TERMINATE, 16'(conn), 16'd28, ref_tx[conn].done + 8'd1);
      send_op(conn, OP_SEND, 16'(conn + 1), 16'd28, ref_tx[conn].done);
      wait_idle(200);
      do_end(conn, 32'd0, 1'b0, 1'b1);
      wait_idle(200);
      $display("null_terminate conn %0d: %0d releases so far", conn, releases_seen);
    end
    check_drained("null_terminate");
  endtask

  // Unfenced sends take consecutive sequence ranges
  task automatic test_sends();
    for (int conn = 800; conn < 816; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'hFFFF_FF00 + 32'(conn), 1460));
      for (int n = 0; n < 6; n++) begin
        send_op(conn, OP_SEND, 16'(n), 16'(37 * n + 1), 8'(n * 50));
      end
    end
    wait_idle(500);
    for (int conn = 800; conn < 816; conn++) begin
      do_cfg(conn, 1'b1, '0);
    end
    wait_idle(100);
    check_drained("sends");
  endtask

  // Start words two cycles after the request, back to back and on one bank
  task automatic test_start_latency();
    for (int conn = 900; conn < 940; conn++) begin
      do_cfg(conn, 1'b0, config_word(32'h0100_0000 * 32'(conn - 899), 500 + conn));
    end
    for (int round = 0; round < 3; round++) begin
      for (int conn = 900; conn < 940; conn++) begin
        do_start(conn, 4'(conn % 12));
      end
      for (int conn = 900; conn < 940; conn++) begin
        do_end(conn, 32'h0100_0000 * 32'(conn - 899) + 32'(round * 2000 + 1000), 1'b1, 1'b0);
      end
    end
    wait_idle(200);
    if (starts_checked != 120) begin
      fail($sformatf("%0d start words checked, expected 120", starts_checked));
    end
    if (start_stalls != 0) begin
      fail($sformatf("start_ready low for %0d cycles with a start waiting", start_stalls));
    end
    check_drained("start_latency");
  endtask

  // Wait until the configuration or end port is about to take its request, then to that edge and gap - 1 more
  task automatic until_taken(input bit end_port, input int gap);
    @(negedge clk);
    #2;
    while (end_port ? !(end_valid && end_ready) : !(cfg_tx_valid && cfg_tx_ready)) begin
      @(negedge clk);
      #2;
    end
    @(posedge clk);
    repeat (gap - 1) @(negedge clk);
  endtask

  // Take cycles of the configuration, start and end ports
  int cfg_taken_cycle;
  int start_taken_cycle;
  int end_taken_cycle [2];

  always @(posedge clk) begin
    if (!rst) begin
      if (cfg_tx_valid && cfg_tx_ready) begin
        cfg_taken_cycle <= cycle;
      end
      if (start_valid && start_ready) begin
        start_taken_cycle <= cycle;
      end
      if (end_valid && end_ready) begin
        end_taken_cycle[0] <= cycle;
        end_taken_cycle[1] <= end_taken_cycle[0];
      end
    end
  end

  // Cases from the pipeline model's counterexamples
  task automatic test_model_cases();
    // A transmit-state write and a start of one connection 0 to 5 cycles apart: the start reads the merge in
    // progress, the write-back store or the macro
    for (int gap = 0; gap < 6; gap++) begin
      int conn;
      conn = 960 + 4 * gap + 1;
      do_start(conn + 32, 4'd7);
      do_end(conn + 32, 32'h0700_0000 + 32'(gap), 1'b1, 1'b0);
      fork
        do_cfg(conn, 1'b0, config_word(32'h5100_0000 + 32'(gap << 12), 900 + gap));
        begin
          if (gap != 0) begin
            until_taken(1'b0, gap);
          end
          do_start(conn, 4'd8);
        end
      join
      $display("model_cases write and start %0d cycles apart: write taken at %0d, start at %0d", gap,
               cfg_taken_cycle, start_taken_cycle);
      do_end(conn, 32'h5200_0000 + 32'(gap), 1'b1, 1'b0);
      wait_idle(100);
      do_cfg(conn, 1'b1, '0);
      wait_idle(100);
    end

    // A send held behind a response, then the response end and a null response end 1 to 4 cycles apart: one
    // release, and the completed count goes up by two
    for (int gap = 1; gap < 5; gap++) begin
      int conn;
      conn = 980 + 4 * gap + 2;
      do_cfg(conn, 1'b0, config_word(32'h6600_0000 + 32'(gap << 16), 1460));
      do_start(conn, 4'd9);
      send_op(conn, OP_SEND, 16'h0E00 + 16'(gap), 16'd52, 8'd0);
      send_op(conn, OP_SEND, 16'h0F00 + 16'(gap), 16'd12, 8'd0);
      wait_idle(100);
      fork
        do_end(conn, 32'h6600_0000 + 32'(gap << 16) + 32'd3000, 1'b1, 1'b0);
        begin
          until_taken(1'b1, gap);
          do_end(conn, 32'd0, 1'b0, 1'b0);
        end
      join
      $display("model_cases second end offered %0d cycles after the first: taken at %0d and %0d", gap, end_taken_cycle[1],
               end_taken_cycle[0]);
      wait_idle(100);
      do_cfg(conn, 1'b1, '0);
      wait_idle(100);
    end
    check_drained("model_cases");
  endtask


  // Returns from the settle query: the connection's next response starts in the cycle after the query finds no end,
  // head check or release of it in flight, and its start is read at once with the released operations' sequence
  task automatic test_settle();
    int    fd;
    int    code;
    int    cases;
    string line;
    string response;
    int    conn;
    int    held;
    fd = $fopen("tests/cases/tx_order_settle.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/tx_order_settle.txt");
      return;
    end
    cases = 0;
    while (!$feof(fd)) begin
      int busy_cycles;
      int stalls_before;
      logic [31:0] base;
      code = $fgets(line, fd);
      if (code == 0 || line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d", conn, response, held) != 3 || !(response == "full" || response == "null")) begin
        fail($sformatf("unparsed settle case: %s", line));
        continue;
      end
      cases++;
      base = 32'h4400_0000 + 32'(conn << 12);
      do_cfg(conn, 1'b0, config_word(base, 1460));
      settle_conn = 10'(conn);

      // Build the response and the operations held behind it
      if (response == "full") begin
        do_start(conn, 4'd3);
        for (int n = 0; n < held; n++) begin
          send_op(conn, OP_SEND, 16'h5100 + 16'(n), 16'd40 + 16'(n), ref_tx[conn].done);
        end
      end else begin
        for (int n = 0; n < held; n++) begin
          send_op(conn, n == 0 ? OP_TERMINATE : OP_SEND, 16'h5200 + 16'(n), 16'd28, ref_tx[conn].done + 8'd1);
        end
      end
      wait_idle(200);
      if (ref_held[conn].size() != held) begin
        fail($sformatf("settle conn %0d: %0d operations held, expected %0d", conn, ref_held[conn].size(), held));
      end

      // End the response and follow the query until the connection settles
      if (response == "full") begin
        do_end(conn, base + 32'd2000, 1'b1, 1'b0);
      end else begin
        do_end(conn, 32'd0, 1'b0, 1'b1);
      end
      #1;
      busy_cycles = 0;
      while (settle_busy && busy_cycles < 100) begin
        busy_cycles++;
        @(negedge clk);
        #1;
      end
      if (busy_cycles < 2) begin
        fail($sformatf("settle conn %0d: settled %0d cycles after the end was taken, before its merge", conn,
                       busy_cycles));
      end

      // Start the next response in the cycle after the return: read in its port cycle, with no stall
      stalls_before = start_stalls;
      do_start(conn, 4'd4);
      if (start_stalls != stalls_before) begin
        fail($sformatf("settle conn %0d: the next start waited %0d cycles", conn, start_stalls - stalls_before));
      end
      do_end(conn, base + 32'd9000, 1'b1, 1'b0);
      wait_idle(200);
      $display("settle conn %0d, %s response, %0d held: busy for %0d cycles after the end, next start taken at once",
               conn, response, held, busy_cycles);
    end
    $fclose(fd);
    if (cases == 0) begin
      fail("no settle cases read");
    end
    settle_conn = '0;
    check_drained("settle");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tx_order_tb: test %s, seed %0d", test_name, seed);
    reset_engine();

    if (test_name == "r1_sweep" || test_name == "all") test_r1_sweep();
    if (test_name == "cfg_mid_response" || test_name == "all") test_cfg_mid_response();
    if (test_name == "writers" || test_name == "all") test_writers();
    if (test_name == "start_after_end" || test_name == "all") test_start_after_end();
    if (test_name == "drop_busy" || test_name == "all") test_drop_busy();
    if (test_name == "null_terminate" || test_name == "all") test_null_terminate();
    if (test_name == "sends" || test_name == "all") test_sends();
    if (test_name == "start_latency" || test_name == "all") test_start_latency();
    if (test_name == "fence_full" || test_name == "all") test_fence_full();
    if (test_name == "model_cases" || test_name == "all") test_model_cases();
    if (test_name == "settle" || test_name == "all") test_settle();

    wait_idle(1000);
    if (cfg_expected.size() != 0) begin
      fail($sformatf("%0d configuration responses missing", cfg_expected.size()));
    end
    if (start_taken_at.size() != 0) begin
      fail($sformatf("%0d start words missing", start_taken_at.size()));
    end
    $display("tx_order_tb: %0d operations, %0d checks, %0d retries, %0d releases, %0d start words, %0d configuration responses, fence_free %0d",
             ops_sent, checks_applied, check_retries, releases_seen, starts_checked, cfg_responses, fence_free);
    if (errors == 0 && releases_seen == releases_expected) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d of %0d releases", test_name, errors, releases_seen,
               releases_expected);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
