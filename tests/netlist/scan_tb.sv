// Scan chain testbench

module scan_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam real SHIFT_HALF = 5.0;
  localparam real SLOW_CYCLE = 10.0;
  localparam real SLACK = 0.001;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Netlist, chain order, cell states and capture cycles, written from the chain record and the protocol,
  // and the capture period, which is clk's period in design.json
  `include "scan_chains.svh"

  int errors = 0;
  int seed = 1;
  int patterns = 1;
  bit toggle_test_mode = 1'b0;

  // Bits applied to each chain, one per shift, and scan_out sampled before each shift
  logic applied [CHAINS][$];
  logic sampled [CHAINS][$];

  int flush_misses [CHAINS];
  int load_misses [CHAINS];
  int captured_unknown [CHAINS];
  int unload_misses [CHAINS];
  int unload_unknown [CHAINS];
  int capture_changes [CHAINS];

  // Cell states before the last capture pulse and after it
  logic [LONGEST-1:0] before_capture [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  int capture_pulses;

  // Protocol checks
  bit in_test = 1'b0;
  int protocol_errors = 0;
  realtime last_rise = -1.0e6;
  realtime enable_since;
  bit enable_pending = 1'b0;
  realtime pulses [$];

  function automatic bit near(input realtime value, input realtime target);
    return value > target - SLACK && value < target + SLACK;
  endfunction

  // Watch test_mode on every change, not at clock edges, because a toggle between two edges is
  // missed by a clocked property and no timing arc covers it.
  always @(test_mode) begin
    assert (!in_test) else begin
      $error("test_mode changed to %b at %0.4f ns, between the first shift and the last unload",
             test_mode, $realtime);
      protocol_errors++;
    end
  end

  // Check each clk edge against test_mode and the last scan_en change
  // scan_en must change in a slow cycle, so the edges on either side of a change are a shift period apart.
  always @(posedge clk) begin
    if (in_test) begin
      assert (test_mode === 1'b1) else begin
        $error("clk rose at %0.4f ns with test_mode at %b", $realtime, test_mode);
        protocol_errors++;
      end
      if (enable_pending) begin
        assert ($realtime - enable_since >= SLOW_CYCLE - SLACK) else begin
          $error("scan_en changed in a cycle of %0.4f ns between clk edges, not in a slow cycle",
                 $realtime - enable_since);
          protocol_errors++;
        end
      end
      if (scan_en === 1'b0) begin
        pulses.push_back($realtime);
      end
    end
    enable_pending = 1'b0;
    last_rise = $realtime;
  end

  // Each capture pulse is high for half the capture period
  always @(negedge clk) begin
    if (in_test && scan_en === 1'b0) begin
      assert (near($realtime - last_rise, CAPTURE_PERIOD / 2)) else begin
        $error("capture pulse high for %0.4f ns, not half of %0.4f ns", $realtime - last_rise, CAPTURE_PERIOD);
        protocol_errors++;
      end
    end
  end

  // Launch and capture: exactly two clk pulses one capture period apart while scan_en is 0
  always @(scan_en) begin
    if (in_test) begin
      enable_since = last_rise;
      enable_pending = 1'b1;
      if (scan_en === 1'b1) begin
        assert (pulses.size() == 2) else begin
          $error("%0d clk pulses with scan_en at 0, expected a launch and a capture pulse", pulses.size());
          protocol_errors++;
        end
        if (pulses.size() == 2) begin
          assert (near(pulses[1] - pulses[0], CAPTURE_PERIOD)) else begin
            $error("launch and capture edges %0.4f ns apart, expected %0.4f ns", pulses[1] - pulses[0],
                   CAPTURE_PERIOD);
            protocol_errors++;
          end
        end
      end
      pulses.delete();
    end
  end

  // tck is held through capture
  always @(posedge tck) begin
    if (in_test) begin
      assert (scan_en === 1'b1) else begin
        $error("tck rose at %0.4f ns with scan_en at %b", $realtime, scan_en);
        protocol_errors++;
      end
    end
  end

  // Shift once with the given scan_in bits
  // Inputs change 1 ns after the falling edge, away from the falling-edge cells at the head of a chain.
  task automatic shift_once(input logic [CHAINS-1:0] bits);
    #1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[SCAN_BIT[chain]] = bits[chain];
      applied[chain].push_back(bits[chain]);
    end
    #(SHIFT_HALF - 2.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sampled[chain].push_back(scan_out[SCAN_BIT[chain]]);
    end
    #1.0;
    clk = 1'b1;
    tck = 1'b1;
    #(SHIFT_HALF);
    clk = 1'b0;
    tck = 1'b0;
  endtask

  task automatic clear_history();
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain].delete();
      sampled[chain].delete();
    end
  endtask

  // Cell k holds the bit applied k shifts before the last, inverted k + 1 times
  task automatic check_load(input string label);
    int shifts;
    logic expected;
    logic [LONGEST-1:0] state;
    #0.5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = applied[chain].size();
      state = cell_state[chain];
      for (int stage = 0; stage < LENGTH[chain]; stage++) begin
        expected = applied[chain][shifts - 1 - stage] ^ ~stage[0];
        if (state[stage] !== expected) begin
          if (load_misses[chain] < 3) begin
            $display("  %s: chain %0d cell %0d holds %b, expected %b", label, chain, stage, state[stage], expected);
          end
          load_misses[chain]++;
        end
      end
    end
  endtask

  // Count the cells that captured an unknown at the capture pulse, and the cells that it changed
  // The bench has no model of the logic between the two pulses, so captured values are not compared
  // with expected responses. The unload is compared with what the cells held after the capture pulse.
  task automatic check_capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int stage = 0; stage < LENGTH[chain]; stage++) begin
        if ($isunknown(captured[chain][stage])) begin
          if (captured_unknown[chain] < 3) begin
            $display("  capture: chain %0d cell %0d holds %b", chain, stage, captured[chain][stage]);
          end
          captured_unknown[chain]++;
        end else if (captured[chain][stage] !== before_capture[chain][stage]) begin
          capture_changes[chain]++;
        end
      end
    end
  endtask

  // A bit applied at shift n leaves the chain before shift n + LENGTH, inverted once by each cell
  task automatic check_flush();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$isunknown(sampled[chain][0])) begin
        $display("  flush: chain %0d gave %b before the first shift, so the start was not unknown", chain,
                 sampled[chain][0]);
        flush_misses[chain]++;
      end
      for (int shift = LENGTH[chain]; shift < sampled[chain].size(); shift++) begin
        expected = applied[chain][shift - LENGTH[chain]] ^ PARITY[chain];
        if (sampled[chain][shift] !== expected) begin
          if (flush_misses[chain] < 3) begin
            $display("  flush: chain %0d before shift %0d gave %b, expected %b", chain, shift,
                     sampled[chain][shift], expected);
          end
          flush_misses[chain]++;
        end
      end
    end
  endtask

  // Every bit that leaves during an unload must be known and equal the captured state
  // Before shift n the output shows cell LENGTH - 1 - n, inverted once for each shift, and after
  // LENGTH shifts the bits of the next load, as in the flush.
  task automatic check_unload();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < sampled[chain].size(); shift++) begin
        if ($isunknown(sampled[chain][shift])) begin
          if (unload_unknown[chain] < 3) begin
            $display("  unload: chain %0d gave %b before shift %0d", chain, sampled[chain][shift], shift);
          end
          unload_unknown[chain]++;
        end
        if (shift < LENGTH[chain]) begin
          expected = captured[chain][LENGTH[chain] - 1 - shift] ^ shift[0];
        end else begin
          expected = applied[chain][shift - LENGTH[chain]] ^ PARITY[chain];
        end
        if (sampled[chain][shift] !== expected) begin
          if (unload_misses[chain] < 3) begin
            $display("  unload compare: chain %0d gave %b before shift %0d, expected %b", chain,
                     sampled[chain][shift], shift, expected);
          end
          unload_misses[chain]++;
        end
      end
    end
  endtask

  task automatic random_load();
    logic [CHAINS-1:0] bits;
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom);
      end
      shift_once(bits);
    end
  endtask

  // Apply the protocol's capture cycles with tck held
  // Every macro output is held unknown through the capture, because what a model returns after the
  // random accesses of the shift depends on the pattern.
  task automatic capture();
    unknown_macros(1'b1);
    capture_pulses = 0;
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      fork
        if (ENABLE_TO[cycle] >= 0) begin
          #(ENABLE_AT[cycle]);
          scan_en = ENABLE_TO[cycle][0];
        end
        if (CLOCK_PULSE[cycle]) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            before_capture[chain] = cell_state[chain];
          end
          clk = 1'b1;
          #(CYCLE_PERIOD[cycle] / 2);
          clk = 1'b0;
          capture_pulses++;
          #(SLACK);
          for (int chain = 0; chain < CHAINS; chain++) begin
            captured[chain] = cell_state[chain];
          end
        end
        if (toggle_test_mode && cycle == 0) begin
          #(CYCLE_PERIOD[cycle] / 2);
          test_mode = 1'b0;
          #1.0;
          test_mode = 1'b1;
        end
        #(CYCLE_PERIOD[cycle]);
      join
    end
    unknown_macros(1'b0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    toggle_test_mode = $test$plusargs("toggle_test_mode");
    process::self().srandom(seed);
    drive_inputs();
    $display("scan: %0d chains, longest %0d cells, %0d macros, seed %0d, %0d patterns, %0d capture cycles",
             CHAINS, LONGEST, MACROS, seed, patterns, CAPTURE_CYCLES);

    // Set test_mode a slow cycle before the first shift
    test_mode = 1'b1;
    #(SLOW_CYCLE);
    in_test = 1'b1;

    // Flush 0011 through every chain from the unknown start
    for (int step = 0; step < LONGEST + 16; step++) begin
      shift_once({CHAINS{step[1]}});
    end
    check_flush();
    check_load("after flush");
    clear_history();

    // Load, capture and unload while the next pattern loads
    random_load();
    for (int pattern = 0; pattern < patterns; pattern++) begin
      check_load($sformatf("load %0d", pattern));
      capture();
      $display("capture %0d: %0d clk pulses", pattern, capture_pulses);
      check_capture();
      clear_history();
      random_load();
      check_unload();
    end
    in_test = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d flush %s load %s captured_x %0d unload %s unload_x %0d changed %0d", chain,
               LENGTH[chain], flush_misses[chain] == 0 ? "ok" : "miss", load_misses[chain] == 0 ? "ok" : "miss",
               captured_unknown[chain], unload_misses[chain] == 0 ? "ok" : "miss", unload_unknown[chain],
               capture_changes[chain]);
      errors += flush_misses[chain] + load_misses[chain] + captured_unknown[chain] + unload_misses[chain] +
                unload_unknown[chain];
    end

    // A capture pulse that changes no cell has tested nothing at speed
    if (capture_changes.sum() == 0) begin
      $display("  capture: the capture pulse changed no cell in any chain");
      errors++;
    end
    $display("PROTOCOL %0d errors", protocol_errors);
    errors += protocol_errors;
    if (errors != 0) begin
      $display("SCAN FAIL %0d misses", errors);
      $fatal(1, "scan check failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
