// Payload end and busy-tid testbench

module payload_ends_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import toe_pkg::*;
  import toe_tb_pkg::*;

  localparam int WAIT_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 4000;
  localparam int TRANSMIT_SETTLE = 50;
  localparam int QUIET_CYCLES = 100;
  localparam int ERRORS_SHOWN = 4;
  localparam int MSS = 1460;
  localparam int FIRST_OUTPUT = 6;
`ifdef PAYLOAD_ENDS_CONTEXTS
  localparam int CONTEXTS = `PAYLOAD_ENDS_CONTEXTS;
`else
  localparam int CONTEXTS = 8;
`endif

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  wire tdo_en;
  logic trst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic hdr_valid = 0;
  wire hdr_ready;
  logic [127:0] hdr_data = '0;
  logic pay_tvalid = 0;
  wire pay_tready;
  logic [255:0] pay_tdata = '0;
  logic [31:0] pay_tkeep = '0;
  logic pay_tlast = 0;
  logic [3:0] pay_tid = '0;
  logic [PAY_TUSER_W-1:0] pay_tuser = '0;
  wire pay_done_valid;
  wire [3:0] pay_done_tid;
  wire ack_valid;
  logic ack_ready = 1;
  wire [95:0] ack_data;
  wire seg_tvalid;
  logic seg_tready = 1;
  wire [255:0] seg_tdata;
  wire [31:0] seg_tkeep;
  wire seg_tlast;
  wire [3:0] seg_tid;
  wire [SEG_TUSER_W-1:0] seg_tuser;

  // Set NUM_CONTEXTS only in the wrapper's build. The sign-off builds this bench against designs without the
  // parameter, where an override does not build.
