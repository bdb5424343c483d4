rtl/message_path.sv
rtl/segmenter.sv
rtl/segmenter_plan.sv
rtl/segmenter_ids.sv
rtl/packet_buffer_write.sv
rtl/packet_buffer.sv
rtl/release_queue.sv
rtl/row_pool.sv
rtl/eth_tx.sv
rtl/regfile_128x64.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
tb/macros/fakeregfile_128x64.sv
tests/unit/message/message_path_tb.sv
