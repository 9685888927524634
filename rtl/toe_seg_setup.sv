// Segment sizing pipeline

module toe_seg_setup
  import toe_seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic [3:0]  req_tid,
  input  logic [9:0]  req_dz,
  input  logic [31:0] req_left,
  input  logic [7:0]  req_adjust,
  input  logic [13:0] req_mss,
  output logic        p_valid,
  output logic [3:0]  p_tid,
  output seg_t        p_seg,
  output logic        s1_valid,
  output logic [3:0]  s1_tid,
  output logic [13:0] next_plen,
  output logic [13:0] next_clen,
  output logic        next_lastseg,
  output logic        t_valid,
  output logic [3:0]  t_tid,
  output seg_t        t_seg
);

  // Find the markers in an MSS window, as the span's 512-byte steps, which the next stage adds one to
  logic [31:0] s1_left;
  logic [7:0]  s1_adjust;
  logic [13:0] s1_mss;
  logic [9:0]  s1_dz;
  logic        s1_marked;
  logic [4:0]  s1_steps;

  always_ff @(posedge clk) begin
    logic [13:0] span;
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      span = req_mss - 14'd1 - {4'd0, req_dz};
      s1_valid <= req_valid;
      s1_tid <= req_tid;
      s1_left <= req_left;
      s1_adjust <= req_adjust;
      s1_mss <= req_mss;
      s1_dz <= req_dz;
      s1_marked <= req_dz != NO_MARKER;
      s1_steps <= span[13:9];
    end
  end

  // Size the payload, pad and content, and the length that the next segment will carry
  logic        p_stage_valid;
  logic [3:0]  p_stage_tid;
  seg_t        p_stage;
  logic [9:0]  p_dz;
  logic [31:0] p_rest;
  logic [13:0] p_floor;

  logic [13:0] limit;

  // The sizes also go to the count of the beat that opened the segment, in the cycle before this register. The
  // residue and window adjustment are added to the bytes left here, which keeps the wide add out of the control
  // stage, and only the low 14 bits are summed on the way to the sizes.
  always_comb begin
    logic [13:0] lead;
    logic [14:0] low;
    logic        low_carry;
    logic        high_zero;
    logic [13:0] clen_last;

    // Take the header and the markers off the MSS. A negative span has 31 steps, which wraps the count to 0.
    lead = (s1_marked && s1_steps != 5'd31) ? 14'd24 + {7'd0, s1_steps, 2'd0} : 14'd20;
    limit = (s1_mss - lead) & 14'h3FFC;

    // Add the low bits, and find whether the high bits come to zero from the carry and the sign of the adjustment
    low = {1'b0, s1_left[13:0]} + {1'b0, {6{s1_adjust[7]}}, s1_adjust};
    low_carry = low[14];
    if (s1_adjust[7]) begin
      high_zero = low_carry ? s1_left[31:14] == '0 : s1_left[31:14] == 18'd1;
    end else begin
      high_zero = low_carry ? s1_left[31:14] == '1 : s1_left[31:14] == '0;
    end

    // Size both outcomes and pick one by the compare. The limit is a multiple of 4 and needs no pad.
    clen_last = 14'd20 + low[13:0] + {12'd0, 2'd0 - low[1:0]};
    next_lastseg = high_zero && low[13:0] <= limit;
    next_plen = next_lastseg ? low[13:0] : limit;
    next_clen = next_lastseg ? clen_last : limit + 14'd20;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_stage_valid <= 1'b0;
    end else begin
      p_stage_valid <= s1_valid;
      p_stage_tid <= s1_tid;
      p_dz <= s1_dz;
      p_stage <= '0;
      p_stage.plen <= next_plen;
      p_stage.pad <= 2'd0 - next_plen[1:0];
      p_stage.clen <= next_clen;
      p_stage.lastseg <= next_lastseg;
      p_rest <= s1_left + {{24{s1_adjust[7]}}, s1_adjust} - {18'd0, limit};
      p_floor <= payload_floor(s1_mss);
    end
  end

  // Size the next segment when the rest fits the smallest one, so that the control stage only selects it
  always_comb begin
    logic [13:0] nplen;
    nplen = p_rest[13:0];
    p_valid = p_stage_valid;
    p_tid = p_stage_tid;
    p_seg = p_stage;
    p_seg.nfits = !p_stage.lastseg && p_rest[31:14] == '0 && nplen <= p_floor;
    p_seg.nplen = nplen;
    p_seg.npad = 2'd0 - nplen[1:0];
    p_seg.nclen = 14'd20 + nplen + {12'd0, 2'd0 - nplen[1:0]};
  end

  // Divide the span after the first marker by 508
  logic        s3_valid;
  logic [3:0]  s3_tid;
  seg_t        s3_seg;
  logic        s3_any;
  logic [13:0] s3_span;
  logic [4:0]  s3_quot;

  always_ff @(posedge clk) begin
    logic [13:0] span;
    logic [20:0] scaled;
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      span = p_stage.clen - 14'd1 - {4'd0, p_dz};
      scaled = {7'd0, span} * 21'd129;
      s3_valid <= p_stage_valid;
      s3_tid <= p_stage_tid;
      s3_seg <= p_stage;
      s3_any <= p_dz != NO_MARKER && {4'd0, p_dz} < p_stage.clen;
      s3_span <= span;
      s3_quot <= scaled[20:16];
    end
  end


  // Add the markers to the segment length, in time for the output register that takes it
  always_comb begin
    logic [4:0]  markers;
    logic [13:0] next_step;
    next_step = {s3_quot + 5'd1, 9'd0} - {7'd0, s3_quot + 5'd1, 2'd0};
    markers = s3_quot + ((s3_span >= next_step) ? 5'd1 : 5'd0);
    t_valid = s3_valid;
    t_tid = s3_tid;
    t_seg = s3_seg;
    t_seg.tlen = s3_seg.clen + (s3_any ? {7'd0, markers + 5'd1, 2'd0} : 14'd0);
  end

endmodule
