source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_netlist

# die and rows
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# partitions in one row along the south edge, lane order from the west
# The pitch is a multiple of 0.576 um, where the M1 to M7 vertical tracks of the partition and
# the top line up, and the row sits on the 0.192 um grid of M4 and M6. The channel therefore
# comes out a little under 12 um.
set lane_master [[ord::get_db] findMaster $partition_master]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_pitch [expr {floor(($lane_width + $partition_channel) / $partition_grid + 1e-6) * $partition_grid}]
set lane_y [snap_up $partition_bottom 0.192]
set pair_half [expr {($lane_pitch - $align_pair_gap) / 2.0}]
set lane_x0 [snap_up [expr {$core_margin + $pair_half - $lane_width / 2.0 + $macro_halo}] $partition_grid]
for {set n 0} {$n < 8} {incr n} {
  set x [expr {$lane_x0 + $n * $lane_pitch}]
  place_macro -macro_name u_lane$n -location [list $x $lane_y] -orientation R0 -exact
  set lane_center($n) [expr {$x + $lane_width / 2.0}]
}
set lane_top [expr {$lane_y + $lane_height}]

# alignment buffers: a pair above each partition, pin edges facing each other
# Each pair is centred on its partition, whose beam outputs leave the north edge, and spans
# the partition pitch less a gap that the halos fill. The channel between the pin edges holds
# the flop stages and the hold buffers of both macros. Macros sit on the M4 track grid.
set ram_master [[ord::get_db] findMaster $align_master]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_y [snap_up [expr {$lane_top + $align_gap}] 0.048]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $align_master} {
    lappend rams [$inst getName]
  }
}
if {[llength $rams] != 16} {
  error "expected 16 alignment macros, found [llength $rams]"
}
foreach name [lsort -dictionary $rams] {
  if {![regexp {lane\D*(\d+)} $name -> n]} {
    regexp {(\d+)} $name -> n
  }
  lappend lane_rams($n) $name
}
for {set n 0} {$n < 8} {incr n} {
  lassign $lane_rams($n) west east
  set west_x [snap [expr {$lane_center($n) - $pair_half}] 0.054]
  set east_x [snap [expr {$lane_center($n) + $pair_half - $ram_width}] 0.054]
  place_macro -macro_name $west -location [list $west_x $ram_y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $ram_y] -orientation R0 -exact
}
set align_right [expr {$lane_center(7) + $pair_half}]

# The band north of the alignment macros is left free for the combiner and compressor, and the
# corner above the packet buffer for the configuration block. No regions are set: placement
# pulls each unit toward the macros and pins that it reads.

# packet buffer: two columns of eight in the east strip, pin edges facing the channel
set regfile_master [[ord::get_db] findMaster $buffer_master]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    lappend regfiles [$inst getName]
  }
}
if {[llength $regfiles] != 16} {
  error "expected 16 packet buffer macros, found [llength $regfiles]"
}

# bank 0 is the first eight macros by index, in the west column
set regfiles [lsort -dictionary $regfiles]
set bank_regfiles(0) [lrange $regfiles 0 7]
set bank_regfiles(1) [lrange $regfiles 8 15]
set banks {0 1}
set west_x [snap_up [expr {$align_right + $align_pair_gap}] 0.054]
set east_x [snap [expr {$west_x + $regfile_width + $buffer_channel}] 0.054]
set column_x [list $west_x $east_x]
set column_orient {MY R0}
foreach bank $banks x $column_x orient $column_orient {
  set y $lane_y
  foreach name $bank_regfiles($bank) {
    place_macro -macro_name $name -location [list $x [snap $y 0.048]] -orientation $orient -exact
    set y [expr {$y + $regfile_height + $buffer_spacing}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps around the blocks
# Row pieces under 14 um beside a macro would get no tap, so they are dropped. That empties
# the channels between partitions and between neighbouring alignment pairs.
set halo [expr {max($macro_halo, $partition_halo)}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# lane pins straight below the partition pins
for {set n 0} {$n < 8} {incr n} {
  foreach term [[$block findInst u_lane$n] getITerms] {
    set port [[$term getMTerm] getName]
    if {![regexp {^lane_(data\[\d+\]|valid|first|last|slot)$} $port -> field]} {
      continue
    }
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    # on the M5 tracks
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name lane${n}_$field -layer $pin_layer_vertical -location [list $x 0.5] -force_to_die_boundary
  }
}
set channel_x [expr {($lane_center(3) + $lane_center(4)) / 2.0}]
place_pin -pin_name fe_lane_clk -layer $pin_layer_vertical -location [list $channel_x 0.5] -force_to_die_boundary

# clocks at the northeast corner and on the east edge
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width - 6.0}] $die_height] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list [expr {$die_width - 12.0}] $die_height] -force_to_die_boundary
place_pin -pin_name eth_clk -layer $pin_layer_horizontal -location [list $die_width [expr {$die_height / 2.0}]] -force_to_die_boundary

# remaining pins by side
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
foreach {pattern side from to} $pin_sides {
  if {[string match *lane* $pattern] || [string match *clk $pattern]} {
    continue
  }
  set length [expr {$side eq "top" || $side eq "bottom" ? $die_width : $die_height}]
  set begin [expr {$from * $length + 2.0}]
  set end [expr {$to * $length - 2.0}]
  set_io_pin_constraint -pin_names [port_names $pattern] -region $side:$begin-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

run_hook floorplan
report_design_area
save_stage 1_floorplan
