source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_netlist

# die, rows and tracks
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# the lane bus faces the top's pins on the south edge, everything else the channel to the north
set south_ports [get_ports {lane_data[*] lane_valid lane_first lane_last lane_slot}]
set south_names [lmap port $south_ports {get_name $port}]
set north_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni $south_names} {
    lappend north_names $name
  }
}
set_io_pin_constraint -pin_names $south_names -region bottom:*
set_io_pin_constraint -pin_names $north_names -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout

run_hook floorplan
report_design_area
save_stage 1_floorplan
