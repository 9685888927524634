// ACK descriptor builder

module toe_ack_build
  import toe_pkg::*;
#(
  parameter int FIFO_DEPTH = 12,
  parameter int TXCFG_DEPTH = 2,
  parameter int ERROR_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Header pipeline
  input  logic        desc_valid,
  input  logic [95:0] desc_data,
  output logic        ack_open,
  output logic        side_request,
  output logic        txcfg_sent,

  // Release descriptors
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [95:0] rel_data,

  // Transmit-state configuration responses
  input  logic        txcfg_rsp_valid,
  input  logic [95:0] txcfg_rsp_data,

  // Payload errors
  input  logic        err_valid,
  input  logic [9:0]  err_conn,
  input  logic [3:0]  err_code,
  input  logic [3:0]  err_tid,

  // ACK stream
  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [95:0] ack_data,

  output logic        idle
);

  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int TXCFG_PTR_W = $clog2(TXCFG_DEPTH);
  localparam int TXCFG_COUNT_W = $clog2(TXCFG_DEPTH + 1);
  localparam int ERROR_PTR_W = $clog2(ERROR_DEPTH);
  localparam int ERROR_COUNT_W = $clog2(ERROR_DEPTH + 1);
  localparam int ERROR_W = 18;
  localparam int SLOT_DELAY = 6;

  // Release holding register
  logic        rel_held_q;
  logic [95:0] rel_hold_q;
  logic        rel_take;
  logic        rel_clk;
  logic        pick_release;

  assign rel_ready = ~rel_held_q;
  assign rel_take = rel_valid & ~rel_held_q;

  toe_clock_gate u_rel_gate (
    .clk      (clk),
    .enable   (rel_take),
    .test_mode(test_mode),
    .gated_clk(rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    rel_hold_q <= rel_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_held_q <= 1'b0;
    end else begin
      rel_held_q <= rel_take | (rel_held_q & ~pick_release);
    end
  end

  // Transmit-state response queue
  // The header ingest holds back transmit-state reads so that no more than TXCFG_DEPTH
  // responses are ever on their way, so this queue needs no ready.
  logic [95:0]              txcfg_entry [TXCFG_DEPTH];
  logic [TXCFG_PTR_W-1:0]   txcfg_head_q;
  logic [TXCFG_PTR_W-1:0]   txcfg_tail_q;
  logic [TXCFG_COUNT_W-1:0] txcfg_count_q;
  logic                     pick_txcfg;

  for (genvar i = 0; i < TXCFG_DEPTH; i++) begin : u_txcfg
    logic entry_clk;

    toe_clock_gate u_gate (
      .clk      (clk),
      .enable   (txcfg_rsp_valid & (txcfg_tail_q == TXCFG_PTR_W'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [95:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= txcfg_rsp_data;
    end

    assign txcfg_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txcfg_head_q <= '0;
      txcfg_tail_q <= '0;
      txcfg_count_q <= '0;
    end else begin
      txcfg_head_q <= txcfg_head_q + TXCFG_PTR_W'(pick_txcfg);
      txcfg_tail_q <= txcfg_tail_q + TXCFG_PTR_W'(txcfg_rsp_valid);
      txcfg_count_q <= txcfg_count_q + TXCFG_COUNT_W'(txcfg_rsp_valid) - TXCFG_COUNT_W'(pick_txcfg);
    end
  end

  // Error queue, dropping when full
  logic [ERROR_W-1:0]       error_entry_q [ERROR_DEPTH];
  logic [ERROR_PTR_W-1:0]   error_head_q;
  logic [ERROR_PTR_W-1:0]   error_tail_q;
  logic [ERROR_COUNT_W-1:0] error_count_q;
  logic                     error_push;
  logic                     pick_error;

  assign error_push = err_valid & (error_count_q != ERROR_COUNT_W'(ERROR_DEPTH));

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_entry_q[error_tail_q] <= {err_conn, err_code, err_tid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_head_q <= '0;
      error_tail_q <= '0;
      error_count_q <= '0;
    end else begin
      error_head_q <= error_head_q + ERROR_PTR_W'(pick_error);
      error_tail_q <= error_tail_q + ERROR_PTR_W'(error_push);
      error_count_q <= error_count_q + ERROR_COUNT_W'(error_push) - ERROR_COUNT_W'(pick_error);
    end
  end

  // Format the error descriptor
  logic [ERROR_W-1:0] error_head;
  logic [95:0]        error_desc;

  assign error_head = error_entry_q[error_head_q];

  always_comb begin
    error_desc = '0;
    error_desc[DESC_KIND_HI:DESC_KIND_LO] = DESC_ERROR;
    error_desc[DESC_CONN_HI:DESC_CONN_LO] = error_head[17:8];
    error_desc[ERR_CODE_HI:ERR_CODE_LO] = error_head[7:4];
    error_desc[ERR_TID_HI:ERR_TID_LO] = error_head[3:0];
  end

  // Fill empty pipeline slots with side descriptors
  logic        txcfg_waiting;
  logic        error_waiting;
  logic        slot_valid;
  logic [95:0] slot_data;

  assign txcfg_waiting = (txcfg_count_q != '0);
  assign error_waiting = (error_count_q != '0);

  // A side descriptor enters only while the queue is open to headers, so that a stalled sink bounds it as it bounds
  // the ACKs. Releases would otherwise keep filling it for as long as the ordering unit has operations due.
  logic side_open;

  assign pick_txcfg = ~desc_valid & side_open & txcfg_waiting;
  assign pick_release = ~desc_valid & side_open & ~txcfg_waiting & rel_held_q;
  assign pick_error = ~desc_valid & side_open & ~txcfg_waiting & ~rel_held_q & error_waiting;

  assign slot_valid = desc_valid | pick_txcfg | pick_release | pick_error;
  assign slot_data = desc_data
                   | ({96{pick_txcfg}} & txcfg_entry[txcfg_head_q])
                   | ({96{pick_release}} & rel_hold_q)
                   | ({96{pick_error}} & error_desc);

  // Report each response sent, so that the ingest can issue another read
  logic txcfg_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      txcfg_sent_q <= 1'b0;
    end else begin
      txcfg_sent_q <= pick_txcfg;
    end
  end

  assign txcfg_sent = txcfg_sent_q;

  // Ask the ingest for gaps
  // A gap requested now reaches this unit as an empty slot SLOT_DELAY cycles later. Requests
  // in flight are counted so that each waiting descriptor asks for one gap only.
  logic [SLOT_DELAY-1:0] request_q;
  logic [3:0]            requests_in_flight;
  logic [3:0]            side_waiting;
  logic                  request_next;

  always_comb begin
    requests_in_flight = '0;
    for (int i = 0; i < SLOT_DELAY; i++) begin
      requests_in_flight = requests_in_flight + {3'd0, request_q[i]};
    end
  end

  assign side_waiting = 4'(txcfg_count_q) + {3'd0, rel_held_q} + 4'(error_count_q);
  assign request_next = (side_waiting > requests_in_flight);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= '0;
    end else begin
      request_q <= {request_q[SLOT_DELAY-2:0], request_next};
    end
  end

  assign side_request = request_q[0];

  // Output FIFO
  // Every slot is written at the tail, but the tail moves only when the slot has to wait,
  // so that ack_ready steers the pointers alone and not the entry clocks.
  logic [95:0]        fifo_entry [FIFO_DEPTH];
  logic [PTR_W-1:0]   fifo_head_q;
  logic [PTR_W-1:0]   fifo_tail_q;
  logic [FIFO_COUNT_W-1:0] fifo_count_q;
  logic               fifo_empty;
  logic               out_valid_q;
  logic [95:0]        out_data_q;
  logic               out_free;
  logic               fifo_push;
  logic               fifo_pop;
  logic [FIFO_COUNT_W-1:0] fifo_count_next;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : u_fifo
    logic entry_clk;

    toe_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_valid & (fifo_tail_q == PTR_W'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [95:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= slot_data;
    end

    assign fifo_entry[i] = entry_q;
  end

  assign fifo_empty = (fifo_count_q == '0);
  assign out_free = ~out_valid_q | ack_ready;
  assign fifo_push = slot_valid & (~out_free | ~fifo_empty);
  assign fifo_pop = out_free & ~fifo_empty;
  assign fifo_count_next = fifo_count_q + FIFO_COUNT_W'(fifo_push) - FIFO_COUNT_W'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q <= '0;
      fifo_tail_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head_q <= (fifo_head_q == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_head_q + 1'b1;
      end
      if (fifo_push) begin
        fifo_tail_q <= (fifo_tail_q == PTR_W'(FIFO_DEPTH - 1)) ? '0 : fifo_tail_q + 1'b1;
      end
      fifo_count_q <= fifo_count_next;
    end
  end

  // Output register
  // Gate its clock rather than hold its value, so that ack_ready, which arrives late from
  // the port, drives one clock gate in place of a hold multiplexer on every bit.
  logic [95:0] out_candidate;
  logic        out_clk;

  // Keep the read inside the FIFO for pointer values it never takes
  assign out_candidate = fifo_empty ? slot_data
                                    : fifo_entry[int'(fifo_head_q) < FIFO_DEPTH ? fifo_head_q : '0];

  toe_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_free | rst),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= slot_valid | ~fifo_empty;
      out_data_q <= out_candidate;
    end
  end

  assign ack_valid = out_valid_q;
  assign ack_data = out_data_q;

  // Open the header input
  // The input opens only while the output register and the FIFO hold at most one
  // descriptor between them. A header accepted two cycles after this decision then finds at
  // most three ahead of it, which keeps every latency within 7 cycles however the sink stalls.
  logic out_valid_next;
  logic ack_open_q;

  assign out_valid_next = ~out_free | slot_valid | ~fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_open_q <= 1'b0;
    end else begin
      ack_open_q <= (fifo_count_next == '0) | ((fifo_count_next == FIFO_COUNT_W'(1)) & ~out_valid_next);
    end
  end

  assign ack_open = ack_open_q;
  assign side_open = ack_open_q;

  assign idle = ~out_valid_q & fifo_empty & ~rel_held_q & ~txcfg_waiting & ~error_waiting;

  // Overflow checks
  always_ff @(posedge clk) begin
    if (!rst && test_mode === 1'b0) begin
      assert (fifo_count_q < FIFO_COUNT_W'(FIFO_DEPTH))
        else $error("ACK FIFO full");
      assert (!(txcfg_rsp_valid && txcfg_count_q == TXCFG_COUNT_W'(TXCFG_DEPTH)))
        else $error("transmit-state response queue overflow");
    end
  end

endmodule
