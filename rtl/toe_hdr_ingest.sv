// Header ingest and receive-state update

module toe_hdr_ingest
  import toe_pkg::*;
#(
  parameter int TXCFG_CREDITS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  // Header stream
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  // Test logic
  input  logic         ports_open,
  input  logic         bist_quiesce,
  output logic         idle,
  input  logic         test_mode,
  input  logic [7:0]   mem_test_en,
  input  logic         mem_test_wr,
  input  logic         mem_test_rd,
  input  logic [7:0]   mem_test_addr,
  input  logic         mem_test_bit,
  input  logic         mem_test_cmp,
  input  logic         mem_test_expect,
  output logic [7:0]   mem_test_fail,

  // ACK builder
  output logic         desc_valid,
  output logic [95:0]  desc_data,
  input  logic         ack_open,
  input  logic         side_request,
  input  logic         txcfg_sent,

  // Ordering tracker
  output logic         op_valid,
  input  logic         op_room,
  output logic [9:0]   op_conn,
  output logic [1:0]   op_kind,
  output logic [15:0]  op_handle,
  output logic [15:0]  op_length,
  output logic [7:0]   op_count,
  input  logic [3:0]   op_fill = 4'd0,
  input  logic [7:0]   op_queued = 8'd0,
  input  logic [79:0]  op_queued_conn = 80'd0,

  // Global registers
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  cfg_rdata,

  // Transmit-state configuration
  output logic         cfg_tx_valid,
  input  logic         cfg_tx_ready,
  output logic         cfg_tx_read,
  output logic [9:0]   cfg_tx_conn,
  output logic [56:0]  cfg_tx_data
);

  localparam int BANKS = 8;
  localparam int SIDE_DEPTH = 4;
  localparam int SIDE_W = 69;
  localparam int CREDIT_W = $clog2(TXCFG_CREDITS + 1);

  logic hdr_ready_q;

  // Input register
  logic         in_valid_q;
  logic [127:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= hdr_valid & hdr_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= hdr_data;
  end

  // Decode the record
  logic [1:0] in_type;
  logic [1:0] in_target;
  logic [9:0] in_conn;
  logic       in_cfg_read;
  logic       in_receive;
  logic       in_credit;
  logic       in_ordered;
  logic       in_config;
  logic       in_rx_config;
  logic       in_global;
  logic       in_tx_config;
  logic       in_state;
  logic       in_write;
  logic       in_side;
  logic       in_desc;

  assign in_type = in_data_q[REC_TYPE_HI:REC_TYPE_LO];
  assign in_target = in_data_q[CF_TARGET_HI:CF_TARGET_LO];
  assign in_conn = in_data_q[REC_CONN_HI:REC_CONN_LO];
  assign in_cfg_read = in_data_q[CF_READ];

  assign in_receive = in_valid_q & (in_type == REC_RECEIVE);
  assign in_credit = in_valid_q & (in_type == REC_CREDIT);
  assign in_ordered = in_valid_q & (in_type == REC_ORDERED);
  assign in_config = in_valid_q & (in_type == REC_CONFIG);
  assign in_rx_config = in_config & (in_target == CFG_RECEIVE);
  assign in_global = in_config & (in_target == CFG_GLOBAL);
  assign in_tx_config = in_config & (in_target == CFG_TRANSMIT);

  assign in_state = in_receive | in_credit | in_ordered | in_rx_config;
  assign in_write = in_receive | in_credit | (in_rx_config & ~in_cfg_read);
  assign in_side = in_ordered | in_tx_config;
  assign in_desc = in_receive | in_credit | ((in_rx_config | in_global) & in_cfg_read);

  // Global register access
  assign cfg_valid = in_global;
  assign cfg_write = in_global & ~in_cfg_read;
  assign cfg_addr = in_global ? in_conn : '0;
  assign cfg_wdata = in_global ? in_data_q[31:0] : '0;

  // Compare with the stages ahead
  // The youngest matching word wins. Besides the record being computed now, the result
  // stage is compared because its write lands after this read, and the write-back stage
  // because its write lands at the same edge, where the macro returns no defined word.
  logic       rd_state_q;
  logic [9:0] rd_conn_q;
  logic       result_state_q;
  logic [9:0] result_conn_q;
  logic       wb_state_q;
  logic [9:0] wb_conn_q;

  logic             hit_result;
  logic             hit_writeback;
  logic             hit_written;
  logic             forward_result;
  logic             forward_writeback;
  logic             forward_written;
  logic             from_macro;
  logic [BANKS-1:0] read_bank;

  assign hit_result = rd_state_q & (rd_conn_q == in_conn);
  assign hit_writeback = result_state_q & (result_conn_q == in_conn);
  assign hit_written = wb_state_q & (wb_conn_q == in_conn);

  assign forward_result = in_state & hit_result;
  assign forward_writeback = in_state & ~hit_result & hit_writeback;
  assign forward_written = in_state & ~hit_result & ~hit_writeback & hit_written;
  assign from_macro = in_state & ~hit_result & ~hit_writeback & ~hit_written;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = from_macro & (in_conn[2:0] == b[2:0]);
    end
  end

  // Precompute the advanced sequence
  logic [31:0] in_seq_end;
  logic        in_len_zero;

  assign in_seq_end = in_data_q[RX_SEQ_HI:RX_SEQ_LO] + {16'd0, in_data_q[RX_LEN_HI:RX_LEN_LO]};
  assign in_len_zero = (in_data_q[RX_LEN_HI:RX_LEN_LO] == '0);

  // Select the window operand
  // A receive header adds the complement of its length with a carry in, and a credit adds its
  // bytes, so one adder in the compute stage serves both.
  logic [19:0] in_window_operand;

  assign in_window_operand = in_receive ? ~{4'd0, in_data_q[RX_LEN_HI:RX_LEN_LO]}
                                        : in_data_q[CR_BYTES_HI:CR_BYTES_LO];

  // Read stage
  logic             rd_valid_q;
  logic             rd_receive_q;
  logic             rd_credit_q;
  logic             rd_rx_write_q;
  logic             rd_write_q;
  logic             rd_side_q;
  logic             rd_tx_config_q;
  logic             rd_desc_q;
  logic             rd_global_q;
  logic             rd_cfg_read_q;
  logic [1:0]       rd_target_q;
  logic [115:0]     rd_data_q;
  logic [31:0]      rd_seq_end_q;
  logic [19:0]      rd_window_operand_q;
  logic             rd_count_step_q;
  logic             rd_forward_result_q;
  logic             rd_forward_writeback_q;
  logic             rd_forward_written_q;
  logic [BANKS-1:0] rd_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
      rd_receive_q <= 1'b0;
      rd_credit_q <= 1'b0;
      rd_rx_write_q <= 1'b0;
      rd_write_q <= 1'b0;
      rd_side_q <= 1'b0;
      rd_tx_config_q <= 1'b0;
      rd_desc_q <= 1'b0;
      rd_global_q <= 1'b0;
      rd_state_q <= 1'b0;
      rd_forward_result_q <= 1'b0;
      rd_forward_writeback_q <= 1'b0;
      rd_forward_written_q <= 1'b0;
      rd_bank_q <= '0;
    end else begin
      rd_valid_q <= in_valid_q;
      rd_receive_q <= in_receive;
      rd_credit_q <= in_credit;
      rd_rx_write_q <= in_rx_config & ~in_cfg_read;
      rd_write_q <= in_write;
      rd_side_q <= in_side;
      rd_tx_config_q <= in_tx_config;
      rd_desc_q <= in_desc;
      rd_global_q <= in_global;
      rd_state_q <= in_state;
      rd_forward_result_q <= forward_result;
      rd_forward_writeback_q <= forward_writeback;
      rd_forward_written_q <= forward_written;
      rd_bank_q <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    rd_conn_q <= in_conn;
    rd_cfg_read_q <= in_cfg_read;
    rd_target_q <= in_target;
    rd_data_q <= in_data_q[115:0];
    rd_seq_end_q <= in_seq_end;
    rd_window_operand_q <= in_window_operand;
    rd_count_step_q <= in_data_q[RX_READ_REQ] & ~in_len_zero;
  end

  // Receive-state banks
  logic [63:0]      bank_rd_data [BANKS];
  logic [BANKS-1:0] wb_write_bank_q;
  logic [63:0]      wb_word_q;

  for (genvar b = 0; b < BANKS; b++) begin : u_rx_bank
    toe_sram_rx u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .rd_en          (read_bank[b]),
      .rd_addr        (in_conn[9:3]),
      .rd_data        (bank_rd_data[b]),
      .wr_en          (wb_write_bank_q[b]),
      .wr_addr        (wb_conn_q[9:3]),
      .wr_data        (wb_word_q),
      .mem_test_en    (mem_test_en[b]),
      .mem_test_wr    (mem_test_wr),
      .mem_test_rd    (mem_test_rd),
      .mem_test_addr  (mem_test_addr),
      .mem_test_bit   (mem_test_bit),
      .mem_test_cmp   (mem_test_cmp),
      .mem_test_expect(mem_test_expect),
      .mem_test_fail  (mem_test_fail[b])
    );
  end

  // Select the current word
  logic [63:0] result_word_q;
  logic [63:0] written_word_q;
  logic [63:0] old_word;

  always_comb begin
    old_word = result_word_q & {64{rd_forward_result_q}};
    old_word = old_word | (wb_word_q & {64{rd_forward_writeback_q}});
    old_word = old_word | (written_word_q & {64{rd_forward_written_q}});
    for (int b = 0; b < BANKS; b++) begin
      old_word = old_word | (bank_rd_data[b] & {64{rd_bank_q[b]}});
    end
  end

  // Add the window operand
  // Split the add in halves and form the upper half for both carries in, so that the late macro word passes one
  // ten-bit carry chain and a select. A twenty-bit chain, also one written out as a carry tree, became a ripple
  // whenever another path relaxed the clock. The carry in is set for a receive header, which subtracts.
  localparam int WINDOW_LOW_W = WINDOW_W / 2;
  localparam int WINDOW_HIGH_W = WINDOW_W - WINDOW_LOW_W;

  logic [WINDOW_W-1:0]    old_window;
  logic [WINDOW_LOW_W:0]  window_low;
  logic [WINDOW_HIGH_W:0] window_high_0;
  logic [WINDOW_HIGH_W:0] window_high_1;
  logic [WINDOW_W-1:0]    window_sum;
  logic                   window_carry;

  assign old_window = old_word[RS_WINDOW_HI:RS_WINDOW_LO];

  assign window_low = {1'b0, old_window[WINDOW_LOW_W-1:0]} + {1'b0, rd_window_operand_q[WINDOW_LOW_W-1:0]}
                    + {{WINDOW_LOW_W{1'b0}}, rd_receive_q};
  assign window_high_0 = {1'b0, old_window[WINDOW_W-1:WINDOW_LOW_W]}
                       + {1'b0, rd_window_operand_q[WINDOW_W-1:WINDOW_LOW_W]};
  assign window_high_1 = {1'b0, old_window[WINDOW_W-1:WINDOW_LOW_W]}
                       + {1'b0, rd_window_operand_q[WINDOW_W-1:WINDOW_LOW_W]} + 1'b1;

  assign {window_carry, window_sum} = {window_low[WINDOW_LOW_W] ? window_high_1 : window_high_0,
                                       window_low[WINDOW_LOW_W-1:0]};

  // Compute the new receive state
  // For a receive header the window sum is the window left and a clear carry means the
  // segment is longer than the window. For a credit a set carry saturates the window.
  logic [31:0] old_rcv_nxt;
  logic [7:0]  old_count;
  logic        in_order;
  logic        accept;
  logic [63:0] new_word;

  assign old_rcv_nxt = old_word[RS_RCV_NXT_HI:RS_RCV_NXT_LO];
  assign old_count = old_word[RS_COUNT_HI:RS_COUNT_LO];

  assign in_order = (old_rcv_nxt == rd_data_q[RX_SEQ_HI:RX_SEQ_LO]);
  assign accept = rd_receive_q & in_order & window_carry;

  always_comb begin
    new_word = old_word;
    if (rd_rx_write_q) begin
      new_word = rd_data_q[63:0];
      // A window scale above 14 is stored as 14 (RFC 7323, section 2.3). Capped here, on the written word only,
      // the write-back, the forwards and the read-back all carry 14, and transmit-state words are left alone.
      if (rd_data_q[RS_SCALE_HI:RS_SCALE_LO] > SCALE_MAX) begin
        new_word[RS_SCALE_HI:RS_SCALE_LO] = SCALE_MAX;
      end
    end else if (accept) begin
      new_word[RS_RCV_NXT_HI:RS_RCV_NXT_LO] = rd_seq_end_q;
      new_word[RS_WINDOW_HI:RS_WINDOW_LO] = window_sum;
      new_word[RS_COUNT_HI:RS_COUNT_LO] = old_count + {7'd0, rd_count_step_q};
    end else if (rd_credit_q) begin
      new_word[RS_WINDOW_HI:RS_WINDOW_LO] = window_carry ? '1 : window_sum;
    end
  end

  // Result stage
  logic        result_valid_q;
  logic        result_write_q;
  logic        result_ack_q;
  logic        result_duplicate_q;
  logic        result_update_q;
  logic        result_config_q;
  logic        result_global_q;
  logic [1:0]  result_target_q;
  logic [31:0] result_global_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      result_state_q <= 1'b0;
      result_write_q <= 1'b0;
      result_ack_q <= 1'b0;
      result_config_q <= 1'b0;
    end else begin
      result_valid_q <= rd_valid_q;
      result_state_q <= rd_state_q;
      result_write_q <= rd_write_q;
      result_ack_q <= rd_receive_q | rd_credit_q;
      result_config_q <= rd_desc_q & ~rd_receive_q & ~rd_credit_q;
    end
  end

  always_ff @(posedge clk) begin
    result_conn_q <= rd_conn_q;
    result_word_q <= new_word;
    result_duplicate_q <= rd_receive_q & ~accept;
    result_update_q <= rd_credit_q;
    result_global_q <= rd_global_q;
    result_target_q <= rd_target_q;
    result_global_data_q <= cfg_rdata;
  end

  // Build the descriptor
  logic [19:0] shifted_window;
  logic [15:0] advertised;
  logic [63:0] config_data;
  logic [95:0] ack_desc;
  logic [95:0] config_desc;

  assign shifted_window = result_word_q[RS_WINDOW_HI:RS_WINDOW_LO] >> result_word_q[RS_SCALE_HI:RS_SCALE_LO];
  assign advertised = (shifted_window[19:16] != '0) ? 16'hFFFF : shifted_window[15:0];
  assign config_data = result_global_q ? {32'd0, result_global_data_q} : result_word_q;

  always_comb begin
    ack_desc = '0;
    ack_desc[DESC_KIND_HI:DESC_KIND_LO] = DESC_ACK;
    ack_desc[DESC_CONN_HI:DESC_CONN_LO] = result_conn_q;
    ack_desc[ACK_NUMBER_HI:ACK_NUMBER_LO] = result_word_q[RS_RCV_NXT_HI:RS_RCV_NXT_LO];
    ack_desc[ACK_WINDOW_HI:ACK_WINDOW_LO] = advertised;
    ack_desc[ACK_DUPLICATE] = result_duplicate_q;
    ack_desc[ACK_UPDATE] = result_update_q;
  end

  always_comb begin
    config_desc = '0;
    config_desc[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
    config_desc[DESC_CONN_HI:DESC_CONN_LO] = result_conn_q;
    config_desc[CRSP_TARGET_HI:CRSP_TARGET_LO] = result_target_q;
    config_desc[63:0] = config_data;
  end

  // Field crossing, west side
  logic        desc_valid_q;
  logic [95:0] desc_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q <= 1'b0;
      desc_data_q <= '0;
    end else begin
      desc_valid_q <= result_ack_q | result_config_q;
      desc_data_q <= ({96{result_ack_q}} & ack_desc) | ({96{result_config_q}} & config_desc);
    end
  end

  assign desc_valid = desc_valid_q;
  assign desc_data = desc_data_q;

  // Write-back stage
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state_q <= 1'b0;
      wb_write_bank_q <= '0;
    end else begin
      wb_state_q <= result_state_q;
      for (int b = 0; b < BANKS; b++) begin
        wb_write_bank_q[b] <= result_write_q & (result_conn_q[2:0] == b[2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_conn_q <= result_conn_q;
    wb_word_q <= result_word_q;
  end

  // Word written at the last edge
  always_ff @(posedge clk) begin
    written_word_q <= wb_word_q;
  end

  // Side queue
  // Ordered operations and transmit-state configuration records leave in stream order within each connection, except
  // for reads that wait for a response slot. A transmit-state write waits for the queued ordered operations and the
  // waiting reads of its own connection, and the later records of that connection wait behind it. Records of other
  // connections pass it, because the order between records of different connections is free. Each entry keeps its
  // slot, and an age matrix picks the oldest entry that may leave.
  logic [SIDE_DEPTH-1:0][SIDE_W-1:0] side_entry_q;
  logic [SIDE_DEPTH-1:0] side_valid_q;
  logic [SIDE_DEPTH-1:0][SIDE_DEPTH-1:0] side_older_q;
  logic [SIDE_DEPTH-1:0][SIDE_DEPTH-1:0] side_ahead_q;
  logic [2:0]            side_count_q;
  logic [SIDE_W-1:0]     side_push_entry;
  logic [SIDE_W-1:0]     side_head;
  logic [SIDE_DEPTH-1:0] side_held;
  logic [SIDE_DEPTH-1:0] side_ready;
  logic [SIDE_DEPTH-1:0] side_select;
  logic [SIDE_DEPTH-1:0] push_slot;
  logic [SIDE_DEPTH-1:0] conflict_q;
  logic [SIDE_DEPTH-1:0] queued_q;
  logic                  side_any;
  logic                  side_push;
  logic                  side_pop;
  logic                  head_tx;
  logic                  head_read;

  always_comb begin
    side_push_entry = '0;
    side_push_entry[68] = rd_tx_config_q;
    side_push_entry[67:58] = rd_conn_q;
    if (rd_tx_config_q) begin
      side_push_entry[57] = rd_cfg_read_q;
      side_push_entry[56:0] = rd_data_q[TS_CONFIG_W-1:0];
    end else begin
      side_push_entry[41:40] = rd_data_q[OP_KIND_HI:OP_KIND_LO];
      side_push_entry[39:24] = rd_data_q[OP_HANDLE_HI:OP_HANDLE_LO];
      side_push_entry[23:8] = rd_data_q[OP_LEN_HI:OP_LEN_LO];
      side_push_entry[7:0] = old_count;
    end
  end

  assign side_push = rd_side_q;

  // Take the lowest free slot
  always_comb begin
    push_slot = '0;
    for (int i = SIDE_DEPTH - 1; i >= 0; i--) begin
      if (!side_valid_q[i]) begin
        push_slot = '0;
        push_slot[i] = 1'b1;
      end
    end
  end

  // Pick the oldest entry not held for its own connection
  // An entry is held when it is a write that waits for its connection, or when an older entry of its connection is
  // held.
  always_comb begin
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      side_held[i] = side_entry_q[i][68] & ~side_entry_q[i][57] & (conflict_q[i] | queued_q[i]);
    end
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      side_ready[i] = side_valid_q[i] & ~side_held[i];
      for (int j = 0; j < SIDE_DEPTH; j++) begin
        if (j != i && side_valid_q[j] && side_ahead_q[j][i] && side_held[j]) begin
          side_ready[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      side_select[i] = side_ready[i];
      for (int j = 0; j < SIDE_DEPTH; j++) begin
        if (j != i && side_ready[j] && side_older_q[j][i]) begin
          side_select[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    side_head = '0;
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      side_head = side_head | (side_entry_q[i] & {SIDE_W{side_select[i]}});
    end
  end

  assign side_any = side_ready != '0;
  assign head_tx = side_head[68];
  assign head_read = side_head[57];

  // Waiting transmit-state reads
  // A read that finds no response slot, or reads waiting ahead of it, leaves the side queue for this queue, so that
  // no later write or ordered operation waits behind it. A write waits only for waiting reads of its own connection.
  // The queue counts against the side queue's room, so a read at the head always finds space here.
  logic [CREDIT_W-1:0]   txcfg_outstanding_q;
  logic [9:0]            wait_conn_q [SIDE_DEPTH];
  logic [1:0]            wait_head_q;
  logic [1:0]            wait_tail_q;
  logic [2:0]            wait_count_q;
  logic                  wait_push;
  logic                  wait_pop;
  logic                  wait_issue;
  logic                  credit;
  logic                  head_issue;

  assign credit = txcfg_outstanding_q < CREDIT_W'(TXCFG_CREDITS);
  assign wait_issue = (wait_count_q != '0) & credit;
  assign wait_push = side_any & head_tx & head_read & ((wait_count_q != '0) | ~credit);

  // Issue the oldest waiting read first, then the selected side entry
  assign head_issue = side_any & head_tx & ~wait_issue & (~head_read | ((wait_count_q == '0) & credit));

  assign op_valid = side_any & ~head_tx;
  assign cfg_tx_valid = wait_issue | head_issue;
  assign wait_pop = wait_issue & cfg_tx_ready;
  assign side_pop = (op_valid & op_room) | (head_issue & cfg_tx_ready) | wait_push;

  assign op_conn = op_valid ? side_head[67:58] : '0;
  assign op_kind = op_valid ? side_head[41:40] : '0;
  assign op_handle = op_valid ? side_head[39:24] : '0;
  assign op_length = op_valid ? side_head[23:8] : '0;
  assign op_count = op_valid ? side_head[7:0] : '0;

  assign cfg_tx_read = wait_issue | (head_issue & head_read);
  assign cfg_tx_conn = wait_issue ? wait_conn_q[wait_head_q] : head_issue ? side_head[67:58] : '0;
  assign cfg_tx_data = head_issue ? side_head[56:0] : '0;

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_conn_q[wait_tail_q] <= side_head[67:58];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head_q <= '0;
      wait_tail_q <= '0;
      wait_count_q <= '0;
    end else begin
      wait_head_q <= wait_head_q + {1'b0, wait_pop};
      wait_tail_q <= wait_tail_q + {1'b0, wait_push};
      wait_count_q <= wait_count_q + {2'd0, wait_push} - {2'd0, wait_pop};
    end
  end

  // Mark each side entry that has a waiting read of its connection
  // The marks are computed for the next cycle's entries. A read issued in this cycle still counts for one more cycle,
  // which keeps the transmit state's grant out of this path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      logic [9:0] entry_conn;
      logic       hit;
      entry_conn = (side_push && push_slot[i]) ? rd_conn_q : side_entry_q[i][67:58];
      hit = wait_push && side_head[67:58] == entry_conn;
      for (int j = 0; j < SIDE_DEPTH; j++) begin
        logic [1:0] offset;
        offset = 2'(j) - wait_head_q;
        if ({1'b0, offset} < wait_count_q && wait_conn_q[j] == entry_conn) begin
          hit = 1'b1;
        end
      end
      conflict_q[i] <= hit;
    end
  end

  // Mark each side entry whose connection has an ordered operation in the ordering unit's input queue, or one
  // entering it in this cycle. A transmit-state write waits for those, so that the operations of its connection ahead
  // of it in the stream see the old word. A mark may last one cycle after the operation has left the queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      logic [9:0] entry_conn;
      logic       hit;
      entry_conn = (side_push && push_slot[i]) ? rd_conn_q : side_entry_q[i][67:58];
      hit = op_valid && op_room && op_conn == entry_conn;
      for (int j = 0; j < 8; j++) begin
        if (op_queued[j] && op_queued_conn[10*j +: 10] == entry_conn) begin
          hit = 1'b1;
        end
      end
      queued_q[i] <= hit;
    end
  end

  // Check that an operation waits for room in the ordering unit's input queue only with nothing behind it, so that
  // no transmit-state record waits for a check
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && op_valid === 1'b1 && op_room === 1'b0) begin
      assert (side_count_q == 3'd1 && wait_count_q == 3'd0 && !rd_side_q && !in_side)
        else $error("record waits behind an ordered operation");
    end
  end

  // Check that a read at the head finds room among the waiting reads
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && wait_push === 1'b1) begin
      assert (wait_count_q < 3'(SIDE_DEPTH))
        else $error("transmit-state read found no room among the waiting reads");
    end
  end

  // Write each entry behind its own gate, which saves a hold multiplexer on each of its bits
  for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_side
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (side_push && push_slot[i]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      side_entry_q[i] <= side_push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid_q <= '0;
      side_count_q <= '0;
    end else begin
      side_valid_q <= (side_valid_q & ~(side_select & {SIDE_DEPTH{side_pop}})) | (push_slot & {SIDE_DEPTH{side_push}});
      side_count_q <= side_count_q + {2'd0, side_push} - {2'd0, side_pop};
    end
  end

  // Order a new entry behind every other, and mark the entries of its connection ahead of it
  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (side_push && push_slot[i]) begin
        for (int j = 0; j < SIDE_DEPTH; j++) begin
          if (j != i) begin
            side_older_q[i][j] <= 1'b0;
            side_older_q[j][i] <= 1'b1;
            side_ahead_q[i][j] <= 1'b0;
            side_ahead_q[j][i] <= side_entry_q[j][67:58] == rd_conn_q;
          end
        end
      end
    end
  end

  // Check that a record always finds a free slot
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && side_push === 1'b1) begin
      assert (side_valid_q != '1)
        else $error("record found no free slot in the side queue");
    end
  end


  // Count transmit-state reads until their response leaves the ACK builder
  logic txcfg_issue;

  assign txcfg_issue = cfg_tx_valid & cfg_tx_ready & cfg_tx_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      txcfg_outstanding_q <= '0;
    end else begin
      txcfg_outstanding_q <= txcfg_outstanding_q + CREDIT_W'(txcfg_issue) - CREDIT_W'(txcfg_sent);
    end
  end

  // Header ready
  // The side queue must hold the records in the two stages ahead of it, the one arriving now and one more accepted
  // before a low ready takes effect. An operation that leaves for the ordering unit in this cycle frees its entry.
  // The side queue, its two stages and the ordering unit's input queue together hold at most 8 records, which
  // bounds the wait of a record behind those ahead of it.
  localparam int INPUT_DEPTH = 8;

  logic [3:0] side_committed;
  logic [4:0] input_committed;
  logic       side_room;

  assign side_committed = {1'b0, side_count_q} + {1'b0, wait_count_q} + {3'd0, rd_side_q} + {3'd0, in_side};
  assign input_committed = {1'b0, op_fill} + {1'b0, side_committed};
  assign side_room = ((side_committed <= 4'(SIDE_DEPTH - 2))
                      || (side_committed == 4'(SIDE_DEPTH - 1) && op_valid && op_room))
                     && (input_committed < 5'(INPUT_DEPTH));

  // Close the input as soon as rst_n falls, ahead of the synchronized reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ready_q <= 1'b0;
    end else if (rst) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= ports_open & ~bist_quiesce & ack_open & ~side_request & side_room;
    end
  end

  assign hdr_ready = hdr_ready_q;

  // Idle when nothing is in flight
  assign idle = ~in_valid_q & ~rd_valid_q & ~result_valid_q & ~desc_valid_q & (wb_write_bank_q == '0)
              & (side_count_q == '0) & (wait_count_q == '0) & (txcfg_outstanding_q == '0);

endmodule
