{
 "top": "lane",
 "files": [
  "rtl/cmul.sv",
  "rtl/lane.sv",
  "rtl/lane_beam.sv",
  "rtl/lane_weights.sv",
  "rtl/reset_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.678168,
   "target_ns": 0.678168
  },
  {
   "port": "lane_clk",
   "period_ns": 2.034505,
   "target_ns": 2.034505
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "creekbed_tb",
  "files": [
   "rtl/align_control.sv",
   "rtl/align_lane.sv",
   "rtl/beam_combine.sv",
   "rtl/clock_mux.sv",
   "rtl/clock_root.sv",
   "rtl/combiner_tree.sv",
   "rtl/compressor.sv",
   "rtl/compressor_mantissa.sv",
   "rtl/config_fifo.sv",
   "rtl/config_regs.sv",
   "rtl/creekbed.sv",
   "rtl/eth_tx.sv",
   "rtl/message_path.sv",
   "rtl/packet_buffer.sv",
   "rtl/packet_buffer_write.sv",
   "rtl/regfile_128x64.sv",
   "rtl/release_queue.sv",
   "rtl/row_pool.sv",
   "rtl/rma_parser.sv",
   "rtl/segmenter.sv",
   "rtl/segmenter_ids.sv",
   "rtl/segmenter_plan.sv",
   "rtl/slot_inputs.sv",
   "rtl/sram_256x128.sv",
   "rtl/sync_2ff.sv",
   "tb/creekbed_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1"
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/creekbed.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lane_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
