# floorplan
set die_width 512.0
set die_height 320.0
set core_margin 2.16
set site asap7sc7p5t
set partition_master lane
set align_master fakeram_256x128
set buffer_master fakeregfile_128x64

set partition_bottom 6.0
set partition_channel 12.0
set partition_grid 0.576
set partition_halo 2.0

set macro_halo 2.0
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# alignment buffers above each partition, packet buffer in the east strip
set align_gap 10.0
set align_pair_gap 4.0
set buffer_channel 20.0
set buffer_spacing 1.44

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# port pattern, edge, and the stretch of the edge as shares of its length
set pin_sides {
  lane*        bottom 0.0  1.0
  fe_lane_clk  bottom 0.0  1.0
  eth_tx_*     right  0.5  1.0
  eth_rx_*     right  0.0  0.5
  eth_clk      right  0.0  1.0
  slot_*       top    0.0  1.0
  scan_mode    top    0.0  1.0
  scan_en      top    0.0  1.0
  scan_in*     top    0.0  1.0
  scan_out*    top    0.0  1.0
  core_rst_n   top    0.0  1.0
  eth_rst_n    top    0.0  1.0
  core_clk     top    0.9  1.0
  scan_clk     top    0.9  1.0
}

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_layers M4-M7
set partition_max_routing_layer M6
set macro_blocked_layers {M1 M2 M3 M4}

# The partition's outline is sized for this utilization after placement. A partition that
# lands more than a point away from it has an outline to resize.
set partition_utilization 68.0
set partition_utilization_tolerance 1.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 25.0
set m9_width 1.6

# half the 50 um bump pitch, so that every bump lies over a strap of its own net
set m9_pitch 25.0

# placement
set place_density 0.55
set port_buffer_cell BUFx4_ASAP7_75t_L
