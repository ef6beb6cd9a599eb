{
 "top": "warp_engine",
 "files": [
  "rtl/common/warp_pkg.sv",
  "rtl/common/cdc_sync.sv",
  "rtl/common/cfg_transfer.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/ring_node.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/common/status_transfer.sv",
  "rtl/lane/bicubic_filter.sv",
  "rtl/lane/coef_store.sv",
  "rtl/lane/decoder_8b10b.sv",
  "rtl/lane/deskew_buffer.sv",
  "rtl/lane/elastic_buffer.sv",
  "rtl/lane/lane_capture.sv",
  "rtl/lane/lane_datapath.sv",
  "rtl/lane/lane_link.sv",
  "rtl/lane/lane_ring_regs.sv",
  "rtl/lane/symbol_aligner.sv",
  "rtl/lane/tap_select.sv",
  "rtl/lane/warp_lane.sv",
  "rtl/lane/window_control.sv",
  "rtl/top/bank_arbiter.sv",
  "rtl/top/bank_array.sv",
  "rtl/top/deskew_control.sv",
  "rtl/top/mv_table.sv",
  "rtl/top/output_collector.sv",
  "rtl/top/packet_parser.sv",
  "rtl/top/pose_buffer.sv",
  "rtl/top/reset_copy.sv",
  "rtl/top/strip_writer.sv",
  "rtl/top/top_ring_regs.sv",
  "rtl/top/warp_engine.sv",
  "rtl/top/window_scheduler.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "lane_rclk_0",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_1",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_2",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_3",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_4",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_5",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_6",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "lane_rclk_7",
   "period_ns": 2.499,
   "target_ns": 2.499
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "warp_engine_tb",
  "files": [
   "tb/link_code_pkg.sv",
   "tb/warp_ref_pkg.sv",
   "views/lane_phy/lane_phy.sv",
   "tb/host_model.sv",
   "tb/output_monitor.sv",
   "tb/pose_driver.sv",
   "tb/ring_driver.sv",
   "tb/warp_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/model_case.memh"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=resets",
   "+test=offsets",
   "+test=one_eye",
   "+test=motion",
   "+test=shift_rows",
   "+test=realign",
   "+test=stall",
   "+test=errors",
   "+test=config",
   "+test=model"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/warp_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "warp_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/warp_engine.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}