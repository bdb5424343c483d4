{
 "top": "creekbed",
 "files": [
  "rtl/align_control.sv",
  "rtl/align_lane.sv",
  "rtl/beam_combine.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_root.sv",
  "rtl/cmul.sv",
  "rtl/combiner_tree.sv",
  "rtl/compressor.sv",
  "rtl/compressor_mantissa.sv",
  "rtl/config_fifo.sv",
  "rtl/config_regs.sv",
  "rtl/creekbed.sv",
  "rtl/eth_tx.sv",
  "rtl/lane.sv",
  "rtl/lane_beam.sv",
  "rtl/lane_weights.sv",
  "rtl/message_path.sv",
  "rtl/packet_buffer.sv",
  "rtl/packet_buffer_write.sv",
  "rtl/regfile_128x64.sv",
  "rtl/release_queue.sv",
  "rtl/row_pool.sv",
  "rtl/reset_sync.sv",
  "rtl/rma_parser.sv",
  "rtl/segmenter.sv",
  "rtl/segmenter_ids.sv",
  "rtl/segmenter_plan.sv",
  "rtl/slot_inputs.sv",
  "rtl/sram_256x128.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.678168,
   "target_ns": 0.678168
  },
  {
   "port": "eth_clk",
   "period_ns": 3.10303,
   "target_ns": 3.10303
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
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
   "port": "eth_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "creekbed_tb",
  "files": [
   "tb/creekbed_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 14,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=skew +seed=2",
   "+test=lock +seed=3",
   "+test=core_reset +seed=4",
   "+test=eth_reset +seed=5",
   "+test=window +seed=6",
   "+test=weights +seed=7",
   "+test=parser +seed=8",
   "+test=crossing +seed=9",
   "+test=resets +seed=10",
   "+test=ids +seed=11",
   "+test=mac_limit +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/creekbed.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64",
  "lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/creekbed_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_subcarrier",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
