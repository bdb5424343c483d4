rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_root.sv
tests/unit/config/clock_root_tb.sv
