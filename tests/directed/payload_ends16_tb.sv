// Payload end testbench at sixteen contexts

`define PAYLOAD_ENDS_CONTEXTS 16
`include "tests/directed/payload_ends_tb.sv"

module payload_ends16_tb;

  payload_ends_tb bench ();

endmodule
