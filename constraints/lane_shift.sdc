# scan clock
# In shift the root multiplexers of the top send scan_clk into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# Shift holds scan_mode and scan_en at 1: every flop takes its scan input, and the resets are
# held off inside.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# chain ends and functional ports
# The top joins the chains through its own flops and lockup latches. Every data port gets
# 3 ns of the 10 ns period on each side, since all flops of both levels run on scan_clk.
set scan_edge [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] lane_data[*] lane_valid lane_first lane_last lane_slot
  wgt_valid wgt_addr[*] wgt_data[*] wgt_commit}]
set_input_delay {*}$scan_edge -max 3000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
