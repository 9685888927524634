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

  // Start requests
  output logic         start_valid,
  input  logic         start_ready,
  output logic [9:0]   start_conn,
  output logic [3:0]   start_tid,

  // Output-beat counts of the next beats of each context, and work beyond them
  input  logic         look_valid,
  input  logic [3:0]   look_tid,
  input  logic [9:0]   look_counts,
  input  logic [5:0]   look_last,
  input  logic         extra,
  input  logic         busy_next,
  input  logic         port_open,
  input  logic         ready_east,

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
  logic       in_null;
  logic [15:0] in_select;
  logic        in_bad;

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

  // Look the tid up through a one-hot copy, which spares the tid register a wide fan-out
  always_comb begin
    tid_discard = 1'b0;
    tid_busy = 1'b0;
    tid_stream = 1'b0;
    for (int c = 0; c < 16; c++) begin
      tid_discard = tid_discard || (in_select[c] && discard_q[c]);
      tid_busy = tid_busy || (in_select[c] && busy_q[c]);
      tid_stream = tid_stream || (in_select[c] && stream_q[c]);
    end
  end

  always_comb begin
    t = in_beat.tid;
    head_first = in_beat.first;
    head_null = in_null;
    head_conn = in_user[PU_CONN_HI:PU_CONN_LO];
    conn_clash = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (busy_q[c] && resp_q[c] && match_q[c]) begin
        conn_clash = 1'b1;
      end
    end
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
          forced_short = tid_stream;
        end else if (bist_quiesce) begin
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

  // Start requests leave from the input register, or from the pending register when the pipeline was busy. A
  // first beat that stays in the input register asks once, so that no second transmit word comes back for it.
  logic       pend_valid;
  logic [9:0] pend_conn;
  logic [3:0] pend_tid;
  logic       asked;

  assign start_valid = pend_valid || wait_start && !asked;
  assign start_conn = pend_valid ? pend_conn : head_conn;
  assign start_tid = pend_valid ? pend_tid : t;

  // Look-ahead of each context, found further down
  logic [5:0] last_look [NUM_CONTEXTS];
  logic       exact [NUM_CONTEXTS];
  logic       response_open [NUM_CONTEXTS];
  logic [1:0] stay_need [NUM_CONTEXTS];
  logic [1:0] move_need [NUM_CONTEXTS];
  logic [1:0] other_need [NUM_CONTEXTS];
  logic [1:0] all_need;

  // Move the input register on
  logic l2_free;
  logic room_next;
  logic overtake;
  logic go_ahead;
  logic load_move;
  logic load_free;
  logic in_pop;
  logic in_pass;
  logic skip;

  assign l2_free = !head.valid || head_take;
  assign in_pass = pass || forced_short;

  // The control stage takes a new beat next cycle unless the head beat or the beat in progress has windows left
  assign room_next = !(head.valid && head.reserved != 2'd0) && !busy_next;

  // A last beat, or the beat just before a last beat with extra windows, goes ahead of another context's beat in
  // the middle register, whose latency has no limit. Neither that beat nor the one before a last beat may have
  // extra windows, because the port has already held the cycles reserved for them. The urgent flag is set at the
  // port, from the same terms that the port's hold uses.
  logic in_urgent;
  logic from_input;
  logic head_load;

  assign overtake = in_beat.valid && in_pass && !forced_short && !in_beat.first && in_urgent && load_beat.valid
                 && load_beat.tid != t && (!load_beat.last || load_beat.forced) && load_beat.reserved == 2'd0;
  assign go_ahead = overtake && room_next;
  assign from_input = !load_beat.valid || go_ahead;
  assign head_load = l2_free && room_next;
  assign load_move = load_beat.valid && l2_free && room_next && !go_ahead;
  assign load_free = !load_beat.valid || load_move;
  assign in_pop = in_beat.valid && (drop && !forced_short
               || (load_free || go_ahead && l2_free) && (!wait_start || asked || !pend_valid || start_ready));

  // Let a beat that is not a first beat skip the middle register when it is empty and the control stage is free
  // next cycle, or when it goes ahead. No beat moves into a head register that will not be taken next cycle, so
  // that a waiting beat stays where a last beat can pass it. A first beat never skips, because its transmit word
  // comes back only in time for the control stage two cycles on.
  assign skip = in_pop && in_pass && !in_beat.first && l2_free && (!load_beat.valid && room_next || go_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_conn <= '0;
      pend_tid <= '0;
    end else begin
      if (pend_valid && start_ready) begin
        pend_valid <= 1'b0;
      end
      // A first beat whose request was not taken leaves it pending
      if (in_pop && wait_start && !asked && (pend_valid || !start_ready)) begin
        pend_valid <= 1'b1;
        pend_conn <= head_conn;
        pend_tid <= t;
      end
    end
  end

  // Note a request taken for a first beat that could not move on
  always_ff @(posedge clk) begin
    if (rst || accept || in_pop) begin
      asked <= 1'b0;
    end else if (wait_start && !pend_valid && start_ready) begin
      asked <= 1'b1;
    end
  end

  // Beats of each context ahead of the control stage, and the count of the next beat
  logic [9:0] look [NUM_CONTEXTS];
  logic [2:0] ahead [NUM_CONTEXTS];
  logic [1:0] next_count [NUM_CONTEXTS];

  // A beat whose counts are still in the count stage stands ahead too, because its update is not in yet
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      ahead[c] = 3'(in_beat.valid && in_pass && t == 4'(c))
               + 3'(load_beat.valid && load_beat.tid == 4'(c))
               + 3'(head.valid && head.tid == 4'(c))
               + 3'(look_valid && look_tid == 4'(c));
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
  logic [31:0] port_length;
  logic [1:0]  hold;
  logic [1:0]  hold_next;
  logic        resync;
  logic        resync_next;
  logic        front_empty;

  always_comb begin
    port_length = pay_tuser[PU_LENGTH_HI:PU_LENGTH_LO];
    if (pay_tuser[PU_FIRST]) begin
      port_count = (port_length != 32'd0 && port_length <= 32'd32) ? 2'd1 : 2'd0;
    end else if (pay_tid < 4'(NUM_CONTEXTS)) begin
      port_count = next_count[pay_tid];
    end else begin
      port_count = 2'd0;
    end
    if (accept) begin
      hold_next = port_count;
    end else if (hold != 2'd0) begin
      hold_next = hold - 2'd1;
    end else begin
      hold_next = 2'd0;
    end
    // After work beyond the reserved beats, wait until every stage ahead has drained
    front_empty = !in_beat.valid && !load_beat.valid && !head.valid;
    resync_next = extra || pend_valid || (resync && !front_empty);
  end

  // Hold the port before a last beat with extra output beats. A sink stall in the two edges up to its acceptance
  // is not discounted, so the beat must reach the control stage the cycle after the input register (7 edges to its
  // first output beat, not 8) and find one idle cycle fewer than its extra beats among the 6 edges before it.

  // Find what the next beat of each context needs, and what the beat after it needs if the next is accepted now
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      logic [1:0] after_count;
      stay_need[c] = 2'd0;
      if (response_open[c] && last_look[c][ahead[c]]) begin
        stay_need[c] = exact[c] ? next_count[c] : 2'd3;
      end
      case (ahead[c])
        3'd0: after_count = look[c][3:2];
        3'd1: after_count = look[c][5:4];
        3'd2: after_count = look[c][7:6];
        3'd3: after_count = look[c][9:8];
        default: after_count = 2'd3;
      endcase
      move_need[c] = 2'd0;
      if (response_open[c] && last_look[c][ahead[c] + 3'd1]) begin
        move_need[c] = exact[c] ? after_count : 2'd3;
      end
    end
  end

  // Take the largest need over every context, and over every context but each one
  always_comb begin
    logic [1:0] below [NUM_CONTEXTS + 1];
    logic [1:0] above [NUM_CONTEXTS + 1];
    below[0] = 2'd0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      below[c + 1] = (stay_need[c] > below[c]) ? stay_need[c] : below[c];
    end
    above[NUM_CONTEXTS] = 2'd0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      above[c] = (stay_need[c] > above[c + 1]) ? stay_need[c] : above[c + 1];
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      other_need[c] = (below[c] > above[c + 1]) ? below[c] : above[c + 1];
    end
    all_need = below[NUM_CONTEXTS];
  end

  // Track where the next beat will wait. After a first beat every beat waits a cycle in the middle register,
  // until an idle cycle drains it, and work beyond the reservations is assumed to fill it. A last beat of another
  // context goes ahead of the waiting beat unless that beat is a last beat or has extra windows.
  logic       gap_now;
  logic       waiting;
  logic       waiting_next;
  logic [3:0] wait_tid;
  logic       wait_fixed;
  logic       port_ahead;
  logic       port_before_last;

  always_comb begin
    gap_now = hold == 2'd0 && !resync;
    port_before_last = !pay_tuser[PU_FIRST] && pay_tid < 4'(NUM_CONTEXTS)
                    && move_need[pay_tid < 4'(NUM_CONTEXTS) ? pay_tid : 4'd0] != 2'd0
                    && port_count == 2'd0;
    port_ahead = waiting && !pay_tuser[PU_FIRST] && pay_tid != wait_tid && !wait_fixed
              && (pay_tlast || port_before_last);
    if (extra) begin
      waiting_next = 1'b1;
    end else if (accept) begin
      waiting_next = waiting || pay_tuser[PU_FIRST];
    end else begin
      waiting_next = waiting && !gap_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b1;
      wait_tid <= '0;
      wait_fixed <= 1'b1;
    end else begin
      waiting <= waiting_next;
      if (accept && (pay_tuser[PU_FIRST] || waiting && !port_ahead)) begin
        wait_tid <= pay_tid;
      end
      if (extra) begin
        wait_fixed <= 1'b1;
      end else if (accept && (pay_tuser[PU_FIRST] || waiting && !port_ahead)) begin
        wait_fixed <= pay_tlast || port_count != 2'd0;
      end
    end
  end

  // Count the idle cycles over the last 5 edges in which the middle register was empty. Work beyond the
  // reservations, a stall or a closed port clears the count.
  logic [4:0] gaps;
  logic [2:0] gap_count;

  always_comb begin
    gap_count = '0;
    for (int i = 0; i < 5; i++) begin
      gap_count = gap_count + 3'(gaps[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || extra || !ready_east || !port_open) begin
      gaps <= '0;
    end else begin
      gaps <= {gaps[3:0], gap_now && !accept && !waiting};
    end
  end

  // Decide from flops for every outcome at the port, then pick by the beat accepted
  function automatic logic short_blocked(input logic [1:0] need, input logic [2:0] idle);
    return need != 2'd0 && idle < 3'(need - 2'd1);
  endfunction

  logic [2:0]              idle_count;
  logic                    wait_need;
  logic                    shut_idle;
  logic [NUM_CONTEXTS-1:0] shut_body;
  logic [NUM_CONTEXTS-1:0] shut_end;
  logic [NUM_CONTEXTS-1:0] shut_new;
  logic [NUM_CONTEXTS-1:0] shut_single;
  logic                    shut;

  // Without a beat: a context that cannot pass the waiting beat needs it drained
  always_comb begin
    logic still;
    still = waiting && !gap_now;
    idle_count = gap_count + 3'(gap_now && !waiting);
    wait_need = 1'b0;
    shut_idle = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (wait_tid == 4'(c) && stay_need[c] != 2'd0) begin
        wait_need = 1'b1;
      end
      if (still && (wait_tid == 4'(c) || wait_fixed)) begin
        shut_idle = shut_idle || stay_need[c] != 2'd0;
      end else begin
        shut_idle = shut_idle || short_blocked(stay_need[c], idle_count);
      end
    end
  end

  // With a beat of context p: p's following beat stays behind it, and other contexts pass it unless it waits in
  // the middle register as a last beat. A beat that goes ahead leaves the waiting beat in place.
  always_comb begin
    for (int p = 0; p < NUM_CONTEXTS; p++) begin
      logic [1:0] both;
      logic       plain;
      logic       passing;
      logic       queued_body;
      logic       queued_end;
      both = (other_need[p] > move_need[p]) ? other_need[p] : move_need[p];
      plain = short_blocked(both, gap_count);
      passing = plain || wait_need;
      queued_body = move_need[p] != 2'd0 || short_blocked(other_need[p], gap_count);
      queued_end = move_need[p] != 2'd0 || other_need[p] != 2'd0;
      if (!waiting) begin
        shut_body[p] = plain;
      end else if (wait_tid != 4'(p) && !wait_fixed && move_need[p] != 2'd0) begin
        shut_body[p] = passing;
      end else begin
        shut_body[p] = queued_body;
      end
      if (!waiting) begin
        shut_end[p] = plain;
      end else if (wait_tid != 4'(p) && !wait_fixed) begin
        shut_end[p] = passing;
      end else begin
        shut_end[p] = queued_end;
      end
      shut_new[p] = short_blocked(other_need[p], gap_count);
      shut_single[p] = other_need[p] != 2'd0;
    end
  end

  // A beat on a tid that is no context is dropped, but is taken as waiting. A first beat's next beat is its last
  // when the response is 33 to 64 bytes, and it stays behind the first beat.
  always_comb begin
    if (!accept) begin
      shut = shut_idle;
    end else if (pay_tid >= 4'(NUM_CONTEXTS)) begin
      shut = (waiting || pay_tuser[PU_FIRST]) ? all_need != 2'd0 : short_blocked(all_need, gap_count);
    end else if (pay_tuser[PU_FIRST]) begin
      shut = pay_tlast ? shut_single[pay_tid] : shut_new[pay_tid];
      shut = shut || (port_length > 32'd32 && port_length <= 32'd64);
    end else begin
      shut = pay_tlast ? shut_end[pay_tid] : shut_body[pay_tid];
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

  // Close the port as soon as rst_n falls, ahead of the synchronized reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_tready <= 1'b0;
    end else if (rst) begin
      pay_tready <= 1'b0;
    end else begin
      pay_tready <= port_open && hold_next == 2'd0 && !resync_next && !shut && ready_east;
    end
  end

  // First-beat counts before the transmit word is back: every beat but the last is 1
  function automatic logic [9:0] start_counts(input logic [31:0] length);
    logic [9:0] counts;
    counts = '0;
    for (int b = 1; b < 5; b++) begin
      if (length > 32'(32 * b) && length <= 32'(32 * (b + 1))) begin
        counts[2 * b +: 2] = 2'd1;
      end
    end
    return counts;
  endfunction

  // First-beat last flags, from the length alone
  function automatic logic [5:0] start_lasts(input logic [31:0] length);
    logic [5:0] lasts;
    lasts = '0;
    for (int b = 1; b < 6; b++) begin
      if (length > 32'(32 * b) && length <= 32'(32 * (b + 1))) begin
        lasts[b] = 1'b1;
      end
    end
    return lasts;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        look[c] <= '0;
        last_look[c] <= '0;
        exact[c] <= 1'b0;
      end else if (accept && pay_tid == 4'(c) && pay_tuser[PU_FIRST]) begin
        look[c] <= start_counts(port_length);
        last_look[c] <= start_lasts(port_length);
        exact[c] <= 1'b0;
      end else if (look_valid && look_tid == 4'(c)) begin
        look[c] <= look_counts;
        last_look[c] <= look_last;
        exact[c] <= 1'b1;
      end
    end
  end

  // Track which contexts have a response whose last beat is still to come
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst) begin
        response_open[c] <= 1'b0;
      end else if (accept && pay_tid == 4'(c)) begin
        response_open[c] <= !pay_tlast && (pay_tuser[PU_FIRST] || response_open[c]);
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
    if (rst === 1'b0 && accept === 1'b1) begin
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
    end else begin
      if (accept) begin
        in_beat.valid <= 1'b1;
        in_beat.tid <= pay_tid;
        in_beat.last <= pay_tlast;
        in_beat.first <= pay_tuser[PU_FIRST];
        in_beat.forced <= 1'b0;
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
        end else begin
          head <= '0;
        end
      end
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
      in_urgent <= pay_tlast || port_before_last;
      in_null <= pay_tuser[PU_NULL] || pay_tuser[PU_LENGTH_HI:PU_LENGTH_LO] == 32'd0;
      in_select <= 16'd1 << pay_tid;
      in_bad <= pay_tid >= 4'(NUM_CONTEXTS);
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
      if (from_input) begin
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
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        busy_q[c] <= 1'b0;
        stream_q[c] <= 1'b0;
        discard_q[c] <= 1'b0;
      end else begin
        if (in_pop && t == 4'(c)) begin
          if (discard_q[c]) begin
            discard_q[c] <= !in_beat.last;
          end else if (drop) begin
            discard_q[c] <= !in_beat.last;
            if (head_first && c < NUM_CONTEXTS && code != ERR_BUSY_TID) begin
              busy_q[c] <= 1'b1;
            end
          end else if (head_first) begin
            busy_q[c] <= 1'b1;
            stream_q[c] <= !in_beat.last;
          end else if (in_beat.last) begin
            stream_q[c] <= 1'b0;
          end
          if (forced_short) begin
            stream_q[c] <= 1'b0;
          end
        end
        if (release_valid && release_tid == 4'(c)) begin
          busy_q[c] <= 1'b0;
        end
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
    new_valid = in_pop && head_first && !discard_q[t] && t < 4'(NUM_CONTEXTS) && !busy_q[t];
    new_tid = t;
    new_response = !drop;
    new_end = end_drop;
    ev_valid = in_pop && error && !discard_q[t];
    ev_code = code;
    ev_conn = (code == ERR_NO_FIRST) ? 10'd0 : head_conn;
    ev_tid = t;
    ev2_valid = in_pop && forced_short && !discard_q[t];
    ev2_conn = conn_q[t < 4'(NUM_CONTEXTS) ? t : 4'd0];
  end

  // Name the tid that becomes the head next, from the middle register or past it
  assign load_tid = from_input ? t : load_beat.tid;
  assign idle = !in_beat.valid && !load_beat.valid && !head.valid && !pend_valid;

endmodule
