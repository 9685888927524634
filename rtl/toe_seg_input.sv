// Segmenter input stages and payload checks

module toe_seg_input
  import toe_pkg::*;
  import toe_seg_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,

  // Read payload port
  input  logic         pay_tvalid,
  output logic         pay_tready,
  input  logic [255:0] pay_tdata,
  input  logic [31:0]  pay_tkeep,
  input  logic         pay_tlast,
  input  logic [3:0]   pay_tid,
  input  logic [PAY_TUSER_W-1:0] pay_tuser,

  // Beat at the control stage
  output front_t       head,
  output logic [255:0] head_data,
  output desc_t        head_desc,
  input  logic         head_take,
  output logic [3:0]   load_tid,
  output logic [NUM_CONTEXTS-1:0] head_select,

  // Start requests, from the port or again from the input register, and the port start's checks
  output logic         start_valid,
  input  logic         start_ready,
  output logic [9:0]   start_conn,
  output logic [3:0]   start_tid,
  output logic         retry_valid,
  input  logic         retry_ready,
  output logic [9:0]   retry_conn,
  output logic [3:0]   retry_tid,
  output logic         start_confirm,
  input  logic         start_rsp_valid,
  input  logic [3:0]   start_rsp_tid,
  input  logic [13:0]  start_rsp_mss,
  input  logic         start_rsp_men,
  input  logic [8:0]   start_rsp_marker,
  input  logic [8:0]   start_rsp_seq,

  // Output-beat counts of the next beats of each context, and work beyond them
  input  logic         look_valid,
  input  logic [3:0]   look_tid,
  input  logic         counting_valid,
  input  logic [3:0]   counting_tid,
  input  logic [9:0]   look_counts,
  input  logic [2:0]   look_end,
  input  logic [NUM_CONTEXTS-1:0] waiting_select,
  input  logic         extra,
  input  logic         busy_next,
  input  logic         port_open,
  input  logic         port_drained,
  input  logic         seg_tready,
  input  logic         level_low,

  // Padding owed by a response cut short, and the room for it
  input  logic         pad_start,
  input  logic [3:0]   pad_tid,
  input  logic         control_idle,
  input  logic         queue_room,

  // Completion requests for dropped and null responses
  output logic         drop_valid,
  output logic [9:0]   drop_conn,

  // Context bookkeeping
  input  logic         release_valid,
  input  logic [3:0]   release_tid,
  output logic         busy [16],
  output logic         streaming [16],
  output logic [9:0]   conn_of [NUM_CONTEXTS],
  output logic         new_valid,
  output logic [3:0]   new_tid,
  output logic         new_response,
  output logic         new_end,

  // Error events
  output logic         ev_valid,
  output logic [3:0]   ev_code,
  output logic [9:0]   ev_conn,
  output logic [3:0]   ev_tid,
  output logic         ev2_valid,
  output logic [9:0]   ev2_conn,

  input  logic         bist_quiesce,
  output logic         idle
);

  // Three stages ahead of the control stage
  front_t       in_beat;
  logic [255:0] in_data;
  logic [PAY_TUSER_W-1:0] in_user;
  front_t       load_beat;
  logic [255:0] load_data;
  desc_t        load_desc;

  logic accept;
  assign accept = pay_tvalid && pay_tready;

  // Per-tid state
  logic       busy_q [16];
  logic       stream_q [16];
  logic       discard_q [16];
  logic [9:0] conn_q [NUM_CONTEXTS];
  logic       resp_q [NUM_CONTEXTS];
  logic       match_q [NUM_CONTEXTS];
  logic       cut_ahead [NUM_CONTEXTS];
  logic       busy_after [16];
  logic       stream_after [16];
  logic       discard_after [16];
  logic       in_null;
  logic [15:0] in_select;
  logic        in_bad;
  logic        in_fresh;

  // Classify the beat in the input register
  logic [3:0]  t;
  logic        head_first;
  logic        head_null;
  logic [9:0]  head_conn;
  logic        conn_clash;
  logic        pass;
  logic        drop;
  logic        wait_start;
  logic [3:0]  code;
  logic        error;
  logic        end_drop;
  logic        forced_short;
  logic        tid_discard;
  logic        tid_busy;
  logic        tid_stream;
  logic        tid_cut;
  logic        tid_quiesce;
  logic        ends_by [NUM_CONTEXTS];

  // The checks of a beat are those of its first cycle in the input register, when every earlier beat has left
  // it. A beat that stays keeps them, so that a first beat's start, read at the port, is confirmed or dropped once.
  logic kept_discard;
  logic kept_busy;
  logic kept_stream;
  logic kept_cut;
  logic kept_clash;
  logic kept_quiesce;

  // Look the tid up through a one-hot copy, which spares the tid register a wide fan-out
  always_comb begin
    logic now_discard;
    logic now_busy;
    logic now_stream;
    logic now_clash;
    logic now_ended;
    now_discard = 1'b0;
    now_busy = 1'b0;
    now_stream = 1'b0;
    now_ended = 1'b0;
    for (int c = 0; c < 16; c++) begin
      now_discard = now_discard || (in_select[c] && discard_q[c]);
      now_busy = now_busy || (in_select[c] && busy_q[c]);
      now_stream = now_stream || (in_select[c] && stream_q[c]);
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      now_ended = now_ended || (in_select[c] && ends_by[c]);
    end
    now_clash = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (busy_q[c] && resp_q[c] && match_q[c]) begin
        now_clash = 1'b1;
      end
    end
    tid_discard = in_fresh ? now_discard : kept_discard;
    tid_busy = in_fresh ? now_busy : kept_busy;
    tid_stream = in_fresh ? now_stream : kept_stream;
    tid_cut = in_fresh ? now_stream && !now_ended : kept_cut;
    conn_clash = in_fresh ? now_clash : kept_clash;
    tid_quiesce = in_fresh ? bist_quiesce : kept_quiesce;
  end

  always_ff @(posedge clk) begin
    if (in_fresh) begin
      kept_discard <= tid_discard;
      kept_busy <= tid_busy;
      kept_stream <= tid_stream;
      kept_cut <= tid_cut;
      kept_clash <= conn_clash;
      kept_quiesce <= tid_quiesce;
    end
  end

  always_comb begin
    t = in_beat.tid;
    head_first = in_beat.first;
    head_null = in_null;
    head_conn = in_user[PU_CONN_HI:PU_CONN_LO];
    pass = 1'b0;
    drop = 1'b0;
    wait_start = 1'b0;
    error = 1'b0;
    code = '0;
    end_drop = 1'b0;
    forced_short = 1'b0;
    if (in_beat.valid) begin
      if (tid_discard) begin
        drop = 1'b1;
      end else if (head_first) begin
        if (in_bad) begin
          drop = 1'b1;
          error = 1'b1;
          code = ERR_BAD_TID;
          end_drop = 1'b1;
        end else if (tid_busy) begin
          drop = 1'b1;
          error = 1'b1;
          code = ERR_BUSY_TID;
          end_drop = 1'b1;
          forced_short = tid_cut;
        end else if (tid_quiesce) begin
          drop = 1'b1;
          error = 1'b1;
          code = ERR_BIST_DROP;
        end else if (conn_clash) begin
          drop = 1'b1;
          error = 1'b1;
          code = ERR_CONN_ACTIVE;
          end_drop = 1'b1;
        end else if (head_null) begin
          drop = 1'b1;
          end_drop = 1'b1;
        end else begin
          pass = 1'b1;
          wait_start = 1'b1;
        end
      end else if (!in_bad && tid_stream) begin
        pass = 1'b1;
      end else begin
        drop = 1'b1;
        error = 1'b1;
        code = ERR_NO_FIRST;
      end
    end
  end

  // A first beat reads its transmit word in its port cycle, after the bank's other writers. The read is made for
  // every first beat, because the transmit state writes nothing and returns no word for one that the checks drop,
  // and the checks need the input register. A beat whose read was not made asks again from the input register,
  // ahead of those writers, or from the pending register when the bank cannot take it yet.
  logic       port_start;
  logic       port_lost;
  logic       asked;
  logic       retry;
  logic       pend_valid;
  logic [9:0] pend_conn;
  logic [3:0] pend_tid;

  assign port_start = pay_tvalid && pay_tready && pay_tuser[PU_FIRST];
  assign retry = pend_valid || wait_start && !asked;
  assign port_lost = port_start && !start_ready;
  assign start_valid = port_start && !retry;
  assign start_conn = pay_tuser[PU_CONN_HI:PU_CONN_LO];
  assign start_tid = pay_tid;
  assign retry_valid = retry;
  assign retry_conn = pend_valid ? pend_conn : head_conn;
  assign retry_tid = pend_valid ? pend_tid : t;

  // Confirm a port start once its beat passes the checks, or cancel its in-progress write
  always_ff @(posedge clk) begin
    if (rst) begin
      start_confirm <= 1'b0;
    end else begin
      start_confirm <= in_fresh && wait_start;
    end
  end

  // Move the input register on
  logic l2_free;
  logic room_next;
  logic load_move;
  logic load_free;
  logic in_pop;
  logic in_pass;
  logic skip;
  logic head_load;

  assign l2_free = !head.valid || head_take;
  assign in_pass = pass || forced_short;

  // The control stage takes a new beat next cycle unless the head beat or the beat in progress has windows left
  assign room_next = !(head.valid && head.reserved != 2'd0) && !busy_next;

  assign head_load = l2_free && room_next;
  assign load_move = load_beat.valid && l2_free && room_next;
  assign load_free = !load_beat.valid || load_move;
  assign in_pop = in_beat.valid && (drop && !forced_short
               || load_free && (!wait_start || asked || !pend_valid || retry_ready));

  // Let a beat skip the middle register when that is empty and the control stage is free next cycle, a first
  // beat too, whose transmit word is registered at the same edge, and the forced last beat of a busy tid, in the
  // slot of the first beat it replaces. No beat moves into a head register that will not be taken next cycle.
  assign skip = in_pop && in_pass && l2_free && !load_beat.valid && room_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_conn <= '0;
      pend_tid <= '0;
    end else begin
      if (pend_valid && retry_ready) begin
        pend_valid <= 1'b0;
      end
      // A first beat whose request was not taken leaves it pending
      if (in_pop && wait_start && !asked && (pend_valid || !retry_ready)) begin
        pend_valid <= 1'b1;
        pend_conn <= head_conn;
        pend_tid <= t;
      end
    end
  end

  // Note a read made for the beat, at the port or from the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      asked <= 1'b0;
    end else if (accept) begin
      asked <= port_start && !retry && start_ready;
    end else if (in_pop) begin
      asked <= 1'b0;
    end else if (wait_start && !pend_valid && retry_ready) begin
      asked <= 1'b1;
    end
  end

  // Beats of each context ahead of the control stage, and the count of the next beat
  logic [9:0] look [NUM_CONTEXTS];
  logic [2:0] queued [NUM_CONTEXTS];
  logic [2:0] ahead [NUM_CONTEXTS];
  logic [1:0] next_count [NUM_CONTEXTS];
  logic [2:0] end_at [NUM_CONTEXTS];

  // A beat whose counts are still in the two count stages stands ahead too, because its update is not in yet. So
  // does a first beat that waits at the control stage for a word read a cycle late. It shares the head's term, an OR
  // of two one-hot flops, because the head holds no beat of its context in the only cycle of the wait in which the
  // port is open.
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      queued[c] = 3'(load_beat.valid && load_beat.tid == 4'(c))
                + 3'(head_select[c] || waiting_select[c])
                + 3'(counting_valid && counting_tid == 4'(c))
                + 3'(look_valid && look_tid == 4'(c));
      ahead[c] = queued[c] + 3'(in_beat.valid && in_pass && t == 4'(c));
      // The response has reached its length once the beats past the input register reach its last one
      ends_by[c] = end_at[c] <= queued[c];
      case (ahead[c])
        3'd0: next_count[c] = look[c][1:0];
        3'd1: next_count[c] = look[c][3:2];
        3'd2: next_count[c] = look[c][5:4];
        3'd3: next_count[c] = look[c][7:6];
        default: next_count[c] = look[c][9:8];
      endcase
    end
  end

  // Close the port for the extra output beats of an accepted beat
  logic [1:0]  port_count;
  logic        port_cut;
  logic [31:0] port_length;
  logic [2:0]  hold;
  logic [2:0]  hold_next;
  logic [2:0]  hold_base;
  logic [2:0]  hold_more;
  logic        resync;
  logic        resync_next;
  logic        front_empty;

  always_comb begin
    port_length = pay_tuser[PU_LENGTH_HI:PU_LENGTH_LO];
    // A one-beat response makes one output beat up to 8 bytes and two above. A first beat that will cut its
    // tid's response short sends that response's forced last beat down in its own slot instead.
    port_cut = 1'b0;
    port_count = 2'd0;
    if ({1'b0, pay_tid} < 5'(NUM_CONTEXTS)) begin
      port_cut = pay_tuser[PU_FIRST] && cut_ahead[pay_tid];
      port_count = next_count[pay_tid];
    end
    if (pay_tuser[PU_FIRST] && !port_cut) begin
      port_count = (port_length > 32'd8 && port_length <= 32'd32) ? 2'd1 : 2'd0;
    end
    hold_base = {1'b0, port_count};
    hold_more = {1'b0, port_count} + 3'd1;

    // Hold one edge more for a start whose read waits, because that wait takes the first closed edge. A forced
    // last beat does not wait for the read.
    if (accept) begin
      hold_next = (port_lost && port_count != 2'd0 && !port_cut) ? hold_more : hold_base;
    end else if (hold != 3'd0) begin
      hold_next = (retry && !retry_ready) ? hold : hold - 3'd1;
    end else begin
      hold_next = 3'd0;
    end
    // After work beyond the reserved beats, wait until every stage ahead has drained
    front_empty = !in_beat.valid && !load_beat.valid && !head.valid;
    resync_next = extra || pend_valid || (resync && !front_empty);
  end

  // Keep the port closed after a sink stall until a queue level sampled after the stall shows the queue empty.
  // The level reaches this side through two registers, so it is read only from the third edge after the stall.
  logic       stalled;
  logic       stalled_next;
  logic [1:0] stall_age;

  assign stalled_next = !seg_tready || stalled && !(stall_age == 2'd2 && level_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b1;
      stall_age <= '0;
    end else begin
      stalled <= stalled_next;
      if (!seg_tready) begin
        stall_age <= '0;
      end else if (stall_age != 2'd2) begin
        stall_age <= stall_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
      resync <= 1'b0;
    end else begin
      hold <= hold_next;
      resync <= resync_next;
    end
  end

  // Pad a response cut short with padding beats put into the head register one at a time, each when the control
  // stage is idle and the segment queue has room for its output beats, while the port stays closed. A beat that the
  // port takes as the padding starts goes ahead of it. The control stage asks for every padding beat but
  // the last, so that a tid waits here only as a flag. Every tid may end short within the port's closing delay,
  // one after another, and each keeps its own flag.
  logic [NUM_CONTEXTS-1:0] pad_wait;
  logic [NUM_CONTEXTS-1:0] pad_owed;
  logic [NUM_CONTEXTS-1:0] pad_left;
  logic        pad_active;
  logic [3:0]  pad_at;
  logic        pad_ready;
  logic        pad_inject;
  logic        head_cut;

  // Take the fresh request first, then the lowest waiting tid
  always_comb begin
    pad_at = pad_tid;
    if (!pad_start) begin
      for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
        if (pad_wait[c]) begin
          pad_at = 4'(c);
        end
      end
    end
  end

  // Hold the padding beat back in a cycle in which the port takes a beat, because that beat enters the input register
  // at the same edge and must go first. The accept comes last, as the select between outcomes formed from registers.
  assign pad_ready = (pad_start || pad_active) && !in_beat.valid && !load_beat.valid && !head.valid && control_idle
                  && queue_room;
  assign pad_inject = pad_ready && !accept;

  always_comb begin
    pad_owed = pad_wait;
    if (pad_start) begin
      pad_owed[pad_tid] = 1'b1;
    end
    pad_left = pad_owed;
    pad_left[pad_at] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_wait <= '0;
      pad_active <= 1'b0;
    end else if (pad_inject) begin
      pad_wait <= pad_left;
      pad_active <= pad_left != '0;
    end else begin
      pad_wait <= pad_owed;
      pad_active <= pad_owed != '0;
    end
  end

  // Note a forced last beat at the control stage in its busy-tid first beat's slot. The padding work it reports
  // there does not close the port at once, because the padding may close it only from the fourth edge after that
  // first beat. The resync and the padding request close it at that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_cut <= 1'b0;
    end else begin
      head_cut <= skip && forced_short;
    end
  end

  // Close the port as soon as rst_n falls, ahead of the synchronized reset. A start that the port could not read,
  // or that asks again from the input register and is not taken, closes the port for the next edge, so that its
  // first beat's wait at the control stage takes an empty slot. A padding beat at the head keeps the port closed
  // until the control stage has asked for the next one. The sink's ready, the control stage's extra work
  // and the transmit state's grant of a port start come last.
  logic ready_early;

  assign ready_early = port_open && (accept ? port_count == 2'd0 : hold <= 3'd1 && !port_drained) && !pend_valid
                    && !(resync && !front_empty) && !(retry && !retry_ready)
                    && !(stalled && !(stall_age == 2'd2 && level_low)) && !pad_start && !pad_active && !head.pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_tready <= 1'b0;
    end else if (rst) begin
      pay_tready <= 1'b0;
    end else begin
      pay_tready <= ready_early && seg_tready && !(extra && !head_cut) && !port_lost;
    end
  end

  // Counts of the beats after a first beat, before the transmit word is back, as output beats less one. In one
  // segment every beat but the last makes one output beat, and the last makes the rest of 20 + length + pad + 4
  // bytes, with room for one marker, which is a second output beat where the last beat holds more than 8 bytes.
  // Each count is a range of the length, so that the port's length goes through compares alone.
  function automatic logic [9:0] single_counts(input logic [31:0] length);
    logic [9:0] counts;
    counts = '0;
    counts[2] = length >= 32'd41 && length <= 32'd64;
    counts[4] = length >= 32'd73 && length <= 32'd96;
    counts[6] = length >= 32'd105 && length <= 32'd128;
    counts[8] = length >= 32'd137 && length <= 32'd160;
    return counts;
  endfunction

  // Beat of a new response that reaches its length, counted from 1 at the first beat, 6 past the fifth
  function automatic logic [2:0] start_end(input logic [31:0] length);
    if (length <= 32'd32) begin
      return 3'd1;
    end else if (length <= 32'd64) begin
      return 3'd2;
    end else if (length <= 32'd96) begin
      return 3'd3;
    end else if (length <= 32'd128) begin
      return 3'd4;
    end else if (length <= 32'd160) begin
      return 3'd5;
    end
    return 3'd6;
  endfunction

  // A response of at most 104 bytes is one segment at any MSS. In a longer one the fourth and fifth beats may end a
  // segment at the smallest MSS, so they are counted at their most until the transmit word gives the MSS.
  function automatic logic [9:0] start_counts(input logic [31:0] length);
    logic [9:0] counts;
    counts = '0;
    counts[2] = length >= 32'd41 && length <= 32'd64;
    counts[4] = length >= 32'd73 && length <= 32'd96;
    counts[6] = length >= 32'd105 && length <= 32'd128;
    counts[7] = length > 32'd104;
    counts[8] = length >= 32'd129 && length <= 32'd160;
    counts[9] = length > 32'd104;
    return counts;
  endfunction

  // Count the fourth and fifth beats of a response longer than five beats from the MSS and the place of the first
  // marker, as the control stage will count them. The marker is in the first segment's MSS window when it lies
  // below the MSS, and from an MSS of 188 on the first segment reaches past the fifth beat. The limits 165 and 197
  // lie 29 and 61 bytes into the second segment at an MSS of 136 to 139, and 197 lies 29 bytes into it at 168 to
  // 171. A marker ahead of them moves the end of an output beat onto an earlier payload beat.
  function automatic logic [3:0] mss_counts(input logic [13:0] mss, input logic [9:0] dz);
    logic       in_window;
    logic [1:0] fourth;
    logic [1:0] fifth;
    in_window = {4'd0, dz} < mss;
    fourth = 2'd0;
    fifth = 2'd0;
    if (mss < 14'd132) begin
      fourth = 2'd1;
    end else if (mss < 14'd136) begin
      fourth = (in_window && dz >= 10'd128) ? 2'd1 : 2'd2;
    end else if (mss < 14'd140) begin
      fourth = (dz < 10'd165) ? 2'd2 : 2'd1;
      fifth = (dz >= 10'd165 && dz < 10'd197) ? 2'd1 : 2'd0;
    end else if (mss < 14'd144) begin
      fourth = (in_window && dz >= 10'd136) ? 2'd2 : 2'd1;
    end else if (mss < 14'd152) begin
      fourth = 2'd1;
    end else if (mss < 14'd156) begin
      fourth = in_window ? 2'd1 : 2'd0;
      fifth = in_window ? 2'd0 : 2'd1;
    end else if (mss < 14'd164) begin
      fifth = 2'd1;
    end else if (mss < 14'd168) begin
      fifth = (in_window && dz >= 10'd160) ? 2'd1 : 2'd2;
    end else if (mss < 14'd172) begin
      fifth = (dz < 10'd197) ? 2'd2 : 2'd1;
    end else if (mss < 14'd176) begin
      fifth = (in_window && dz >= 10'd168) ? 2'd2 : 2'd1;
    end else if (mss < 14'd184) begin
      fifth = 2'd1;
    end else if (mss < 14'd188) begin
      fifth = in_window ? 2'd1 : 2'd0;
    end
    return {fifth, fourth};
  endfunction

  // Count the fourth and fifth beats of a response of 105 to 160 bytes exactly, from the MSS and the distance from
  // the send sequence to the first marker, because above 104 bytes a slot kept for a marker that is not there is a
  // lost output cycle. The first segment carries at least 104 bytes, so the earlier beats make one output beat each,
  // and a second segment holds at most 56 bytes, with a marker only when the first holds none. Sizes count 4-byte
  // units, which keeps the path from the transmit word short.
  function automatic logic [3:0] word_counts(input logic [7:0] length, input logic [13:0] mss, input logic markers,
                                             input logic [8:0] marker_at);
    logic [13:0] size;
    logic [5:0]  rounded;
    logic        window_marker;
    logic        one;
    logic        marked;
    logic        last;
    logic [5:0]  first_end;
    logic        first_marked;
    logic [3:0]  first_beats;
    logic        second_marked;
    logic [5:0]  second_words;
    logic [3:0]  second_beats;
    logic        early;
    logic [1:0]  fourth;
    logic [1:0]  fifth;
    size = (mss < 14'd128) ? 14'd128 : mss;
    rounded = 6'((length + 8'd3) >> 2);
    window_marker = markers && {5'd0, marker_at} < size;
    one = size[13:2] >= {6'd0, rounded} + 12'd5 + {11'd0, window_marker};

    // One segment: the last beat makes a second output beat above 12 bytes, or above 8 with a marker
    marked = markers && marker_at < {1'b0, rounded, 2'd0} + 9'd20;
    last = rounded[2:0] == 3'd0 || rounded[2:0] > 3'd3 || rounded[2:0] == 3'd3 && marked;

    // Two segments, below an MSS of 184
    first_end = size[7:2] - {5'd0, window_marker};
    first_marked = markers && marker_at[8:2] < {1'b0, first_end};
    first_beats = 4'(({1'b0, first_end} + {6'd0, first_marked} + 7'd7) >> 3);
    second_marked = markers && !first_marked && marker_at < {1'b0, rounded, 2'd0} + 9'd40;
    second_words = rounded + 6'd10 + {5'd0, second_marked} - first_end;
    second_beats = 4'(({1'b0, second_words} + 7'd7) >> 3);

    // The fourth beat makes the second segment's first output beat when it holds that beat's last payload byte: after
    // a first payload of at most 112 bytes, or of 116 with the second segment's marker at most 28 bytes into it
    early = first_end <= 6'd33 || first_end == 6'd34 && second_marked && marker_at <= 9'd164;

    fourth = 2'd0;
    fifth = 2'd0;
    if (one) begin
      fourth = {1'b0, last && length <= 8'd128};
      fifth = {1'b0, last && length > 8'd128};
    end else if (length <= 8'd128) begin
      fourth = 2'(first_beats + second_beats - 4'd4);
    end else if (first_end > 6'd37) begin
      // First payload past 128 bytes
      fifth = 2'(first_beats + second_beats - 4'd5);
    end else begin
      fourth = 2'(first_beats + {3'd0, early} - 4'd4);
      fifth = 2'(second_beats - {3'd0, early} - 4'd1);
    end
    return {fifth, fourth};
  endfunction

  // Keep the counts of one segment beside the cautious ones, and the least payload floor at which they hold: the
  // length itself when the last beat is among the five. A longer response keeps floor 0, because the MSS counts
  // hold at every MSS.
  logic [9:0] look_single [NUM_CONTEXTS];
  logic [7:0] single_floor [NUM_CONTEXTS];
  logic       look_start [NUM_CONTEXTS];
  logic [13:0] rsp_floor;
  logic [8:0]  rsp_marker_at;
  logic [9:0]  rsp_dz;

  assign rsp_marker_at = start_rsp_marker - start_rsp_seq;
  assign rsp_dz = start_rsp_men ? {1'b0, rsp_marker_at} : NO_MARKER;
  assign rsp_floor = payload_floor((start_rsp_mss < 14'd128) ? 14'd128
                                   : (start_rsp_mss > 14'd9000) ? 14'd9000 : start_rsp_mss);

  // Counts of a response of 105 to 160 bytes, whose floor register holds its length
  logic [7:0] rsp_length;
  logic [3:0] rsp_counts;

  assign rsp_length = single_floor[{1'b0, start_rsp_tid} < 5'(NUM_CONTEXTS) ? start_rsp_tid : 4'd0];
  assign rsp_counts = word_counts(rsp_length, start_rsp_mss, start_rsp_men, rsp_marker_at);

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        look[c] <= '0;
        look_start[c] <= 1'b0;
      end else if (accept && pay_tid == 4'(c) && pay_tuser[PU_FIRST]) begin
        look[c] <= start_counts(port_length);
        look_start[c] <= 1'b1;
      end else if (look_valid && look_tid == 4'(c)) begin
        look[c] <= look_counts;
        look_start[c] <= 1'b0;
      end else if (start_rsp_valid && start_rsp_tid == 4'(c) && look_start[c] && single_floor[c] > 8'd104) begin
        look[c] <= {rsp_counts, 6'd0};
      end else if (start_rsp_valid && start_rsp_tid == 4'(c) && look_start[c]
                   && rsp_floor >= {6'd0, single_floor[c]}) begin
        look[c] <= (single_floor[c] == 8'd0) ? {mss_counts(start_rsp_mss, rsp_dz), 6'd0} : look_single[c];
      end
    end
  end

  // Keep a busy tid's end, which the first beat that finds it busy must be checked against
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        end_at[c] <= '0;
      end else if (accept && pay_tid == 4'(c) && pay_tuser[PU_FIRST] && !busy_after[c]) begin
        end_at[c] <= start_end(port_length);
      end else if (look_valid && look_tid == 4'(c)) begin
        end_at[c] <= look_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (accept && pay_tid == 4'(c) && pay_tuser[PU_FIRST]) begin
        look_single[c] <= single_counts(port_length);
        single_floor[c] <= (port_length <= 32'd160) ? port_length[7:0] : 8'd0;
      end
    end
  end
  // Bytes of a last beat, from its contiguous keep
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i]) begin
        count = 6'(i + 1);
      end
    end
    return count;
  endfunction

  // Check that the port never takes a beat while the input register holds one that cannot move on
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && accept === 1'b1) begin
      assert (!in_beat.valid || in_pop)
        else $error("payload beat accepted over a beat held in the input register");
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
      load_beat <= '0;
      head <= '0;
      in_fresh <= 1'b0;
    end else begin
      if (accept) begin
        in_beat.valid <= 1'b1;
        in_beat.tid <= pay_tid;
        in_beat.last <= pay_tlast;
        in_beat.first <= pay_tuser[PU_FIRST];
        in_beat.forced <= 1'b0;
        in_beat.pad <= 1'b0;
        in_beat.late <= 1'b0;
        in_beat.reserved <= port_count;
        in_beat.count <= pay_tlast ? keep_count(pay_tkeep) : 6'd32;
      end else if (in_pop) begin
        in_beat.valid <= 1'b0;
      end
      if (load_free) begin
        load_beat <= '0;
        if (in_pop && in_pass && !skip) begin
          load_beat <= in_beat;
          // A busy tid ends the old response as short, with an empty last beat
          if (forced_short) begin
            load_beat.count <= 6'd0;
            load_beat.last <= 1'b1;
            load_beat.first <= 1'b0;
            load_beat.forced <= 1'b1;
          end
        end
      end
      if (l2_free) begin
        if (load_move) begin
          head <= load_beat;
        end else if (skip) begin
          head <= in_beat;
          // A first beat whose read is made now, a cycle late, waits a cycle at the control stage, in the slot
          // that the port left empty for it
          head.late <= wait_start && !asked && !pend_valid && retry_ready;
          if (forced_short) begin
            head.count <= 6'd0;
            head.last <= 1'b1;
            head.first <= 1'b0;
            head.forced <= 1'b1;
          end
        end else if (pad_inject) begin
          head <= '0;
          head.valid <= 1'b1;
          head.tid <= pad_at;
          head.last <= 1'b1;
          head.forced <= 1'b1;
          head.pad <= 1'b1;
        end else begin
          head <= '0;
        end
      end
      in_fresh <= accept;
    end
  end

  // Decode the head's tid with the head, so that the context table read starts from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= '0;
    end else if (l2_free) begin
      if (load_move) begin
        head_select <= NUM_CONTEXTS'(1) << load_beat.tid;
      end else if (skip) begin
        head_select <= NUM_CONTEXTS'(1) << t;
      end else if (pad_inject) begin
        head_select <= NUM_CONTEXTS'(1) << pad_at;
      end else begin
        head_select <= '0;
      end
    end
  end

  // Compare the connection of an accepted beat with every context as it will stand next cycle
  logic conn_write [NUM_CONTEXTS];

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      conn_write[c] = in_pop && t == 4'(c) && head_first && !discard_q[c] && !busy_q[c];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_null <= pay_tuser[PU_NULL] || pay_tuser[PU_LENGTH_HI:PU_LENGTH_LO] == 32'd0;
      in_select <= 16'd1 << pay_tid;
      in_bad <= {1'b0, pay_tid} >= 5'(NUM_CONTEXTS);
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (conn_write[c]) begin
          match_q[c] <= head_conn == pay_tuser[PU_CONN_HI:PU_CONN_LO];
        end else begin
          match_q[c] <= conn_q[c] == pay_tuser[PU_CONN_HI:PU_CONN_LO];
        end
      end
    end
  end

  // Data and descriptor. Each register loads whenever its stage may take a beat, and the valid flags above tell
  // whether it did, so that the wide selects and enables start from flops or from the head's take alone.
  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= pay_tdata;
      in_user <= pay_tuser;
    end
    if (load_free) begin
      load_data <= in_data;
      load_desc.conn <= head_conn;
      load_desc.stag <= in_user[PU_STAG_HI:PU_STAG_LO];
      load_desc.offset <= in_user[PU_OFFSET_HI:PU_OFFSET_LO];
      load_desc.length <= in_user[PU_LENGTH_HI:PU_LENGTH_LO];
    end
    if (head_load) begin
      if (!load_beat.valid) begin
        head_data <= in_data;
        head_desc.conn <= head_conn;
        head_desc.stag <= in_user[PU_STAG_HI:PU_STAG_LO];
        head_desc.offset <= in_user[PU_OFFSET_HI:PU_OFFSET_LO];
        head_desc.length <= in_user[PU_LENGTH_HI:PU_LENGTH_LO];
      end else begin
        head_data <= load_data;
        head_desc <= load_desc;
      end
    end
  end

  // Tid state

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      busy_after[c] = busy_q[c];
      stream_after[c] = stream_q[c];
      discard_after[c] = discard_q[c];
      if (in_pop && t == 4'(c)) begin
        if (discard_q[c]) begin
          discard_after[c] = !in_beat.last;
        end else if (drop) begin
          discard_after[c] = !in_beat.last;
          if (head_first && c < NUM_CONTEXTS && code != ERR_BUSY_TID) begin
            busy_after[c] = 1'b1;
          end
        end else if (head_first) begin
          busy_after[c] = 1'b1;
          stream_after[c] = !in_beat.last;
        end else if (in_beat.last) begin
          stream_after[c] = 1'b0;
        end
        // A busy tid ends the response in progress, whether cut short or already at its length
        if (code == ERR_BUSY_TID) begin
          stream_after[c] = 1'b0;
        end
      end
      if (release_valid && release_tid == 4'(c)) begin
        busy_after[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        busy_q[c] <= 1'b0;
        stream_q[c] <= 1'b0;
        discard_q[c] <= 1'b0;
      end else begin
        busy_q[c] <= busy_after[c];
        stream_q[c] <= stream_after[c];
        discard_q[c] <= discard_after[c];
      end
    end
  end

  // Flag each tid on which a first beat taken next cycle would cut a response short, from the tid state as the
  // beats in the input register and at the port leave it. The flag may stand for a response that reaches its length
  // with the beats ahead, which only closes the port for the output beats of a forced beat that is not sent.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        cut_ahead[c] <= 1'b0;
      end else if (accept && pay_tid == 4'(c) && pay_tuser[PU_FIRST]) begin
        cut_ahead[c] <= !pay_tlast && !busy_after[c];
      end else if (accept && pay_tid == 4'(c) && pay_tlast) begin
        cut_ahead[c] <= 1'b0;
      end else begin
        cut_ahead[c] <= busy_after[c] && stream_after[c] && !ends_by[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        conn_q[c] <= '0;
        resp_q[c] <= 1'b0;
      end else if (conn_write[c]) begin
        conn_q[c] <= head_conn;
        resp_q[c] <= !drop || code == ERR_CONN_ACTIVE || head_null;
      end else if (release_valid && release_tid == 4'(c)) begin
        resp_q[c] <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_view
    assign busy[c] = busy_q[c];
    assign streaming[c] = stream_q[c] || discard_q[c];
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_conn
    assign conn_of[c] = conn_q[c];
  end

  // Events for the unit top
  always_comb begin
    drop_valid = in_pop && end_drop;
    drop_conn = head_conn;
    new_valid = in_pop && head_first && !discard_q[t] && {1'b0, t} < 5'(NUM_CONTEXTS) && !busy_q[t];
    new_tid = t;
    new_response = !drop;
    new_end = end_drop;
    ev_valid = in_pop && error && !discard_q[t];
    ev_code = code;
    ev_conn = (code == ERR_NO_FIRST) ? 10'd0 : head_conn;
    ev_tid = t;
    ev2_valid = in_pop && forced_short && !discard_q[t];
    ev2_conn = conn_q[{1'b0, t} < 5'(NUM_CONTEXTS) ? t : 4'd0];
  end

  // Name the tid that becomes the head next, from the middle register or past it. The tid matters only when a beat
  // moves into the head register, so the padding's term leaves out the accept.
  assign load_tid = load_beat.valid ? load_beat.tid : (pad_ready ? pad_at : t);
  assign idle = !in_beat.valid && !load_beat.valid && !head.valid && !pend_valid && !pad_start && !pad_active;

endmodule
