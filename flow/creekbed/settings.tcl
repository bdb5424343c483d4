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
# M5 straps over the packet buffer macros, five times as dense as the top's
set buffer_m5_width 0.12
set buffer_m5_pitch 1.08
set buffer_m5_offset 0.27

set m8_width 2.0
set m8_pitch 10.0
set m8_offset 6.34
set m9_width 2.0
set m9_pitch 10.0
set m9_offset 6.34

# supply bumps
# Each rail has a bump every 50 um in both directions, VSS staggered by half a pitch in x and
# y. The M9 straps of each net repeat every 10 um, so the 25 um stagger is two and a half
# strap pitches, and every 16 um pad of either rail lies between two straps of its own net and
# over both. The straps' offset puts the first VSS strap at x = 8.5 um and the first VDD strap
# at 13.5 um, and the bump array is centred on the die in x.
set bump_pitch 50.0
set bump_pad 16.0
set bump_vdd_origin {18.5 35.0}
set bump_vss_origin {43.5 10.0}

# placement
set place_density 0.55

# clock root cells by instance name, and their distance from the alignment buffers or the
# core edge
set clock_root_cells {u_clock_root.u_core_mux.* u_clock_root.u_lane_mux.* u_clock_root.divide_count*
  u_clock_root.lane_divided* u_clock_root.u_stop_sync.*}
set eth_root_cells {u_clock_root.u_eth_mux.*}
set divider_output u_clock_root.lane_divided*
set clock_root_offset 4.0
set port_buffer_cell BUFx4_ASAP7_75t_L

# clock tree
# LVT buffers, like the flops they drive. Clock wires are estimated as M5, the lower middle of
# the tree's layers, whose resistance is well under the platform's default clock estimate.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# The limit across the block is 120 ps. The partitions' trees add their own 25 ps behind the
# pins, and routing spreads the trunk further.
set clock_max_skew 40
set clock_max_slew 45

# buffers from the scan_clk port to each root mux
set scan_clock_buffer BUFx6f_ASAP7_75t_L
set scan_clock_stages 3

# Memory clock pins are hung on the tree after it is built, each from the net this many levels
# above the leaf of its launching flops. The packet buffer's read port is left to the tree
# builder, because its ten address flops serve all sixteen macros.
set memory_clock_pins {
  fakeram_256x128     clk   3
  fakeregfile_128x64  wclk  2
}

# partition trunks
# Repeaters every 90 um of M7 keep each stage near 30 ps at SS. The lane trunk runs a little
# north of the core trunk. The channel above the partitions is 10 um high.
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set trunk_repeater_distance 90.0
set trunk_channel_offset 4.0
set trunk_band_offset 6.0
set trunk_pair_offset 1.5

# mean register arrival behind the partition's core_clk pin at SS, from its routed tree
set partition_clock_insertion 150.0

# Delay buffers, each about this much at SS, balance the trunks and the trees in both modes.
set trunk_pad_cell BUFx4_ASAP7_75t_L
set trunk_pad_step 23.0
set trunk_pad_limit 16

# least hold slack of the lane buses at the partitions, met by pads on fe_lane_clk
set forward_hold_target 25.0
set forward_pad_limit 24

# In shift the lane and core trunks share nothing below the scan_clk pin, so 5% derates on
# some 450 ps of each take about 45 ps from the hold of the partitions' crossing registers at
# FF. The lane trunk is kept this far behind the core trunk at SS.
set shift_lane_lag 50.0

# every this many core registers is read for the shift mode's mean arrival
set shift_sample 10

set memory_clock_buffer BUFx6f_ASAP7_75t_L

# the divide-by-3 registers and the synchronizer that stops them, clocked from the root of the
# core tree
set divider_cells {u_clock_root.divide_count* u_clock_root.lane_divided* u_clock_root.u_stop_sync.*}

# timing repair
# Hold is repaired on global routes and on the routed layout, not at the tree stage, whose
# clock wires are only estimates. On global routes only the ends that miss by more than
# route_hold_margin below 0 are repaired, since those estimates read hold worse than the
# routed wires do. The routed layout's ends are repaired on extracted wires to eco_hold_margin,
# because sign-off's own extraction read the top's hold up to 3.7 ps worse than the flow's.
set route_hold_margin -10
set eco_hold_margin 5
# The electrical repair of the routed layout can slow a met path by its buffers, and setup
# repair on extracted wires then aims this far past 0, as a margin for sign-off's own
# extraction.
set eco_setup_margin 10
set eco_rounds 3
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
  */HB4xp67_ASAP7_75t_L}
set setup_margin 5

# global and detailed route
# The placed design routes globally without overflow, so no layer gives up capacity across the
# die. Over the packet buffer macros, whose pins face the central channel, M5 and M6 carry
# most of the wires that cross a column, and the router could not finish them there at full
# capacity. The global router is given less of those layers over each macro, so that some
# wires go round the column's ends.
set route_layer_adjustments {}
set buffer_route_adjustments {M5 0.3 M6 0.5}

# A route that still has violations after this many passes stops the flow for a look.
set route_end_iteration 32
set route_calls 4

# finish
# A gap takes fillers of the threshold beside it, so both flavours are listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
set cell_gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# The platform has no layout for either memory, so both stay empty cells in the GDS, as black
# boxes.
set empty_cells {fakeram_256x128 fakeregfile_128x64}
