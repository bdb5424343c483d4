# core clock
create_clock -name core_clk -period 678.168 [get_ports core_clk]
set_clock_uncertainty -setup 20.345 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clock
# lane_clk is core_clk divided by 3 at the root of the top, and its rising edge comes with a
# core_clk rising edge. Both clocks start at time 0, so the crossings are timed both ways as
# paths between synchronous clocks.
create_clock -name lane_clk -period 2034.504 -waveform {0 1017.252} [get_ports lane_clk]
set_clock_uncertainty -setup 61.035 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# test controls
# scan_mode releases the resets in this mode.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is static in each mode, low here and high in shift. Its buffer tree has a whole
# scan_clk period to settle between shift and capture, which neither mode times.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# lane bus
# The front end's data is valid 920 ps after fe_lane_clk at the top's pin, and the top balances
# fe_lane_clk to the lane registers here. The top's port buffer and the 6 um to this edge add
# up to 50 ps.
set lane_edge [at_mean_arrival lane_clk]
set lane_inputs [get_ports {lane_data[*] lane_valid lane_first lane_last lane_slot}]
set_input_delay {*}$lane_edge -max 970 $lane_inputs
set_input_delay {*}$lane_edge -min 0 $lane_inputs

# weight bus
# The configuration block in the northeast of the top launches the bus from a flop, and it runs
# west along the channel above the partitions: 400 ps covers that flop and up to 500 um of
# buffered wire.
set core_edge [at_mean_arrival core_clk]
set weight_inputs [get_ports {wgt_valid wgt_addr[*] wgt_data[*] wgt_commit}]
set_input_delay {*}$core_edge -max 400 $weight_inputs
set_input_delay {*}$core_edge -min 0 $weight_inputs

# beam outputs
# The alignment buffer's first flop stage sits across the channel north of this edge. 200 ps
# covers the top's wire, that flop's setup and the clock skew between the levels.
set beam_outputs [get_ports {beam_data[*] beam_valid beam_first beam_last beam_slot}]
set_output_delay {*}$core_edge -max 200 $beam_outputs
set_output_delay {*}$core_edge -min 0 $beam_outputs

# scan ports on the core clock
set_input_delay {*}$core_edge -max 339 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 339 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Each chain leaves on a lockup latch that opens on the falling edge. In this mode scan_en
# holds every scan input deselected, so the top captures nothing from these ports.
set_false_path -to [get_ports {scan_out[*]}]

# resets
# Both resets are asserted asynchronously and released through synchronizers inside, so the
# assertion is bounded to one core period and removal is not checked at the port.
set_max_delay 678 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
