../../rtl/toe_pkg.sv
../../rtl/toe_clock_gate.sv
../../rtl/toe_sram_tx.sv
../../rtl/toe_sram_fq.sv
../../tb/macros/fakeram_256x128.sv
../../tb/macros/fakeram_256x64.sv
../../rtl/toe_tx_state.sv
../../rtl/toe_order.sv
../../rtl/toe_tx_order.sv
tx_store_tb.sv
