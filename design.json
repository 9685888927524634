{
 "top": "toe_engine",
 "files": [
  "rtl/toe_pkg.sv",
  "rtl/toe_seg_pkg.sv",
  "rtl/toe_ack_build.sv",
  "rtl/toe_cfg.sv",
  "rtl/toe_clock_gate.sv",
  "rtl/toe_crc32c.sv",
  "rtl/toe_ctx_table.sv",
  "rtl/toe_engine.sv",
  "rtl/toe_hdr_ingest.sv",
  "rtl/toe_mbist.sv",
  "rtl/toe_order.sv",
  "rtl/toe_realign.sv",
  "rtl/toe_reset_sync.sv",
  "rtl/toe_seg_control.sv",
  "rtl/toe_seg_fold.sv",
  "rtl/toe_seg_input.sv",
  "rtl/toe_seg_setup.sv",
  "rtl/toe_segmenter.sv",
  "rtl/toe_sram_fq.sv",
  "rtl/toe_sram_rx.sv",
  "rtl/toe_sram_tx.sv",
  "rtl/toe_sync.sv",
  "rtl/toe_tap.sv",
  "rtl/toe_tx_order.sv",
  "rtl/toe_tx_state.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.1111,
   "target_ns": 1.1111
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "toe_tb",
  "files": [
   "tb/toe_tb_pkg.sv",
   "tb/toe_scoreboard.sv",
   "tb/toe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=stalls",
   "+test=contexts",
   "+test=violations",
   "+test=ordering",
   "+test=bist +sram_fault=u_rx_bank[7] +fault_macro=7",
   "+test=window,cases",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=serial,reset_offered,fence_start,padding"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/toe_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
