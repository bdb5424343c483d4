# core clock
create_clock -name core_clk -period 678.168 [get_ports core_clk]
set_clock_uncertainty -setup 20.345 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clock
# The divide-by-3 register drives the lane clock mux, and the clock is generated at the mux
# output, the root of the lane tree. Of the mux's cells, the output is the one whose net
# leaves the mux.
set lane_root {}
foreach pin [get_pins -of_objects [get_cells {u_clock_root.u_lane_mux.*}] -filter "direction == output"] {
  if {![string match {u_clock_root.u_lane_mux.*} [get_name [get_nets -of_objects $pin]]]} {
    set lane_root $pin
  }
}
create_generated_clock -name lane_clk -source [get_ports core_clk] -divide_by 3 $lane_root
set_clock_uncertainty -setup 61.035 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# forwarded lane clock
create_generated_clock -name fe_lane_clk -source $lane_root -master_clock lane_clk -divide_by 1 \
  [get_ports fe_lane_clk]
set_clock_uncertainty -setup 61.035 [get_clocks fe_lane_clk]
set_clock_uncertainty -hold 8 [get_clocks fe_lane_clk]

# ethernet clock
create_clock -name eth_clk -period 3103.03 [get_ports eth_clk]
set_clock_uncertainty -setup 93.091 [get_clocks eth_clk]
set_clock_uncertainty -hold 8 [get_clocks eth_clk]

# test controls
# scan_mode selects the functional clocks at the three root muxes and releases the resets.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is static in each mode, low here and high in shift. Its buffer tree has a whole
# scan_clk period to settle between shift and capture, which neither mode times.
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in this mode and reaches only the deselected inputs of the root muxes.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays and checks take 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# lane buses
# The front end's data is valid 920 ps after fe_lane_clk at the pin.
set lane_inputs [get_ports {lane*_data[*] lane*_valid lane*_first lane*_last lane*_slot}]
set_input_delay -clock fe_lane_clk -max 920 $lane_inputs
set_input_delay -clock fe_lane_clk -min 0 $lane_inputs

# ethernet transmit, tready with the same budget
set eth_edge [at_mean_arrival eth_clk]
set_output_delay {*}$eth_edge -max 1550 [get_ports {eth_tx_tdata[*] eth_tx_tkeep[*] eth_tx_tlast eth_tx_tvalid}]
set_output_delay {*}$eth_edge -min 0 [get_ports {eth_tx_tdata[*] eth_tx_tkeep[*] eth_tx_tlast eth_tx_tvalid}]
set_input_delay {*}$eth_edge -max 1550 [get_ports eth_tx_tready]
set_input_delay {*}$eth_edge -min 0 [get_ports eth_tx_tready]

# configuration receive
set receive_inputs [get_ports {eth_rx_tdata[*] eth_rx_tkeep[*] eth_rx_tlast eth_rx_tvalid eth_rx_tuser}]
set_input_delay {*}$eth_edge -max 1240 $receive_inputs
set_input_delay {*}$eth_edge -min 0 $receive_inputs

# slot timing
set core_edge [at_mean_arrival core_clk]
set slot_inputs [get_ports {slot_sync slot_frame_id[*] slot_subframe_id[*] slot_slot_id[*] slot_tx_window}]
set_input_delay {*}$core_edge -max 270 $slot_inputs
set_input_delay {*}$core_edge -min 0 $slot_inputs

# scan ports on the core clock
# scan_en holds every scan input deselected here, so the tester only has to keep scan_in
# steady. Its budget is 200 ps, which leaves the wire from the north edge down to the
# partitions' first chain flops the rest of the period.
set_input_delay {*}$core_edge -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 339 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# The partitions' chains leave on lockup latches that open on the falling edge, and some go on
# into the eth_clk tree. In this mode scan_en holds every scan input deselected, so nothing
# they launch is captured. They keep the crossings' bound. Only the stitches into the eth_clk
# tree, which is asynchronous to the latches' clock, lose their hold check: those into core
# and lane registers keep it, so that the flat top times both directions of the lane-core
# crossings.
set partition_chain_outputs [get_pins {u_lane*/scan_out[*]}]
set_max_delay 678 -ignore_clock_latency -through $partition_chain_outputs
set_false_path -hold -through $partition_chain_outputs -to [get_clocks eth_clk]

# resets
# Both resets are asserted asynchronously and released through synchronizers, at the top and
# in each partition, so the assertion is bounded to one core period and removal is not checked
# at the port.
set_max_delay 678 -ignore_clock_latency -from [get_ports {core_rst_n eth_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n eth_rst_n}]

# The partitions synchronize the raw core reset themselves, and their timing views have no
# check at these pins, so the same bound ends there.
set partition_resets [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n] -to $partition_resets

# crossings between core_clk and eth_clk
# Gray-coded pointers and handshakes cross only into the first stage of a two-flop
# synchronizer. Each is bounded to one core period, so that pointer bits stay within one step
# of each other, and has no hold check.
set synchronizers [get_pins {*_sync.meta*/D}]
set_max_delay 678 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# A chain that passes from the eth_clk tree to the core_clk tree does so through a lockup
# latch. In this mode scan_en holds every scan input deselected, so what the latch launches is
# never captured. It keeps the crossings' bound and has no hold check. The latches are added
# after the first placement, so earlier steps find none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 678 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# The configuration FIFO's entries and their end-of-message flags are read on core_clk only
# after the committed pointer has passed its synchronizer, so they are stable for at least two
# core cycles before the read.
set fifo_entries [get_cells {u_config_fifo.entries* u_config_fifo.entry_last*}]
set_max_delay 678 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# The release descriptors are read on eth_clk only after the release pointer has passed its
# synchronizer, so they are stable for at least two eth cycles before the read.
set descriptors [get_cells {u_message_path.u_release.store*}]
set_max_delay 678 -ignore_clock_latency -from $descriptors -to [get_clocks eth_clk]
set_false_path -hold -from $descriptors -to [get_clocks eth_clk]

# The packet buffer's row links are written on core_clk before their message finishes and read
# on eth_clk only for rows of messages released behind the synchronized release pointer, so they
# too are stable for at least two eth cycles before the read.
set row_links [get_cells {u_message_path.u_pool.link*}]
set_max_delay 678 -ignore_clock_latency -from $row_links -to [get_clocks eth_clk]
set_false_path -hold -from $row_links -to [get_clocks eth_clk]
