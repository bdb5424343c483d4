rtl/reset_sync.sv
rtl/cmul.sv
rtl/lane_beam.sv
rtl/lane_weights.sv
rtl/lane.sv
tests/unit/lane/lane_tb.sv
