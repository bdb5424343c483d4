rtl/sram_256x128.sv
tb/macros/fakeram_256x128.sv
rtl/align_lane.sv
rtl/align_control.sv
rtl/combiner_tree.sv
rtl/compressor_mantissa.sv
rtl/compressor.sv
rtl/beam_combine.sv
tests/unit/combine/beam_combine_tb.sv
