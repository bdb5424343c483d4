# floorplan
# The width is fixed by the top, where eight partitions and seven 12 um channels share the
# south edge. The height is set for about 68% utilization after placement.
set die_width 44.0
set die_height 132.0
set site asap7sc7p5t

# four rows of margin, on the site and row grid
set core_margin 1.08

# Pins go on M5, the lowest free vertical layer above the M1 to M4 signal routing, so the
# top reaches them from the channels on either edge.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_keepout 2.0

# Endcaps take the tap cell too, so no cell is further than half this from a tap.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# power grid
# M1 and M2 rails follow the rows. M5 straps run north and south, and the M6 straps across
# them are the partition's supply pins, where the top's M7 grid lands.
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
# The target density sits a little above the expected utilization, so that timing-driven
# placement keeps the datapath compact instead of spreading it over the whole core.
set place_density 0.72
set port_buffer_cell BUFx4_ASAP7_75t_L

# clock tree
# LVT buffers, like the flops they drive. Clock wires are estimated as M5, the middle of the
# tree's layers, whose resistance is well under the platform's default clock estimate.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# The limit within the partition is 60 ps, and the top's own trunk adds skew across the block.
set clock_max_skew 25
set clock_max_slew 45

# The lane tree's root gets delay buffers until it meets the core tree. One adds about 20 ps at
# SS, and the core tree has come out 20 to 60 ps later, depending on the placement.
set lane_pad_cell BUFx4_ASAP7_75t_L
set lane_pad_step 20
set lane_pad_limit 8

# timing repair
# Flat timing with the top reads hold inside a partition at most 1.6 ps worse than alone, so
# hold is repaired to 2 ps (runs/lane_hold_margin.rst).
set hold_margin 2
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
  */HB4xp67_ASAP7_75t_L}
set setup_margin 5

# global and detailed route
# The placed design reaches about 21% of M3 in global routing, so no layer gives up capacity.
set route_layer_adjustments {}

# A route that still has violations after this many passes stops the flow for a look.
set route_end_iteration 32

# finish
# A gap takes fillers of the threshold beside it, so both flavours are listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
set cell_gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
