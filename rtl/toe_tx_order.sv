// Transmit state and ordering

module toe_tx_order (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Test bus: transmit-state banks 0 to 3, fence-queue banks 4 and 5
  input  logic [5:0]   mem_test_en,
  input  logic         mem_test_wr,
  input  logic         mem_test_rd,
  input  logic [7:0]   mem_test_addr,
  input  logic         mem_test_bit,
  input  logic         mem_test_cmp,
  input  logic         mem_test_expect,
  output logic [5:0]   mem_test_fail,

  // Ordered operations
  input  logic         op_valid,
  output logic         op_room,
  input  logic [9:0]   op_conn,
  input  logic [1:0]   op_kind,
  input  logic [15:0]  op_handle,
  input  logic [15:0]  op_length,
  input  logic [7:0]   op_count,
  output logic [3:0]   op_fill,
  output logic [7:0]   op_queued,
  output logic [79:0]  op_queued_conn,

  // Configuration
  input  logic         cfg_tx_valid,
  output logic         cfg_tx_ready,
  input  logic         cfg_tx_read,
  input  logic [9:0]   cfg_tx_conn,
  input  logic [56:0]  cfg_tx_data,
  output logic         txcfg_rsp_valid,
  output logic [95:0]  txcfg_rsp_data,

  // Segmenter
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
  input  logic [9:0]   settle_conn,
  output logic         settle_busy,

  // Releases and registers
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [95:0]  rel_data,
  output logic [9:0]   fence_free,

  input  logic         bist_quiesce,
  output logic         order_idle,
  output logic         tx_idle
);

  logic        ord_valid;
  logic        ord_ready;
  logic        ord_release;
  logic [9:0]  ord_conn;
  logic [1:0]  ord_kind;
  logic [15:0] ord_length;
  logic [7:0]  ord_count;
  logic [8:0]  ord_entry;
  logic [8:0]  ord_next;
  logic [8:0]  ord_first;
  logic [8:0]  ord_second;
  logic        ord_room;
  logic        res_valid;
  logic        res_release;
  logic [31:0] res_seq;
  logic        res_append;
  logic        res_new_list;
  logic        res_wait;
  logic [7:0]  res_count;
  logic [8:0]  res_tail;
  logic        res_more;
  logic        res_emptied;
  logic        ev_valid;
  logic        ev_ready;
  logic [9:0]  ev_conn;
  logic [8:0]  ev_head;
  logic        job_valid;
  logic [9:0]  job_conn;

  toe_tx_state u_tx_state (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .mem_test_en    (mem_test_en[3:0]),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (mem_test_rd),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (mem_test_bit),
    .mem_test_cmp   (mem_test_cmp),
    .mem_test_expect(mem_test_expect),
    .mem_test_fail  (mem_test_fail[3:0]),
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
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord_release    (ord_release),
    .ord_conn       (ord_conn),
    .ord_kind       (ord_kind),
    .ord_length     (ord_length),
    .ord_count      (ord_count),
    .ord_entry      (ord_entry),
    .ord_next       (ord_next),
    .ord_first      (ord_first),
    .ord_second     (ord_second),
    .ord_room       (ord_room),
    .res_valid      (res_valid),
    .res_release    (res_release),
    .res_seq        (res_seq),
    .res_append     (res_append),
    .res_new_list   (res_new_list),
    .res_wait       (res_wait),
    .res_count      (res_count),
    .res_tail       (res_tail),
    .res_more       (res_more),
    .res_emptied    (res_emptied),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_conn        (ev_conn),
    .ev_head        (ev_head),
    .job_valid      (job_valid),
    .job_conn       (job_conn),
    .tx_idle        (tx_idle)
  );

  toe_order u_order (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .mem_test_en    (mem_test_en[5:4]),
    .mem_test_wr    (mem_test_wr),
    .mem_test_rd    (mem_test_rd),
    .mem_test_addr  (mem_test_addr),
    .mem_test_bit   (mem_test_bit),
    .mem_test_cmp   (mem_test_cmp),
    .mem_test_expect(mem_test_expect),
    .mem_test_fail  (mem_test_fail[5:4]),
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
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord_release    (ord_release),
    .ord_conn       (ord_conn),
    .ord_kind       (ord_kind),
    .ord_length     (ord_length),
    .ord_count      (ord_count),
    .ord_entry      (ord_entry),
    .ord_next       (ord_next),
    .ord_first      (ord_first),
    .ord_second     (ord_second),
    .ord_room       (ord_room),
    .res_valid      (res_valid),
    .res_release    (res_release),
    .res_seq        (res_seq),
    .res_append     (res_append),
    .res_new_list   (res_new_list),
    .res_wait       (res_wait),
    .res_count      (res_count),
    .res_tail       (res_tail),
    .res_more       (res_more),
    .res_emptied    (res_emptied),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_conn        (ev_conn),
    .ev_head        (ev_head),
    .job_valid      (job_valid),
    .job_conn       (job_conn),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .fence_free     (fence_free),
    .bist_quiesce   (bist_quiesce),
    .order_idle     (order_idle)
  );

endmodule
