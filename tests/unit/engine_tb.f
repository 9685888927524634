../../rtl/toe_pkg.sv
../../rtl/toe_seg_pkg.sv
../../rtl/toe_ack_build.sv
../../rtl/toe_cfg.sv
../../rtl/toe_clock_gate.sv
../../rtl/toe_crc32c.sv
../../rtl/toe_ctx_table.sv
../../rtl/toe_engine.sv
../../rtl/toe_hdr_ingest.sv
../../rtl/toe_mbist.sv
../../rtl/toe_order.sv
../../rtl/toe_realign.sv
../../rtl/toe_reset_sync.sv
../../rtl/toe_seg_control.sv
../../rtl/toe_seg_fold.sv
../../rtl/toe_seg_input.sv
../../rtl/toe_seg_setup.sv
../../rtl/toe_segmenter.sv
../../rtl/toe_sram_fq.sv
../../rtl/toe_sram_rx.sv
../../rtl/toe_sram_tx.sv
../../rtl/toe_sync.sv
../../rtl/toe_tap.sv
../../rtl/toe_tx_order.sv
../../rtl/toe_tx_state.sv
../../tb/macros/fakeregfile_128x64.sv
../../tb/macros/fakeram_256x128.sv
../../tb/macros/fakeram_256x64.sv
../../tb/toe_tb_pkg.sv
../../tb/toe_scoreboard.sv
engine_tb.sv
