// CRC fold and insertion, output queue

module toe_seg_fold
  import toe_pkg::*;
  import toe_seg_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12,
  parameter int DEPTH = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  out_t         west,
  input  logic         size_valid,
  input  seg_t         size_seg,
  input  logic         length_valid,
  input  seg_t         length_seg,
  output logic         seg_tvalid,
  input  logic         seg_tready,
  output logic [255:0] seg_tdata,
  output logic [31:0]  seg_tkeep,
  output logic         seg_tlast,
  output logic [3:0]   seg_tid,
  output logic [SEG_TUSER_W-1:0] seg_tuser,
  output logic         level_low_east,
  output logic         room_east,
  output logic         left_valid,
  output logic [3:0]   left_tid
);

  // Add the MPA length and the last-segment flag to a header window, ahead of the CRC
  out_t beat_in;

  always_comb begin
    logic [15:0] mpa_length;
    logic [7:0]  patch [3];
    mpa_length = 16'd14 + {2'd0, size_seg.plen};
    patch[0] = mpa_length[15:8];
    patch[1] = mpa_length[7:0];
    patch[2] = size_seg.lastseg ? 8'h40 : 8'h00;
    beat_in = west;
    if (west.first && size_valid) begin
      for (int q = 0; q < 3; q++) begin
        if (west.mk && west.mpos <= 5'(q)) begin
          beat_in.data[8 * (q + 4) +: 8] = west.data[8 * (q + 4) +: 8] | patch[q];
        end else begin
          beat_in.data[8 * q +: 8] = west.data[8 * q +: 8] | patch[q];
        end
      end
    end
  end

  // Running CRC of each context
  logic [NUM_CONTEXTS-1:0][31:0] crc_state;
  logic [3:0]  tid_at;

  // Keep reads of the running values inside the table
  assign tid_at = {1'b0, beat_in.tid} < 5'(NUM_CONTEXTS) ? beat_in.tid : 4'd0;

  logic [31:0] state_in;
  logic [255:0] vector;
  logic [31:0] folded;

  always_comb begin
    logic [2:0] shift_words;
    state_in = beat_in.first ? 32'hFFFF_FFFF : crc_state[tid_at];
    shift_words = 3'(6'd32 - beat_in.kcov >> 2);

    // Right-align the covered words
    vector = beat_in.data << (32 * shift_words);

    // Clear the bytes past the end of a partial last word
    // Every other byte at or past kcov leaves the block in the shift, so no mask stands in front of it. With kcov
    // at 0 nothing is cleared, but that fold is never stored.
    if (!beat_in.kcov[5] && beat_in.kcov[1:0] != 2'd0) begin
      for (int b = 1; b < 4; b++) begin
        if (2'(b) >= beat_in.kcov[1:0]) begin
          vector[224 + 8 * b +: 8] = 8'h00;
        end
      end
    end

    // Fold the running value into the first covered word
    for (int w = 0; w < 8; w++) begin
      if (3'(w) == shift_words) begin
        vector[32 * w +: 32] = vector[32 * w +: 32] ^ state_in;
      end
    end
  end

  toe_crc32c u_crc (
    .data (vector),
    .crc  (folded)
  );

  // Fold stage register
  out_t        r6;
  logic [31:0] r6_crc;

  always_ff @(posedge clk) begin
    r6 <= beat_in;
    if (rst) begin
      r6.valid <= 1'b0;
    end
    if (!beat_in.cen) begin
      r6_crc <= 32'h0;
    end else if (beat_in.kcov == 6'd0) begin
      r6_crc <= ~crc_state[tid_at];
    end else begin
      r6_crc <= ~folded;
    end
  end

  // Write each context's running CRC behind its own gate
  for (genvar t = 0; t < NUM_CONTEXTS; t++) begin : g_crc
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_in.valid && beat_in.kcov != 6'd0 && !rst && beat_in.tid == 4'(t)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      crc_state[t] <= folded;
    end
  end

  // Insert the CRC bytes and build the side band
  typedef struct packed {
    logic                   resp_end;
    logic [SEG_TUSER_W-1:0] user;
    logic [3:0]             tid;
    logic                   last;
    logic [5:0]             keep;
  } side_t;

  logic [255:0] data_in;
  side_t        side_in;

  always_comb begin
    logic [13:0] tlen;
    data_in = r6.data;
    for (int p = 0; p < 32; p++) begin
      if (r6.crc_mask[p]) begin
        data_in[8 * p +: 8] = r6_crc[8 * (p % 4) +: 8];
      end
    end
    tlen = length_valid ? length_seg.tlen : 14'd0;
    side_in = '0;
    if (r6.first) begin
      side_in.user[SU_CONN_HI:SU_CONN_LO] = r6.conn;
      side_in.user[SU_SEQ_HI:SU_SEQ_LO] = r6.seq;
      side_in.user[SU_LENGTH_HI:SU_LENGTH_LO] = {2'd0, tlen};
    end
    side_in.user[SU_BAD] = r6.bad;
    side_in.resp_end = r6.resp_end;
    side_in.tid = r6.tid;
    side_in.last = r6.seg_last;
    side_in.keep = r6.keep;
  end

  // Output queue, with the port registers at its head; data and side band are kept apart
  logic [DEPTH-1:0][255:0] store_data;
  side_t [DEPTH-1:0]        store_side;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [$clog2(DEPTH)-1:0]   rd_ptr;
  logic [$clog2(DEPTH)-1:0]   wr_ptr;
  logic [$clog2(DEPTH)-1:0]   rd_at;

  // Keep the read inside the queue for pointer values it never takes
  assign rd_at = int'(rd_ptr) < DEPTH ? rd_ptr : '0;

  logic         head_valid;
  logic [255:0] head_data;
  side_t        head_side;
  logic [31:0]  head_keep;
  logic         pop;
  logic         push;

  assign pop = head_valid && seg_tready;
  assign push = r6.valid;

  function automatic logic [31:0] keep_mask(input logic [5:0] count_bytes);
    return (count_bytes == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << count_bytes) - 32'd1);
  endfunction

  // Prepare the next head without the sink's ready, which then only picks between it and the current head
  logic         next_valid;
  logic [255:0] next_data;
  side_t        next_side;
  logic         load;

  always_comb begin
    next_valid = count != '0 || push;
    if (rst) begin
      next_data = '0;
      next_side = '0;
    end else if (count != '0) begin
      next_data = store_data[rd_at];
      next_side = store_side[rd_at];
    end else if (push) begin
      next_data = data_in;
      next_side = side_in;
    end else begin
      next_data = '0;
      next_side = '0;
    end
  end

  // Keep a copy of the head valid for the queue pointers, so that the head's gate enables have a net of their own
  logic head_copy;
  logic advance;

  assign load = !head_valid || seg_tready;
  assign advance = !head_copy || seg_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_copy <= 1'b0;
    end else begin
      if (load) begin
        head_valid <= next_valid;
      end
      if (advance) begin
        head_copy <= next_valid;
      end
    end
  end

  // Load the head through clock gates, one for each group of about 45 bits. The sink's ready then reaches only
  // the eight gate enables, where a load enable on the bits would put it in front of a multiplexer at every one.
  // The head holds no reset of its own: it loads zeros at the first edge of the clear, whatever the sink's ready.
  localparam int HEAD_W = 256 + $bits(side_t) + 32;
  localparam int GROUPS = 8;
  localparam int GROUP_W = (HEAD_W + GROUPS - 1) / GROUPS;

  logic [HEAD_W-1:0] head_bits;
  logic [HEAD_W-1:0] next_bits;

  assign next_bits = {keep_mask(next_side.keep), next_side, next_data};
  assign head_data = head_bits[255:0];
  assign head_side = head_bits[256 +: $bits(side_t)];
  assign head_keep = head_bits[256 + $bits(side_t) +: 32];

  for (genvar g = 0; g < GROUPS; g++) begin : g_head
    localparam int LOW = g * GROUP_W;
    localparam int WIDTH = (HEAD_W - LOW < GROUP_W) ? HEAD_W - LOW : GROUP_W;
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || rst),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      head_bits[LOW +: WIDTH] <= next_bits[LOW +: WIDTH];
    end
  end

  // Write every pushed beat at the write pointer, each entry behind its own gate. The enable leaves out the sink's
  // ready, which moves only the pointers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && wr_ptr == $clog2(DEPTH)'(i)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      store_data[i] <= data_in;
      store_side[i] <= side_in;
    end
  end

  // Count a pushed beat only when it did not go straight to the head

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      rd_ptr <= '0;
      wr_ptr <= '0;
    end else begin
      logic take_store;
      logic store_push;
      logic [$clog2(DEPTH+1)-1:0] count_kept;
      logic [$clog2(DEPTH+1)-1:0] count_taken;
      logic [$clog2(DEPTH)-1:0] wr_step;
      logic [$clog2(DEPTH)-1:0] rd_step;
      // Form every outcome ahead of the sink's ready, which arrives late
      wr_step = (wr_ptr == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      rd_step = (rd_ptr == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      count_kept = count + $clog2(DEPTH+1)'(push);
      count_taken = (count == '0) ? '0 : count - $clog2(DEPTH+1)'(!push);
      take_store = advance && count != '0;
      store_push = push && !(advance && count == '0);
      if (store_push) begin
        wr_ptr <= wr_step;
      end
      if (take_store) begin
        rd_ptr <= rd_step;
      end
      count <= advance ? count_taken : count_kept;
    end
  end

  // Check that the queue never fills. The check waits until reset has given the count a known value (its
  // reduction is unknown while any bit is), because the unknown start before reset is no overflow.
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && (^count) !== 1'bx) begin
      assert (!(push && !advance && count == $clog2(DEPTH+1)'(DEPTH)))
        else $error("segment queue overflow");
    end
  end

  assign seg_tvalid = head_valid;
  assign seg_tdata = head_data;
  assign seg_tkeep = head_keep;
  assign seg_tlast = head_side.last;
  assign seg_tid = head_side.tid;
  assign seg_tuser = head_side.user;

  // Queue level registered at the east edge: empty, and room for a padding beat. The room leaves space for the
  // padding beat's own four output beats, three in the stages ahead of the queue and two pushed while the level
  // crosses west.
  always_ff @(posedge clk) begin
    if (rst) begin
      level_low_east <= 1'b1;
      room_east <= 1'b1;
      left_valid <= 1'b0;
      left_tid <= '0;
    end else begin
      level_low_east <= count == '0;
      room_east <= count <= $clog2(DEPTH+1)'(DEPTH - 9);
      left_valid <= pop && head_side.resp_end;
      left_tid <= head_side.tid;
    end
  end

endmodule
