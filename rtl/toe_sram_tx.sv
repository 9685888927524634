// Transmit-state SRAM wrapper

module toe_sram_tx (
  input  logic         clk,
  input  logic         test_mode,

  // Functional port
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,

  // Read offered for a port start, ahead of en, we and addr, unless port_hold cancels it. port_clear must be the
  // complement of port_hold. The defaults leave the functional port alone in charge.
  input  logic         port_offer = 1'b0,
  input  logic         port_hold = 1'b0,
  input  logic         port_clear = 1'b1,
  input  logic [7:0]   port_addr = 8'd0,

  // Test bus
  input  logic         mem_test_en,
  input  logic         mem_test_wr,
  input  logic         mem_test_rd,
  input  logic [7:0]   mem_test_addr,
  input  logic         mem_test_bit,
  input  logic         mem_test_cmp,
  input  logic         mem_test_expect,
  output logic         mem_test_fail
);

  localparam int WIDTH = 128;
  localparam int FOLD_WIDTH = 10;

  logic             test_en_q;
  logic             test_wr_q;
  logic             test_rd_q;
  logic [7:0]       test_addr_q;
  logic             test_one_q;
  logic             test_cmp_q;
  logic             test_expect_q;
  logic             test_read_q;

  (* dont_touch *) logic       macro_ce;
  (* dont_touch *) logic       macro_we;
  (* dont_touch *) logic [7:0] macro_addr;
  logic [WIDTH-1:0] macro_wd;
  logic [WIDTH-1:0] macro_rd;

  (* dont_touch *) logic [FOLD_WIDTH-1:0] fold;
  logic [WIDTH-1:0]      bypass_d;
  logic [WIDTH-1:0]      bypass_q;
  logic                  bypass_clk;

  // Register the test bus
  always_ff @(posedge clk) begin
    test_en_q <= mem_test_en;
    test_wr_q <= mem_test_wr;
    test_rd_q <= mem_test_rd;
    test_addr_q <= mem_test_addr;
    test_one_q <= mem_test_en & mem_test_bit;
    test_cmp_q <= mem_test_cmp;
    test_expect_q <= mem_test_expect;
  end

  // Select the macro inputs
  // The port's offer is chosen after the test bus, and the hold pair, the latest signals, only chooses between the
  // held and the offered inputs. Both choices are kept as nets, so that synthesis leaves one AND-OR gate after the
  // hold pair.
  logic                  offer_take;
  (* keep *) logic       held_ce;
  (* keep *) logic       held_we;
  (* keep *) logic [7:0] held_addr;
  (* keep *) logic       offer_ce;
  (* keep *) logic       offer_we;
  (* keep *) logic [7:0] offer_addr;

  assign held_ce = test_en_q ? (test_wr_q | test_rd_q) : en;
  assign held_we = test_en_q ? test_wr_q : we;
  assign held_addr = test_en_q ? test_addr_q : addr;

  assign offer_take = port_offer && !test_en_q;
  assign offer_ce = offer_take || held_ce;
  assign offer_we = !offer_take && held_we;
  assign offer_addr = offer_take ? port_addr : held_addr;

  assign macro_ce = (port_hold && held_ce) || (port_clear && offer_ce);
  assign macro_we = (port_hold && held_we) || (port_clear && offer_we);
  assign macro_addr = ({8{port_hold}} & held_addr) | ({8{port_clear}} & offer_addr);

  // Write data takes one AND-OR gate per bit, because the test enable fans out to every bit
  assign macro_wd = (wr_data & ~{WIDTH{test_en_q}}) | {WIDTH{test_one_q}};

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wd),
    .rd_out (macro_rd)
  );

  // Scan bypass
  // The macro holds unknown words that would corrupt the scan response signature
  // (An Industrial Case Study for X-Canceling MISR, section 1), so in test_mode the
  // read data comes from this register, which observes every macro input.
  // Fold a copy of the macro inputs, from gates of its own, so that the macro pins do not also drive the XOR gates.
  assign fold = ({FOLD_WIDTH{port_hold}} & {held_ce, held_we, held_addr})
              | ({FOLD_WIDTH{port_clear}} & {offer_ce, offer_we, offer_addr});

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bypass_d[i] = macro_wd[i] ^ fold[i % FOLD_WIDTH];
    end
  end

  // Open the gate in test mode and while the test bus owns the macro. A constant enable
  // would stop the clock here in functional timing and leave the register unclocked.
  toe_clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (test_en_q),
    .test_mode(test_mode),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= bypass_d;
  end

  assign rd_data = test_mode ? bypass_q : macro_rd;

  // Compare the test read
  always_ff @(posedge clk) begin
    test_read_q <= test_en_q & test_rd_q;
    mem_test_fail <= test_cmp_q & test_read_q & (|(rd_data ^ {WIDTH{test_expect_q}}));
  end

endmodule
