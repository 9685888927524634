// Byte realigner with header and marker insertion

module toe_realign
  import toe_seg_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic  clk,
  input  logic  rst,
  input  logic  test_mode,
  input  win_t  win_in,
  output out_t  beat_out
);

  // Last payload beat of each context, the source of its residue
  logic [NUM_CONTEXTS-1:0][255:0] resid;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_resid
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (win_in.valid && win_in.beat_end && win_in.tid == 4'(c)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      resid[c] <= win_in.beat;
    end
  end

  // Content window: payload bytes shifted into place, header first, pad and CRC bytes zero
  logic [255:0] content;
  logic [31:0]  crc_w;

  always_comb begin
    logic [511:0] cat;
    logic [5:0]   lane;
    logic [127:0] header;
    cat = {win_in.beat, resid[{1'b0, win_in.tid} < 5'(NUM_CONTEXTS) ? win_in.tid : 4'd0]};
    for (int q = 0; q < 32; q++) begin
      lane = 6'(q) + win_in.shift;
      if (6'(q) >= {1'b0, win_in.hstart} && 6'(q) < win_in.ulim) begin
        content[8 * q +: 8] = cat[8 * lane +: 8];
      end else begin
        content[8 * q +: 8] = 8'h00;
      end
      crc_w[q] = $signed({1'b0, 6'(q)}) >= $signed(win_in.crc_lo)
              && $signed({1'b0, 6'(q)}) < $signed(win_in.crc_lo) + 7'sd4
              && 6'(q) < win_in.cw;
    end
    // The MPA length and the last-segment flag are added after the field crossing
    header[15:0] = 16'h0000;
    header[23:16] = 8'h81;
    header[31:24] = 8'h41;
    for (int i = 0; i < 4; i++) begin
      header[32 + 8 * i +: 8] = win_in.stag[8 * (3 - i) +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      header[64 + 8 * i +: 8] = win_in.offset[8 * (7 - i) +: 8];
    end
    if (win_in.first) begin
      content[127:0] = header;
    end
  end

  // Insert markers around the content bytes
  logic [255:0] data;
  logic [31:0]  crc_mask;

  always_comb begin
    logic [31:0] prev_marker;
    logic [31:0] new_marker;
    logic [5:0]  index;
    prev_marker = {win_in.fp_prev[7:0], win_in.fp_prev[15:8], 16'h0000};
    new_marker = {win_in.fp_new[7:0], win_in.fp_new[15:8], 16'h0000};
    for (int p = 0; p < 32; p++) begin
      data[8 * p +: 8] = 8'h00;
      crc_mask[p] = 1'b0;
      if (6'(p) >= win_in.keep) begin
        data[8 * p +: 8] = 8'h00;
      end else if (6'(p) < {4'd0, win_in.pm}) begin
        data[8 * p +: 8] = prev_marker[8 * 2'(4 - 32'(win_in.pm) + p) +: 8];
      end else if (win_in.mk && 5'(p) >= win_in.mpos && 6'(p) < {1'b0, win_in.mpos} + 6'd4) begin
        data[8 * p +: 8] = new_marker[8 * 2'(p - 32'(win_in.mpos)) +: 8];
      end else begin
        index = 6'(p) - {4'd0, win_in.pm};
        if (win_in.mk && 5'(p) >= win_in.mpos) begin
          index = index - 6'd4;
        end
        data[8 * p +: 8] = content[8 * index[4:0] +: 8];
        crc_mask[p] = crc_w[index[4:0]];
      end
    end
  end

  // West register of the field crossing
  // Only the valid bit takes the reset. A hold of the other fields during reset would put a multiplexer in front
  // of every bit, and nothing reads them while the valid bit is clear.
  always_ff @(posedge clk) begin
    beat_out.valid <= win_in.valid;
    beat_out.tid <= win_in.tid;
    beat_out.data <= data;
    beat_out.crc_mask <= crc_mask;
    beat_out.keep <= win_in.keep;
    beat_out.first <= win_in.first;
    beat_out.mk <= win_in.mk;
    beat_out.mpos <= win_in.mpos;
    beat_out.kcov <= win_in.kcov;
    beat_out.cen <= win_in.cen;
    beat_out.seg_last <= win_in.seg_last;
    beat_out.conn <= win_in.conn;
    beat_out.seq <= win_in.seq;
    beat_out.bad <= win_in.bad;
    beat_out.resp_end <= win_in.resp_end;
    if (rst) begin
      beat_out.valid <= 1'b0;
    end
  end

endmodule
