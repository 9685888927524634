// Segmenter unit testbench

module segmenter_tb;
  import toe_pkg::*;

  localparam int NUM_CONTEXTS = 12;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  // Unit ports
  logic         pay_tvalid;
  logic         pay_tready;
  logic [255:0] pay_tdata;
  logic [31:0]  pay_tkeep;
  logic         pay_tlast;
  logic [3:0]   pay_tid;
  logic [PAY_TUSER_W-1:0] pay_tuser;
  logic         pay_done_valid;
  logic [3:0]   pay_done_tid;
  logic         seg_tvalid;
  logic         seg_tready;
  logic [255:0] seg_tdata;
  logic [31:0]  seg_tkeep;
  logic         seg_tlast;
  logic [3:0]   seg_tid;
  logic [SEG_TUSER_W-1:0] seg_tuser;
  logic         start_valid;
  logic         start_ready;
  logic [9:0]   start_conn;
  logic [3:0]   start_tid;
  logic         retry_valid;
  logic [9:0]   retry_conn;
  logic [3:0]   retry_tid;
  logic         start_rsp_valid;
  logic [3:0]   start_rsp_tid;
  logic [64:0]  start_rsp_word;
  logic         end_valid;
  logic         end_ready;
  logic [9:0]   end_conn;
  logic [31:0]  end_snd_nxt;
  logic         end_advance;
  logic         end_drop;
  logic         err_valid;
  logic [9:0]   err_conn;
  logic [3:0]   err_code;
  logic [3:0]   err_tid;
  logic         viol_pulse;
  logic         short_pulse;
  logic         ports_open;
  logic         bist_quiesce;
  logic         idle;

  toe_segmenter #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .clk (clk), .rst (rst), .rst_n (!rst), .test_mode (1'b0),
    .pay_tvalid (pay_tvalid), .pay_tready (pay_tready), .pay_tdata (pay_tdata), .pay_tkeep (pay_tkeep),
    .pay_tlast (pay_tlast), .pay_tid (pay_tid), .pay_tuser (pay_tuser),
    .pay_done_valid (pay_done_valid), .pay_done_tid (pay_done_tid),
    .seg_tvalid (seg_tvalid), .seg_tready (seg_tready), .seg_tdata (seg_tdata), .seg_tkeep (seg_tkeep),
    .seg_tlast (seg_tlast), .seg_tid (seg_tid), .seg_tuser (seg_tuser),
    .start_valid (start_valid), .start_ready (start_ready), .start_conn (start_conn), .start_tid (start_tid),
    .retry_valid (retry_valid), .retry_ready (1'b1), .retry_conn (retry_conn), .retry_tid (retry_tid),
    .start_confirm (start_confirm),
    .start_rsp_valid (start_rsp_valid), .start_rsp_tid (start_rsp_tid), .start_rsp_word (start_rsp_word),
    .end_valid (end_valid), .end_ready (end_ready), .end_conn (end_conn), .end_snd_nxt (end_snd_nxt),
    .end_advance (end_advance), .end_drop (end_drop), .settle_conn (), .settle_busy (1'b0),
    .err_valid (err_valid), .err_conn (err_conn), .err_code (err_code), .err_tid (err_tid),
    .viol_pulse (viol_pulse), .short_pulse (short_pulse),
    .ports_open (ports_open), .bist_quiesce (bist_quiesce), .idle (idle)
  );

  // Case contents
  logic         dynamic;
  logic [64:0]  tx_word [1024];
  logic [64:0]  tx_init [1024];
  int           bist_beat;
  int           beat_count;
  logic [3:0]   in_tid [MAX_BEATS];
  int           in_gap [MAX_BEATS];
  logic         in_last [MAX_BEATS];
  logic [31:0]  in_keep [MAX_BEATS];
  logic [PAY_TUSER_W-1:0] in_user [MAX_BEATS];
  logic [255:0] in_data [MAX_BEATS];
  int           in_outputs [MAX_BEATS];
  int           exp_count;
  logic [3:0]   exp_tid [MAX_BEATS];
  logic         exp_last [MAX_BEATS];
  logic [31:0]  exp_keep [MAX_BEATS];
  logic [SEG_TUSER_W-1:0] exp_user [MAX_BEATS];
  logic [255:0] exp_data [MAX_BEATS];
  logic         exp_final [MAX_BEATS];
  int           err_total;
  logic [3:0]   exp_err_code [64];
  logic [9:0]   exp_err_conn [64];
  logic [3:0]   exp_err_tid [64];
  int           done_total;
  int           exp_done [16];

  // Read one case file
  task automatic load(input string path);
    int fd;
    string line;
    string kind;
    int code;
    int a;
    int b;
    int c;
    logic [255:0] d;
    logic [139:0] u;
    logic [64:0] w;
    logic [31:0] k;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    beat_count = 0;
    exp_count = 0;
    err_total = 0;
    done_total = 0;
    dynamic = 1'b1;
    bist_beat = -1;
    for (int i = 0; i < 16; i++) exp_done[i] = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0 || line.len() < 2 || line.substr(0, 1) == "//") continue;
      case (line.substr(0, 0))
        "M": dynamic = line.substr(2, 8) == "dynamic";
        "C": begin
          code = $sscanf(line, "C %d %h", a, w);
          tx_word[a] = w;
          tx_init[a] = w;
        end
        "B": bist_beat = beat_count;
        "P": begin
          code = $sscanf(line, "P %d %d %d %h %h %h", a, b, c, k, u, d);
          in_tid[beat_count] = 4'(a);
          in_gap[beat_count] = b;
          in_last[beat_count] = c[0];
          in_keep[beat_count] = k;
          in_user[beat_count] = u;
          in_data[beat_count] = d;
          in_outputs[beat_count] = 0;
          beat_count++;
        end
        "N": begin
          code = $sscanf(line, "N %d", a);
          in_outputs[beat_count - 1] = a;
        end
        "S": begin
          logic [63:0] su;
          int fin;
          code = $sscanf(line, "S %d %d %h %h %h %d", a, c, k, su, d, fin);
          exp_tid[exp_count] = 4'(a);
          exp_last[exp_count] = c[0];
          exp_keep[exp_count] = k;
          exp_user[exp_count] = su[SEG_TUSER_W-1:0];
          exp_data[exp_count] = d;
          exp_final[exp_count] = fin[0];
          exp_count++;
        end
        "E": begin
          code = $sscanf(line, "E %d %d %d", a, b, c);
          exp_err_code[err_total] = 4'(a);
          exp_err_conn[err_total] = 10'(b);
          exp_err_tid[err_total] = 4'(c);
          err_total++;
        end
        "D": begin
          code = $sscanf(line, "D %d", a);
          exp_done[a]++;
          done_total++;
        end
        default: ;
      endcase
    end
    $fclose(fd);
  endtask

  // Transmit-state stand-in: the word a cycle after a start is taken, from the port or again from the input
  // register, or later by +word_delay, ends applied at once. As in the transmit state, a port start whose first
  // beat is not confirmed a cycle after it was taken returns no word. +refuse_tids is a mask of tids whose port
  // reads are refused, as when another update holds the bank, so that their first beats ask again.
  localparam int MAX_DELAY = 8;
  int          word_delay;
  int          refuse_tids;
  logic        rsp_stage_valid [MAX_DELAY];
  logic        rsp_stage_port [MAX_DELAY];
  logic        rsp_stage_drop [MAX_DELAY];
  logic        rsp_valid_q;
  logic        rsp_port_q;
  logic        start_confirm;
  logic [3:0]  rsp_stage_tid [MAX_DELAY];
  logic [9:0]  rsp_stage_conn [MAX_DELAY];
  int          end_seen;
  int          drop_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MAX_DELAY; i++) rsp_stage_valid[i] <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_port_q <= 1'b0;
      start_rsp_tid <= '0;
      start_rsp_word <= '0;
    end else begin
      rsp_stage_valid[0] <= retry_valid || start_valid && start_ready;
      rsp_stage_tid[0] <= retry_valid ? retry_tid : start_tid;
      rsp_stage_conn[0] <= retry_valid ? retry_conn : start_conn;
      rsp_stage_port[0] <= !retry_valid;
      rsp_stage_drop[0] <= 1'b0;
      for (int i = 1; i < MAX_DELAY; i++) begin
        rsp_stage_valid[i] <= rsp_stage_valid[i - 1];
        rsp_stage_tid[i] <= rsp_stage_tid[i - 1];
        rsp_stage_conn[i] <= rsp_stage_conn[i - 1];
        rsp_stage_port[i] <= rsp_stage_port[i - 1];
        rsp_stage_drop[i] <= rsp_stage_drop[i - 1] || (i == 2 && rsp_stage_port[1] && !start_confirm);
      end
      if (word_delay == 0) begin
        rsp_valid_q <= rsp_stage_valid[0];
        rsp_port_q <= rsp_stage_port[0];
      end else if (word_delay == 1) begin
        rsp_valid_q <= rsp_stage_valid[1] && !(rsp_stage_port[1] && !start_confirm);
        rsp_port_q <= 1'b0;
      end else begin
        rsp_valid_q <= rsp_stage_valid[word_delay] && !rsp_stage_drop[word_delay];
        rsp_port_q <= 1'b0;
      end
      start_rsp_tid <= rsp_stage_tid[word_delay];
      start_rsp_word <= tx_word[rsp_stage_conn[word_delay]];
      if (end_valid && end_ready) begin
        if (end_advance) begin
          tx_word[end_conn][31:0] <= end_snd_nxt;
          end_seen <= end_seen + 1;
        end
        if (end_drop) begin
          drop_seen <= drop_seen + 1;
        end
      end
    end
  end

  assign start_rsp_valid = rsp_valid_q && !(rsp_port_q && !start_confirm);
  assign start_ready = !refuse_tids[start_tid];
  assign end_ready = 1'b1;

  // Payload source
  int          cycle;
  int          next_beat;
  int          tid_next [16];
  int          tid_ready_at [16];
  int          tid_owed [16];
  int          presenting;
  int          rr;
  int          last_accept [16];
  int          accepted;

  function automatic int find_beat(input int tid);
    for (int i = tid_next[tid]; i < beat_count; i++) begin
      if (in_tid[i] == 4'(tid)) return i;
    end
    return -1;
  endfunction

  // Count cycles, and hold every valid and ready low through a reset
  logic rst_q;
  int   reset_faults = 0;

  always @(posedge clk) begin
    rst_q <= rst;
    if (!rst) begin
      cycle <= cycle + 1;
    end else if (rst_q === 1'b1
                 && (seg_tvalid || pay_tready || pay_done_valid || err_valid || start_valid || end_valid)) begin
      $display("a valid or ready is 1 during reset");
      reset_faults++;
    end
  end

  // Present beats: file order, or round robin over the tids with a response returned before the next starts
  always @(negedge clk) begin
    if (rst) begin
      pay_tvalid <= 1'b0;
    end else if (presenting < 0) begin
      int pick;
      pick = -1;
      if (!dynamic) begin
        if (next_beat < beat_count && cycle >= tid_ready_at[0]) pick = next_beat;
        // Ask for BIST entry ahead of the marked beat
        if (pick >= 0 && pick == bist_beat) bist_quiesce <= 1'b1;
      end else begin
        for (int n = 0; n < 16 && pick < 0; n++) begin
          int t;
          int i;
          t = (rr + n) % 16;
          i = find_beat(t);
          if (i >= 0 && cycle >= tid_ready_at[t] && !(in_user[i][PU_FIRST] && tid_owed[t] > 0)) begin
            pick = i;
            rr = (t + 1) % 16;
          end
        end
      end
      if (pick >= 0) begin
        presenting = pick;
        pay_tvalid <= 1'b1;
        pay_tdata <= in_data[pick];
        pay_tkeep <= in_keep[pick];
        pay_tlast <= in_last[pick];
        pay_tid <= in_tid[pick];
        pay_tuser <= in_user[pick];
      end else begin
        pay_tvalid <= 1'b0;
      end
    end
  end


  // Sink stalls: random, a burst of +stall_burst cycles every 64 cycles, or the +stall_last edges up to each
  // last beat's acceptance as a first pass without stalls recorded it (only tid +stall_tid's, where given).
  // +stall_mask picks the edges instead, bit k standing for the k-th edge before the acceptance.
  int stall_percent;
  int stall_burst;
  int stall_last;
  int stall_tid;
  int stall_mask;
  int second_pass;
  bit stall_edge [int];
  always @(negedge clk) begin
    if (second_pass && stall_last > 0) begin
      seg_tready <= !stall_edge.exists(cycle + 1);
    end else if (stall_last > 0) begin
      seg_tready <= 1'b1;
    end else if (stall_burst > 0) begin
      seg_tready <= (cycle % 64) >= stall_burst;
    end else begin
      seg_tready <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Check segments, errors and returned tids
  int          exp_next [16];
  int          exp_index [16] [MAX_BEATS / 4];
  int          exp_fill [16];
  int          mismatches;
  int          received;
  int          first_seg_cycle;
  int          last_seg_cycle;
  int          last_accept_cycle [16];
  int          stall_cycles;
  int          stall_at_accept [16];
  int          latency_max;
  int          latency_fail;
  int          err_seen;
  int          done_seen [16];
  logic        tail_open [16];
  logic        measuring [16];
  logic        in_use [16];
  int          rate_tid;
  int          held_start;
  int          held_end;
  int          out_edges [$];
  longint      stated [16];
  longint      taken [16];

  // With +edge_check and the sink ready, every beat of known output count closes the port for its extra output
  // beats, and its first output beat leaves 6 edges after it, 7 after a first beat whose read was refused
  bit          edge_check;
  int          edge_faults;
  int          hold_until;
  int          want_edges [$];

  // Print every edge's port activity with +trace, numbered as the stall and latency edges are
  bit trace;
  always @(posedge clk) begin
    if (trace && !rst) begin
      $display("EDGE %0d pay_tready %0d%s seg_tready %0d%s", cycle + 1, pay_tready,
               (pay_tvalid && pay_tready) ? $sformatf(" in tid %0d first %0d last %0d", pay_tid,
                                                      pay_tuser[PU_FIRST], pay_tlast) : "",
               seg_tready,
               (seg_tvalid && seg_tready) ? $sformatf(" out tid %0d tlast %0d", seg_tid, seg_tlast)
                                          : (seg_tvalid ? " stalled" : ""));
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      // Count a stall before the beats of this edge, so that a stall at a last beat's acceptance is not discounted
      if (seg_tvalid && !seg_tready) stall_cycles++;
      if (edge_check && pay_tready && cycle + 1 <= hold_until) begin
        $display("CHECK pay_tready 1 at edge %0d, inside the hold up to edge %0d", cycle + 1, hold_until);
        edge_faults++;
      end
      if (edge_check && pay_tvalid && pay_tready && in_outputs[presenting] > 0) begin
        int first_out;
        int closed;
        logic waited;
        waited = in_user[presenting][PU_FIRST] && refuse_tids[in_tid[presenting]];
        first_out = cycle + 1 + 6 + (waited ? 1 : 0);
        for (int k = 0; k < in_outputs[presenting]; k++) want_edges.push_back(first_out + k);
        closed = (waited && in_outputs[presenting] < 2) ? 1 : in_outputs[presenting] - 1;
        if (cycle + 1 + closed > hold_until) hold_until = cycle + 1 + closed;
        if (trace) $display("BEAT tid %0d at edge %0d: %0d output beats from edge %0d", in_tid[presenting],
                            cycle + 1, in_outputs[presenting], first_out);
      end
      if (pay_tvalid && pay_tready) begin
        int t;
        logic [PAY_TUSER_W-1:0] user;
        t = in_tid[presenting];
        user = in_user[presenting];
        // Measure from the beat that reaches the stated length. A response that ends short of it is padded and
        // exempt from the limit. A first beat on a tid still in use is dropped, and the response that it cuts is
        // short.
        if (user[PU_FIRST] && in_use[t]) begin
          if (measuring[t]) begin
            $display("tid %0d: busy tid cuts a response at %0d bytes of %0d, exempt from the CRC latency limit", t,
                     taken[t], stated[t]);
          end
          measuring[t] = 1'b0;
        end else if (user[PU_FIRST]) begin
          stated[t] = longint'(user[PU_LENGTH_HI:PU_LENGTH_LO]);
          taken[t] = 0;
          measuring[t] = !user[PU_NULL] && stated[t] != 0;
          in_use[t] = 1'b1;
        end
        taken[t] += in_last[presenting] ? longint'($countones(in_keep[presenting])) : 64'd32;
        if (measuring[t] && taken[t] >= stated[t]) begin
          last_accept_cycle[t] = cycle + 1;
          if (trace) $display("LAST tid %0d at edge %0d", t, cycle + 1);
          if (!second_pass && (stall_tid < 0 || stall_tid == t)) begin
            for (int e = 0; e < 16; e++) begin
              if (stall_mask[e]) stall_edge[cycle + 1 - e] = 1'b1;
            end
          end
          stall_at_accept[t] = stall_cycles;
          tail_open[t] = 1'b1;
          measuring[t] = 1'b0;
        end else if (measuring[t] && in_last[presenting]) begin
          $display("tid %0d: short response of %0d bytes against %0d stated, exempt from the CRC latency limit", t,
                   taken[t], stated[t]);
          measuring[t] = 1'b0;
        end
        if (!dynamic) begin
          next_beat = presenting + 1;
          if (next_beat < beat_count) tid_ready_at[0] = cycle + 1 + in_gap[next_beat];
        end else begin
          tid_next[t] = presenting + 1;
          if (in_last[presenting]) tid_owed[t]++;
          begin
            int i;
            i = find_beat(t);
            tid_ready_at[t] = cycle + 1 + ((i >= 0) ? in_gap[i] : 0);
          end
        end
        if (t == rate_tid) begin
          if (in_last[presenting]) held_end = cycle + 1; else held_start = cycle + 1;
        end
        presenting = -1;
        accepted++;
      end
      if (!seg_tvalid && (seg_tdata !== '0 || seg_tkeep !== '0 || seg_tlast !== 1'b0 || seg_tid !== '0
                          || seg_tuser !== '0)) begin
        $display("segment outputs not 0 while seg_tvalid is 0 at cycle %0d", cycle);
        mismatches++;
      end
      if (seg_tvalid && seg_tready) begin
        int t;
        int i;
        t = seg_tid;
        if (exp_next[t] >= exp_fill[t]) begin
          $error("unexpected segment beat on tid %0d", t);
          mismatches++;
        end else begin
          i = exp_index[t][exp_next[t]];
          if (seg_tdata !== exp_data[i] || seg_tkeep !== exp_keep[i] || seg_tlast !== exp_last[i]
              || seg_tuser !== exp_user[i]) begin
            if (mismatches < 8) begin
              $display("MISMATCH tid %0d beat %0d at cycle %0d", t, exp_next[t], cycle);
              $display("  got  keep %h last %0d user %h data %h", seg_tkeep, seg_tlast, seg_tuser, seg_tdata);
              $display("  want keep %h last %0d user %h data %h", exp_keep[i], exp_last[i], exp_user[i], exp_data[i]);
            end
            mismatches++;
          end
          if (exp_final[i] && tail_open[t]) begin
            int latency;
            latency = cycle + 1 - last_accept_cycle[t] - (stall_cycles - stall_at_accept[t]);
            if (latency > latency_max) latency_max = latency;
            if (trace) $display("CRC tid %0d at edge %0d: %0d cycles", t, cycle + 1, latency);
            if (latency > 10) begin
              $display("LATENCY tid %0d: %0d cycles", t, latency);
              latency_fail++;
            end
            tail_open[t] = 1'b0;
          end
          exp_next[t]++;
        end
        out_edges.push_back(cycle + 1);
        if (edge_check) begin
          if (want_edges.size() == 0) begin
            $display("CHECK output beat at edge %0d from no counted payload beat", cycle + 1);
            edge_faults++;
          end else begin
            int want;
            want = want_edges.pop_front();
            if (want != cycle + 1) begin
              $display("CHECK output beat at edge %0d, expected at edge %0d", cycle + 1, want);
              edge_faults++;
            end
          end
        end
        if (received == 0) first_seg_cycle = cycle;
        last_seg_cycle = cycle;
        received++;
      end
      if (err_valid) begin
        if (err_seen >= err_total || err_code !== exp_err_code[err_seen] || err_conn !== exp_err_conn[err_seen]
            || err_tid !== exp_err_tid[err_seen]) begin
          $display("ERROR EVENT code %0d conn %0d tid %0d not expected", err_code, err_conn, err_tid);
          mismatches++;
        end
        err_seen++;
      end
      if (pay_done_valid) begin
        done_seen[pay_done_tid]++;
        in_use[pay_done_tid] = 1'b0;
        if (tid_owed[pay_done_tid] > 0) tid_owed[pay_done_tid]--;
      end
    end
  end

  // Run one case
  string case_path;
  int    timeout;
  int    passed;
  int    failed;
  real   min_rate;

  // Clear the scoreboard and the source for a new run of the case
  task automatic restart();
    for (int t = 0; t < 16; t++) begin
      exp_next[t] = 0;
      tid_next[t] = 0;
      tid_ready_at[t] = 0;
      tid_owed[t] = 0;
      done_seen[t] = 0;
      tail_open[t] = 1'b0;
      measuring[t] = 1'b0;
      in_use[t] = 1'b0;
    end
    for (int c = 0; c < 1024; c++) tx_word[c] = tx_init[c];
    cycle = 0;
    next_beat = 0;
    presenting = -1;
    rr = 0;
    mismatches = 0;
    received = 0;
    out_edges.delete();
    want_edges.delete();
    hold_until = 0;
    edge_faults = 0;
    held_start = 0;
    held_end = 0;
    stall_cycles = 0;
    latency_max = 0;
    latency_fail = 0;
    err_seen = 0;
    accepted = 0;
    end_seen = 0;
    drop_seen = 0;
    bist_quiesce = 1'b0;
  endtask

  // Hold the core reset, then open the ports as the test logic does
  task automatic reset_and_open();
    rst = 1'b1;
    ports_open = 1'b0;
    repeat (5) @(posedge clk);
    restart();
    rst = 1'b0;
    repeat (3) @(posedge clk);
    ports_open = 1'b1;
  endtask

  int reset_at;

  // Two invariants of the segmenter that its branches rely on, checked on every beat: the CRC's end in a beat that
  // the fold stores lies on a word boundary, because a segment's content length is a multiple of 4 and markers shift
  // the content by whole words, so the fold's mask of a partial last word is never used; and a segment's sizing
  // request never carries a negative adjustment. +invariant_inverted expects the opposite, so that the check is
  // seen to fail.
  bit          invariant_inverted;
  int          fold_beats;
  int          fold_misaligned;
  int          size_requests;
  int          size_negative;
  int          size_carries;
  int          min_carries;

  always @(posedge clk) begin
    if (!rst && dut.u_fold.beat_in.valid && dut.u_fold.beat_in.cen) begin
      fold_beats++;
      if ((!dut.u_fold.beat_in.kcov[5] && dut.u_fold.beat_in.kcov[1:0] != 2'd0) != invariant_inverted) begin
        fold_misaligned++;
      end
    end
    if (!rst && dut.u_control.u_setup.s1_valid) begin
      size_requests++;
      // A request whose low 14 bits carry with a positive adjustment, which only a long response reaches
      if (!dut.u_control.u_setup.s1_adjust[7] &&
          {1'b0, dut.u_control.u_setup.s1_left[13:0]} + {7'd0, dut.u_control.u_setup.s1_adjust} >= 15'h4000) begin
        size_carries++;
      end
      if (dut.u_control.u_setup.s1_adjust[7] != invariant_inverted) begin
        size_negative++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/segmenter_r2_tails.txt";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("word_delay=%d", word_delay)) word_delay = 0;
    if (!$value$plusargs("refuse_tids=%h", refuse_tids)) refuse_tids = 0;
    edge_check = $test$plusargs("edge_check");
    invariant_inverted = $test$plusargs("invariant_inverted");
    if (!$value$plusargs("stall_burst=%d", stall_burst)) stall_burst = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("stall_last=%d", stall_last)) stall_last = 0;
    if (!$value$plusargs("stall_tid=%d", stall_tid)) stall_tid = -1;
    if ($value$plusargs("stall_mask=%d", stall_mask)) begin
      stall_last = $clog2(stall_mask + 1);
    end else begin
      stall_mask = (1 << stall_last) - 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("rate_tid=%d", rate_tid)) rate_tid = -1;
    second_pass = 0;
    load(case_path);
    $display("case %s: %0d beats in, %0d segment beats expected, stall %0d%%, word delay %0d, reset at %0d",
             case_path, beat_count, exp_count, stall_percent, word_delay, reset_at);
    for (int t = 0; t < 16; t++) exp_fill[t] = 0;
    for (int i = 0; i < exp_count; i++) begin
      exp_index[exp_tid[i]][exp_fill[exp_tid[i]]] = i;
      exp_fill[exp_tid[i]]++;
    end
    reset_and_open();
    // Cut the traffic with a core reset, then run the whole case again from its start
    if (reset_at > 0) begin
      while (cycle < reset_at) @(posedge clk);
      $display("core reset at cycle %0d, %0d beats accepted, %0d segment beats received", cycle, accepted, received);
      @(negedge clk);
      reset_and_open();
    end
    timeout = 0;
    while ((received < exp_count || accepted < beat_count || !idle) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    // Run the case again with the sink stalled at the recorded edges
    if (stall_last > 0) begin
      $display("second pass with the sink stalled at %0d edges up to each last beat", stall_last);
      repeat (20) @(posedge clk);
      @(negedge clk);
      second_pass = 1;
      reset_and_open();
      timeout = 0;
      while ((received < exp_count || accepted < beat_count || !idle) && timeout < 200000) begin
        @(posedge clk);
        timeout++;
      end
    end
    repeat (20) @(posedge clk);
    passed = 0;
    failed = 0;
    if (received == exp_count && mismatches == 0) passed++; else failed++;
    if (err_seen == err_total) passed++; else begin
      $display("errors: %0d seen, %0d expected", err_seen, err_total);
      failed++;
    end
    begin
      int bad;
      bad = 0;
      for (int t = 0; t < 16; t++) begin
        int want;
        want = exp_done[t] + ((t < NUM_CONTEXTS) ? 1 : 0);
        if (done_seen[t] != want) begin
          $display("pay_done tid %0d: %0d seen, %0d expected", t, done_seen[t], want);
          bad++;
        end
      end
      if (bad == 0) passed++; else failed++;
    end
    if (latency_fail == 0 && reset_faults == 0) passed++; else failed++;
    if (edge_check) begin
      if (edge_faults == 0 && want_edges.size() == 0) passed++; else begin
        $display("CHECK %0d hold and output-edge faults, %0d output beats missing", edge_faults, want_edges.size());
        failed++;
      end
    end
    $display("invariants: %0d stored fold beats and %0d sizing requests checked, %0d of them carrying", fold_beats,
             size_requests, size_carries);
    // +min_carries=N asks that the case reach the sizing stage's carry out of the low 14 bits N times
    if ($value$plusargs("min_carries=%d", min_carries)) begin
      if (size_carries >= min_carries) passed++; else begin
        $display("CHECK %0d sizing requests carry out of the low 14 bits, %0d asked", size_carries, min_carries);
        failed++;
      end
    end
    if (fold_beats > 0 && size_requests > 0 && fold_misaligned == 0 && size_negative == 0) passed++; else begin
      $display("CHECK invariants%s: %0d of %0d stored fold beats end inside a word,",
               invariant_inverted ? " (inverted)" : "", fold_misaligned, fold_beats);
      $display("CHECK invariants%s: %0d of %0d sizing requests carry a negative adjustment",
               invariant_inverted ? " (inverted)" : "", size_negative, size_requests);
      failed++;
    end
    // BIST entry leaves the port closed and the unit idle once every context is free
    if (bist_beat >= 0) begin
      if (!pay_tready && idle) passed++; else begin
        $display("BIST entry: pay_tready %0d idle %0d", pay_tready, idle);
        failed++;
      end
    end
    // Hold the sustained rate to its limit where the case asks for it
    if ($value$plusargs("min_rate=%f", min_rate) && received > 1) begin
      if (real'(received) / real'(last_seg_cycle - first_seg_cycle + 1) >= min_rate) passed++; else begin
        $display("segment rate below %0.4f", min_rate);
        failed++;
      end
    end
    $display("received %0d of %0d segment beats, %0d mismatches, %0d errors seen", received, exp_count, mismatches,
             err_seen);
    $display("FIGURE crc_latency_max %0d", latency_max);
    if (received > 1) begin
      $display("FIGURE segment_rate %0.4f", real'(received) / real'(last_seg_cycle - first_seg_cycle + 1));
    end
    // Rate while tid +rate_tid's last beat is held back by the source, from the output slots of the beats
    // accepted after its penultimate beat up to the slots of the last beat
    if (rate_tid >= 0 && held_end > held_start) begin
      int count;
      count = 0;
      foreach (out_edges[i]) begin
        if (out_edges[i] > held_start + 7 && out_edges[i] <= held_end + 7) count++;
      end
      $display("FIGURE segment_rate_held %0.4f", real'(count) / real'(held_end - held_start));
    end
    $display("segmenter: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("segmenter case %s failed", case_path);
    $finish;
  end

endmodule
