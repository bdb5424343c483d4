# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# Shift holds scan_mode and scan_en at 1: the three root muxes select scan_clk, every flop
# takes its scan input, and the resets are held off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the deselected inputs of the root muxes in shift.
set_case_analysis 0 [get_ports {core_clk eth_clk}]

# The lane root mux is mapped with a consensus term in which the divided clock, still running
# on scan_clk here, meets scan_clk itself. With scan_mode high that term never changes the mux
# output, so the gating check that the timer infers there has no meaning.
set_disable_inferred_clock_gating [get_cells {u_clock_root.u_lane_mux.*}]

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

# chain ends and functional ports
# Every data port gets 3 ns of the 10 ns period on each side. fe_lane_clk carries scan_clk
# here and is timed as an output like the others.
set scan_edge [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] lane*_data[*] lane*_valid lane*_first lane*_last lane*_slot
  eth_tx_tready eth_rx_* slot_*}]
set_input_delay {*}$scan_edge -max 3000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# fe_lane_clk carries scan_clk itself in this mode, straight from the lane tree, and nothing
# outside samples it as data, so its path has no check.
set_false_path -to [get_ports fe_lane_clk]

# crossings between core_clk and eth_clk
# The synchronizers are no scan flops, and what their first stages take in shift is never
# used. Their inputs keep the functional mode's one-period bound and have no hold check, as in
# that mode, where the two clocks are asynchronous.
set synchronizers [get_pins {*_sync.meta*/D}]
set_max_delay 678 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# The same holds for the configuration FIFO's entries where the core side reads them, and for
# the release descriptors where the eth side reads them. Only the functional inputs are named,
# so the scan path into those flops keeps its checks.
set fifo_entries [get_cells {u_config_fifo.entries* u_config_fifo.entry_last*}]
set fifo_reads [get_pins {u_config_fifo.read_entry*/D u_config_fifo.second_word*/D
  u_config_fifo.second_pending*/D u_config_fifo.in_message*/D}]
set_max_delay 678 -ignore_clock_latency -from $fifo_entries -to $fifo_reads
set_false_path -hold -from $fifo_entries -to $fifo_reads
set descriptors [get_cells {u_message_path.u_release.store*}]
set descriptor_reads [get_pins {u_message_path.u_eth_tx.a_bank*/D u_message_path.u_eth_tx.a_odd*/D
  u_message_path.u_eth_tx.frame_bank*/D u_message_path.u_eth_tx.frame_row*/D
  u_message_path.u_buffer.g_macro*.u_regfile.u_macro/raddr_in*
  u_message_path.u_buffer.g_macro*.u_regfile.u_macro/ren_in}]
set_max_delay 678 -ignore_clock_latency -from $descriptors -to $descriptor_reads
set_false_path -hold -from $descriptors -to $descriptor_reads
set row_links [get_cells {u_message_path.u_pool.link*}]
set link_reads [get_pins {u_message_path.u_eth_tx.frame_row*/D
  u_message_path.u_buffer.g_macro*.u_regfile.u_macro/raddr_in*}]
set_max_delay 678 -ignore_clock_latency -from $row_links -to $link_reads
set_false_path -hold -from $row_links -to $link_reads

# resets
# The partitions hold their resets off from scan_mode inside, and their timing views have no
# check at the reset pins, so the raw core reset keeps the functional mode's bound there.
set partition_resets [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n] -to $partition_resets
set_false_path -hold -from [get_ports core_rst_n] -to $partition_resets