`ifdef PAYLOAD_ENDS_CONTEXTS
  toe_engine #(
    .NUM_CONTEXTS(CONTEXTS)
  ) dut (
`else
  toe_engine dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .pay_tvalid(pay_tvalid),
    .pay_tready(pay_tready),
    .pay_tdata(pay_tdata),
    .pay_tkeep(pay_tkeep),
    .pay_tlast(pay_tlast),
    .pay_tid(pay_tid),
    .pay_tuser(pay_tuser),
    .pay_done_valid(pay_done_valid),
    .pay_done_tid(pay_done_tid),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .seg_tvalid(seg_tvalid),
    .seg_tready(seg_tready),
    .seg_tdata(seg_tdata),
    .seg_tkeep(seg_tkeep),
    .seg_tlast(seg_tlast),
    .seg_tid(seg_tid),
    .seg_tuser(seg_tuser)
  );

  // Clock, at the period that the run script or the sign-off command passes from design.json
  real period_ns;
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: no clk period, give +period_ns=<ns>");
      $display("BENCH FAIL");
      $fatal(1);
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  int errors = 0;
  longint edges = 0;
  string case_name = "set-up";
  string results [$];

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @edge %0d: %s: %s", edges, case_name, message);
  endfunction

  // Responses of the running case. A response that ends as SHORT or LONG may be given up without pay_tlast, and a
  // DROPPED one is a first beat on a busy tid.
  typedef enum int {WHOLE, SHORT, LONG, DROPPED} ending_t;

  typedef struct {
    logic [9:0] conn;
    int tid;
    int length;
    int sent;
    bit has_last;
    ending_t ending;
    bit timed;
    int seed;
    logic [31:0] stag;
    logic [63:0] offset;
    logic [31:0] start_seq;
    int beats;
    int beats_seen;
    int beat_errors;
    int next_beat;
    bit reported;
    longint last_beat_edge;
    longint done_edge;
  } response_t;
  response_t responses [$];
  int seed_count = 0;

  function automatic string label(input int index);
    return $sformatf("connection %0d, tid %0d", responses[index].conn, responses[index].tid);
  endfunction

  // Transmit state of each connection as the specification moves it
  logic [31:0] send_seq [1024];
  int completed [1024];
  bit written [1024];
  int mss_of [1024];
  bit markers_of [1024];
  logic [8:0] origin_of [1024];
  int short_expected = 0;
  int violations_expected = 0;

  // Expected segment beats on each tid, with the response that owns each and, for a timed response, the payload
  // beat that makes it and its place among that beat's output beats
  seg_beat_t expect_beats [16][$];
  int expect_owner [16][$];
  int expect_maker [16][$];
  int expect_rank [16][$];
  int segment_number [16];
  int beat_number [16];
  int returns_due [16];
  longint accept_edges [16][$];
  int timed_checked = 0;
  int timed_late = 0;
  int first_checked = 0;
  int first_late = 0;
  longint segment_edges [$];
  int segment_tids [$];
  longint first_output_of [longint];
  longint late_accepts [$];

  // Expected error and configuration descriptors
  typedef struct {
    logic [95:0] data;
    string label;
    bit seen;
  } expect_t;
  expect_t error_expect [$];
  expect_t config_expect [4][$];

  // Damage one expected byte, so that a run on good RTL must fail
  bit damage_byte = 0;
  bit damage_done = 0;

  // Name every field in which a segment beat differs from the expected one
  function automatic string beat_difference(input seg_beat_t observed, input seg_beat_t expected);
    string text;
    int first_byte;
    int bytes_differing;
    text = "";
    if (observed.keep !== expected.keep)
      text = {text, $sformatf(", keep %h, expected %h", observed.keep, expected.keep)};
    if (observed.last !== expected.last)
      text = {text, $sformatf(", last %b, expected %b", observed.last, expected.last)};
    if (observed.user[SU_CONN_HI:SU_CONN_LO] !== expected.user[SU_CONN_HI:SU_CONN_LO])
      text = {text, $sformatf(", tuser connection %0d, expected %0d", observed.user[SU_CONN_HI:SU_CONN_LO],
                              expected.user[SU_CONN_HI:SU_CONN_LO])};
    if (observed.user[SU_SEQ_HI:SU_SEQ_LO] !== expected.user[SU_SEQ_HI:SU_SEQ_LO])
      text = {text, $sformatf(", tuser sequence %h, expected %h", observed.user[SU_SEQ_HI:SU_SEQ_LO],
                              expected.user[SU_SEQ_HI:SU_SEQ_LO])};
    if (observed.user[SU_LENGTH_HI:SU_LENGTH_LO] !== expected.user[SU_LENGTH_HI:SU_LENGTH_LO])
      text = {text, $sformatf(", tuser length %0d, expected %0d", observed.user[SU_LENGTH_HI:SU_LENGTH_LO],
                              expected.user[SU_LENGTH_HI:SU_LENGTH_LO])};
    if (observed.user[SU_BAD] !== expected.user[SU_BAD])
      text = {text, $sformatf(", tuser bad %b, expected %b", observed.user[SU_BAD], expected.user[SU_BAD])};
    first_byte = -1;
    bytes_differing = 0;
    for (int i = 0; i < 32; i++)
      if (expected.keep[i] && observed.data[8*i +: 8] !== expected.data[8*i +: 8]) begin
        if (first_byte < 0)
          first_byte = i;
        bytes_differing++;
      end
    if (first_byte >= 0) begin
      text = {text, $sformatf(", byte %0d %h, expected %h", first_byte, observed.data[8*first_byte +: 8],
                              expected.data[8*first_byte +: 8])};
      if (bytes_differing > 1)
        text = {text, $sformatf(" (%0d bytes differ)", bytes_differing)};
    end
    return (text.len() > 2) ? text.substr(2, text.len() - 1) : text;
  endfunction

  // Check one segment beat against the framing of its response, and its edge where the response is timed
  function automatic void take_segment_beat();
    seg_beat_t observed;
    seg_beat_t expected;
    string difference;
    int t;
    int owner;
    int maker;
    int rank;
    t = int'(seg_tid);
    observed.data = seg_tdata;
    observed.keep = seg_tkeep;
    observed.last = seg_tlast;
    observed.user = seg_tuser;
    if (expect_beats[t].size() == 0) begin
      fail($sformatf("segment beat on tid %0d, which has no response beat left: keep %h last %0d user %h", t,
                     seg_tkeep, seg_tlast, seg_tuser));
      return;
    end
    expected = expect_beats[t].pop_front();
    owner = expect_owner[t].pop_front();
    maker = expect_maker[t].pop_front();
    rank = expect_rank[t].pop_front();
    responses[owner].beats_seen++;
    beat_number[t]++;
    difference = beat_difference(observed, expected);
    if (difference != "") begin
      responses[owner].beat_errors++;
      if (responses[owner].beat_errors <= ERRORS_SHOWN)
        fail($sformatf("%s: segment %0d, beat %0d: %s", label(owner), segment_number[t], beat_number[t],
                       difference));
      else
        errors++;
    end

    // With the sink ready a payload beat's first output beat leaves 6 cycles after it, and the rest back to back
    segment_edges.push_back(edges);
    segment_tids.push_back(t);
    if (maker >= 0) begin
      timed_checked++;
      if (rank == 0)
        first_checked++;
      if (rank == 0 && maker < accept_edges[t].size())
        first_output_of[accept_edges[t][maker]] = edges;
      if (maker >= accept_edges[t].size()) begin
        fail($sformatf("%s: segment beat %0d made by payload beat %0d, which was not taken yet", label(owner),
                       responses[owner].beats_seen, maker));
      end else if (edges != accept_edges[t][maker] + FIRST_OUTPUT + rank) begin
        timed_late++;
        if (rank == 0) begin
          first_late++;
          late_accepts.push_back(accept_edges[t][maker]);
        end
        responses[owner].beat_errors++;
        if (responses[owner].beat_errors > ERRORS_SHOWN)
          errors++;
        else
          fail($sformatf("%s: output beat %0d of payload beat %0d (taken at edge %0d) left %0d cycles after it, %0d %s",
                         label(owner), rank + 1, maker, accept_edges[t][maker], edges - accept_edges[t][maker],
                         FIRST_OUTPUT + rank, "expected"));
      end
    end
    if (expected.last) begin
      segment_number[t]++;
      beat_number[t] = 0;
    end
    if (responses[owner].beats_seen == responses[owner].beats)
      responses[owner].last_beat_edge = edges;
  endfunction

  // A tid is returned once for each response that owes a return, after its last segment beat
  function automatic void take_done(input int t);
    int owner;
    owner = -1;
    foreach (responses[i])
      if (responses[i].tid == t && responses[i].ending != DROPPED && responses[i].done_edge < 0) begin
        owner = i;
        break;
      end
    if (returns_due[t] == 0 || owner < 0) begin
      fail($sformatf("tid %0d returned with no return due", t));
      return;
    end
    if (expect_beats[t].size() > 0)
      fail($sformatf("%s: tid returned with %0d segment beats still to come", label(owner), expect_beats[t].size()));
    returns_due[t]--;
    responses[owner].done_edge = edges;
  endfunction

  // Error descriptors may interleave across tids. A busy tid's short error must come ahead of its busy-tid error, while
  // a long error, found when its beat is segmented, may come after an error found later at the port
  function automatic void take_error(input logic [95:0] data);
    int found;
    found = -1;
    foreach (error_expect[i])
      if (!error_expect[i].seen && error_expect[i].data === data) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("error descriptor not expected: code %0d, connection %0d, tid %0d", data[ERR_CODE_HI:ERR_CODE_LO],
                     data[DESC_CONN_HI:DESC_CONN_LO], data[ERR_TID_HI:ERR_TID_LO]));
      return;
    end
    for (int i = 0; i < found; i++)
      if (!error_expect[i].seen && error_expect[i].data[ERR_TID_HI:ERR_TID_LO] == data[ERR_TID_HI:ERR_TID_LO] &&
          error_expect[i].data[ERR_CODE_HI:ERR_CODE_LO] != 5)
        fail($sformatf("%s came ahead of %s", error_expect[found].label, error_expect[i].label));
    error_expect[found].seen = 1;
  endfunction

  function automatic void take_descriptor(input logic [95:0] data);
    expect_t e;
    logic [1:0] target;
    if (data[DESC_KIND_HI:DESC_KIND_LO] == DESC_ERROR) begin
      take_error(data);
      return;
    end
    target = data[CRSP_TARGET_HI:CRSP_TARGET_LO];
    if (data[DESC_KIND_HI:DESC_KIND_LO] != DESC_CONFIG || config_expect[target].size() == 0) begin
      fail($sformatf("descriptor %h not expected", data));
      return;
    end
    e = config_expect[target].pop_front();
    if (data !== e.data)
      fail($sformatf("%s: descriptor %h, expected %h", e.label, data, e.data));
  endfunction

  // Sample the ports at every rising edge. Inputs change only at the falling edge, and outputs are read before the
  // edge updates them.
  bit armed = 0;
  longint hdr_taken = -1;
  longint pay_taken = -1;
  bit ready_log [longint];
  always @(posedge clk) begin
    edges = edges + 1;
    if (armed) begin
      if ($isunknown({hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid}))
        fail($sformatf("unknown control output: hdr_ready %b pay_tready %b ack_valid %b seg_tvalid %b done %b",
                       hdr_ready, pay_tready, ack_valid, seg_tvalid, pay_done_valid));
      if (!seg_tvalid && (seg_tdata !== '0 || seg_tkeep !== '0 || seg_tlast !== 1'b0 || seg_tid !== '0 ||
                          seg_tuser !== '0))
        fail("segment outputs not 0 while seg_tvalid is 0");
      if (!ack_valid && ack_data !== '0)
        fail($sformatf("ack_data %h while ack_valid is 0", ack_data));
      if (!pay_done_valid && pay_done_tid !== '0)
        fail($sformatf("pay_done_tid %0d while pay_done_valid is 0", pay_done_tid));
      ready_log[edges] = pay_tready;

      if (seg_tvalid === 1'b1 && seg_tready)
        take_segment_beat();
      if (ack_valid === 1'b1 && ack_ready)
        take_descriptor(ack_data);
      if (pay_done_valid === 1'b1)
        take_done(int'(pay_done_tid));
      if (hdr_valid && hdr_ready === 1'b1)
        hdr_taken = edges;
      if (pay_tvalid && pay_tready === 1'b1) begin
        pay_taken = edges;
        accept_edges[pay_tid].push_back(edges);
      end
    end
  end

  // Offer one header and return at the falling edge after it was taken
  task automatic send_header(input logic [127:0] record);
    int waited;
    hdr_data = record;
    hdr_valid = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (hdr_taken != edges && waited < WAIT_LIMIT);
    if (hdr_taken != edges)
      fail($sformatf("header not taken in %0d cycles", WAIT_LIMIT));
    hdr_valid = 0;
    hdr_data = '0;
  endtask

  function automatic logic [95:0] config_response(input logic [9:0] address, input logic [1:0] target,
                                                  input logic [81:0] data);
    logic [95:0] d;
    d = '0;
    d[DESC_KIND_HI:DESC_KIND_LO] = DESC_CONFIG;
    d[DESC_CONN_HI:DESC_CONN_LO] = address;
    d[CRSP_TARGET_HI:CRSP_TARGET_LO] = target;
    d[CRSP_DATA_HI:CRSP_DATA_LO] = data;
    return d;
  endfunction

  task automatic config_read(input logic [9:0] address, input logic [1:0] target, input logic [81:0] data,
                             input string what);
    expect_t e;
    e.data = config_response(address, target, data);
    e.label = what;
    e.seen = 0;
    config_expect[target].push_back(e);
    send_header(config_record(address, target, 1, '0));
  endtask

  function automatic void expect_error(input logic [3:0] code, input logic [9:0] conn, input int tid,
                                       input string name);
    expect_t e;
    e.data = '0;
    e.data[DESC_KIND_HI:DESC_KIND_LO] = DESC_ERROR;
    e.data[DESC_CONN_HI:DESC_CONN_LO] = conn;
    e.data[ERR_CODE_HI:ERR_CODE_LO] = code;
    e.data[ERR_TID_HI:ERR_TID_LO] = 4'(tid);
    e.label = $sformatf("error %0d (%s) for connection %0d, tid %0d", code, name, conn, tid);
    e.seen = 0;
    error_expect.push_back(e);
  endfunction

  task automatic write_transmit_config(input logic [9:0] conn, input logic [31:0] seq, input int mss,
                                      input bit markers, input logic [8:0] origin);
    send_seq[conn] = seq;
    completed[conn] = 0;
    written[conn] = 1;
    mss_of[conn] = mss;
    markers_of[conn] = markers;
    origin_of[conn] = origin;
    send_header(config_record(conn, CFG_TRANSMIT, 0, transmit_word(seq, origin, mss, markers, 1)));
  endtask

  task automatic write_transmit(input logic [9:0] conn, input logic [31:0] seq);
    write_transmit_config(conn, seq, MSS, 0, 9'd0);
  endtask

  function automatic int mss_used(input logic [9:0] conn);
    if (mss_of[conn] < 128)
      return 128;
    if (mss_of[conn] > 9000)
      return 9000;
    return mss_of[conn];
  endfunction

  // Payload beat and output beat index of every output beat of a response. An output beat is made by the payload
  // beat that holds its last payload byte, and a beat of pad, marker and CRC alone by the one that holds its
  // segment's last byte. A beat made from padding, past the bytes sent, gets maker -1.
  int makers [$];
  int ranks [$];
  function automatic void output_makers(input logic [31:0] start_seq, input logic [8:0] origin, input int mss,
                                        input bit markers, input int length, input int sent);
    logic [31:0] s;
    int start;
    int previous;
    int rank;
    makers.delete();
    ranks.delete();
    s = start_seq;
    start = 0;
    previous = -1;
    rank = 0;
    while (start < length) begin
      int marks;
      int payload;
      int pad;
      int source [$];
      logic [31:0] seq;

      // Size the segment as the framing does
      marks = markers ? markers_in(s, origin, mss) : 0;
      payload = 4 * ((mss - 4 * marks - 20) / 4);
      if (length - start < payload)
        payload = length - start;
      pad = (4 - (16 + payload) % 4) % 4;

      // Lay out its wire bytes by payload index, -1 for header, pad, marker and CRC
      seq = s;
      for (int i = 0; i < 16 + payload + pad + 4; i++) begin
        if (markers && marker_due(seq, origin)) begin
          repeat (4) source.push_back(-1);
          seq = seq + 4;
        end
        source.push_back((i >= 16 && i < 16 + payload) ? start + i - 16 : -1);
        seq = seq + 1;
      end

      // Name the maker of each beat
      for (int first = 0; first < source.size(); first += 32) begin
        int last_byte;
        int maker;
        last_byte = -1;
        for (int i = first; i < first + 32 && i < source.size(); i++)
          if (source[i] > last_byte)
            last_byte = source[i];
        if (last_byte < 0)
          last_byte = start + payload - 1;
        maker = (last_byte < sent) ? last_byte / 32 : -1;
        rank = (maker >= 0 && maker == previous) ? rank + 1 : 0;
        previous = maker;
        makers.push_back(maker);
        ranks.push_back(rank);
      end
      s = s + 32'(source.size());
      start += payload;
    end
  endfunction

  // Add a response of the case: frame what the engine must send for it, move the connection's transmit state, and
  // note the error descriptors and the return that it owes. A short response is padded with zero bytes and marked
  // bad, a long one is cut at its length, and a dropped one sends nothing.
  function automatic int add_response(input logic [9:0] conn, input int tid, input int length, input int sent,
                                      input bit has_last, input ending_t ending, input bit timed);
    response_t r;
    byte_queue_t payload;
    seg_beat_t framed [$];
    logic [31:0] end_seq;
    int segments;
    int index;
    index = responses.size();
    seed_count++;
    r.conn = conn;
    r.tid = tid;
    r.length = length;
    r.sent = sent;
    r.has_last = has_last;
    r.ending = ending;
    r.timed = timed;
    r.seed = seed_count;
    r.stag = 32'h5E00_0000 + 32'(seed_count * 32'h0101);
    r.offset = 64'h0000_0300_0000_0000 + 64'(seed_count) * 64'h0001_0000;
    r.start_seq = send_seq[conn];
    r.beats = 0;
    r.beats_seen = 0;
    r.beat_errors = 0;
    r.next_beat = 0;
    r.reported = 0;
    r.last_beat_edge = -1;
    r.done_edge = -1;

    if (ending != DROPPED) begin
      for (int i = 0; i < length; i++)
        payload.push_back((i < sent) ? payload_byte(seed_count, i) : 8'h00);
      frame_response(send_seq[conn], origin_of[conn], mss_used(conn), markers_of[conn], 1, r.stag, r.offset, payload,
                     ending == SHORT, conn, framed, end_seq, segments);
      if (damage_byte && !damage_done) begin
        framed[2].data[8*5 +: 8] = ~framed[2].data[8*5 +: 8];
        damage_done = 1;
        $display("bench: %s: expected byte 5 of segment 1, beat 3 damaged", $sformatf("connection %0d, tid %0d",
                                                                                     conn, tid));
      end
      if (timed) begin
        output_makers(send_seq[conn], origin_of[conn], mss_used(conn), markers_of[conn], length, sent);
        accept_edges[tid].delete();
        if (makers.size() != framed.size())
          fail($sformatf("bench model: %0d output beats timed for %0d framed", makers.size(), framed.size()));
      end
      foreach (framed[i]) begin
        expect_beats[tid].push_back(framed[i]);
        expect_owner[tid].push_back(index);
        expect_maker[tid].push_back((timed && i < makers.size()) ? makers[i] : -1);
        expect_rank[tid].push_back(timed ? ranks[i] : 0);
      end
      r.beats = framed.size();
      send_seq[conn] = end_seq;
      returns_due[tid]++;
    end
    completed[conn]++;

    // Errors that the response owes
    case (ending)
      SHORT: begin
        expect_error(ERR_SHORT, conn, tid, "short");
        short_expected++;
      end
      LONG: begin
        expect_error(ERR_LONG, conn, tid, "long");
        short_expected++;
      end
      DROPPED: begin
        expect_error(ERR_BUSY_TID, conn, tid, "busy tid");
        violations_expected++;
      end
      default: ;
    endcase
    responses.push_back(r);
    return index;
  endfunction

  // Payload beats to drive, in order, each offered until taken, with idle cycles ahead of it where asked
  typedef struct {
    int response;
    int index;
    bit last;
    int idle_before;
    longint taken;
  } pay_item_t;
  pay_item_t script [$];

  // Queue the next count beats of a response, the one that ends it with pay_tlast where it has one
  function automatic void queue_beats(input int response, input int count);
    for (int k = 0; k < count; k++) begin
      pay_item_t item;
      int total;
      total = (responses[response].sent + 31) / 32;
      if (responses[response].next_beat >= total) begin
        fail($sformatf("bench script: %s has no beat %0d", label(response), responses[response].next_beat));
        return;
      end
      item.response = response;
      item.index = responses[response].next_beat;
      item.last = responses[response].has_last && item.index == total - 1;
      item.idle_before = 0;
      item.taken = -1;
      script.push_back(item);
      responses[response].next_beat++;
    end
  endfunction

  // Queue beats of two responses in turn, first b then a, until each has given its count
  function automatic void interleave(input int a, input int a_count, input int b, input int b_count);
    while (a_count > 0 || b_count > 0) begin
      if (b_count > 0) begin
        queue_beats(b, 1);
        b_count--;
      end
      if (a_count > 0) begin
        queue_beats(a, 1);
        a_count--;
      end
    end
  endfunction

  function automatic int beats_left(input int response);
    return (responses[response].sent + 31) / 32 - responses[response].next_beat;
  endfunction

  // Offer one payload beat from the falling edge, with idle cycles ahead of it where asked, until it is taken
  int accepted_response [longint];
  task automatic offer_beat(inout pay_item_t item);
    response_t r;
    int count;
    int waited;
    r = responses[item.response];
    if (item.idle_before > 0) begin
      pay_tvalid = 0;
      repeat (item.idle_before) @(negedge clk);
    end
    count = item.last ? r.sent - 32 * item.index : 32;
    pay_tvalid = 1;
    pay_tid = 4'(r.tid);
    pay_tlast = item.last;
    pay_tuser = (item.index == 0) ? pay_descriptor(r.conn, r.stag, r.offset, 32'(r.length), 0) : '0;
    pay_tdata = '0;
    pay_tkeep = '0;
    for (int i = 0; i < count; i++) begin
      pay_tdata[8*i +: 8] = payload_byte(r.seed, 32 * item.index + i);
      pay_tkeep[i] = 1'b1;
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (pay_taken != edges && waited < WAIT_LIMIT);
    if (pay_taken != edges) begin
      fail($sformatf("%s: payload beat %0d not taken in %0d cycles", label(item.response), item.index, WAIT_LIMIT));
      return;
    end
    item.taken = edges;
    accepted_response[edges] = item.response;
  endtask

  task automatic idle_payload();
    pay_tvalid = 0;
    pay_tlast = 0;
    pay_tid = '0;
    pay_tuser = '0;
    pay_tdata = '0;
    pay_tkeep = '0;
  endtask

  task automatic drive_script();
    for (int s = 0; s < script.size(); s++) begin
      offer_beat(script[s]);
      if (script[s].taken < 0)
        break;
    end
    idle_payload();
  endtask

  // Edge at which a response's beat was taken
  function automatic longint taken_at(input int response, input int index);
    foreach (script[s])
      if (script[s].response == response && script[s].index == index)
        return script[s].taken;
    return -1;
  endfunction

  function automatic string return_state(input int response);
    if (responses[response].done_edge < 0)
      return "not returned";
    return "returned";
  endfunction

  function automatic bit drained();
    for (int t = 0; t < 16; t++)
      if (expect_beats[t].size() > 0 || returns_due[t] > 0)
        return 0;
    foreach (error_expect[i])
      if (!error_expect[i].seen)
        return 0;
    for (int t = 0; t < 4; t++)
      if (config_expect[t].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(input string step);
    int waited;
    waited = 0;
    while (!drained() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      foreach (responses[i])
        if (responses[i].ending != DROPPED && !responses[i].reported &&
            (responses[i].beats_seen < responses[i].beats || responses[i].done_edge < 0)) begin
          fail($sformatf("%s: %0d of %0d segment beats seen, tid %0s", label(i), responses[i].beats_seen,
                         responses[i].beats, return_state(i)));
          responses[i].reported = 1;
        end
      foreach (error_expect[i])
        if (!error_expect[i].seen)
          fail($sformatf("%s: no descriptor", error_expect[i].label));
      for (int t = 0; t < 4; t++)
        foreach (config_expect[t][i])
          fail($sformatf("%s: no configuration response", config_expect[t][i].label));
      for (int t = 0; t < 16; t++) begin
        expect_beats[t].delete();
        expect_owner[t].delete();
        expect_maker[t].delete();
        expect_rank[t].delete();
        returns_due[t] = 0;
      end
      foreach (error_expect[i])
        error_expect[i].seen = 1;
      for (int t = 0; t < 4; t++)
        config_expect[t].delete();
    end
    $display("bench: %s: %s after %0d cycles, %0d errors so far", case_name, step, waited, errors);
  endtask

  // Begin a case from a core reset, which clears the contexts, the counters and every transmit word
  task automatic begin_case(input string name);
    int waited;
    case_name = name;
    armed = 0;
    @(negedge clk);
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1))
      fail("ports not open after a core reset");
    repeat (4) @(negedge clk);

    // Clear the model
    responses.delete();
    script.delete();
    error_expect.delete();
    for (int t = 0; t < 4; t++)
      config_expect[t].delete();
    for (int t = 0; t < 16; t++) begin
      expect_beats[t].delete();
      expect_owner[t].delete();
      expect_maker[t].delete();
      expect_rank[t].delete();
      accept_edges[t].delete();
      segment_number[t] = 1;
      beat_number[t] = 0;
      returns_due[t] = 0;
    end
    for (int c = 0; c < 1024; c++) begin
      send_seq[c] = '0;
      completed[c] = 0;
      written[c] = 0;
      mss_of[c] = MSS;
      markers_of[c] = 0;
      origin_of[c] = 9'd0;
    end
    short_expected = 0;
    violations_expected = 0;
    timed_checked = 0;
    timed_late = 0;
    first_checked = 0;
    first_late = 0;
    segment_edges.delete();
    segment_tids.delete();
    first_output_of.delete();
    late_accepts.delete();
    accepted_response.delete();
    ready_log.delete();
    armed = 1;
  endtask

  // Read back every written transmit word and both counters, then let nothing else leave
  task automatic end_case();
    wait_drained("responses done");
    for (int c = 0; c < 1024; c++)
      if (written[c]) begin
        logic [95:0] word;
        word = transmit_word(send_seq[c], origin_of[c], mss_of[c], markers_of[c], 1);
        config_read(10'(c), CFG_TRANSMIT, {17'd0, 8'(completed[c]), word[TS_CONFIG_W-1:0]},
                    $sformatf("connection %0d transmit state (send sequence %h, %0d completed)", c, send_seq[c],
                              completed[c]));
      end
    config_read(REG_SHORT, CFG_GLOBAL, 82'(short_expected), $sformatf("SHORT at %0d", short_expected));
    config_read(REG_VIOLATIONS, CFG_GLOBAL, 82'(violations_expected),
                $sformatf("VIOLATIONS at %0d", violations_expected));
    wait_drained("transmit state and counters read");
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  function automatic void note_result(input string summary);
    results.push_back($sformatf("%s: %s", case_name, summary));
  endfunction

  function automatic string return_note(input int response);
    if (responses[response].done_edge < 0)
      return $sformatf("%s never returned", label(response));
    return $sformatf("%s returned %0d cycles after its last segment beat", label(response),
                     responses[response].done_edge - responses[response].last_beat_edge);
  endfunction

  // Later responses of the two connections on fresh tids, framed as usual. A connection's next response may start
  // only after the return of its last one, so none is sent for a connection whose tid was not returned.
  task automatic later_responses(input int first_before, input int second_before);
    int first;
    int second;
    script.delete();
    if (responses[first_before].done_edge >= 0) begin
      first = add_response(responses[first_before].conn, 2, 300, 300, 1, WHOLE, 0);
      queue_beats(first, beats_left(first));
    end else begin
      fail($sformatf("no later response of connection %0d, since its tid was not returned",
                     responses[first_before].conn));
    end
    if (responses[second_before].done_edge >= 0) begin
      second = add_response(responses[second_before].conn, 3, 200, 200, 1, WHOLE, 0);
      queue_beats(second, beats_left(second));
    end else begin
      fail($sformatf("no later response of connection %0d, since its tid was not returned",
                     responses[second_before].conn));
    end
    drive_script();
  endtask

  // Short ends of two responses, a gap apart at the port. The gap counts between the edges from which the two
  // paddings may close pay_tready: the third edge after a pay_tlast, the fourth after a busy-tid first beat.
  localparam logic [9:0] CONN_A = 10'd167;
  localparam logic [9:0] CONN_B = 10'd166;
  localparam int LENGTH_A = 625;
  localparam int LENGTH_B = 1061;
  localparam int SENT_A = 460;
  localparam int SENT_B = 796;

  task automatic short_ends_setup();
    write_transmit(CONN_A, 32'h1670_0000);
    write_transmit(CONN_B, 32'h1660_0000);
    write_transmit(10'd168, 32'h1680_0000);
    write_transmit(10'd169, 32'h1690_0000);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
  endtask

  // Name the edges after a beat, up to a given one, at which pay_tready was 0
  function automatic string closed_edges(input longint from_edge, input int upto);
    string text;
    text = "";
    for (int k = 1; k <= upto; k++)
      if (ready_log.exists(from_edge + k) && ready_log[from_edge + k] !== 1'b1)
        text = {text, $sformatf(" +%0d", k)};
    return text;
  endfunction

  // Judge where the second end was taken. Ahead of the first padding's closure the port may close only for output
  // beats beyond the first, which none of the beats here makes, so the end must be taken where offered. From the
  // closure on, the port may hold it until the padding is done.
  task automatic judge_ends(input string first_name, input longint first_edge, input int first_delay,
                            input string second_name, input longint second_edge, input int distance, input int gap);
    string closed;
    if (first_edge < 0 || second_edge < 0)
      return;
    if (distance < first_delay && second_edge != first_edge + distance) begin
      closed = closed_edges(first_edge, distance);
      if (closed != "")
        fail($sformatf("pay_tready 0 at%s after %s, ahead of its padding's closure at +%0d, so %s came at +%0d",
                       closed, first_name, first_delay, second_name, second_edge - first_edge));
      else
        fail($sformatf("bench stimulus: %s taken %0d edges after %s, %0d intended", second_name,
                       second_edge - first_edge, first_name, distance));
    end
    $display("bench: %s: %s at edge %0d, %s at +%0d (offered at +%0d), gap %0d", case_name, first_name,
             first_edge, second_name, second_edge - first_edge, distance, gap);
  endtask

  task automatic short_ends_plain(input int d);
    int a;
    int b;
    longint e;
    begin_case($sformatf("short_ends d=%0d", d));
    short_ends_setup();
    a = add_response(CONN_A, 1, LENGTH_A, SENT_A, 1, SHORT, 0);
    b = add_response(CONN_B, 0, LENGTH_B, SENT_B, 1, SHORT, 0);

    // Both streams in turn, then tid 1's pay_tlast at e and tid 0's d edges later
    interleave(a, beats_left(a) - 1, b, beats_left(b) - d);
    queue_beats(a, 1);
    queue_beats(b, d);
    drive_script();
    e = taken_at(a, (SENT_A + 31) / 32 - 1);
    judge_ends("tid 1 pay_tlast", e, 3, "tid 0 pay_tlast", taken_at(b, (SENT_B + 31) / 32 - 1), d, d);
    wait_drained("short responses padded");
    later_responses(a, b);
    end_case();
    note_result($sformatf("pay_tlast on tid 1 and tid 0 %0d edges apart: %s, %s", d, return_note(a), return_note(b)));
  endtask

  // A busy-tid first beat on tid 1 ends connection 167's response, and tid 0's pay_tlast comes g + 1 edges later
  task automatic short_ends_busy_first(input int g);
    int a;
    int b;
    int busy;
    longint x;
    begin_case($sformatf("short_ends busy tid first, gap %0d", g));
    short_ends_setup();
    a = add_response(CONN_A, 1, LENGTH_A, 448, 0, SHORT, 0);
    b = add_response(CONN_B, 0, LENGTH_B, SENT_B, 1, SHORT, 0);
    busy = add_response(10'd168, 1, 8, 8, 1, DROPPED, 0);
    interleave(a, beats_left(a), b, beats_left(b) - 1 - g);
    queue_beats(busy, 1);
    queue_beats(b, g + 1);
    drive_script();
    x = taken_at(busy, 0);
    judge_ends("busy-tid first beat on tid 1", x, 4, "tid 0 pay_tlast", taken_at(b, (SENT_B + 31) / 32 - 1), g + 1,
               g);
    wait_drained("short responses padded");
    later_responses(a, b);
    end_case();
    note_result($sformatf("busy-tid first beat on tid 1, pay_tlast on tid 0 %0d edges later: %s, %s", g + 1,
                          return_note(a), return_note(b)));
  endtask

  // Tid 1's pay_tlast at e, then a busy-tid first beat on tid 0 k edges later
  task automatic short_ends_busy_second(input int k);
    int a;
    int b;
    int busy;
    longint e;
    begin_case($sformatf("short_ends busy tid second, gap %0d", k + 1));
    short_ends_setup();
    a = add_response(CONN_A, 1, LENGTH_A, SENT_A, 1, SHORT, 0);
    b = add_response(CONN_B, 0, LENGTH_B, 768, 0, SHORT, 0);
    busy = add_response(10'd169, 0, 8, 8, 1, DROPPED, 0);
    interleave(a, beats_left(a) - 1, b, beats_left(b) - (k - 1));
    queue_beats(a, 1);
    queue_beats(b, k - 1);
    queue_beats(busy, 1);
    drive_script();
    e = taken_at(a, (SENT_A + 31) / 32 - 1);
    judge_ends("tid 1 pay_tlast", e, 3, "busy-tid first beat on tid 0", taken_at(busy, 0), k, k + 1);
    wait_drained("short responses padded");
    later_responses(a, b);
    end_case();
    note_result($sformatf("pay_tlast on tid 1, busy-tid first beat on tid 0 %0d edges later: %s, %s", k,
                          return_note(a), return_note(b)));
  endtask

  // Connection 40's response on tid 0 given up after 3 beats and ended by busy-tid first beats, while connection
  // 45's response streams on tid 1 and is timed beat by beat
  task automatic busy_tid_timing_case(input bit two_ahead);
    int cut;
    int cut2;
    int stream;
    int busy;
    int busy2;
    longint x;
    string name;
    string taken_text;

    // Name the case in two steps. Verilator pads a string literal in a conditional to the width of the other one.
    name = "busy_tid_timing";
    if (two_ahead)
      name = "busy_tid_timing two ahead";
    begin_case(name);
    write_transmit(10'd40, 32'h0400_0000);
    write_transmit(10'd41, 32'h0410_0000);
    write_transmit(10'd45, 32'h0450_0000);
    if (two_ahead) begin
      write_transmit(10'd42, 32'h0420_0000);
      write_transmit(10'd43, 32'h0430_0000);
    end
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    cut = add_response(10'd40, 0, 2000, 96, 0, SHORT, 0);
    stream = add_response(10'd45, 1, 640, 640, 1, WHOLE, 1);
    cut2 = -1;
    busy2 = -1;
    if (two_ahead) begin
      // Two one-beat first beats of 8 bytes make one output beat each, so they are taken back to back
      cut2 = add_response(10'd42, 2, 200, 96, 0, SHORT, 0);
      busy = add_response(10'd41, 0, 8, 8, 1, DROPPED, 0);
      busy2 = add_response(10'd43, 2, 8, 8, 1, DROPPED, 0);
      for (int k = 0; k < 3; k++) begin
        queue_beats(cut, 1);
        queue_beats(cut2, 1);
        queue_beats(stream, 1);
      end
      queue_beats(stream, 1);
      queue_beats(busy, 1);
      queue_beats(busy2, 1);
    end else begin
      busy = add_response(10'd41, 0, 20, 20, 1, DROPPED, 0);
      interleave(cut, 3, stream, 3);
      queue_beats(stream, 1);
      queue_beats(busy, 1);
    end
    queue_beats(stream, beats_left(stream));
    drive_script();

    // Connection 45's beats after the busy-tid first beat, and the port around the padding's closure
    x = taken_at(busy, 0);
    if (two_ahead && taken_at(busy2, 0) != x + 1) begin
      if (closed_edges(x, 1) != "")
        fail($sformatf("pay_tready 0 at +1 after the first busy-tid first beat of 8 bytes, so the second came at +%0d",
                       taken_at(busy2, 0) - x));
      else
        fail($sformatf("bench stimulus: second busy-tid first beat taken %0d edges after the first, 1 intended",
                       taken_at(busy2, 0) - x));
    end
    taken_text = "";
    for (int k = 4; k < 20; k++) begin
      longint t;
      t = taken_at(stream, k);
      if (t > x && t <= x + 4)
        taken_text = {taken_text, $sformatf(" +%0d", t - x)};
    end
    $display("bench: %s: busy-tid first beat at edge %0d, connection 45's beats taken at%s", case_name, x,
             taken_text);
    for (int k = 2; k <= 3; k++)
      if (ready_log.exists(x + k) && ready_log[x + k] !== 1'b1)
        fail($sformatf("pay_tready 0 at edge %0d, %0d after the busy-tid first beat, ahead of its padding", x + k,
                       k));
    if (ready_log.exists(x + 4) && ready_log[x + 4] !== 1'b0)
      fail($sformatf("pay_tready 1 at edge %0d, the fourth after the busy-tid first beat, with padding to do", x + 4));
    end_case();
    note_result($sformatf("%0d output beats of connection 45 timed, %0d not 6 cycles after their payload beat; %s",
                          timed_checked, timed_late, return_note(cut)));
  endtask

  // Tid 0 of connection 40 at its stated length of 64 without pay_tlast, then a first beat on tid 0 for 41
  task automatic done_tid_reuse_case(input bit long_response, input int gap);
    int done;
    int busy;
    begin_case($sformatf("done_tid_reuse %0d bytes, gap %0d", long_response ? 96 : 64, gap));
    write_transmit(10'd40, 32'h0000_0040);
    write_transmit(10'd41, 32'h0000_4100);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    // Reaching the length on a beat without pay_tlast makes the response long, so both variants expect code 5
    done = add_response(10'd40, 0, 64, long_response ? 96 : 64, 0, LONG, 0);
    busy = add_response(10'd41, 0, 32, 32, 1, DROPPED, 0);
    queue_beats(done, beats_left(done));
    queue_beats(busy, 1);
    script[script.size() - 1].idle_before = gap - 1;
    drive_script();
    end_case();
    note_result($sformatf("first beat on tid 0 %0d edges after its last beat: %s", gap, return_note(done)));
  endtask

  // Tid 0 of connection 40 at its stated length without pay_tlast, then a first beat on tid 0 beside connection 45's
  // timed stream. With seg_tready at 1 and nothing padded, only a beat's output beats beyond its first explain a
  // closure. The port counts a dropped first beat of at most 104 bytes from its stated length before its checks, so
  // those edges are counted apart.
  int done_closures = 0;
  int done_counted = 0;
  int done_unlisted = 0;
  int done_unlisted_cases = 0;
  string done_unlisted_offsets = "";

  function automatic string relative(input longint offset);
    if (offset < 0)
      return $sformatf("%0d", offset);
    return $sformatf("+%0d", offset);
  endfunction

  // Extra output beats of each payload beat, markers off
  function automatic void extra_outputs(input int length, input int sent, ref int extra [$]);
    int count [$];
    output_makers('0, 9'd0, MSS, 0, length, sent);
    for (int k = 0; k < (sent + 31) / 32; k++)
      count.push_back(0);
    foreach (makers[i])
      if (makers[i] >= 0)
        count[makers[i]]++;
    extra.delete();
    foreach (count[k])
      extra.push_back(count[k] > 1 ? count[k] - 1 : 0);
  endfunction

  task automatic done_tid_timing_case(input bit long_response, input int gap, input logic [9:0] busy_conn,
                                      input int busy_length);
    int done;
    int stream;
    int busy;
    int stream_beats;
    int done_beats;
    int done_extra [$];
    int stream_extra [$];
    int case_unlisted;
    int busy_extra;
    longint last_done;
    longint x;
    longint first_edge;
    longint last_edge;
    string closed;
    begin_case($sformatf("done_tid_timing %0d bytes, connection %0d, %0d-byte first beat, gap %0d",
                         long_response ? 96 : 64, busy_conn, busy_length, gap));
    write_transmit(10'd40, 32'h0000_0040);
    write_transmit(busy_conn, 32'h0000_4100);
    write_transmit(10'd45, 32'h0450_0000);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    done = add_response(10'd40, 0, 64, long_response ? 96 : 64, 0, LONG, 0);
    stream = add_response(10'd45, 1, 1280, 1280, 1, WHOLE, 1);
    busy = add_response(busy_conn, 0, busy_length, busy_length, 1, DROPPED, 0);
    done_beats = beats_left(done);
    stream_beats = beats_left(stream);
    extra_outputs(64, long_response ? 96 : 64, done_extra);
    extra_outputs(1280, 1280, stream_extra);
    busy_extra = (20 + busy_length + (4 - busy_length % 4) % 4 + 4 + 31) / 32 - 1;

    // Stream and tid 0, the gap, the first beat on tid 0, the rest
    interleave(done, done_beats, stream, done_beats);
    queue_beats(stream, gap - 1);
    queue_beats(busy, 1);
    queue_beats(stream, beats_left(stream));
    drive_script();

    // Closed edges and their causes
    last_done = taken_at(done, done_beats - 1);
    x = taken_at(busy, 0);
    first_edge = script[0].taken;
    last_edge = script[script.size() - 1].taken;
    closed = "";
    case_unlisted = 0;
    for (longint e = first_edge + 1; e <= last_edge; e++) begin
      int s_before;
      int extra;
      if (!ready_log.exists(e) || ready_log[e] === 1'b1)
        continue;
      s_before = -1;
      foreach (script[s])
        if (script[s].taken < e)
          s_before = s;
      extra = 0;
      if (s_before >= 0 && script[s_before].response == done)
        extra = done_extra[script[s_before].index];
      else if (s_before >= 0 && script[s_before].response == stream)
        extra = stream_extra[script[s_before].index];
      done_closures++;
      if (s_before >= 0 && e - script[s_before].taken <= extra) begin
        closed = {closed, " ", relative(e - last_done)};
      end else if (s_before >= 0 && script[s_before].response == busy && e - x <= busy_extra) begin
        closed = {closed, " ", relative(e - last_done), " (counted from the dropped beat's length)"};
        done_counted++;
      end else begin
        closed = {closed, " ", relative(e - last_done), " (no listed reason)"};
        case_unlisted++;
        done_unlisted++;
        done_unlisted_offsets = {done_unlisted_offsets, $sformatf(" %0d/%0d:+%0d", busy_conn, gap, e - x)};
        fail($sformatf("pay_tready 0 at edge %0d, %0d after tid 0's last beat and %0d after the first beat on tid 0, for no listed reason",
                       e, e - last_done, e - x));
      end
    end
    if (case_unlisted > 0)
      done_unlisted_cases++;
    $display("bench: %s: tid 0's last beat at edge %0d, first beat on tid 0 at +%0d, pay_tready 0 at%s",
             case_name, last_done, x - last_done, closed == "" ? " no edge" : closed);
    end_case();
    note_result($sformatf("first beat on tid 0 %0d edges after its last beat, %0d unlisted closures, %0d of %0d output beats of connection 45 late; %s",
                          x - last_done, case_unlisted, timed_late, timed_checked, return_note(done)));
  endtask

  // Ends that never meet: two short ends far apart, a busy-tid end alone, a long response ended by pay_tlast and
  // its tid used again, and a short end beside a timed stream
  task automatic ends_apart_case();
    int a;
    int b;
    int busy;
    int stream;
    int cut;
    int again;
    begin_case("ends_apart");
    write_transmit(CONN_A, 32'h1670_0000);
    write_transmit(CONN_B, 32'h1660_0000);
    write_transmit(10'd168, 32'h1680_0000);
    write_transmit(10'd40, 32'h0400_0000);
    write_transmit(10'd41, 32'h0410_0000);
    write_transmit(10'd45, 32'h0450_0000);
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    // Two short ends with tid 1's padding done before tid 0's pay_tlast
    a = add_response(CONN_A, 1, LENGTH_A, SENT_A, 1, SHORT, 0);
    b = add_response(CONN_B, 0, LENGTH_B, SENT_B, 1, SHORT, 0);
    interleave(a, beats_left(a), b, beats_left(b) - 1);
    queue_beats(b, 1);
    script[script.size() - 1].idle_before = 60;
    drive_script();
    wait_drained("short ends far apart padded");

    // A busy-tid first beat on tid 1 alone, while tid 0 carries a whole response
    script.delete();
    a = add_response(CONN_A, 1, LENGTH_A, 448, 0, SHORT, 0);
    b = add_response(CONN_B, 0, LENGTH_B, LENGTH_B, 1, WHOLE, 0);
    busy = add_response(10'd168, 1, 8, 8, 1, DROPPED, 0);
    interleave(a, beats_left(a), b, 20);
    queue_beats(busy, 1);
    queue_beats(b, beats_left(b));
    drive_script();
    wait_drained("busy-tid end alone padded");

    // A long response ended by pay_tlast, then its tid used again, and a short end beside a timed stream
    script.delete();
    cut = add_response(10'd40, 0, 64, 96, 1, LONG, 0);
    queue_beats(cut, beats_left(cut));
    drive_script();
    wait_drained("long response ended");
    script.delete();
    again = add_response(10'd41, 0, 100, 100, 1, WHOLE, 0);
    queue_beats(again, beats_left(again));
    drive_script();
    wait_drained("tid 0 used again");
    script.delete();
    cut = add_response(10'd40, 0, 2000, 108, 1, SHORT, 0);
    stream = add_response(10'd45, 1, 640, 640, 1, WHOLE, 1);
    interleave(cut, 4, stream, 4);
    queue_beats(stream, beats_left(stream));
    drive_script();
    end_case();
    note_result($sformatf("%0d output beats of connection 45 timed beside a short end, %0d not 6 cycles after %s",
                          timed_checked, timed_late, "their payload beat"));
  endtask

  // Segment beats from one edge to another, as offset:tid counted from a base edge
  function automatic string segment_beats_between(input longint base, input int from_offset, input int to_offset);
    string text;
    text = "";
    foreach (segment_edges[i])
      if (segment_edges[i] >= base + from_offset && segment_edges[i] <= base + to_offset)
        text = {text, $sformatf(" %0d:tid%0d", segment_edges[i] - base, segment_tids[i])};
    return text;
  endfunction

  // Compare the edge at which each scripted beat was taken with the one intended, counted from the first beat
  function automatic void check_taken(input int intended [$]);
    longint base;
    base = script[0].taken;
    foreach (script[s])
      if (s < intended.size() && script[s].taken - base != intended[s]) begin
        string closed;
        closed = closed_edges(base, intended[s]);
        if (closed != "")
          closed = {", pay_tready 0 at", closed};
        fail($sformatf("bench stimulus: %s beat %0d taken at edge %0d, %0d intended%s", label(script[s].response),
                       script[s].index, script[s].taken - base, intended[s], closed));
      end
  endfunction

  // The padding of a response cut by a busy-tid first beat at x closes the port from x + 4, not before
  function automatic void judge_padding_closure(input longint x);
    $display("bench: %s: pay_tready 0 at%s after the busy-tid first beat at edge %0d", case_name, closed_edges(x, 8), x);
    for (int k = 2; k <= 3; k++)
      if (ready_log.exists(x + k) && ready_log[x + k] !== 1'b1)
        fail($sformatf("pay_tready 0 at edge %0d, %0d after the busy-tid first beat, ahead of its padding", x + k,
                       k));
    if (!ready_log.exists(x + 4) || ready_log[x + 4] !== 1'b0)
      fail($sformatf("pay_tready not 0 at edge %0d, the fourth after the busy-tid first beat, with padding to do",
                     x + 4));
  endfunction

  // Cycles from a payload beat's acceptance to its first output beat, -1 when none was seen
  function automatic int first_output_delay(input longint accepted);
    if (!first_output_of.exists(accepted))
      return -1;
    return int'(first_output_of[accepted] - accepted);
  endfunction

  // Connection 382 on tid 0 given up after five beats and cut at edge 18 by a first beat on its busy tid, while the
  // last beat of connection 383 on tid 1 comes at edge 21, the third edge after the cut
  task automatic third_edge_case();
    int cut;
    int stream;
    int busy;
    int delay;
    longint base;
    longint x;
    int intended [$];
    begin_case("third_edge");
    write_transmit_config(10'd382, 32'h3820_0000, 228, 0, 9'd0);
    write_transmit_config(10'd383, 32'h3830_0000, 2875, 1, 9'd100);
    write_transmit_config(10'd958, 32'h9580_0000, MSS, 0, 9'd0);
    repeat (TRANSMIT_SETTLE) @(negedge clk);

    // Segments of 228 bytes carry 208 payload bytes. Tid 1's stated length ends inside its 32-byte last beat, so
    // the bytes past it make the response long.
    cut = add_response(10'd382, 0, 1343, 160, 0, SHORT, 1);
    stream = add_response(10'd383, 1, 187, 192, 1, LONG, 1);
    busy = add_response(10'd958, 0, 26, 26, 1, DROPPED, 0);

    // Tid 0 at edges 0 to 4, tid 1 at 5 to 9, the busy-tid first beat at 18, tid 1's last beat at 21
    queue_beats(cut, 5);
    queue_beats(stream, 5);
    queue_beats(busy, 1);
    script[script.size() - 1].idle_before = 8;
    queue_beats(stream, 1);
    script[script.size() - 1].idle_before = 2;
    intended = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 18, 21};
    drive_script();
    check_taken(intended);
    base = script[0].taken;
    x = taken_at(busy, 0);
    end_case();
    judge_padding_closure(x);

    delay = first_output_delay(base + 21);
    $display("bench: %s: segment beats from edge 0 to 40 (edge:tid):%s", case_name,
             segment_beats_between(base, 0, 40));
    $display("bench: %s: tid 1's beat of edge 21 first out at edge %0d, 27 expected", case_name, 21 + delay);
    note_result($sformatf("tid 1's beat of edge 21 out at %0d (27 expected), %0d of %0d output beats late; %s",
                          21 + delay, timed_late, timed_checked, return_note(cut)));
  endtask

  // At sixteen contexts, tid 12 given up after four beats and cut by a two-beat first beat on its busy tid, with a
  // beat of tid 9 taken at the third edge after the cut
  task automatic third_edge16_case();
    int cut;
    int stream;
    int busy;
    int rest;
    longint x;
    longint y;
    string taken_text;
    begin_case("third_edge16");
    write_transmit_config(10'd500, 32'h5000_0000, 200, 0, 9'd0);
    write_transmit_config(10'd501, 32'h5010_0000, MSS, 1, 9'd300);
    write_transmit_config(10'd504, 32'h5040_0000, MSS, 0, 9'd0);
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    cut = add_response(10'd500, 12, 1343, 128, 0, SHORT, 1);
    stream = add_response(10'd501, 9, 640, 640, 1, WHOLE, 1);
    busy = add_response(10'd504, 12, 40, 40, 1, DROPPED, 0);

    // Both streams in turn, then the two beats of the first beat on tid 12
    interleave(cut, 4, stream, 5);
    queue_beats(busy, 2);
    drive_script();
    x = taken_at(busy, 0);
    y = taken_at(busy, 1);

    // Offer tid 9's next beat for x + 3, after the second beat of the dropped response
    rest = script.size();
    queue_beats(stream, beats_left(stream));
    if (y >= x + 1 && y <= x + 2)
      script[rest].idle_before = int'(x + 2 - y);
    for (int s = rest; s < script.size(); s++) begin
      offer_beat(script[s]);
      if (script[s].taken < 0)
        break;
    end
    idle_payload();

    taken_text = "";
    for (int s = rest; s < script.size() && script[s].taken <= x + 6; s++)
      taken_text = {taken_text, $sformatf(" +%0d", script[s].taken - x)};
    $display("bench: %s: busy-tid first beat at edge %0d, its second beat at +%0d, tid 9's beats taken at%s", case_name,
             x, y - x, taken_text);
    if (script[rest].taken != x + 3) begin
      string closed;
      closed = closed_edges(x, 3);
      if (closed != "")
        closed = {", pay_tready 0 at", closed};
      fail($sformatf("bench stimulus: tid 9's beat taken at +%0d after the busy-tid first beat, +3 intended%s",
                     script[rest].taken - x, closed));
    end
    end_case();
    judge_padding_closure(x);
    $display("bench: %s: tid 9's beat of edge x + 3 first out %0d cycles after it, 6 expected", case_name,
             first_output_delay(x + 3));
    note_result($sformatf("tid 9's beat of x + 3 out %0d cycles after it (6 expected), %0d of %0d output beats late; %s",
                          first_output_delay(x + 3), timed_late, timed_checked, return_note(cut)));
  endtask

  // Random traffic of whole, short and busy-tid cut responses. Each response starts on a free tid, for its own
  // connection, and at most one response of each transmit bank is in flight. A first beat then never meets another
  // access of its bank, which could make it wait a cycle, so every output beat made from a payload beat is timed.
  int unsigned random_state;
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  typedef struct {
    logic [9:0] conn;
    logic [9:0] drop_conn;
    int bank;
    int length;
    int sent;
    bit has_last;
    ending_t ending;
    int drop_length;
  } plan_t;

  localparam int MSS_CHOICES [12] = '{128, 132, 160, 200, 228, 250, 256, 320, 536, 1460, 2875, 9000};
  int random_cuts = 0;
  int random_third = 0;
  int random_first_checked = 0;
  int random_first_late = 0;

  function automatic pay_item_t lane_item(input int response, input int index);
    pay_item_t item;
    item.response = response;
    item.index = index;
    item.last = responses[response].has_last && index == (responses[response].sent + 31) / 32 - 1;
    item.idle_before = 0;
    item.taken = -1;
    return item;
  endfunction

  task automatic third_edge_random_case(input int unsigned seed, input int count);
    plan_t plan [$];
    int next_conn [4];
    pay_item_t lane [16][$];
    int lane_owner [16];
    int lane_bank [16];
    int bank_owner [4];
    int started;
    int last_started;
    int stall;
    int favour;
    int favoured_tid;
    int gap;
    longint drop_edges [$];
    int drop_tids [$];
    int cuts_near [4];
    int late_near [4];
    begin_case($sformatf("third_edge_random seed %0d", seed));
    random_state = seed;

    // Plan the responses and write every connection's transmit word
    for (int b = 0; b < 4; b++)
      next_conn[b] = 1;
    for (int i = 0; i < count; i++) begin
      plan_t p;
      int kind;
      p.bank = pick(0, 3);
      while (next_conn[p.bank] > 254)
        p.bank = (p.bank + 1) % 4;
      p.conn = 10'(4 * next_conn[p.bank] + p.bank);
      next_conn[p.bank]++;
      p.drop_conn = '0;
      p.drop_length = 0;
      kind = pick(0, 99);
      if (kind < 35) begin
        p.length = pick(33, 1200);
        p.sent = 32 * pick(1, (p.length - 1) / 32);
        p.has_last = 0;
        p.ending = SHORT;
        p.drop_conn = 10'(4 * next_conn[p.bank] + p.bank);
        next_conn[p.bank]++;
        p.drop_length = pick(1, 80);
      end else if (kind < 50) begin
        p.length = pick(2, 1200);
        p.sent = pick(1, p.length - 1);
        p.has_last = 1;
        p.ending = SHORT;
      end else begin
        p.length = pick(1, 1200);
        p.sent = p.length;
        p.has_last = 1;
        p.ending = WHOLE;
      end
      plan.push_back(p);
    end
    foreach (plan[i]) begin
      write_transmit_config(plan[i].conn, next_random(), MSS_CHOICES[pick(0, 11)], pick(0, 1) == 1,
                            9'(pick(0, 511)));
      if (plan[i].drop_length > 0)
        write_transmit_config(plan[i].drop_conn, next_random(), MSS, 0, 9'd0);
    end
    repeat (TRANSMIT_SETTLE) @(negedge clk);
    $display("bench: %s: %0d responses planned, transmit words written", case_name, count);

    // Drive the lanes beat by beat
    for (int t = 0; t < 16; t++)
      lane_owner[t] = -1;
    for (int b = 0; b < 4; b++)
      bank_owner[b] = -1;
    started = 0;
    last_started = 0;
    stall = 0;
    favour = 0;
    favoured_tid = -1;
    gap = 0;
    while (started < count || bank_owner[0] >= 0 || bank_owner[1] >= 0 || bank_owner[2] >= 0 ||
           bank_owner[3] >= 0) begin
      int ready_tids [$];
      int free_tids [$];
      int others [$];
      bit can_start;
      int roll;
      int t;
      pay_item_t item;

      // Free each tid and bank whose response was returned
      for (int k = 0; k < CONTEXTS; k++) begin
        if (lane_owner[k] >= 0 && lane[k].size() == 0 && responses[lane_owner[k]].done_edge >= 0) begin
          bank_owner[lane_bank[k]] = -1;
          lane_owner[k] = -1;
        end
        if (lane_owner[k] < 0)
          free_tids.push_back(k);
        else if (lane[k].size() > 0)
          ready_tids.push_back(k);
      end
      can_start = started < count && bank_owner[plan[started].bank] < 0 && free_tids.size() > 0;

      // Wait for a return when nothing can be offered
      if (!can_start && ready_tids.size() == 0) begin
        idle_payload();
        @(negedge clk);
        stall++;
        if (stall > DRAIN_LIMIT) begin
          fail($sformatf("bench stimulus: no tid or bank freed in %0d cycles, %0d of %0d responses started",
                         DRAIN_LIMIT, started, count));
          break;
        end
        continue;
      end
      stall = 0;

      // Idle now and then, and for the gap drawn after a busy-tid first beat
      roll = pick(0, 99);
      if (gap > 0 || favour == 0 && roll < 10) begin
        if (gap > 0)
          gap--;
        idle_payload();
        @(negedge clk);
        continue;
      end

      // Start the next response, or take the next beat of a lane, keeping to other lanes after a cut
      if (can_start && (ready_tids.size() == 0 || roll < 40)) begin
        int main;
        t = free_tids[pick(0, free_tids.size() - 1)];
        main = add_response(plan[started].conn, t, plan[started].length, plan[started].sent,
                            plan[started].has_last, plan[started].ending, 1);
        for (int k = 0; k < (plan[started].sent + 31) / 32; k++)
          lane[t].push_back(lane_item(main, k));
        if (plan[started].drop_length > 0) begin
          int drop;
          drop = add_response(plan[started].drop_conn, t, plan[started].drop_length, plan[started].drop_length, 1,
                              DROPPED, 0);
          for (int k = 0; k < (plan[started].drop_length + 31) / 32; k++)
            lane[t].push_back(lane_item(drop, k));
        end
        lane_owner[t] = main;
        lane_bank[t] = plan[started].bank;
        bank_owner[plan[started].bank] = t;
        started++;
      end else begin
        foreach (ready_tids[i])
          if (ready_tids[i] != favoured_tid)
            others.push_back(ready_tids[i]);
        if (favour > 0 && others.size() > 0)
          t = others[pick(0, others.size() - 1)];
        else
          t = ready_tids[pick(0, ready_tids.size() - 1)];
      end
      item = lane[t].pop_front();
      offer_beat(item);
      if (item.taken < 0)
        break;
      if (responses[item.response].ending == DROPPED && item.index == 0) begin
        drop_edges.push_back(item.taken);
        drop_tids.push_back(t);
        favour = 3;
        favoured_tid = t;
        gap = pick(0, 2);
      end else if (favour > 0) begin
        favour--;
      end

      // Report progress
      if (started / 50 != last_started / 50 || started == count && last_started != count)
        $display("bench: %s: %0d of %0d responses started by edge %0d, %0d busy-tid first beats, %0d errors so far",
                 case_name, started, count, edges, drop_edges.size(), errors);
      last_started = started;
    end
    idle_payload();

    // Count the cuts with a beat of another response taken at the first, second and third edge after them
    for (int k = 0; k < 4; k++)
      cuts_near[k] = 0;
    foreach (drop_edges[i])
      for (int k = 1; k <= 3; k++)
        if (accepted_response.exists(drop_edges[i] + k) &&
            responses[accepted_response[drop_edges[i] + k]].ending != DROPPED &&
            responses[accepted_response[drop_edges[i] + k]].tid != drop_tids[i])
          cuts_near[k]++;
    end_case();
    for (int k = 0; k < 4; k++)
      late_near[k] = 0;
    foreach (late_accepts[i]) begin
      int offset;
      offset = 0;
      foreach (drop_edges[j])
        if (late_accepts[i] - drop_edges[j] >= 1 && late_accepts[i] - drop_edges[j] <= 3)
          offset = int'(late_accepts[i] - drop_edges[j]);
      late_near[offset]++;
    end
    if (late_accepts.size() > 0)
      $display("bench: %s: late first output beats of payload beats taken at +1: %0d, +2: %0d, +3: %0d after a busy-tid first beat, elsewhere: %0d",
               case_name, late_near[1], late_near[2], late_near[3], late_near[0]);
    random_cuts += drop_edges.size();
    random_third += cuts_near[3];
    random_first_checked += first_checked;
    random_first_late += first_late;
    $display("bench: %s: %0d busy-tid first beats, followed by another response's beat at +1 in %0d, +2 in %0d, +3 in %0d",
             case_name, drop_edges.size(), cuts_near[1], cuts_near[2], cuts_near[3]);
    if (cuts_near[3] == 0)
      fail("bench stimulus: no beat taken at the third edge after a busy-tid first beat, so the case was not made");
    note_result($sformatf("%0d responses, %0d busy-tid cuts (%0d with a beat at +3), %0d of %0d first output beats late, %0d of %0d output beats late",
                          count, drop_edges.size(), cuts_near[3], first_late, first_checked, timed_late,
                          timed_checked));
  endtask


  // Watchdog
  initial begin
    int limit_us;
    limit_us = 500;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    int waited;
    string test_name;
    bit all;
    bit all16;
    test_name = "payload_ends";
    if (CONTEXTS == 16)
      test_name = "payload_ends16";
    void'($value$plusargs("test=%s", test_name));
    damage_byte = $test$plusargs("damage_byte");
    $display("bench: test %s, period %.4f ns, NUM_CONTEXTS %0d", test_name, period_ns, CONTEXTS);
    if (test_name != "payload_ends" && test_name != "short_ends" && test_name != "busy_tid_timing" &&
        test_name != "done_tid_reuse" && test_name != "ends_apart" && test_name != "done_tid_timing" &&
        test_name != "third_edge" && test_name != "third_edge_random" && test_name != "payload_ends16" &&
        test_name != "third_edge16") begin
      $display("bench: no test named %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    all = test_name == "payload_ends";
    all16 = test_name == "payload_ends16";

    // Refuse a sixteen-context test in a build of eight, where its tids would be bad tids
    if ((all16 || test_name == "third_edge16") && CONTEXTS != 16) begin
      $display("bench: test %s needs NUM_CONTEXTS 16, which the payload_ends16 bench builds", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (damage_byte)
      $display("bench: one expected byte of the first response will be damaged");

    // Reset both domains, then wait for the sweep and the tid returns
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (!(hdr_ready === 1'b1 && pay_tready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(hdr_ready === 1'b1 && pay_tready === 1'b1)) begin
      $display("bench: the ports never opened, so no check ran");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ports open %0d cycles after reset", waited);

    if (all || test_name == "short_ends") begin
      for (int d = 1; d <= 3; d++)
        short_ends_plain(d);
      for (int g = 0; g <= 3; g++)
        short_ends_busy_first(g);
      for (int k = 1; k <= 2; k++)
        short_ends_busy_second(k);
    end
    if (all || test_name == "busy_tid_timing") begin
      busy_tid_timing_case(0);
      busy_tid_timing_case(1);
    end
    if (all || test_name == "done_tid_reuse") begin
      done_tid_reuse_case(1, 1);
      done_tid_reuse_case(1, 20);
      done_tid_reuse_case(0, 1);
      done_tid_reuse_case(0, 20);
    end
    if (all || test_name == "ends_apart")
      ends_apart_case();
    if (all || test_name == "third_edge")
      third_edge_case();
    if (all16 || test_name == "third_edge16")
      third_edge16_case();
    if (all || all16 || test_name == "third_edge_random") begin
      third_edge_random_case(32'h1D2C_3B4A, 150);
      third_edge_random_case(32'h0BAD_5EED, 150);
      $display("bench: third_edge_random %0d busy-tid cuts, %0d with another response's beat at +3, %0d of %0d first output beats late",
               random_cuts, random_third, random_first_late, random_first_checked);
    end
    if (test_name == "done_tid_timing") begin
      for (int gap = 1; gap <= 20; gap++) begin
        done_tid_timing_case(1, gap, 10'd41, 32);
        done_tid_timing_case(0, gap, 10'd41, 32);
        done_tid_timing_case(1, gap, 10'd46, 32);
        done_tid_timing_case(0, gap, 10'd46, 32);
        done_tid_timing_case(1, gap, 10'd41, 8);
        done_tid_timing_case(0, gap, 10'd41, 8);
      end
      $display("bench: done_tid_timing %0d closed edges, %0d counted from the dropped first beat's length, %0d for no listed reason in %0d of 120 cases%s",
               done_closures, done_counted, done_unlisted, done_unlisted_cases, done_unlisted_offsets);
    end

    // Summary
    foreach (results[i])
      $display("bench: %s", results[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
