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
