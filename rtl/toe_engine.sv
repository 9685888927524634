// Hedonic-TOE engine top

module toe_engine
  import toe_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Header stream
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  // Read payload stream
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [255:0] pay_tdata,
  input  logic [31:0]  pay_tkeep,
  input  logic         pay_tlast,
  input  logic [3:0]   pay_tid,
  input  logic [PAY_TUSER_W-1:0] pay_tuser,
  output logic         pay_done_valid,
  output logic [3:0]   pay_done_tid,

  // ACK descriptors
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [95:0]  ack_data,

  // Segments
  output logic         seg_tvalid,
  input  logic         seg_tready,
  output logic [255:0] seg_tdata,
  output logic [31:0]  seg_tkeep,
  output logic         seg_tlast,
  output logic [3:0]   seg_tid,
  output logic [SEG_TUSER_W-1:0] seg_tuser
);

  logic        rst;
  logic        state_clear;

  logic        bist_request;
  logic [13:0] bist_select;
  logic        bist_quiesce;
  logic        bist_active;
  logic        ports_open;
  logic        engine_idle;
  logic        status_done;
  logic        status_pass;
  logic [13:0] status_fail_map;

  logic [13:0] mem_test_en;
  logic        mem_test_wr;
  logic        mem_test_rd;
  logic [7:0]  mem_test_addr;
  logic        mem_test_bit;
  logic        mem_test_cmp;
  logic        mem_test_expect;
  logic [13:0] mem_test_fail;

  logic        hdr_idle;
  logic        seg_idle;
  logic        order_idle;
  logic        tx_idle;

  logic        desc_valid;
  logic [95:0] desc_data;
  logic        ack_open;
  logic        side_request;
  logic        txcfg_sent;

  logic        op_valid;
  logic        op_room;
  logic [9:0]  op_conn;
  logic [1:0]  op_kind;
  logic [15:0] op_handle;
  logic [15:0] op_length;
  logic [7:0]  op_count;
  logic [3:0]  op_fill;
  logic [7:0]  op_queued;
  logic [79:0] op_queued_conn;

  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic        cfg_tx_valid;
  logic        cfg_tx_ready;
  logic        cfg_tx_read;
  logic [9:0]  cfg_tx_conn;
  logic [56:0] cfg_tx_data;
  logic        txcfg_rsp_valid;
  logic [95:0] txcfg_rsp_data;

  logic        rel_valid;
  logic        rel_ready;
  logic [95:0] rel_data;

  logic        start_valid;
  logic        start_ready;
  logic [9:0]  start_conn;
  logic [3:0]  start_tid;
  logic        retry_valid;
  logic        retry_ready;
  logic [9:0]  retry_conn;
  logic [3:0]  retry_tid;
  logic        start_confirm;
  logic        start_rsp_valid;
  logic [3:0]  start_rsp_tid;
  logic [64:0] start_rsp_word;
  logic [9:0]  settle_conn;
  logic        settle_busy;
  logic        end_valid;
  logic        end_ready;
  logic [9:0]  end_conn;
  logic [31:0] end_snd_nxt;
  logic        end_advance;
  logic        end_drop;

  logic        err_valid;
  logic [9:0]  err_conn;
  logic [3:0]  err_code;
  logic [3:0]  err_tid;
  logic        viol_pulse;
  logic        short_pulse;
  logic [9:0]  fence_free;

  // Chains are stitched by placement; the RTL only reserves their outputs
  assign scan_out = '0;

  // Core reset
  toe_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  // TAP and memory BIST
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

  assign engine_idle = hdr_idle & seg_idle & order_idle & tx_idle;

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

  // Header ingest and receive state
  // Header ingest, ACK builder and registers take the core reset alone, so that a BIST exit never drops the
  // descriptor of a record that was already accepted.
  toe_hdr_ingest u_hdr (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .ports_open     (ports_open),
    .bist_quiesce   (bist_quiesce),
    .idle           (hdr_idle),
    .test_mode      (test_mode),
    .mem_test_en    (mem_test_en[7:0]),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (mem_test_rd),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (mem_test_bit),
    .mem_test_cmp   (mem_test_cmp),
    .mem_test_expect(mem_test_expect),
    .mem_test_fail  (mem_test_fail[7:0]),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ack_open       (ack_open),
    .side_request   (side_request),
    .txcfg_sent     (txcfg_sent),
    .op_valid       (op_valid),
    .op_room        (op_room),
    .op_conn        (op_conn),
    .op_kind        (op_kind),
    .op_handle      (op_handle),
    .op_length      (op_length),
    .op_count       (op_count),
    .op_fill        (op_fill),
    .op_queued      (op_queued),
    .op_queued_conn (op_queued_conn),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_tx_valid   (cfg_tx_valid),
    .cfg_tx_ready   (cfg_tx_ready),
    .cfg_tx_read    (cfg_tx_read),
    .cfg_tx_conn    (cfg_tx_conn),
    .cfg_tx_data    (cfg_tx_data)
  );

  // Global registers
  toe_cfg #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_cfg (
    .clk         (clk),
    .rst         (rst),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .viol_pulse  (viol_pulse),
    .short_pulse (short_pulse),
    .fence_free  (fence_free),
    .ports_open  (ports_open),
    .bist_active (bist_active),
    .bist_quiesce(bist_quiesce)
  );

  // Read-response segmenter
  toe_segmenter #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_seg (
    .clk            (clk),
    .rst            (state_clear),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .pay_tdata      (pay_tdata),
    .pay_tkeep      (pay_tkeep),
    .pay_tlast      (pay_tlast),
    .pay_tid        (pay_tid),
    .pay_tuser      (pay_tuser),
    .pay_done_valid (pay_done_valid),
    .pay_done_tid   (pay_done_tid),
    .seg_tvalid     (seg_tvalid),
    .seg_tready     (seg_tready),
    .seg_tdata      (seg_tdata),
    .seg_tkeep      (seg_tkeep),
    .seg_tlast      (seg_tlast),
    .seg_tid        (seg_tid),
    .seg_tuser      (seg_tuser),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_conn     (start_conn),
    .start_tid      (start_tid),
    .retry_valid    (retry_valid),
    .retry_ready    (retry_ready),
    .retry_conn     (retry_conn),
    .retry_tid      (retry_tid),
    .start_confirm  (start_confirm),
    .start_rsp_valid(start_rsp_valid),
    .start_rsp_tid  (start_rsp_tid),
    .start_rsp_word (start_rsp_word),
    .end_valid      (end_valid),
    .end_ready      (end_ready),
    .end_conn       (end_conn),
    .end_snd_nxt    (end_snd_nxt),
    .end_advance    (end_advance),
    .end_drop       (end_drop),
    .settle_conn    (settle_conn),
    .settle_busy    (settle_busy),
    .err_valid      (err_valid),
    .err_conn       (err_conn),
    .err_code       (err_code),
    .err_tid        (err_tid),
    .viol_pulse     (viol_pulse),
    .short_pulse    (short_pulse),
    .ports_open     (ports_open),
    .bist_quiesce   (bist_quiesce),
    .idle           (seg_idle)
  );

  // Transmit state and ordering
  toe_tx_order u_txo (
    .clk            (clk),
    .rst            (state_clear),
    .test_mode      (test_mode),
    .mem_test_en    (mem_test_en[13:8]),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (mem_test_rd),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (mem_test_bit),
    .mem_test_cmp   (mem_test_cmp),
    .mem_test_expect(mem_test_expect),
    .mem_test_fail  (mem_test_fail[13:8]),
    .op_valid       (op_valid),
    .op_room        (op_room),
    .op_conn        (op_conn),
    .op_kind        (op_kind),
    .op_handle      (op_handle),
    .op_length      (op_length),
    .op_count       (op_count),
    .op_fill        (op_fill),
    .op_queued      (op_queued),
    .op_queued_conn (op_queued_conn),
    .cfg_tx_valid   (cfg_tx_valid),
    .cfg_tx_ready   (cfg_tx_ready),
    .cfg_tx_read    (cfg_tx_read),
    .cfg_tx_conn    (cfg_tx_conn),
    .cfg_tx_data    (cfg_tx_data),
    .txcfg_rsp_valid(txcfg_rsp_valid),
    .txcfg_rsp_data (txcfg_rsp_data),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_conn     (start_conn),
    .start_tid      (start_tid),
    .retry_valid    (retry_valid),
    .retry_ready    (retry_ready),
    .retry_conn     (retry_conn),
    .retry_tid      (retry_tid),
    .start_confirm  (start_confirm),
    .start_rsp_valid(start_rsp_valid),
    .start_rsp_tid  (start_rsp_tid),
    .start_rsp_word (start_rsp_word),
    .end_valid      (end_valid),
    .end_ready      (end_ready),
    .end_conn       (end_conn),
    .end_snd_nxt    (end_snd_nxt),
    .end_advance    (end_advance),
    .end_drop       (end_drop),
    .settle_conn    (settle_conn),
    .settle_busy    (settle_busy),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .fence_free     (fence_free),
    .bist_quiesce   (bist_quiesce),
    .order_idle     (order_idle),
    .tx_idle        (tx_idle)
  );

  // ACK descriptor builder
  toe_ack_build u_ack (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ack_open       (ack_open),
    .side_request   (side_request),
    .txcfg_sent     (txcfg_sent),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .txcfg_rsp_valid(txcfg_rsp_valid),
    .txcfg_rsp_data (txcfg_rsp_data),
    .err_valid      (err_valid),
    .err_conn       (err_conn),
    .err_code       (err_code),
    .err_tid        (err_tid),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .idle           ()
  );

endmodule
