// Ordering tracker

module toe_order
  import toe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Test bus, one enable per fence-queue bank
  input  logic [1:0]   mem_test_en,
  input  logic         mem_test_wr,
  input  logic         mem_test_rd,
  input  logic [7:0]   mem_test_addr,
  input  logic         mem_test_bit,
  input  logic         mem_test_cmp,
  input  logic         mem_test_expect,
  output logic [1:0]   mem_test_fail,

  // Ordered operations from the header ingest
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

  // Requests to the transmit-state pipeline
  output logic         ord_valid,
  input  logic         ord_ready,
  output logic         ord_release,
  output logic [9:0]   ord_conn,
  output logic [1:0]   ord_kind,
  output logic [15:0]  ord_length,
  output logic [7:0]   ord_count,
  output logic [8:0]   ord_entry,
  output logic [8:0]   ord_next,
  output logic [8:0]   ord_first,
  output logic [8:0]   ord_second,
  output logic         ord_room,

  // Results of those requests
  input  logic         res_valid,
  input  logic         res_release,
  input  logic [31:0]  res_seq,
  input  logic         res_append,
  input  logic         res_new_list,
  input  logic         res_wait,
  input  logic [7:0]   res_count,
  input  logic [8:0]   res_tail,
  input  logic         res_more,
  input  logic         res_emptied,

  // Head checks owed after completions
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [9:0]   ev_conn,
  input  logic [8:0]   ev_head,
  output logic         job_valid,
  output logic [9:0]   job_conn,

  // Release descriptors
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [95:0]  rel_data,

  output logic [9:0]   fence_free,
  input  logic         bist_quiesce,
  output logic         order_idle
);

  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRIES = 512;
  localparam int GROUPS = 16;
  localparam int REL_DEPTH = 4;

  // Input queue
  logic [9:0]  queue_conn [QUEUE_DEPTH];
  logic [1:0]  queue_kind [QUEUE_DEPTH];
  logic [15:0] queue_handle [QUEUE_DEPTH];
  logic [15:0] queue_length [QUEUE_DEPTH];
  logic [7:0]  queue_count [QUEUE_DEPTH];
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_tail_q;
  logic [3:0]  queue_fill_q;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_refresh;
  logic [3:0]  queue_fill_d;

  assign op_room = queue_fill_q != 4'(QUEUE_DEPTH);
  assign op_fill = queue_fill_q;

  // The connections of the queued operations, for the header ingest's transmit-state writes
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - queue_head_q;
      op_queued[i] = {1'b0, offset} < queue_fill_q;
      op_queued_conn[10*i +: 10] = queue_conn[i];
    end
  end
  assign queue_push = op_valid && op_room;
  assign queue_fill_d = queue_fill_q + 4'(queue_push) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_fill_q <= '0;
    end else begin
      queue_head_q <= queue_head_q + 3'(queue_pop);
      queue_tail_q <= queue_tail_q + 3'(queue_push);
      queue_fill_q <= queue_fill_d;
    end
  end

  // Store an arriving operation, reserved kind 3 as a fenced send
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_conn[queue_tail_q] <= op_conn;
      queue_kind[queue_tail_q] <= (op_kind == 2'd3) ? OP_FENCED_SEND : op_kind;
      queue_handle[queue_tail_q] <= op_handle;
      queue_length[queue_tail_q] <= op_length;
      queue_count[queue_tail_q] <= op_count;
    end
    // A waiting operation keeps its count reached
    if (queue_refresh) begin
      queue_count[queue_head_q] <= res_count;
    end
  end

  // Sequencers: one for checks of the input queue, one for the release walk and the head checks owed
  // The two share the request port, checks first, and each keeps one request in flight. Results come back in grant
  // order a fixed three cycles after the grant, so a shift register tells whose result is on the bus. The walk runs
  // beside the checks so that neither a stream of operations nor a long walk holds the other back.
  typedef enum logic [1:0] {
    C_IDLE,
    C_CHECK,
    C_WAIT
  } check_state_t;

  typedef enum logic [2:0] {
    W_IDLE,
    W_READ,
    W_DATA,
    W_RELEASE,
    W_WAIT
  } walk_state_t;

  check_state_t check_q;
  check_state_t check_d;
  walk_state_t walk_q;
  walk_state_t walk_d;
  logic        job_valid_q;
  logic        job_valid_d;
  logic [9:0]  job_conn_q;
  logic [8:0]  job_entry_q;
  logic [8:0]  job_entry_d;
  logic        job_load;
  logic [63:0] job_data_q;
  logic        ord_grant;
  logic [2:0]  flight_q;
  logic [2:0]  flight_walk_q;
  logic        result_check;
  logic        result_walk;
  logic        walk_read;
  logic        read_blocked;
  logic        check_room;
  logic        walk_room;

  assign ord_grant = ord_valid && ord_ready;
  assign result_check = res_valid && !flight_walk_q[2];
  assign result_walk = res_valid && flight_walk_q[2];

  // Track the requests in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q <= '0;
      flight_walk_q <= '0;
    end else begin
      flight_q <= {flight_q[1:0], ord_grant};
      flight_walk_q <= {flight_walk_q[1:0], ord_grant && ord_release};
    end
  end

  // Check the head of the input queue, one check in flight
  always_comb begin
    check_d = check_q;
    case (check_q)
      C_CHECK: begin
        if (ord_grant && !ord_release) begin
          check_d = C_WAIT;
        end
      end
      C_WAIT: begin
        if (result_check) begin
          check_d = C_IDLE;
        end
      end
      default: ;
    endcase
    if ((check_q == C_IDLE || result_check) && queue_fill_d != 4'd0 && !bist_quiesce) begin
      check_d = C_CHECK;
    end
  end

  // Walk a list from its head, one release request in flight
  always_comb begin
    walk_d = walk_q;
    job_valid_d = job_valid_q;
    job_entry_d = job_entry_q;
    job_load = 1'b0;
    ev_ready = 1'b0;

    case (walk_q)
      W_READ: begin
        if (!read_blocked) begin
          walk_d = W_DATA;
        end
      end
      W_DATA: walk_d = W_RELEASE;
      W_RELEASE: begin
        if (ord_grant && ord_release) begin
          walk_d = W_WAIT;
        end
      end
      default: ;
    endcase

    // End the job when its head stays, go on with the next head when it left
    if (result_walk) begin
      walk_d = W_IDLE;
      if (res_more) begin
        job_entry_d = job_data_q[FQ_NEXT_HI:FQ_NEXT_LO];
      end else begin
        job_valid_d = 1'b0;
      end
    end

    if (walk_q == W_IDLE || result_walk) begin
      if (job_valid_d) begin
        walk_d = W_READ;
      end else if (ev_valid) begin
        walk_d = W_READ;
        ev_ready = 1'b1;
        job_valid_d = 1'b1;
        job_load = 1'b1;
        job_entry_d = ev_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= C_IDLE;
      walk_q <= W_IDLE;
      job_valid_q <= 1'b0;
      job_conn_q <= '0;
      job_entry_q <= '0;
    end else begin
      check_q <= check_d;
      walk_q <= walk_d;
      job_valid_q <= job_valid_d;
      job_entry_q <= job_entry_d;
      if (job_load) begin
        job_conn_q <= ev_conn;
      end
    end
  end

  // Check that every result comes back three cycles after its grant
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && test_mode === 1'b0 && (^flight_q) !== 1'bx) begin
      assert (res_valid == flight_q[2])
        else $error("ordering result out of step with its request");
    end
  end

  assign job_valid = job_valid_q;
  assign job_conn = job_conn_q;

  // Free list: a bitmap of free entries, two entries reserved ahead for the next append
  logic [ENTRIES-1:0] free_map_q;
  logic [GROUPS-1:0]  group_any_q;
  logic [8:0]         spare_q [2];
  logic [1:0]         spare_valid_q;
  logic [9:0]         free_count_q;

  // Request fields
  always_comb begin
    ord_valid = (check_q == C_CHECK && check_room) || (walk_q == W_RELEASE && walk_room);
    ord_release = check_q != C_CHECK;
    ord_first = spare_q[0];
    ord_second = spare_q[1];
    ord_room = &spare_valid_q;
    ord_entry = job_entry_q;
    ord_next = job_data_q[FQ_NEXT_HI:FQ_NEXT_LO];
    if (ord_release) begin
      ord_conn = job_conn_q;
      ord_kind = job_data_q[FQ_KIND_HI:FQ_KIND_LO];
      ord_length = job_data_q[FQ_LEN_HI:FQ_LEN_LO];
      ord_count = job_data_q[FQ_COUNT_HI:FQ_COUNT_LO];
    end else begin
      ord_conn = queue_conn[queue_head_q];
      ord_kind = queue_kind[queue_head_q];
      ord_length = queue_length[queue_head_q];
      ord_count = queue_count[queue_head_q];
    end
  end

  // Act on a result
  logic       check_done;
  logic       append;
  logic [1:0] consumed;
  logic       free_head;
  logic       free_tail;

  assign check_done = result_check;
  assign append = check_done && res_append;
  assign queue_pop = check_done && !res_wait;
  assign queue_refresh = check_done && res_wait;
  assign consumed = append ? (res_new_list ? 2'd2 : 2'd1) : 2'd0;
  assign free_head = result_walk && res_release;
  assign free_tail = free_head && res_emptied;

  // Fence-queue banks
  logic [8:0]  write_entry;
  logic [63:0] write_data;
  logic [63:0] bank_rdata [2];

  always_comb begin
    write_entry = res_new_list ? spare_q[0] : res_tail;
    write_data = '0;
    write_data[FQ_CONN_HI:FQ_CONN_LO] = queue_conn[queue_head_q];
    write_data[FQ_HANDLE_HI:FQ_HANDLE_LO] = queue_handle[queue_head_q];
    write_data[FQ_KIND_HI:FQ_KIND_LO] = queue_kind[queue_head_q];
    write_data[FQ_COUNT_HI:FQ_COUNT_LO] = res_count;
    write_data[FQ_NEXT_HI:FQ_NEXT_LO] = res_new_list ? spare_q[1] : spare_q[0];
    write_data[FQ_LEN_HI:FQ_LEN_LO] = queue_length[queue_head_q];
  end

  // Hold the walk's read while an append writes its bank
  assign read_blocked = append && write_entry[0] == job_entry_q[0];
  assign walk_read = walk_q == W_READ && !read_blocked;

  for (genvar b = 0; b < 2; b++) begin : u_fq_bank
    logic       ram_read;
    logic       ram_write;
    logic [7:0] ram_addr;

    assign ram_read = walk_read && job_entry_q[0] == b[0];
    assign ram_write = append && write_entry[0] == b[0];
    assign ram_addr = ram_write ? write_entry[8:1] : job_entry_q[8:1];

    toe_sram_fq u_ram (
      .clk            (clk),
      .test_mode      (test_mode),
      .en             (ram_read | ram_write),
      .we             (ram_write),
      .addr           (ram_addr),
      .wr_data        (write_data),
      .rd_data        (bank_rdata[b]),
      .mem_test_en    (mem_test_en[b]),
      .mem_test_wr    (mem_test_wr),
      .mem_test_rd    (mem_test_rd),
      .mem_test_addr  (mem_test_addr),
      .mem_test_bit   (mem_test_bit),
      .mem_test_cmp   (mem_test_cmp),
      .mem_test_expect(mem_test_expect),
      .mem_test_fail  (mem_test_fail[b])
    );
  end

  // Register the head entry before using it
  always_ff @(posedge clk) begin
    if (walk_q == W_DATA) begin
      job_data_q <= bank_rdata[job_entry_q[0]];
    end
  end

  // Find a free entry in two steps: the first group with a free entry, then its first free bit
  // A search may start in every cycle. The group summary lags the bitmap, so a search can find its group empty and
  // is then lost, and the word of a search that follows an allocation in its group has that bit masked.
  logic              pick_valid_q;
  logic [3:0]        pick_group_q;
  logic [31:0]       pick_word_q;
  logic              pick_start;
  logic [3:0]        group_first;
  logic [4:0]        bit_first;
  logic              bit_found;
  logic              allocate;
  logic [8:0]        allocated;
  logic [31:0]       pick_mask;
  logic [1:0]        spare_kept;

  always_comb begin
    group_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group_first = 4'(g);
      end
    end
  end

  always_comb begin
    bit_first = '0;
    bit_found = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      if (pick_word_q[i]) begin
        bit_first = 5'(i);
        bit_found = 1'b1;
      end
    end
  end

  assign allocate = pick_valid_q && bit_found;
  assign allocated = {pick_group_q, bit_first};

  // Count the reserved entries left after this cycle's append, and the search landing now, so that a refill of
  // both entries takes two searches in a row and no search lands on a full pair
  assign spare_kept = (consumed == 2'd2) ? 2'd0
                    : (consumed == 2'd1) ? 2'(spare_valid_q[1])
                    : 2'(spare_valid_q[0]) + 2'(spare_valid_q[1]);
  assign pick_start = (spare_kept + 2'(pick_valid_q)) < 2'd2 && (|group_any_q);
  assign pick_mask = (allocate && pick_group_q == group_first) ? (32'd1 << bit_first) : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_start) begin
      pick_group_q <= group_first;
      pick_word_q <= free_map_q[32*group_first +: 32] & ~pick_mask;
    end
  end

  // Update the bitmap with the entry taken and the entries freed
  logic [ENTRIES-1:0] free_map_d;

  always_comb begin
    free_map_d = free_map_q;
    if (allocate) begin
      free_map_d[allocated] = 1'b0;
    end
    if (free_head) begin
      free_map_d[job_entry_q] = 1'b1;
    end
    if (free_tail) begin
      free_map_d[res_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q <= '1;
      group_any_q <= '1;
    end else begin
      free_map_q <= free_map_d;
      for (int g = 0; g < GROUPS; g++) begin
        group_any_q[g] <= |free_map_q[32*g +: 32];
      end
    end
  end

  // Keep the reserved entries packed from slot 0
  logic [8:0] spare_d [2];
  logic [1:0] spare_valid_d;

  always_comb begin
    spare_d[0] = spare_q[0];
    spare_d[1] = spare_q[1];
    spare_valid_d = spare_valid_q;
    if (consumed == 2'd2) begin
      spare_valid_d = 2'b00;
    end else if (consumed == 2'd1) begin
      spare_d[0] = spare_q[1];
      spare_valid_d = {1'b0, spare_valid_q[1]};
    end
    if (allocate) begin
      if (!spare_valid_d[0]) begin
        spare_d[0] = allocated;
        spare_valid_d[0] = 1'b1;
      end else begin
        spare_d[1] = allocated;
        spare_valid_d[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid_q <= '0;
      spare_q[0] <= '0;
      spare_q[1] <= '0;
      free_count_q <= 10'(ENTRIES);
    end else begin
      spare_valid_q <= spare_valid_d;
      spare_q[0] <= spare_d[0];
      spare_q[1] <= spare_d[1];
      free_count_q <= free_count_q - 10'(consumed) + 10'(free_head) + 10'(free_tail);
    end
  end

  assign fence_free = free_count_q;

  // Release descriptors wait here for the ACK builder
  logic [9:0]  rel_conn_q [REL_DEPTH];
  logic [15:0] rel_handle_q [REL_DEPTH];
  logic [31:0] rel_seq_q [REL_DEPTH];
  logic [1:0]  rel_kind_q [REL_DEPTH];
  logic [2:0]  rel_fill_q;
  logic        rel_push;
  logic        rel_pop;
  logic [9:0]  push_conn;
  logic [15:0] push_handle;
  logic [1:0]  push_kind;
  logic [2:0]  push_slot;
  logic [2:0]  rel_committed;

  // Keep a slot for every request in flight, since each may push a release
  // The walker leaves the last slot to the checker, so that a walk request in flight never holds a check back.
  assign rel_committed = rel_fill_q + 3'(flight_q[0]) + 3'(flight_q[1]) + 3'(flight_q[2]);
  assign check_room = rel_committed < 3'(REL_DEPTH);
  assign walk_room = rel_committed < 3'(REL_DEPTH - 1);
  assign rel_push = res_valid && res_release;
  assign rel_pop = rel_valid && rel_ready;
  assign rel_valid = rel_fill_q != 3'd0;
  assign push_slot = rel_fill_q - 3'(rel_pop);

  assign push_conn = result_check ? queue_conn[queue_head_q] : job_conn_q;
  assign push_handle = result_check ? queue_handle[queue_head_q] : job_data_q[FQ_HANDLE_HI:FQ_HANDLE_LO];
  assign push_kind = result_check ? queue_kind[queue_head_q] : job_data_q[FQ_KIND_HI:FQ_KIND_LO];

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_fill_q <= '0;
    end else begin
      rel_fill_q <= rel_fill_q + 3'(rel_push) - 3'(rel_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rel_pop) begin
      for (int i = 0; i < REL_DEPTH - 1; i++) begin
        rel_conn_q[i] <= rel_conn_q[i + 1];
        rel_handle_q[i] <= rel_handle_q[i + 1];
        rel_seq_q[i] <= rel_seq_q[i + 1];
        rel_kind_q[i] <= rel_kind_q[i + 1];
      end
    end
    if (rel_push) begin
      rel_conn_q[push_slot[1:0]] <= push_conn;
      rel_handle_q[push_slot[1:0]] <= push_handle;
      rel_seq_q[push_slot[1:0]] <= res_seq;
      rel_kind_q[push_slot[1:0]] <= push_kind;
    end
  end

  always_comb begin
    rel_data = '0;
    if (rel_valid) begin
      rel_data[DESC_KIND_HI:DESC_KIND_LO] = DESC_RELEASE;
      rel_data[DESC_CONN_HI:DESC_CONN_LO] = rel_conn_q[0];
      rel_data[REL_HANDLE_HI:REL_HANDLE_LO] = rel_handle_q[0];
      rel_data[REL_SEQ_HI:REL_SEQ_LO] = rel_seq_q[0];
      rel_data[REL_KIND_HI:REL_KIND_LO] = rel_kind_q[0];
    end
  end

  // Held operations may stay in the lists, and a quiesce leaves the input queue to the clear at the exit
  assign order_idle = check_q == C_IDLE && walk_q == W_IDLE && !job_valid_q && rel_fill_q == 3'd0
                      && (queue_fill_q == 4'd0 || bist_quiesce);

endmodule
