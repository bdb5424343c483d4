rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/rma_parser.sv
rtl/config_fifo.sv
rtl/config_regs.sv
tests/unit/config/config_path_tb.sv
