// Global configuration registers

module toe_cfg
  import toe_pkg::*;
#(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic        clk,
  input  logic        rst,

  // Access from the header pipeline
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // Events and status
  input  logic        viol_pulse,
  input  logic        short_pulse,
  input  logic [9:0]  fence_free,
  input  logic        ports_open,
  input  logic        bist_active,
  input  logic        bist_quiesce
);

  localparam logic [15:0] ID_CODE = 16'h70E1;
  localparam logic [7:0] ID_VERSION = 8'h02;

  logic [15:0] violations_q;
  logic [15:0] short_q;
  logic [31:0] scratch_q;
  logic [31:0] rdata_q;

  // Decode the write
  logic write_violations;
  logic write_short;
  logic write_scratch;

  assign write_violations = cfg_valid & cfg_write & (cfg_addr == REG_VIOLATIONS);
  assign write_short = cfg_valid & cfg_write & (cfg_addr == REG_SHORT);
  assign write_scratch = cfg_valid & cfg_write & (cfg_addr == REG_SCRATCH);

  // Saturating event counters
  // A write clears the counter, and an event in the same cycle still counts.
  logic [15:0] violations_base;
  logic [15:0] short_base;

  assign violations_base = write_violations ? '0 : violations_q;
  assign short_base = write_short ? '0 : short_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      violations_q <= '0;
      short_q <= '0;
      scratch_q <= '0;
    end else begin
      violations_q <= violations_base + {15'd0, viol_pulse & (violations_base != '1)};
      short_q <= short_base + {15'd0, short_pulse & (short_base != '1)};
      if (write_scratch) begin
        scratch_q <= cfg_wdata;
      end
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      REG_ID:         read_value = {ID_CODE, ID_VERSION, 8'(NUM_CONTEXTS)};
      REG_STATUS:     read_value = {29'd0, bist_quiesce & ~bist_active, bist_active, ports_open};
      REG_VIOLATIONS: read_value = {16'd0, violations_q};
      REG_SHORT:      read_value = {16'd0, short_q};
      REG_FENCE_FREE: read_value = {22'd0, fence_free};
      REG_SCRATCH:    read_value = scratch_q;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= (cfg_valid & ~cfg_write) ? read_value : '0;
    end
  end

  assign cfg_rdata = rdata_q;

endmodule
