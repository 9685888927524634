// Segmenter control stage

module toe_seg_control
  import toe_pkg::*;
  import toe_seg_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Beat from the input stages
  input  front_t       head,
  input  logic [255:0] head_data,
  input  desc_t        head_desc,
  output logic         head_take,
  input  logic [3:0]   load_tid,
  input  logic [NUM_CONTEXTS-1:0] head_select,

  // Transmit-state word of a starting response
  input  logic         start_rsp_valid,
  input  logic [3:0]   start_rsp_tid,
  input  logic [64:0]  start_rsp_word,

  // Windows to the realigner
  output win_t         win_out,

  // Sizing of each new segment, for the header and length patch at the fold stage
  output logic         size_valid,
  output logic [3:0]   size_tid,
  output seg_t         size_seg,
  output logic         length_valid,
  output logic [3:0]   length_tid,
  output seg_t         length_seg,

  // Scheduling feedback to the input stages
  output logic         look_valid,
  output logic [3:0]   look_tid,
  output logic         counting_valid,
  output logic [3:0]   counting_tid,
  output logic [9:0]   look_counts,
  output logic [2:0]   look_end,
  output logic [NUM_CONTEXTS-1:0] waiting_select,
  output logic         extra,
  output logic         busy_next,

  // Padding owed by a response cut short, after its short beat and each padding beat but the last
  output logic         pad_start,
  output logic [3:0]   pad_tid,

  // Response events
  output logic         done_valid,
  output logic [3:0]   done_tid,
  output logic [9:0]   done_conn,
  output logic [31:0]  done_seq,
  output logic         err_valid,
  output logic [3:0]   err_code,
  output logic [3:0]   err_tid,
  output logic [9:0]   err_conn,

  output logic         idle
);

  localparam int TW = $bits(ctx_t);

  // Context table
  logic          table_write;
  logic [3:0]    table_index;
  ctx_t          table_data;
  logic [TW-1:0] table_entries [NUM_CONTEXTS];

  toe_ctx_table #(
    .NUM   (NUM_CONTEXTS),
    .WIDTH (TW)
  ) u_table (
    .clk         (clk),
    .test_mode   (test_mode),
    .write_en    (table_write),
    .write_index (table_index),
    .write_data  (table_data),
    .entries     (table_entries)
  );

  // Transmit-state fields of each response
  logic        word_valid [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0][31:0] word_seq;
  logic [9:0]  word_dz [NUM_CONTEXTS];
  logic        word_men [NUM_CONTEXTS];
  logic [13:0] word_mss [NUM_CONTEXTS];
  logic [13:0] word_floor [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0]       word_cen;

  // Sizes of a segment from the sizing pipeline, a cycle ahead of its slot, and being formed a cycle before that
  logic        p_valid;
  logic [3:0]  p_tid;
  seg_t        p_seg;
  logic        setup_valid;
  logic [3:0]  setup_tid;
  logic [13:0] setup_plen;
  logic [13:0] setup_clen;
  logic        setup_lastseg;

  // Sizes of each context's current segment, until the control stage takes them
  logic        slot_valid [NUM_CONTEXTS];
  logic [13:0] slot_plen [NUM_CONTEXTS];
  logic [1:0]  slot_pad [NUM_CONTEXTS];
  logic [13:0] slot_clen [NUM_CONTEXTS];
  logic        slot_lastseg [NUM_CONTEXTS];
  logic        slot_nfits [NUM_CONTEXTS];
  logic [13:0] slot_nplen [NUM_CONTEXTS];
  logic [1:0]  slot_npad [NUM_CONTEXTS];
  logic [13:0] slot_nclen [NUM_CONTEXTS];

  // Beat in progress
  logic         cur_active;
  logic         cur_wait;
  logic         cur_wait_desc;
  logic [3:0]   cur_tid;
  logic [2:0]   cur_rem;
  logic [1:0]   cur_res;
  logic [5:0]   cur_rcnt;
  logic [5:0]   cur_nb;
  logic [6:0]   cur_sidx;
  logic         cur_lastbeat;
  front_t       cur_beat;
  desc_t        cur_desc;
  logic [255:0] beat_data;

  // Working copy of the last context processed
  ctx_t         ws;
  logic [3:0]   ws_tid;
  logic         ws_valid;

  // Clamp an MSS and place the first marker of a response
  function automatic logic [13:0] clamp_mss(input logic [13:0] mss);
    if (mss < 14'd128) begin
      return 14'd128;
    end
    if (mss > 14'd9000) begin
      return 14'd9000;
    end
    return mss;
  endfunction

  // Windows that a context yields with its residue and more payload bytes at hand: {unknown, count}. The payload
  // and content left in the segment come apart from the state, with sized telling whether they hold yet, so that a
  // slot read only selects.
  function automatic logic [4:0] windows_for(
    input ctx_t        st,
    input logic        sized,
    input logic [13:0] rem_p,
    input logic [9:0]  rem,
    input logic        lastseg,
    input logic        men,
    input logic [13:0] floor_p,
    input logic [8:0]  at_hand,
    input logic        ends,
    input logic [4:0]  beyond
  );
    logic [8:0]  avail;
    logic [9:0]  front;
    logic [3:0]  plain;
    logic [14:0] got;
    logic [4:0]  unsized;
    logic        reaches;
    logic        mk1;
    logic [9:0]  tw;
    logic [3:0]  w1_plain;
    logic [3:0]  w1_mark;
    logic [8:0]  x2;
    logic [9:0]  d_plain;
    logic [9:0]  d_mark;
    logic        over;
    logic [9:0]  rem2;
    logic [3:0]  w2_lo;
    logic [3:0]  w2_hi;
    logic        up_plain;
    logic        up_mark;
    logic [3:0]  sum_plain;
    logic [3:0]  sum_mark;
    logic [4:0]  at_end;

    // Count the windows short of a segment end
    avail = (st.mid ? 9'd0 : 9'd16) + at_hand;
    front = {1'b0, avail} + {8'd0, st.pm};
    plain = 4'((front + ((men && st.dz <= front) ? 10'd4 : 10'd0)) >> 5);
    got = {1'b0, st.pcnt} + {6'd0, at_hand};
    unsized = (got >= {1'b0, floor_p}) ? 5'b10000 : {1'b0, plain};

    // Compare the bytes at hand with the payload left, which keeps the segment count out of the wide add
    reaches = {5'd0, at_hand} >= rem_p;

    // Close the segment with and without a marker in its last window, so that the marker test only selects
    mk1 = men && st.dz != NO_MARKER && (st.dz - {8'd0, st.pm}) < rem;
    tw = rem + {8'd0, st.pm};
    w1_plain = 4'((tw + 10'd31) >> 5);
    w1_mark = 4'((tw + 10'd35) >> 5);
    x2 = at_hand - rem_p[8:0];
    d_plain = st.dz - tw;
    d_mark = st.dz + 10'd508 - tw;

    // Open the next segment, rounded up with and without a marker
    if (ends) begin
      over = {5'd0, x2} > floor_p;
      rem2 = 10'd20 + {1'b0, x2} + {8'd0, 2'd0 - x2[1:0]};
      w2_lo = 4'((rem2 + 10'd31) >> 5);
      w2_hi = 4'((rem2 + 10'd35) >> 5);
      up_plain = men && d_plain < rem2;
      up_mark = men && d_mark < rem2;
    end else begin
      over = {5'd0, x2} >= floor_p;
      rem2 = 10'd16 + {1'b0, x2};
      w2_lo = 4'(rem2 >> 5);
      w2_hi = 4'((rem2 + 10'd4) >> 5);
      up_plain = men && d_plain <= rem2;
      up_mark = men && d_mark <= rem2;
    end
    if (lastseg) begin
      over = 1'b0;
      w2_lo = 4'd0;
      w2_hi = 4'd0;
    end
    sum_plain = w1_plain + (up_plain ? w2_hi : w2_lo);
    sum_mark = w1_mark + (up_mark ? w2_hi : w2_lo);

    at_end = over ? beyond : {1'b0, mk1 ? sum_mark : sum_plain};

    // Pick by the sizes and the segment end
    if (!sized) begin
      return unsized;
    end
    return reaches ? at_end : {1'b0, plain};
  endfunction

  // Take on the slot's sizes of the current segment
  function automatic ctx_t adopt(input ctx_t st, input logic [3:0] tid);
    ctx_t result;
    logic [3:0] index;
    index = {1'b0, tid} < 5'(NUM_CONTEXTS) ? tid : 4'd0;
    result = st;
    if (!st.pvalid && st.mid && slot_valid[index]) begin
      result.plen = slot_plen[index];
      result.pad = slot_pad[index];
      result.clen = slot_clen[index];
      result.lastseg = slot_lastseg[index];
      result.pvalid = 1'b1;
    end
    return result;
  endfunction

  // Bytes at hand after a beat's first window, and whether the response ends in it
  function automatic logic [9:0] first_reach(input ctx_t st);
    logic [5:0] nb;
    logic       ends;
    nb = (st.left > 32'd32) ? 6'd32 : st.left[5:0];
    ends = st.left <= {26'd0, nb};
    return {ends, {3'd0, st.rcnt} + {1'b0, ends ? st.left[7:0] : {2'd0, nb}}};
  endfunction

  // Windows of a beat's first window, from the state that it starts from
  function automatic logic [4:0] first_windows(input ctx_t st, input logic men, input logic [13:0] floor_p);
    logic [9:0] reach;
    reach = first_reach(st);
    return windows_for(st, st.pvalid, st.plen - st.pcnt, 10'(st.clen - st.cpos), st.lastseg, men, floor_p,
                       reach[8:0], reach[9], 5'b10000);
  endfunction

  // The same with the slot's sizes taken on where the state has none
  function automatic logic [4:0] first_windows_slot(input ctx_t st, input logic [3:0] tid, input logic men,
                                                    input logic [13:0] floor_p);
    logic [3:0] index;
    logic [9:0] reach;
    index = {1'b0, tid} < 5'(NUM_CONTEXTS) ? tid : 4'd0;
    reach = first_reach(st);
    return windows_for(st, st.pvalid || st.mid && slot_valid[index],
                       (st.pvalid ? st.plen : slot_plen[index]) - st.pcnt,
                       10'((st.pvalid ? st.clen : slot_clen[index]) - st.cpos),
                       st.pvalid ? st.lastseg : slot_lastseg[index], men, floor_p, reach[8:0], reach[9], 5'b10000);
  endfunction

  // Whether the bytes at hand can reach a segment end whose size is not known yet. A beat brings at most 32 bytes
  // to a residue of at most 31, which stays below the smallest payload floor, so this is the only unknown case.
  function automatic logic near_unsized(input ctx_t st, input logic [13:0] floor_p);
    logic [5:0]  nb;
    logic [14:0] got;
    nb = (st.left > 32'd32) ? 6'd32 : st.left[5:0];
    got = {1'b0, st.pcnt} + {9'd0, st.rcnt} + {9'd0, nb};
    return !st.pvalid && got >= {1'b0, floor_p};
  endfunction

  // Work of this cycle: more windows of the beat in progress, a padding beat, or the beat at the head
  logic        cont;
  logic        wait_now;
  logic        can_take;
  logic        take;
  logic        drop_beat;
  logic        fresh_word;
  logic        word_ok;
  logic [3:0]  start_tid_now;
  logic        starting;
  front_t      beat;
  desc_t       desc;
  logic [3:0]  cur_ctx_tid;
  ctx_t        start_state;
  ctx_t        cur;
  ctx_t        adopted;
  ctx_t        nxt;
  logic        men_now;
  logic        cen_now;
  logic [13:0] mss_now;
  logic [13:0] floor_now;
  logic        unsure;

  assign beat = cur_wait ? cur_beat : head;
  // A copy of the wait flag drives the wide descriptor select
  assign desc = cur_wait_desc ? cur_desc : head_desc;
  assign start_tid_now = beat.tid;

  // Read the table, the working copy and the slots by the head's tid, and form the first flag without the wait
  // select. A waiting beat is always a first beat, so it reads none of them.
  logic       beat_first;
  logic       ws_hit;
  logic [3:0] slot_tid;
  logic [3:0] slot_at;

  assign beat_first = cur_wait || head.first;
  assign slot_tid = cont ? cur_tid : head.tid;
  // Keep every slot read inside the table, so that no tid decides a read past its end
  assign slot_at = {1'b0, slot_tid} < 5'(NUM_CONTEXTS) ? slot_tid : 4'd0;

  always_comb begin
    wait_now = cur_active && cur_wait;
    can_take = !cont && (wait_now || head.valid);
    fresh_word = start_rsp_valid && start_rsp_tid == start_tid_now;
    word_ok = fresh_word || ({1'b0, start_tid_now} < 5'(NUM_CONTEXTS) && word_valid[start_tid_now]);
    drop_beat = can_take && !beat_first && !head.forced
             && (ws_hit ? ws.left : head_view().left) == 32'd0;
    starting = can_take && beat_first && word_ok;
    take = can_take && !drop_beat && (!beat_first || word_ok) && !unsure;
  end

  // Let the head beat in when no beat holds the stage, also to wait for its word
  assign head_take = head.valid && !cont && !wait_now && !unsure;

  // Flag a beat whose windows go on past the next cycle
  assign busy_next = cont && cur_rem > 3'd1;

  // Read the head's context through its one-hot select
  function automatic ctx_t head_view();
    logic [TW-1:0] row;
    row = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      row = row | (table_entries[i] & {TW{head_select[i]}});
    end
    return ctx_t'(row);
  endfunction

  // Transmit-state fields in use
  always_comb begin
    logic [3:0] t;
    t = cont ? cur_tid : beat.tid;
    if ({1'b0, t} >= 5'(NUM_CONTEXTS)) begin
      t = 4'd0;
    end
    men_now = word_men[t];
    cen_now = word_cen[t];
    mss_now = word_mss[t];
    floor_now = word_floor[t];
    if (can_take && beat_first && fresh_word) begin
      men_now = start_rsp_word[TS_MARKER_EN];
      cen_now = start_rsp_word[TS_CRC_EN];
      mss_now = clamp_mss(start_rsp_word[TS_MSS_HI:TS_MSS_LO]);
      floor_now = payload_floor(mss_now);
    end
  end

  // Build the state of a response's first beat
  always_comb begin
    logic [31:0] seq;
    logic [9:0]  dz;
    logic [13:0] plen;
    logic [1:0]  pad;
    logic [3:0]  t;
    t = {1'b0, beat.tid} < 5'(NUM_CONTEXTS) ? beat.tid : 4'd0;
    if (fresh_word) begin
      seq = start_rsp_word[TS_SND_NXT_HI:TS_SND_NXT_LO];
      dz = start_rsp_word[TS_MARKER_EN]
         ? {1'b0, start_rsp_word[TS_MARKER_HI:TS_MARKER_LO] - start_rsp_word[8:0]} : NO_MARKER;
    end else begin
      seq = word_seq[t];
      dz = word_dz[t];
    end
    start_state = '0;
    start_state.left = desc.length;
    start_state.seq = seq;
    start_state.offset = desc.offset;
    start_state.stag = desc.stag;
    start_state.conn = desc.conn;
    start_state.dz = dz;
    plen = desc.length[13:0];
    pad = 2'd0 - plen[1:0];
    // A response that fits the smallest segment of any MSS needs no sizing before its end
    if (desc.length[31:7] == '0 && plen <= 14'd104) begin
      start_state.plen = plen;
      start_state.pad = pad;
      start_state.clen = 14'd20 + plen + {12'd0, pad};
      start_state.lastseg = 1'b1;
      start_state.pvalid = 1'b1;
    end else begin
      start_state.plen = 14'd9000;
      start_state.clen = 14'd16383;
    end
  end

  // Select the state this window starts from
  always_comb begin
    if (cont) begin
      cur = ws;
      cur_ctx_tid = cur_tid;
    end else if (beat_first) begin
      cur = start_state;
      cur_ctx_tid = beat.tid;
    end else if (ws_hit) begin
      cur = ws;
      cur_ctx_tid = head.tid;
    end else begin
      cur = head_view();
      cur_ctx_tid = head.tid;
    end
    // Take on the sizes of the current segment
    adopted = cur;
    if (!cur.pvalid && cur.mid && slot_valid[slot_at]) begin
      adopted.plen = slot_plen[slot_at];
      adopted.pad = slot_pad[slot_at];
      adopted.clen = slot_clen[slot_at];
      adopted.lastseg = slot_lastseg[slot_at];
      adopted.pvalid = 1'b1;
    end
  end

  // Pick a window's payload width, or a value formed from each width, by its decisions
  function automatic logic [6:0] pick_pay(
    input logic       seg_end,
    input logic       mk,
    input logic       fits_end,
    input logic       fits_mark,
    input logic       fits_plain,
    input logic [6:0] at_end,
    input logic [6:0] at_mark,
    input logic [6:0] at_plain,
    input logic [6:0] at_rest
  );
    if (seg_end) begin
      return fits_end ? at_end : at_rest;
    end
    if (mk) begin
      return fits_mark ? at_mark : at_rest;
    end
    return fits_plain ? at_plain : at_rest;
  endfunction

  // Compose one window
  logic [255:0] cur_data;
  logic [5:0]   w_rcnt;
  logic [5:0]   w_nb;
  logic [6:0]   w_sidx;
  logic         w_lastbeat;
  logic         short_beat;
  logic         long_beat;
  logic [13:0]  cavail;
  logic         mk;
  logic [2:0]   mkb;
  logic [5:0]   cap;
  logic         seg_end;
  logic [5:0]   cw;
  logic [4:0]   hstart;
  logic [13:0]  rem_p;
  logic [5:0]   rcnt_left;
  logic [6:0]   sidx_next;
  logic [5:0]   ulim;
  logic [2:0]   mark_width;
  logic [5:0]   cap_plain;
  logic [5:0]   cap_mark;
  logic         end_plain;
  logic         end_mark;
  logic [5:0]   pay_plain;
  logic [5:0]   pay_mark;
  logic [5:0]   pay_end;
  logic         fits_plain;
  logic         fits_mark;
  logic         fits_end;
  logic [13:0]  cpos_plain;
  logic [13:0]  cpos_mark;
  logic [13:0]  pcnt_plain;
  logic [13:0]  pcnt_mark;
  logic [5:0]   keep_plain;
  logic [5:0]   keep_mark;
  logic [13:0]  wire_plain;
  logic [13:0]  wire_mark;
  logic [9:0]   dz_plain;
  logic [9:0]   dz_mark;
  logic [6:0]   crc_lo;
  logic [5:0]   kcov;
  logic [5:0]   keep;
  logic         resp_end;
  logic [13:0]  seg_wire;
  logic [31:0]  seq_now;
  logic         beat_ends;
  logic [4:0]   beat_count;
  logic [3:0]   beat_windows;

  always_comb begin
    logic [9:0]  dzm;
    logic [5:0]  rcnt_base;
    logic [13:0] after;
    logic [6:0]  opos;
    logic [3:0]  ctx_at;
    ctx_at = {1'b0, cur_ctx_tid} < 5'(NUM_CONTEXTS) ? cur_ctx_tid : 4'd0;
    short_beat = 1'b0;
    long_beat = 1'b0;
    opos = 7'd0;
    cur_data = head_data;
    if (cont) begin
      w_rcnt = cur_rcnt;
      w_nb = cur_nb;
      w_sidx = cur_sidx;
      w_lastbeat = cur_lastbeat;
    end else begin
      w_rcnt = adopted.rcnt;
      w_nb = (adopted.left > 32'd32) ? 6'd32 : adopted.left[5:0];
      w_sidx = 7'd0;
      w_lastbeat = adopted.left <= 32'd32;
      // Pad a response that ends early, and cut one that runs past its length
      if (beat.last && !w_lastbeat) begin
        short_beat = 1'b1;
      end else if (beat.last && beat.count > w_nb) begin
        long_beat = 1'b1;
      end else if (beat.last && beat.count < w_nb) begin
        short_beat = 1'b1;
      end else if (!beat.last && w_lastbeat) begin
        long_beat = 1'b1;
      end
      if (short_beat) begin
        for (int i = 0; i < 32; i++) begin
          if (6'(i) >= beat.count) begin
            cur_data[8 * i +: 8] = 8'h00;
          end
        end
      end
    end

    hstart = adopted.mid ? 5'd0 : 5'd16;
    cavail = adopted.clen - adopted.cpos;
    dzm = adopted.dz - {8'd0, adopted.pm};
    mk = men_now && adopted.dz < 10'd32 && ({4'd0, dzm} < cavail);
    rem_p = adopted.plen - adopted.pcnt;

    // Size the window with and without a marker, and at the segment end, before the marker decision settles
    mark_width = (adopted.dz > 10'd28) ? 3'(10'd32 - adopted.dz) : 3'd4;
    cap_plain = 6'd32 - {4'd0, adopted.pm};
    cap_mark = cap_plain - {3'd0, mark_width};
    end_plain = cavail <= {8'd0, cap_plain};
    end_mark = cavail <= {8'd0, cap_mark};
    pay_plain = cap_plain - {1'b0, hstart};
    pay_mark = cap_mark - {1'b0, hstart};
    pay_end = cavail[5:0] - {1'b0, hstart};
    fits_plain = {8'd0, pay_plain} < rem_p;
    fits_mark = {8'd0, pay_mark} < rem_p;
    fits_end = {8'd0, pay_end} < rem_p;
    cpos_plain = adopted.cpos + {8'd0, cap_plain};
    cpos_mark = adopted.cpos + {8'd0, cap_mark};
    pcnt_plain = fits_plain ? adopted.pcnt + {8'd0, pay_plain} : adopted.plen;
    pcnt_mark = fits_mark ? adopted.pcnt + {8'd0, pay_mark} : adopted.plen;

    // Pick the window that the marker decision gives
    mkb = mk ? mark_width : 3'd0;
    cap = mk ? cap_mark : cap_plain;
    seg_end = mk ? end_mark : end_plain;
    cw = seg_end ? cavail[5:0] : cap;
    // Take each payload width off the bytes at hand, and add it to the beat's offset and the window's start, so
    // that the window decisions only select
    rcnt_base = 6'({1'b0, w_rcnt} + {1'b0, w_nb} - w_sidx[5:0]);
    rcnt_left = 6'(pick_pay(seg_end, mk, fits_end, fits_mark, fits_plain, {1'b0, rcnt_base - pay_end},
                            {1'b0, rcnt_base - pay_mark}, {1'b0, rcnt_base - pay_plain},
                            {1'b0, rcnt_base - rem_p[5:0]}));
    sidx_next = pick_pay(seg_end, mk, fits_end, fits_mark, fits_plain, w_sidx + {1'b0, pay_end},
                         w_sidx + {1'b0, pay_mark}, w_sidx + {1'b0, pay_plain}, w_sidx + {1'b0, rem_p[5:0]});
    ulim = 6'(pick_pay(seg_end, mk, fits_end, fits_mark, fits_plain, {1'b0, cavail[5:0]}, {1'b0, cap_mark},
                       {1'b0, cap_plain}, {1'b0, 6'({1'b0, hstart} + rem_p[5:0])}));
    // Clamp the CRC position to the window, so that a far CRC never wraps into it
    if (cavail > 14'd40) begin
      crc_lo = 7'd40;
    end else begin
      crc_lo = 7'(cavail) - 7'd4;
    end
    if (cavail < 14'd4) begin
      kcov = 6'd0;
    end else if (cavail - 14'd4 >= {8'd0, cw}) begin
      kcov = 6'd32;
    end else begin
      opos = {5'd0, adopted.pm} + crc_lo;
      if (mk && {3'd0, opos} >= adopted.dz) begin
        opos = opos + 7'd4;
      end
      kcov = opos[5:0];
    end
    keep = {4'd0, adopted.pm} + {3'd0, mkb} + cw;
    resp_end = seg_end && adopted.lastseg;
    // Take the closing window's length from the content left, not from the window width, which settles later.
    // Form it with and without a marker, so that the marker decision only selects.
    keep_plain = {4'd0, adopted.pm} + cavail[5:0];
    keep_mark = keep_plain + {3'd0, mark_width};
    wire_plain = {adopted.win, 5'd0} + {8'd0, keep_plain};
    wire_mark = {adopted.win, 5'd0} + {8'd0, keep_mark};
    dz_plain = adopted.dz - {4'd0, keep_plain};
    dz_mark = adopted.dz + 10'd512 - {4'd0, keep_mark};
    seg_wire = mk ? wire_mark : wire_plain;
    // Add the last segment's length to the sequence one window late, to keep the add out of the loop
    seq_now = adopted.seq + {18'd0, adopted.sadd};

    // Advance the state past this window
    nxt = adopted;
    nxt.seq = seq_now;
    nxt.sadd = 14'd0;
    after = mk ? cpos_mark : cpos_plain;
    if (seg_end) begin
      nxt.sadd = seg_wire;
      nxt.offset = adopted.offset + {50'd0, adopted.plen};
      nxt.win = 9'd0;
      nxt.cpos = 14'd0;
      nxt.mid = 1'b0;
      nxt.pcnt = 14'd0;
      nxt.pm = 2'd0;
      nxt.dz = !men_now ? NO_MARKER : (mk ? dz_mark : dz_plain);
      // The slot still holds the sizes of this segment and of a last one that fits after it
      if (!adopted.lastseg && slot_nfits[ctx_at]) begin
        nxt.plen = slot_nplen[ctx_at];
        nxt.pad = slot_npad[ctx_at];
        nxt.clen = slot_nclen[ctx_at];
        nxt.lastseg = 1'b1;
        nxt.pvalid = 1'b1;
      end else begin
        nxt.plen = 14'd9000;
        nxt.clen = 14'd16383;
        nxt.lastseg = 1'b0;
        nxt.pvalid = 1'b0;
      end
    end else begin
      nxt.win = adopted.win + 9'd1;
      nxt.cpos = after;
      nxt.mid = 1'b1;
      nxt.pcnt = mk ? pcnt_mark : pcnt_plain;
      if (mk && adopted.dz > 10'd28) begin
        nxt.pm = 2'(adopted.dz - 10'd28);
      end else begin
        nxt.pm = 2'd0;
      end
      if (!men_now) begin
        nxt.dz = NO_MARKER;
      end else if (mk) begin
        nxt.dz = adopted.dz + 10'd480;
      end else begin
        nxt.dz = adopted.dz - 10'd32;
      end
    end
    if (short_beat) begin
      nxt.bad = 1'b1;
      nxt.padding = 1'b1;
    end

    // Windows of this beat
    beat_ends = adopted.left <= {26'd0, w_nb};
  end

  // Count the first window of a beat from each state source at once, and pick the result last, so that the count
  // does not wait for the wide state select
  logic [3:0]  view_tid;
  logic [4:0]  table_count;
  logic [4:0]  copy_count;
  logic [4:0]  start_count;
  logic        copy_unsure;
  logic        table_unsure;
  logic        start_men;
  logic [13:0] start_floor;

  always_comb begin
    logic [3:0] t;
    view_tid = head.tid;
    t = {1'b0, view_tid} < 5'(NUM_CONTEXTS) ? view_tid : 4'd0;
    copy_count = first_windows_slot(ws, view_tid, word_men[t], word_floor[t]);
    t = {1'b0, head.tid} < 5'(NUM_CONTEXTS) ? head.tid : 4'd0;
    table_count = first_windows_slot(head_view(), head.tid, word_men[t], word_floor[t]);
    copy_unsure = near_unsized(adopt(ws, head.tid), word_floor[t]);
    table_unsure = near_unsized(adopt(head_view(), head.tid), word_floor[t]);
    t = {1'b0, beat.tid} < 5'(NUM_CONTEXTS) ? beat.tid : 4'd0;
    start_men = fresh_word ? start_rsp_word[TS_MARKER_EN] : word_men[t];
    start_floor = fresh_word ? payload_floor(clamp_mss(start_rsp_word[TS_MSS_HI:TS_MSS_LO])) : word_floor[t];
    start_count = first_windows(start_state, start_men, start_floor);
    if (!beat_first && ws_hit) begin
      beat_count = copy_count;
    end else if (beat_first) begin
      beat_count = start_count;
    end else begin
      beat_count = table_count;
    end
    beat_windows = beat_count[3:0];
    // A first beat starts far from any segment end, and a beat that continues the copy or the table has its own check
    unsure = !cont && !beat_first && (ws_hit ? copy_unsure : table_unsure);
  end

  // Check the parallel counts against the count of the selected state
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && cur_active !== 1'bx && head.valid !== 1'bx && !cont && can_take) begin
      assert (beat_count == windows_for(adopted, adopted.pvalid, adopted.plen - adopted.pcnt,
                                        10'(adopted.clen - adopted.cpos), adopted.lastseg, men_now, floor_now,
                                        {3'd0, adopted.rcnt} + {1'b0, beat_ends ? adopted.left[7:0] : {2'd0, w_nb}},
                                        beat_ends, 5'b10000))
        else $error("parallel window count differs from the selected state's");
      assert (unsure == beat_count[4])
        else $error("unsized check differs from the window count");
    end
  end

  // Count the output beats of the next five beats two cycles after a beat's first window, from registered copies
  // of the state that the beat started from, which keeps the count out of the self-feeding stage
  logic        count_valid;
  logic [3:0]  count_tid;
  ctx_t        count_state;
  logic [5:0]  count_rcnt;
  logic [13:0] count_plen;
  logic [13:0] count_clen;
  logic        count_lastseg;
  logic        count_pvalid;
  logic [13:0] count_cpos;
  logic        count_mid;
  logic [13:0] count_pcnt;
  logic [1:0]  count_pm;
  logic [9:0]  count_dz;
  logic        count_men;
  logic [13:0] count_floor;
  logic [1:0]  count_mss_low;
  logic [5:0]  count_nb;
  logic [8:0]  count_left;
  logic [4:0]  count_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= take && !cont;
    end
  end

  // Check that a beat whose segment the sizing pipeline sizes in this cycle takes the sizes from the slot, which
  // is filled at the same edge as the pipeline's size register
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && take === 1'b1 && !cont && p_valid === 1'b1 && p_tid == cur_ctx_tid) begin
      assert (adopted.pvalid || !adopted.mid)
        else $error("segment sized in this cycle but not taken from the slot");
    end
  end

  always_ff @(posedge clk) begin
    count_tid <= cur_ctx_tid;
    count_rcnt <= adopted.rcnt;
    count_plen <= adopted.plen;
    count_clen <= adopted.clen;
    count_lastseg <= adopted.lastseg;
    count_pvalid <= adopted.pvalid;
    count_cpos <= adopted.cpos;
    count_mid <= adopted.mid;
    count_pcnt <= adopted.pcnt;
    count_pm <= adopted.pm;
    count_dz <= adopted.dz;
    count_men <= men_now;
    count_floor <= floor_now;
    count_mss_low <= mss_now[1:0];
    count_nb <= w_nb;
    count_left <= (adopted.left[31:9] != '0) ? 9'h1FF : adopted.left[8:0];
    count_first <= beat_count;
  end

  // Hold the copy a cycle more, so that a beat whose first window opened a segment takes that segment's sizes,
  // which the sizing pipeline forms in this cycle, and one whose segment was opened a cycle earlier takes them
  // from the pipeline's register
  logic        sized_valid;
  logic [3:0]  sized_tid;
  logic [13:0] sized_rem_p;
  logic [9:0]  sized_rem;
  logic        sized_lastseg;
  logic        sized_pvalid;
  logic        sized_mid;
  logic [13:0] sized_pcnt;
  logic [1:0]  sized_pm;
  logic [9:0]  sized_dz;
  logic        sized_men;
  logic [13:0] sized_floor;
  logic [8:0]  sized_hand [1:5];
  logic [5:0]  sized_ends;
  logic [4:0]  sized_first;
  logic        sized_after;
  logic [8:0]  sized_after_dz;
  logic [8:0]  sized_reach;
  logic        opened_now;
  logic        opened_before;

  assign opened_now = !count_pvalid && !count_mid && setup_valid && setup_tid == count_tid;
  assign opened_before = !count_pvalid && count_mid && p_valid && p_tid == count_tid;

  // Check that a segment opened in the count cycle has taken nothing yet
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && count_valid === 1'b1 && opened_now === 1'b1) begin
      assert (count_pcnt == '0 && count_cpos == '0)
        else $error("segment opened with payload or content taken");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sized_valid <= 1'b0;
    end else begin
      sized_valid <= count_valid;
    end
  end

  // Size the segment after a known one, for the counts that reach past its end. Below an MSS of 512 it holds one
  // marker at most, so a segment that is not the last carries the floor, or 4 bytes more when its MSS window holds
  // no marker, and such an MSS is the floor plus 24 and its low bits. Above that no count reaches its end. A
  // segment opened in the count cycle leaves too few bytes at hand to end the next one, so its late sizes stay out.
  logic [13:0] known_plen;
  logic [9:0]  known_clen;
  logic [13:0] known_rem_p;
  logic [9:0]  known_rem;
  logic [8:0]  after_dz;
  logic        after_marked;
  logic [13:0] after_limit;

  // Take the content left off the marker distance once. A borrow means that a marker falls before the segment
  // end, and the distance modulo 512 then counts from it, less the marker's 4 bytes.
  always_comb begin
    logic [9:0]  base;
    logic [10:0] passed;
    logic [13:0] edge_mss;
    known_plen = opened_before ? p_seg.plen : count_plen;
    known_clen = opened_before ? p_seg.clen[9:0] : count_clen[9:0];
    known_rem_p = known_plen - count_pcnt;
    known_rem = known_clen - count_cpos[9:0];
    base = count_dz - {8'd0, count_pm};
    passed = {1'b0, base} - {1'b0, known_rem};
    after_dz = passed[10] ? passed[8:0] - 9'd4 : passed[8:0];
    edge_mss = count_floor + 14'd24 + {12'd0, count_mss_low};
    after_marked = count_men && {5'd0, passed[8:0]} < (passed[10] ? edge_mss + 14'd4 : edge_mss);
    after_limit = after_marked ? count_floor : count_floor + 14'd4;
  end

  // Take the payload and content left in the segment from the sizes. A segment opened in the count cycle has
  // taken no payload or content yet, so the sizing pipeline's late sums go in without a subtraction.
  always_ff @(posedge clk) begin
    sized_tid <= count_tid;
    if (opened_now) begin
      sized_rem_p <= setup_plen;
      sized_rem <= setup_clen[9:0];
      sized_lastseg <= setup_lastseg;
    end else begin
      sized_rem_p <= known_rem_p;
      sized_rem <= known_rem;
      sized_lastseg <= opened_before ? p_seg.lastseg : count_lastseg;
    end
    sized_pvalid <= count_pvalid || opened_now || opened_before;
    sized_mid <= count_mid;
    sized_pcnt <= count_pcnt;
    sized_pm <= count_pm;
    sized_dz <= count_dz;
    sized_men <= count_men;
    sized_floor <= (count_pvalid || opened_before) ? after_limit : count_floor;
    sized_first <= count_first;
    sized_after <= count_pvalid || opened_before;
    sized_after_dz <= after_dz;
    sized_reach <= 9'(known_rem_p + after_limit);
  end

  // Find where the response ends among the next beats, and the bytes at hand after each, from the count copies
  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      logic [8:0] reach;
      logic       ends;
      reach = {3'd0, count_nb} + 9'(32 * j);
      ends = count_left <= reach;
      sized_ends[j] <= ends;
      if (j > 0) begin
        sized_hand[j] <= {3'd0, count_rcnt} + {1'b0, ends ? count_left[7:0] : reach[7:0]};
      end
    end
  end

  // Count the windows of a beat that ends the next segment too: those that close both segments, and those that
  // the bytes past the next end open in the third. Past the third beat the bytes grow by 32 a beat, so each beat
  // adds one window to the third beat's and picks its marker by a constant compare. The third segment's end lies
  // past every count's reach, and a count that might pass it stays unknown.
  logic [4:0] beyond [3:5];

  always_comb begin
    logic [9:0]         tail;
    logic               mark1;
    logic [9:0]         clen2;
    logic [10:0]        passed2;
    logic               mark2;
    logic [3:0]         close2;
    logic [9:0]         dz3;
    logic signed [10:0] open_base;
    logic signed [11:0] mark_room;
    logic signed [10:0] step_plain;
    logic signed [10:0] step_mark;
    logic [8:0]         x3_end;
    logic [9:0]         rem_end;
    logic [3:0]         open_end;
    tail = sized_rem + {8'd0, sized_pm};
    mark1 = sized_men && sized_dz != NO_MARKER && (sized_dz - {8'd0, sized_pm}) < sized_rem;
    clen2 = 10'(sized_floor) + 10'd20;
    passed2 = {2'b0, sized_after_dz} - {1'b0, clen2};
    mark2 = sized_men && passed2[10];
    close2 = 4'((tail + (mark1 ? 10'd35 : 10'd31)) >> 5) + 4'((clen2 + (mark2 ? 10'd35 : 10'd31)) >> 5);
    dz3 = {1'b0, passed2[10] ? passed2[8:0] - 9'd4 : passed2[8:0]};

    // Open the third segment with the third beat's bytes, before the response ends
    open_base = 11'sd16 + signed'({2'b0, sized_hand[3]}) - signed'({2'b0, sized_reach});
    mark_room = signed'({2'b0, dz3}) - {open_base[10], open_base};
    step_plain = open_base >>> 5;
    step_mark = (open_base + 11'sd4) >>> 5;
    for (int j = 3; j < 6; j++) begin
      logic up;
      up = sized_men && mark_room <= 12'sd32 * (j - 3);
      beyond[j] = {1'b0, close2 + 4'(j - 3) + 4'(up ? step_mark : step_plain)};
      if (!sized_after || open_base + 11'sd32 * (j - 3) >= 11'sd112) begin
        beyond[j] = 5'b10000;
      end
    end

    // Close the third segment with the response's end
    x3_end = sized_hand[5] - sized_reach;
    rem_end = 10'd20 + {1'b0, x3_end} + {8'd0, 2'd0 - x3_end[1:0]};
    open_end = (sized_men && dz3 < rem_end) ? 4'((rem_end + 10'd35) >> 5) : 4'((rem_end + 10'd31) >> 5);
    for (int j = 3; j < 6; j++) begin
      if (sized_ends[j]) begin
        beyond[j] = (sized_after && x3_end < 9'd96) ? {1'b0, close2 + open_end} : 5'b10000;
      end
    end
  end

  always_comb begin
    count_state = '0;
    count_state.lastseg = sized_lastseg;
    count_state.pvalid = sized_pvalid;
    count_state.mid = sized_mid;
    count_state.pcnt = sized_pcnt;
    count_state.pm = sized_pm;
    count_state.dz = sized_dz;
  end

  always_comb begin
    logic [4:0] counts [6];
    counts[0] = sized_first;
    for (int j = 1; j < 6; j++) begin
      counts[j] = windows_for(count_state, sized_pvalid, sized_rem_p, sized_rem, sized_lastseg, sized_men,
                              sized_floor, sized_hand[j], sized_ends[j], (j >= 3) ? beyond[j] : 5'b10000);
      // A response that ends in a segment not sized yet ends that segment too, with a pad and CRC that the count
      // cannot see, so its last beat is left unknown
      if (sized_ends[j] && !sized_pvalid) begin
        counts[j] = 5'b10000;
      end
    end
    look_counts = '0;
    for (int j = 1; j < 6; j++) begin
      logic [3:0] n;
      n = counts[j][3:0] - counts[j - 1][3:0];
      if (sized_ends[j - 1]) begin
        n = 4'd1;
      end else if (counts[j][4] || counts[j - 1][4]) begin
        n = sized_ends[j] ? 4'd4 : 4'd3;
      end else if (n == 4'd0) begin
        n = 4'd1;
      end else if (n > 4'd4) begin
        n = 4'd4;
      end
      look_counts[2 * (j - 1) +: 2] = 2'(n - 4'd1);
    end
  end

  // Give the first of the counted beat and the five after it that reaches the response's end, 6 for none
  always_comb begin
    look_end = 3'd6;
    for (int j = 5; j >= 0; j--) begin
      if (sized_ends[j]) begin
        look_end = 3'(j);
      end
    end
  end

  assign look_valid = sized_valid;
  assign look_tid = sized_tid;
  assign counting_valid = count_valid;
  assign counting_tid = count_tid;

  // Windows of the beat, and work beyond its reservation
  logic       active_now;
  logic [2:0] rem_next;
  logic [1:0] res_next;
  logic       beat_done;
  logic       waiting;

  always_comb begin
    active_now = cont || take;
    waiting = can_take && beat_first && !word_ok;
    if (cont) begin
      rem_next = cur_rem - 3'd1;
      res_next = (cur_res != 2'd0) ? cur_res - 2'd1 : 2'd0;
    end else begin
      rem_next = (beat_windows == 4'd0) ? 3'd0 : 3'(beat_windows - 4'd1);
      res_next = beat.reserved;
    end
    beat_done = rem_next == 3'd0;
    extra = waiting && !(head.late && !cur_wait) || (can_take && unsure) || (active_now && ({1'b0, rem_next} > {2'd0, res_next}))
         || (active_now && beat_done && nxt.padding && !w_lastbeat);
  end

  // Context table write
  always_comb begin
    table_write = active_now;
    table_index = cur_ctx_tid;
    table_data = nxt;
    // Store what is left after every window, so that the write needs no beat end. Only the last window's
    // residue is read back, and later windows of the beat take their counts from the stage registers.
    table_data.rcnt = rcnt_left;
    table_data.left = cont ? adopted.left : adopted.left - {26'd0, w_nb};
    if (resp_end) begin
      table_data.padding = 1'b0;
    end
  end

  // Hold whether the beat has windows left in a flop of its own, written with the state that it stands for, so
  // that the wide state select starts from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      cont <= 1'b0;
    end else begin
      cont <= active_now && !beat_done;
    end
  end

  // Check the flag against the state
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && cur_active !== 1'bx) begin
      assert (cont == (cur_active && !cur_wait && cur_rem != 3'd0))
        else $error("continue flag differs from the beat's state");
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      cur_wait <= 1'b0;
      cur_wait_desc <= 1'b0;
      cur_tid <= '0;
      cur_rem <= '0;
      cur_res <= '0;
      ws_valid <= 1'b0;
      ws_tid <= '0;
    end else begin
      if (active_now) begin
        ws <= table_data;
        ws_tid <= cur_ctx_tid;
        ws_valid <= 1'b1;
        cur_active <= !beat_done;
        cur_wait <= 1'b0;
        cur_wait_desc <= 1'b0;
        cur_tid <= cur_ctx_tid;
        cur_rem <= rem_next;
        cur_res <= res_next;
        cur_lastbeat <= w_lastbeat;
        if (!cont) begin
          cur_rcnt <= w_rcnt;
          cur_nb <= w_nb;
        end
        cur_sidx <= sidx_next;
      end else if (waiting && !cur_wait) begin
        cur_active <= 1'b1;
        cur_wait <= 1'b1;
        cur_wait_desc <= 1'b1;
        cur_tid <= head.tid;
      end else if (cur_active && !cur_wait && !cont) begin
        cur_active <= 1'b0;
      end
      if (drop_beat && !cur_wait) begin
        cur_active <= 1'b0;
      end
    end
  end

  // Name the context of a first beat that waits for its word, from flops, so that the input stage counts the beat
  // ahead. It is decoded from the head's tid, which adds no load to the wide table select.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_select <= '0;
    end else if (active_now) begin
      waiting_select <= '0;
    end else if (waiting && !cur_wait) begin
      waiting_select <= NUM_CONTEXTS'(1) << head.tid;
    end
  end

  // Register the working-copy hit of the next head beat from compares that settle early, and pick among them by
  // whether the copy was written and the head moved, so that the wide state select starts from flops
  logic written_load;
  logic written_head;
  logic kept_load;
  logic kept_head;
  logic wrote;
  logic moved;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_load <= 1'b0;
      written_head <= 1'b0;
      kept_load <= 1'b0;
      kept_head <= 1'b0;
      wrote <= 1'b0;
      moved <= 1'b0;
    end else begin
      written_load <= cur_ctx_tid == load_tid;
      written_head <= cur_ctx_tid == head.tid;
      kept_load <= ws_valid && ws_tid == load_tid;
      kept_head <= ws_hit;
      wrote <= active_now;
      moved <= !head.valid || head_take;
    end
  end

  assign ws_hit = wrote ? (moved ? written_load : written_head) : (moved ? kept_load : kept_head);

  // Check the registered hit and table select against the tids that they stand for, once reset has acted
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && head.valid === 1'b1) begin
      assert (ws_hit == (ws_valid && ws_tid == head.tid))
        else $error("working-copy hit differs from the tids");
      assert (head_select == NUM_CONTEXTS'(1) << head.tid)
        else $error("table select differs from the head's tid");
    end
    if (rst === 1'b0 && test_mode === 1'b0 && cur_wait !== 1'bx) begin
      assert (waiting_select == (cur_wait ? NUM_CONTEXTS'(1) << cur_tid : '0))
        else $error("waiting select differs from the waiting beat's tid");
    end
  end

  // Beat and descriptor waiting for the transmit word
  always_ff @(posedge clk) begin
    if (waiting && !cur_wait) begin
      cur_beat <= head;
      cur_desc <= head_desc;
    end
  end

  // Payload of the beat being windowed
  always_ff @(posedge clk) begin
    if (head_take) begin
      beat_data <= cur_data;
    end
  end

  // Window record
  always_ff @(posedge clk) begin
    if (rst) begin
      win_out.valid <= 1'b0;
    end else begin
      win_out.valid <= active_now;
      win_out.beat_end <= beat_done;
      win_out.tid <= cur_ctx_tid;
      win_out.shift <= 6'(7'd32 - {1'b0, w_rcnt} + w_sidx - {2'd0, hstart});
      win_out.hstart <= hstart;
      win_out.ulim <= ulim;
      win_out.crc_lo <= crc_lo;
      win_out.cw <= cw;
      win_out.pm <= adopted.pm;
      win_out.mk <= mk;
      win_out.mpos <= adopted.dz[4:0];
      win_out.fp_prev <= 16'({adopted.win, 5'd0} - 14'd4 + {12'd0, adopted.pm});
      win_out.fp_new <= 16'({adopted.win, 5'd0} + {4'd0, adopted.dz});
      win_out.keep <= keep;
      win_out.first <= !adopted.mid;
      win_out.stag <= adopted.stag;
      win_out.offset <= adopted.offset;
      win_out.kcov <= kcov;
      win_out.cen <= cen_now;
      win_out.seg_last <= seg_end;
      win_out.conn <= adopted.conn;
      win_out.seq <= seq_now;
      win_out.bad <= resp_end && (adopted.bad || short_beat);
      win_out.resp_end <= resp_end;
    end
  end

  // Data for the window record, kept for every window of a beat
  assign win_out.beat = beat_data;

  // Response end and errors, with the final sequence added after the register
  logic [31:0] done_base;
  logic [13:0] done_wire;

  assign done_seq = done_base + {18'd0, done_wire};

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      err_valid <= 1'b0;
      pad_start <= 1'b0;
    end else begin
      pad_start <= take && !cont && short_beat && !w_lastbeat;
      pad_tid <= cur_ctx_tid;
      done_valid <= active_now && resp_end;
      done_tid <= cur_ctx_tid;
      done_conn <= adopted.conn;
      done_base <= seq_now;
      done_wire <= seg_wire;
      err_valid <= take && !cont && !beat.forced && (short_beat || long_beat);
      err_code <= short_beat ? ERR_SHORT : ERR_LONG;
      err_tid <= cur_ctx_tid;
      err_conn <= adopted.conn;
    end
  end


  // Transmit-state fields, written when the word comes back
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      if (rst) begin
        word_valid[t] <= 1'b0;
      end else if (starting && beat.tid == 4'(t)) begin
        word_valid[t] <= 1'b0;
      end else if (start_rsp_valid && start_rsp_tid == 4'(t)) begin
        word_valid[t] <= 1'b1;
      end
    end
  end

  // Reset the marker distance and sizes, which a waiting first beat reads before its word is back
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      if (rst) begin
        word_dz[t] <= NO_MARKER;
        word_men[t] <= 1'b0;
        word_mss[t] <= 14'd128;
        word_floor[t] <= 14'd104;
      end else if (start_rsp_valid && start_rsp_tid == 4'(t)) begin
        word_men[t] <= start_rsp_word[TS_MARKER_EN];
        word_dz[t] <= start_rsp_word[TS_MARKER_EN]
                    ? {1'b0, start_rsp_word[TS_MARKER_HI:TS_MARKER_LO] - start_rsp_word[8:0]} : NO_MARKER;
        word_mss[t] <= clamp_mss(start_rsp_word[TS_MSS_HI:TS_MSS_LO]);
        word_floor[t] <= payload_floor(clamp_mss(start_rsp_word[TS_MSS_HI:TS_MSS_LO]));
      end
    end
  end

  // Load the send sequence and CRC enable of each context behind its own gate
  for (genvar t = 0; t < NUM_CONTEXTS; t++) begin : g_word
    logic gated_clk;

    toe_clock_gate u_gate (
      .clk       (clk),
      .enable    (start_rsp_valid && start_rsp_tid == 4'(t)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_seq[t] <= start_rsp_word[TS_SND_NXT_HI:TS_SND_NXT_LO];
      word_cen[t] <= start_rsp_word[TS_CRC_EN];
    end
  end

  // Size each segment from its header window
  logic        size_req;
  logic [9:0]  size_dz;
  logic [7:0]  size_adjust;

  assign size_req = active_now && !adopted.mid;
  assign size_dz = adopted.dz;
  assign size_adjust = (cont ? {2'b0, w_nb} : 8'd0) + {2'b0, w_rcnt} - {1'b0, w_sidx};

  toe_seg_setup u_setup (
    .clk       (clk),
    .rst       (rst),
    .req_valid (size_req),
    .req_tid   (cur_ctx_tid),
    .req_dz    (size_dz),
    .req_left  (adopted.left),
    .req_adjust(size_adjust),
    .req_mss   (mss_now),
    .p_valid   (p_valid),
    .p_tid     (p_tid),
    .p_seg     (p_seg),
    .s1_valid  (setup_valid),
    .s1_tid    (setup_tid),
    .next_plen (setup_plen),
    .next_clen (setup_clen),
    .next_lastseg (setup_lastseg),
    .t_valid   (length_valid),
    .t_tid     (length_tid),
    .t_seg     (length_seg)
  );

  // The fold stage adds the MPA length from the payload size, registered a cycle after the header window
  assign size_valid = p_valid;
  assign size_tid = p_tid;
  assign size_seg = p_seg;

  // Fill a slot from the sizing pipeline's first stage, at the edge that loads its size register. A segment of 104
  // payload bytes can end in the second beat after the beat of its header window, and that beat finds the sizes.
  // The sizes of a last segment that fits after it follow a cycle later. A segment that ends before them finds the
  // flag of the segment before it, which is clear because that one was followed by a segment that is not the last,
  // so the next segment opens unsized and is sized from its own header window.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      if (rst) begin
        slot_valid[t] <= 1'b0;
      end else if (setup_valid && setup_tid == 4'(t)) begin
        slot_valid[t] <= 1'b1;
      end else if (active_now && cur_ctx_tid == 4'(t) && (size_req || !cur.pvalid)) begin
        slot_valid[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      if (setup_valid && setup_tid == 4'(t)) begin
        slot_plen[t] <= setup_plen;
        slot_pad[t] <= 2'd0 - setup_plen[1:0];
        slot_clen[t] <= setup_clen;
        slot_lastseg[t] <= setup_lastseg;
      end
      if (p_valid && p_tid == 4'(t)) begin
        slot_nfits[t] <= p_seg.nfits;
        slot_nplen[t] <= p_seg.nplen;
        slot_npad[t] <= p_seg.npad;
        slot_nclen[t] <= p_seg.nclen;
      end
    end
  end

  assign idle = !head.valid && !cur_active;

endmodule
