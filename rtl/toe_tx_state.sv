// Transmit-state update pipeline

module toe_tx_state
  import toe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Test bus, one enable per bank
  input  logic [3:0]   mem_test_en,
  input  logic         mem_test_wr,
  input  logic         mem_test_rd,
  input  logic [7:0]   mem_test_addr,
  input  logic         mem_test_bit,
  input  logic         mem_test_cmp,
  input  logic         mem_test_expect,
  output logic [3:0]   mem_test_fail,

  // Configuration
  input  logic         cfg_tx_valid,
  output logic         cfg_tx_ready,
  input  logic         cfg_tx_read,
  input  logic [9:0]   cfg_tx_conn,
  input  logic [56:0]  cfg_tx_data,
  output logic         txcfg_rsp_valid,
  output logic [95:0]  txcfg_rsp_data,

  // Response start and end
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [9:0]   start_conn,
  input  logic [3:0]   start_tid,
  input  logic         retry_valid,
  output logic         retry_ready,
  input  logic [9:0]   retry_conn,
  input  logic [3:0]   retry_tid,
  input  logic         start_confirm,
  output logic         start_rsp_valid,
  output logic [3:0]   start_rsp_tid,
  output logic [64:0]  start_rsp_word,
  input  logic         end_valid,
  output logic         end_ready,
  input  logic [9:0]   end_conn,
  input  logic [31:0]  end_snd_nxt,
  input  logic         end_advance,
  input  logic         end_drop,

  // Ordering requests
  input  logic         ord_valid,
  output logic         ord_ready,
  input  logic         ord_release,
  input  logic [9:0]   ord_conn,
  input  logic [1:0]   ord_kind,
  input  logic [15:0]  ord_length,
  input  logic [7:0]   ord_count,
  input  logic [8:0]   ord_entry,
  input  logic [8:0]   ord_next,
  // Reserved fence-queue entries, taken in the merge stage
  input  logic [8:0]   ord_first,
  input  logic [8:0]   ord_second,
  input  logic         ord_room,

  // Ordering results, the cycle after the merge
  output logic         res_valid,
  output logic         res_release,
  output logic [31:0]  res_seq,
  output logic         res_append,
  output logic         res_new_list,
  output logic         res_wait,
  output logic [7:0]   res_count,
  output logic [8:0]   res_tail,
  output logic         res_more,
  output logic         res_emptied,

  // Head checks owed after completions
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [9:0]   ev_conn,
  output logic [8:0]   ev_head,
  input  logic         job_valid,
  input  logic [9:0]   job_conn,

  // Whether a connection still has its end or the head check and releases after it in flight
  input  logic [9:0]   settle_conn,
  output logic         settle_busy,

  output logic         tx_idle
);

  localparam int BANKS = 4;
  localparam int WORD_W = 85;
  localparam int CACHE_DEPTH = 4;
  localparam int EVENT_DEPTH = 4;

  // Request kinds, one-hot in the stage registers
  localparam int K_START = 0;
  localparam int K_CFG = 1;
  localparam int K_END = 2;
  localparam int K_ORD = 3;

  // Requests held off for a connection with a head check owed
  logic [9:0]  end_b_conn_q;
  logic [9:0]  end_c_conn_q;
  logic        end_b_valid_q;
  logic        end_c_valid_q;
  logic [9:0]  ev_conn_q [EVENT_DEPTH];
  logic [8:0]  ev_head_q [EVENT_DEPTH];
  logic [2:0]  ev_count_q;

  function automatic logic conn_blocked(input logic [9:0] conn,
                                        input logic end_b_valid, input logic [9:0] end_b_conn,
                                        input logic end_c_valid, input logic [9:0] end_c_conn,
                                        input logic [2:0] ev_count, input logic [39:0] ev_conns,
                                        input logic job_on, input logic [9:0] job_of);
    logic hit;
    hit = (end_b_valid && end_b_conn == conn) || (end_c_valid && end_c_conn == conn);
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (3'(i) < ev_count && ev_conns[10*i +: 10] == conn) begin
        hit = 1'b1;
      end
    end
    if (job_on && job_of == conn) begin
      hit = 1'b1;
    end
    return hit;
  endfunction

  logic [39:0] ev_conns;
  logic        end_blocked;

  always_comb begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      ev_conns[10*i +: 10] = ev_conn_q[i];
    end
  end

  logic        retry_blocked;

  assign retry_blocked = conn_blocked(retry_conn, end_b_valid_q, end_b_conn_q, end_c_valid_q, end_c_conn_q,
                                      ev_count_q, ev_conns, job_valid, job_conn);
  assign end_blocked = conn_blocked(end_conn, end_b_valid_q, end_b_conn_q, end_c_valid_q, end_c_conn_q,
                                    ev_count_q, ev_conns, job_valid, job_conn);
  assign settle_busy = conn_blocked(settle_conn, end_b_valid_q, end_b_conn_q, end_c_valid_q, end_c_conn_q,
                                    ev_count_q, ev_conns, job_valid, job_conn);

  // Hold off a port start per bank
  // The port's connection is compared on its upper bits only, and the valid and bank bits of each held connection
  // come from registers as a mask per bank. The compares are kept as nets, so that synthesis cannot fold the late
  // port bits deep into the selects behind them. Each bank's result is built twice more, as a complementary pair
  // that selects the macro inputs in one AND-OR gate, so that the arbitration's loads stay off that pair.
  localparam int HELD = EVENT_DEPTH + 3;

  logic [HELD-1:0][9:0]                  held_conn;
  logic [BANKS-1:0][HELD-1:0]            held_in_bank;
  (* keep *) logic [BANKS-1:0][HELD-1:0] start_match_high;
  (* keep *) logic [HELD-1:0]            start_match_low;
  (* dont_touch *) logic [BANKS-1:0]     start_blocked;
  (* dont_touch *) logic [BANKS-1:0]     start_hold;
  (* dont_touch *) logic [BANKS-1:0]     start_clear;

  // Gather the held connections
  always_comb begin
    logic [HELD-1:0] held_valid;
    held_valid[0] = end_b_valid_q;
    held_conn[0] = end_b_conn_q;
    held_valid[1] = end_c_valid_q;
    held_conn[1] = end_c_conn_q;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      held_valid[2 + i] = 3'(i) < ev_count_q;
      held_conn[2 + i] = ev_conn_q[i];
    end
    held_valid[HELD - 1] = job_valid;
    held_conn[HELD - 1] = job_conn;

    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < HELD; h++) begin
        held_in_bank[b][h] = held_valid[h] && held_conn[h][1:0] == 2'(b);
      end
    end
  end

  // Compare the port's connection, the upper half with each bank's mask
  always_comb begin
    for (int h = 0; h < HELD; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        start_match_high[b][h] = held_in_bank[b][h] && start_conn[9:6] == held_conn[h][9:6];
      end
      start_match_low[h] = start_conn[5:2] == held_conn[h][5:2];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      start_blocked[b] = |(start_match_high[b] & start_match_low);
      start_hold[b] = |(start_match_high[b] & start_match_low);
      start_clear[b] = ~|(start_match_high[b] & start_match_low);
    end
  end

  // Room per bank
  // Every request in flight may leave one word to write back, and a write needs a cycle without a read.
  // The last free slot of the write-back store is kept for a start asked again, so that a first beat whose read lost
  // its port cycle is read in the next one. Every other request leaves that slot free, so the store has room for the
  // start asked again after any grant. The slot before it serves checks, port starts and a configuration access or end
  // that has waited for its turn, and the rest serve every request.
  logic [BANKS-1:0] room_retry;
  logic [BANKS-1:0] room_start;
  logic [BANKS-1:0] room_other;
  logic [BANKS-1:0] bank_valid_b;
  logic [BANKS-1:0] bank_valid_c;
  logic [BANKS-1:0][CACHE_DEPTH-1:0] bank_cache_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      int pending;
      pending = int'(bank_valid_b[b]) + int'(bank_valid_c[b]);
      for (int j = 0; j < CACHE_DEPTH; j++) begin
        pending = pending + int'(bank_cache_valid[b][j]);
      end
      room_retry[b] = pending <= CACHE_DEPTH - 1;
      room_start[b] = pending <= CACHE_DEPTH - 2;
      room_other[b] = pending <= CACHE_DEPTH - 3;
    end
  end

  // Arbitrate each bank
  // A start asked again from the segmenter's input register goes first. Then comes the check of a queued ordered
  // operation, so that the input queue is served at one operation per four cycles. Then come configuration and ends,
  // the release walk, and last a start read in its first beat's port cycle. The other writers' requests come from
  // registers, so none of them waits on a port signal. The read address is selected from the requests' own wants in
  // the order of the grants, the start asked again last, so that no grant lies on the address path.
  // A configuration access, end or release step that was not granted takes a turn from the next cycle, which lets it
  // take the slot kept for starts and holds port starts back until it is granted. A release step with its turn goes
  // right after the check, and the walker asks at most once per four cycles. Configuration and ends take turns in the
  // order between them, so that neither a stream of configuration records nor a stream of ends starves the other.
  logic       event_room;
  logic [BANKS-1:0] turn_q;
  logic [BANKS-1:0] turn_d;
  logic [BANKS-1:0] end_turn_q;
  logic [BANKS-1:0] end_turn_d;
  logic [BANKS-1:0] end_first_q;
  logic [BANKS-1:0] end_first_d;
  logic [BANKS-1:0] walk_turn_q;
  logic [BANKS-1:0] walk_turn_d;
  logic [BANKS-1:0] start_offer;
  logic [BANKS-1:0] grant_start;
  logic [BANKS-1:0] grant_retry;
  logic [BANKS-1:0] grant_cfg;
  logic [BANKS-1:0] grant_end;
  logic [BANKS-1:0] grant_ord;
  logic [BANKS-1:0] sel_retry;
  logic [BANKS-1:0] sel_ord_first;
  logic [BANKS-1:0] sel_end;
  logic [BANKS-1:0] sel_cfg;
  logic [BANKS-1:0] any_want;

  assign event_room = (ev_count_q + 3'(end_b_valid_q) + 3'(end_c_valid_q)) < 3'(EVENT_DEPTH);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic asked_cfg;
      logic asked_check;
      logic asked_walk;
      logic asked_end;
      logic room_cfg;
      logic room_end;
      logic room_walk;
      logic want_retry;
      logic want_cfg;
      logic want_check;
      logic want_end;
      logic want_walk;
      asked_cfg = cfg_tx_valid && cfg_tx_conn[1:0] == 2'(b);
      asked_check = ord_valid && !ord_release && ord_conn[1:0] == 2'(b);
      asked_walk = ord_valid && ord_release && ord_conn[1:0] == 2'(b);
      asked_end = end_valid && end_conn[1:0] == 2'(b) && !end_blocked && event_room;
      room_cfg = turn_q[b] ? room_start[b] : room_other[b];
      room_end = end_turn_q[b] ? room_start[b] : room_other[b];
      room_walk = walk_turn_q[b] ? room_start[b] : room_other[b];
      want_retry = retry_valid && retry_conn[1:0] == 2'(b) && !retry_blocked && room_retry[b];
      want_check = asked_check && room_start[b];
      want_cfg = asked_cfg && room_cfg;
      want_end = asked_end && room_end;
      want_walk = asked_walk && room_walk;

      // Grant order: start asked again, check or a release step with its turn, an end whose turn it is,
      // configuration, end, release step
      sel_retry[b] = want_retry;
      sel_ord_first[b] = want_check || (want_walk && walk_turn_q[b]);
      sel_end[b] = want_end && (end_first_q[b] || !want_cfg);
      sel_cfg[b] = want_cfg;
      any_want[b] = want_retry || want_check || want_cfg || want_end || want_walk;
      grant_retry[b] = want_retry;
      grant_ord[b] = !want_retry && (sel_ord_first[b] || (want_walk && !want_end && !want_cfg));
      grant_end[b] = !want_retry && !sel_ord_first[b] && sel_end[b];
      grant_cfg[b] = !want_retry && !sel_ord_first[b] && want_cfg && !(want_end && end_first_q[b]);

      start_offer[b] = start_valid && start_conn[1:0] == 2'(b) && room_start[b] && !retry_valid
                       && !(want_check || want_cfg || want_end || want_walk)
                       && !(asked_cfg && turn_q[b]) && !(asked_end && end_turn_q[b])
                       && !(asked_walk && walk_turn_q[b]);
      grant_start[b] = start_offer[b] && !start_blocked[b];
      turn_d[b] = asked_cfg && !grant_cfg[b];
      end_turn_d[b] = asked_end && !grant_end[b];
      walk_turn_d[b] = asked_walk && !grant_ord[b];
      end_first_d[b] = grant_end[b] ? 1'b0 : grant_cfg[b] ? 1'b1 : end_first_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
      end_turn_q <= '0;
      end_first_q <= '0;
      walk_turn_q <= '0;
    end else begin
      turn_q <= turn_d;
      end_turn_q <= end_turn_d;
      end_first_q <= end_first_d;
      walk_turn_q <= walk_turn_d;
    end
  end


  assign start_ready = |grant_start;
  assign retry_ready = |grant_retry;
  assign cfg_tx_ready = |grant_cfg;
  assign end_ready = |grant_end;
  assign ord_ready = |grant_ord;

  // Port fields in the read and merge stages
  logic [3:0]  start_tid_b_q;
  logic        start_b_valid_q;
  logic        start_port_b_q;
  logic        start_port_c_q;
  logic        start_port_rsp_q;
  logic        cfg_read_b_q;
  logic        cfg_read_c_q;
  logic [56:0] cfg_data_b_q;
  logic [56:0] cfg_data_c_q;
  logic [31:0] end_snd_b_q;
  logic [31:0] end_snd_c_q;
  logic        end_advance_b_q;
  logic        end_advance_c_q;
  logic        end_drop_b_q;
  logic        end_drop_c_q;
  logic        ord_release_b_q;
  logic        ord_release_c_q;
  logic [1:0]  ord_kind_b_q;
  logic [1:0]  ord_kind_c_q;
  logic [15:0] ord_length_b_q;
  logic [15:0] ord_length_c_q;
  logic [7:0]  ord_count_b_q;
  logic [7:0]  ord_count_c_q;
  logic [8:0]  ord_entry_b_q;
  logic [8:0]  ord_entry_c_q;
  logic [8:0]  ord_next_b_q;
  logic [8:0]  ord_next_c_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_b_valid_q <= 1'b0;
      end_b_valid_q <= 1'b0;
      end_c_valid_q <= 1'b0;
    end else begin
      start_b_valid_q <= |grant_start || |grant_retry;
      end_b_valid_q <= |grant_end;
      end_c_valid_q <= end_b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    // Load the tid of every port start, granted or not, because only a granted one is read
    if (|grant_retry) begin
      start_tid_b_q <= retry_tid;
    end else if (start_valid) begin
      start_tid_b_q <= start_tid;
    end
    start_port_b_q <= !(|grant_retry);
    start_port_c_q <= start_port_b_q;
    if (|grant_cfg) begin
      cfg_read_b_q <= cfg_tx_read;
      cfg_data_b_q <= cfg_tx_data;
    end
    if (|grant_end) begin
      end_b_conn_q <= end_conn;
      end_snd_b_q <= end_snd_nxt;
      end_advance_b_q <= end_advance;
      end_drop_b_q <= end_drop;
    end
    if (|grant_ord) begin
      ord_release_b_q <= ord_release;
      ord_kind_b_q <= ord_kind;
      ord_length_b_q <= ord_length;
      ord_count_b_q <= ord_count;
      ord_entry_b_q <= ord_entry;
      ord_next_b_q <= ord_next;
    end
    cfg_read_c_q <= cfg_read_b_q;
    cfg_data_c_q <= cfg_data_b_q;
    end_c_conn_q <= end_b_conn_q;
    end_snd_c_q <= end_snd_b_q;
    end_advance_c_q <= end_advance_b_q;
    end_drop_c_q <= end_drop_b_q;
    ord_release_c_q <= ord_release_b_q;
    ord_kind_c_q <= ord_kind_b_q;
    ord_length_c_q <= ord_length_b_q;
    ord_count_c_q <= ord_count_b_q;
    ord_entry_c_q <= ord_entry_b_q;
    ord_next_c_q <= ord_next_b_q;
  end

  // Per-bank outputs of the read and merge stages
  logic [BANKS-1:0][WORD_W-1:0] bank_word_d;
  logic [BANKS-1:0][WORD_W-1:0] bank_word_c;
  logic [BANKS-1:0][WORD_W-1:0] bank_merged;
  logic [BANKS-1:0][3:0]        bank_kind_b;
  logic [BANKS-1:0][3:0]        bank_kind_c;
  logic [BANKS-1:0][7:0]        bank_addr_c;
  logic [BANKS-1:0]             bank_event;
  logic [BANKS-1:0]             bank_release;
  logic [BANKS-1:0]             bank_append;
  logic [BANKS-1:0]             bank_new_list;
  logic [BANKS-1:0]             bank_wait;
  logic [BANKS-1:0][7:0]        bank_count;
  logic [BANKS-1:0]             bank_more;
  logic [BANKS-1:0]             bank_emptied;

  for (genvar b = 0; b < BANKS; b++) begin : u_tx_bank
    logic              read;
    logic [7:0]        read_addr;
    logic              drain;
    logic [1:0]        drain_index;
    logic              ram_en;
    logic              ram_we;
    logic [7:0]        ram_addr;
    logic [127:0]      ram_wdata;
    logic [127:0]      ram_rdata;

    logic              valid_b_q;
    logic [3:0]        kind_b_q;
    logic [7:0]        addr_b_q;
    logic              valid_c_q;
    logic [3:0]        kind_c_q;
    logic [7:0]        addr_c_q;
    logic [WORD_W-1:0] word_c_q;

    logic [CACHE_DEPTH-1:0] cache_valid_q;
    logic [CACHE_DEPTH-1:0][7:0]        cache_addr_q;
    logic [CACHE_DEPTH-1:0][WORD_W-1:0] cache_word_q;

    logic [WORD_W-1:0] merged;
    logic              write;

    // Select the read address of the other writers
    logic       other_read;
    logic [7:0] other_addr;

    assign other_read = any_want[b];
    assign read = grant_start[b] | other_read;

    always_comb begin
      other_addr = ord_conn[9:2];
      if (sel_cfg[b]) begin
        other_addr = cfg_tx_conn[9:2];
      end
      if (sel_end[b]) begin
        other_addr = end_conn[9:2];
      end
      if (sel_ord_first[b]) begin
        other_addr = ord_conn[9:2];
      end
      if (sel_retry[b]) begin
        other_addr = retry_conn[9:2];
      end
    end

    // Only a granted read's address is used later, so the port start's address need not wait for its grant
    assign read_addr = other_read ? other_addr : start_conn[9:2];

    // Write back an older word in a cycle without a read
    always_comb begin
      drain_index = 2'd0;
      for (int j = CACHE_DEPTH - 1; j >= 0; j--) begin
        if (cache_valid_q[j]) begin
          drain_index = 2'(j);
        end
      end
    end

    assign drain = !read && (|cache_valid_q);

    // Leave the port start's read to the macro wrapper, which selects it after the test bus
    assign ram_en = other_read | (|cache_valid_q);
    assign ram_we = !other_read && (|cache_valid_q);
    assign ram_addr = other_read ? other_addr : cache_addr_q[drain_index];
    assign ram_wdata = {{(128 - WORD_W){1'b0}}, cache_word_q[drain_index]};

    toe_sram_tx u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .en             (ram_en),
      .we             (ram_we),
      .addr           (ram_addr),
      .port_offer     (start_offer[b]),
      .port_hold      (start_hold[b]),
      .port_clear     (start_clear[b]),
      .port_addr      (start_conn[9:2]),
      .wr_data        (ram_wdata),
      .rd_data        (ram_rdata),
      .mem_test_en    (mem_test_en[b]),
      .mem_test_wr    (mem_test_wr),
      .mem_test_rd    (mem_test_rd),
      .mem_test_addr  (mem_test_addr),
      .mem_test_bit   (mem_test_bit),
      .mem_test_cmp   (mem_test_cmp),
      .mem_test_expect(mem_test_expect),
      .mem_test_fail  (mem_test_fail[b])
    );

    // Read stage
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_b_q <= 1'b0;
        valid_c_q <= 1'b0;
      end else begin
        valid_b_q <= read;
        valid_c_q <= valid_b_q;
      end
    end

    always_ff @(posedge clk) begin
      kind_b_q <= {grant_ord[b], grant_end[b], grant_cfg[b], grant_start[b] | grant_retry[b]};
      addr_b_q <= read_addr;
      kind_c_q <= kind_b_q;
      addr_c_q <= addr_b_q;
    end

    // Take the newest word: the merge in progress, then the write-back store, then the macro
    // The macro never returns a word written in the read's own cycle, because writes wait for a free cycle.
    always_comb begin
      bank_word_d[b] = ram_rdata[WORD_W-1:0];
      for (int j = 0; j < CACHE_DEPTH; j++) begin
        if (cache_valid_q[j] && cache_addr_q[j] == addr_b_q) begin
          bank_word_d[b] = cache_word_q[j];
        end
      end
      if (valid_c_q && addr_c_q == addr_b_q) begin
        bank_word_d[b] = merged;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_b_q) begin
        word_c_q <= bank_word_d[b];
      end
    end

    // Merge stage
    logic [7:0]  done_gap;
    logic        reached;
    logic        qualifies;
    logic [31:0] snd_after;

    assign done_gap = word_c_q[TS_DONE_HI:TS_DONE_LO] - ord_count_c_q;
    assign reached = !done_gap[7];
    assign qualifies = !word_c_q[TS_ACTIVE] && (ord_kind_c_q == OP_SEND || reached);
    assign snd_after = word_c_q[TS_SND_NXT_HI:TS_SND_NXT_LO] + {16'd0, ord_length_c_q};

    always_comb begin
      merged = word_c_q;
      write = 1'b0;
      bank_event[b] = 1'b0;
      bank_release[b] = 1'b0;
      bank_append[b] = 1'b0;
      bank_new_list[b] = 1'b0;
      bank_wait[b] = 1'b0;
      bank_more[b] = 1'b0;
      bank_emptied[b] = 1'b0;
      bank_count[b] = reached ? word_c_q[TS_DONE_HI:TS_DONE_LO] : ord_count_c_q;

      // A start read in its port cycle writes only once its first beat has passed the checks
      if (kind_c_q[K_START] && (!start_port_c_q || start_confirm)) begin
        merged[TS_ACTIVE] = 1'b1;
        write = 1'b1;
      end

      if (kind_c_q[K_CFG] && !cfg_read_c_q) begin
        merged[TS_CONFIG_W-1:0] = cfg_data_c_q;
        write = 1'b1;
      end

      // Count the completion, then owe a head check if the list may move
      if (kind_c_q[K_END]) begin
        merged[TS_DONE_HI:TS_DONE_LO] = word_c_q[TS_DONE_HI:TS_DONE_LO] + 8'd1;
        if (!end_drop_c_q) begin
          merged[TS_ACTIVE] = 1'b0;
          if (end_advance_c_q) begin
            merged[TS_SND_NXT_HI:TS_SND_NXT_LO] = end_snd_c_q;
          end
        end
        write = 1'b1;
        bank_event[b] = merged[TS_HELD] && !merged[TS_ACTIVE];
      end

      // Check an arriving operation: release it, append it, or leave it waiting for entries
      if (kind_c_q[K_ORD] && !ord_release_c_q) begin
        if (!word_c_q[TS_HELD] && qualifies) begin
          merged[TS_SND_NXT_HI:TS_SND_NXT_LO] = snd_after;
          bank_release[b] = 1'b1;
          write = 1'b1;
        end else if (ord_room) begin
          bank_append[b] = 1'b1;
          write = 1'b1;
          merged[TS_HELD] = 1'b1;
          merged[TS_TAIL_HI:TS_TAIL_LO] = ord_first;
          if (!word_c_q[TS_HELD]) begin
            bank_new_list[b] = 1'b1;
            merged[TS_HEAD_HI:TS_HEAD_LO] = ord_first;
            merged[TS_TAIL_HI:TS_TAIL_LO] = ord_second;
          end
        end else begin
          bank_wait[b] = 1'b1;
        end
      end

      // Release the head of the list if it is still the head and qualifies
      if (kind_c_q[K_ORD] && ord_release_c_q) begin
        if (word_c_q[TS_HELD] && word_c_q[TS_HEAD_HI:TS_HEAD_LO] == ord_entry_c_q && qualifies) begin
          merged[TS_SND_NXT_HI:TS_SND_NXT_LO] = snd_after;
          bank_release[b] = 1'b1;
          write = 1'b1;
          if (ord_next_c_q == word_c_q[TS_TAIL_HI:TS_TAIL_LO]) begin
            merged[TS_HELD] = 1'b0;
            bank_emptied[b] = 1'b1;
          end else begin
            merged[TS_HEAD_HI:TS_HEAD_LO] = ord_next_c_q;
            bank_more[b] = 1'b1;
          end
        end
      end
    end

    // Keep one word per address in the write-back store
    logic                   hold_hit;
    logic [1:0]             hold_index;
    logic [1:0]             free_index;
    logic [1:0]             write_index;
    logic [CACHE_DEPTH-1:0] cache_valid_d;

    always_comb begin
      hold_hit = 1'b0;
      hold_index = 2'd0;
      free_index = 2'd0;
      for (int j = CACHE_DEPTH - 1; j >= 0; j--) begin
        if (cache_valid_q[j] && cache_addr_q[j] == addr_c_q) begin
          hold_hit = 1'b1;
          hold_index = 2'(j);
        end
        if (!cache_valid_q[j]) begin
          free_index = 2'(j);
        end
      end
    end

    assign write_index = hold_hit ? hold_index : free_index;

    always_comb begin
      cache_valid_d = cache_valid_q;
      if (drain) begin
        cache_valid_d[drain_index] = 1'b0;
      end
      if (valid_c_q && write) begin
        cache_valid_d[write_index] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cache_valid_q <= '0;
      end else begin
        cache_valid_q <= cache_valid_d;
      end
    end

    // Load each entry's address and word behind its own gate. The valid bits stay on the free clock, so the drain
    // and the reset still clear them.
    for (genvar j = 0; j < CACHE_DEPTH; j++) begin : g_store
      logic gated_clk;

      toe_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_c_q && write && write_index == 2'(j)),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        cache_addr_q[j] <= addr_c_q;
        cache_word_q[j] <= merged;
      end
    end

    assign bank_valid_b[b] = valid_b_q;
    assign bank_valid_c[b] = valid_c_q;
    assign bank_cache_valid[b] = cache_valid_q;
    assign bank_kind_b[b] = valid_b_q ? kind_b_q : 4'd0;
    assign bank_kind_c[b] = valid_c_q ? kind_c_q : 4'd0;
    assign bank_addr_c[b] = addr_c_q;
    assign bank_word_c[b] = word_c_q;
    assign bank_merged[b] = merged;
  end

  // Start response from a register, a cycle after the read
  logic [64:0] start_word_d;
  logic        start_rsp_q;

  always_comb begin
    start_word_d = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_kind_b[b][K_START]) begin
        start_word_d = bank_word_d[b][64:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_rsp_q <= 1'b0;
      start_rsp_tid <= '0;
      start_rsp_word <= '0;
      start_port_rsp_q <= 1'b0;
    end else begin
      start_rsp_q <= start_b_valid_q;
      start_rsp_tid <= start_b_valid_q ? start_tid_b_q : 4'd0;
      start_rsp_word <= start_word_d;
      start_port_rsp_q <= start_port_b_q;
    end
  end

  // Return no word for a port start whose first beat was dropped
  assign start_rsp_valid = start_rsp_q && (!start_port_rsp_q || start_confirm);

  // Configuration response and ordering result, registered after the merge
  logic [95:0] cfg_rsp_d;
  logic        cfg_rsp_on;
  logic        ord_on;
  logic [31:0] seq_d;
  logic        release_d;
  logic        append_d;
  logic        new_list_d;
  logic        wait_d;
  logic [7:0]  count_d;
  logic [8:0]  tail_d;
  logic        more_d;
  logic        emptied_d;
  logic        event_d;
  logic [9:0]  event_conn_d;
  logic [8:0]  event_head_d;

  always_comb begin
    cfg_rsp_on = 1'b0;
    cfg_rsp_d = '0;
    ord_on = 1'b0;
    seq_d = '0;
    release_d = 1'b0;
    append_d = 1'b0;
    new_list_d = 1'b0;
    wait_d = 1'b0;
    count_d = '0;
    tail_d = '0;
    more_d = 1'b0;
    emptied_d = 1'b0;
    event_d = 1'b0;
    event_conn_d = '0;
    event_head_d = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_kind_c[b][K_CFG] && cfg_read_c_q) begin
        cfg_rsp_on = 1'b1;
        cfg_rsp_d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
        cfg_rsp_d[DESC_CONN_HI:DESC_CONN_LO] = {bank_addr_c[b], 2'(b)};
        cfg_rsp_d[CRSP_TARGET_HI:CRSP_TARGET_LO] = CFG_TRANSMIT;
        cfg_rsp_d[64:0] = bank_word_c[b][64:0];
      end
      if (bank_kind_c[b][K_ORD]) begin
        ord_on = 1'b1;
        seq_d = bank_word_c[b][TS_SND_NXT_HI:TS_SND_NXT_LO];
        release_d = bank_release[b];
        append_d = bank_append[b];
        new_list_d = bank_new_list[b];
        wait_d = bank_wait[b];
        count_d = bank_count[b];
        tail_d = bank_word_c[b][TS_TAIL_HI:TS_TAIL_LO];
        more_d = bank_more[b];
        emptied_d = bank_emptied[b];
      end
      if (bank_kind_c[b][K_END] && bank_event[b]) begin
        event_d = 1'b1;
        event_conn_d = {bank_addr_c[b], 2'(b)};
        event_head_d = bank_merged[b][TS_HEAD_HI:TS_HEAD_LO];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txcfg_rsp_valid <= 1'b0;
      txcfg_rsp_data <= '0;
      res_valid <= 1'b0;
    end else begin
      txcfg_rsp_valid <= cfg_rsp_on;
      txcfg_rsp_data <= cfg_rsp_d;
      res_valid <= ord_on;
    end
  end

  always_ff @(posedge clk) begin
    if (ord_on) begin
      res_release <= release_d;
      res_seq <= seq_d;
      res_append <= append_d;
      res_new_list <= new_list_d;
      res_wait <= wait_d;
      res_count <= count_d;
      res_tail <= tail_d;
      res_more <= more_d;
      res_emptied <= emptied_d;
    end
  end

  // Queue the owed head checks
  logic ev_pop;

  assign ev_pop = ev_valid && ev_ready;
  assign ev_valid = ev_count_q != 3'd0;
  assign ev_conn = ev_conn_q[0];
  assign ev_head = ev_head_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_count_q <= '0;
    end else begin
      ev_count_q <= ev_count_q + 3'(event_d) - 3'(ev_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      logic [2:0] slot;
      slot = ev_pop ? 3'(i + 1) : 3'(i);
      if (slot < 3'(EVENT_DEPTH)) begin
        ev_conn_q[i] <= ev_conn_q[slot[1:0]];
        ev_head_q[i] <= ev_head_q[slot[1:0]];
      end
      if (event_d && 3'(i) == ev_count_q - 3'(ev_pop)) begin
        ev_conn_q[i] <= event_conn_d;
        ev_head_q[i] <= event_head_d;
      end
    end
  end

  // Idle when nothing is in flight and every word is written back
  always_comb begin
    tx_idle = !ev_valid && !start_rsp_valid && !txcfg_rsp_valid && !res_valid;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_valid_b[b] || bank_valid_c[b] || (|bank_cache_valid[b])) begin
        tx_idle = 1'b0;
      end
    end
  end

endmodule
