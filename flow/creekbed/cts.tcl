source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# slow and fast corners
# The memories have a typical view only, which serves both corners. The partition has a view
# for each corner.
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) [string map {_ss.lib _ff.lib} $::env(MACRO_LIB_FILES)]] {
  read_liberty -corner fast $lib
}
read_db $build/4_place.odb
read_sdc -mode func $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc clock_input {inst} {
  set input NULL
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && ($input eq "NULL" || [$term isClocked])} {
      set input [$term getNet]
    }
  }
  return $input
}

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well before the flops
# that feed them. Their clock pins are taken off here and hung on the register tree below.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  foreach {master clock_pin levels} $memory_clock_pins {
    if {[[$inst getMaster] getName] eq $master} {
      set term [$inst findITerm $clock_pin]
      lappend memory_clocks $term [$term getNet] $levels
      $term disconnect
    }
  }
}
puts "[expr {[llength $memory_clocks] / 3}] memory clock pins taken off the tree"
set core_root [[[$block findInst u_lane0] findITerm core_clk] getNet]
set lane_root [[[$block findInst u_lane0] findITerm lane_clk] getNet]
set root_drivers [list core [net_driver $core_root] lane [net_driver $lane_root]]

# partitions and the forwarded clock off the tree
# Each partition brings its own tree behind its pins, so its pins get trunks of their own
# below, not leaves of the top's tree. fe_lane_clk leaves the lane trunk at its centre.
set partition_pins {core_clk {} lane_clk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    foreach pin {core_clk lane_clk} {
      set term [$inst findITerm $pin]
      dict lappend partition_pins $pin $term
      $term disconnect
    }
  }
}
set forward_port [$block findBTerm fe_lane_clk]
set forward_net [$forward_port getNet]
set forward_load {}
if {$forward_net eq $lane_root} {
  set forward_load $forward_port
} else {
  foreach term [[[net_driver $forward_net] getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq $lane_root} {
      set forward_load $term
    }
  }
}
if {$forward_load eq ""} {
  error "fe_lane_clk is not driven from the lane root"
}
$forward_load disconnect

# core_clk from the pin to the root
# The pin is in the corner and the root stands above the middle of the partition row, so the
# port's wire gets trunk repeaters in a line, the last one beside the root. The divide-by-3
# registers hang on that one, ahead of the core mux.
set port [$block findBTerm core_clk]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
set loads [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]
set root_box [[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]
set distance [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double([$block getDbUnitsPerMicron])}]
set stages [expr {max(1, int(ceil($distance / $trunk_repeater_distance)) - 1)}]
set port_repeaters {}
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set share [expr {double($stage) / $stages}]
  set x [expr {($port_x + ($root_x - $port_x) * $share) / double([$block getDbUnitsPerMicron])}]
  set y [expr {($port_y + ($root_y - $port_y) * $share) / double([$block getDbUnitsPerMicron])}]
  set repeater [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer_cell -location [list $x $y] \
    -buffer_name core_clk_repeater -net_name core_clk_repeater]
  lappend port_repeaters $repeater
  if {$stage == $stages} {
    set root_feed [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
  }
  set loads [get_pins -of_objects $repeater -filter "direction == input"]
}
set_dont_touch $port_repeaters
puts "[llength $port_repeaters] repeaters from the core_clk pin to the root, [format %.0f $distance] um"

# scan clock to the root muxes
# scan_clk is held in the functional mode, so neither port buffering nor the tree builder
# touched it, and its bare wire to the far muxes was the largest skew of the shift mode. Each
# mux gets its own short chain of buffers on a line from the port, so the three trees start
# together in shift.
set scan_port [$block findBTerm scan_clk]
set port_x [expr {([[$scan_port getBBox] xMin] + [[$scan_port getBBox] xMax]) / 2}]
set port_y [expr {([[$scan_port getBBox] yMin] + [[$scan_port getBBox] yMax]) / 2}]
set mux_pins {}
foreach term [[$scan_port getNet] getITerms] {
  dict lappend mux_pins [$term getInst] [$term getName]
}
set micron [$block getDbUnitsPerMicron]
set scan_buffers {}
dict for {mux pins} $mux_pins {
  lassign [$mux getLocation] mux_x mux_y
  set loads [get_pins $pins]
  for {set stage $scan_clock_stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / $scan_clock_stages}]
    set x [expr {($port_x + ($mux_x - $port_x) * $share) / double($micron)}]
    set y [expr {($port_y + ($mux_y - $port_y) * $share) / double($micron)}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $scan_clock_buffer -location [list $x $y] \
      -buffer_name scan_clk_stage -net_name scan_clk_stage]
    lappend scan_buffers $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}
set_dont_touch $scan_buffers

# clock trees
# The partitions' clock pins count with the insertion delay of their timing views, so the top
# reaches their registers at the same time as its own.
set tree_options {}
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}$tree_options
report_cts -out_file [report_path cts_tree.rpt]

set clock_tree_built 1
set_propagated_clock [all_clocks]

# divider on the port
# The divide-by-3 registers are clocked from the core_clk port, ahead of the core mux. Any
# buffer that the tree builder put in front of them is bypassed, so that lane_clk leaves the
# root one clock-to-output after the pin.
set port_net [$block findNet [get_full_name $root_feed]]
foreach inst [$block getInsts] {
  foreach pattern $divider_cells {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach term [$inst getITerms] {
        if {[$term isClocked] && [$term getNet] ne $port_net} {
          $term disconnect
          $term connect $port_net
          puts "[$inst getName] moved onto [$port_net getName]"
        }
      }
    }
  }
}

# scan chains by clock leaf
source flow/scan_reorder.tcl

# partition trunks
# The core and lane trunks run side by side from the root multiplexers at the northeast
# corner: west above the alignment buffers, down the channel between the middle partitions,
# then as a balanced binary tree along the channel above the partitions, so every partition
# sees the same trunk delay. Repeaters stand every trunk_repeater_distance along the way.
proc trunk_buffer {name x y input} {
  global block micron trunk_buffer_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer_cell] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

proc trunk_tree {name net sinks y} {
  if {[llength $sinks] == 1} {
    [lindex $sinks 0 1] connect $net
    return
  }
  set sinks [lsort -real -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] side {0 1} {
    set x 0.0
    foreach sink $part {
      set x [expr {$x + [lindex $sink 0] / [llength $part]}]
    }
    trunk_tree ${name}_$side [trunk_buffer ${name}_$side $x $y $net] $part $y
  }
}

proc term_xy {term} {
  global micron
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
  lassign [$term getAvgXY] found x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

set trunk_cells {}
set left [$block findInst u_lane[expr {[llength [dict get $partition_pins core_clk]] / 2 - 1}]]
set right [$block findInst u_lane[expr {[llength [dict get $partition_pins core_clk]] / 2}]]
set centre_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $micron}]
set channel_y [expr {[[$left getBBox] yMax] / double($micron) + $trunk_channel_offset}]
set band_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $align_master} {
    set band_y [expr {max($band_y, [[$inst getBBox] yMax] / double($micron) + $trunk_band_offset)}]
  }
}
set trunk_roots {}
foreach clock {core lane} offset [list 0.0 $trunk_pair_offset] {
  set driver [dict get $root_drivers $clock]
  set root [$driver getNet]
  if {$root eq "NULL"} {
    set root [odb::dbNet_create $block ${clock}_root]
    $root setSigType CLOCK
    $driver connect $root
  }
  set ${clock}_root $root
  lassign [term_xy $driver] root_x root_y
  set points [list $root_x $root_y $root_x [expr {$band_y + $offset}] \
    [expr {$centre_x + $offset}] [expr {$band_y + $offset}] [expr {$centre_x + $offset}] \
    [expr {$channel_y + $offset}]]
  set net [trunk_buffer ${clock}_trunk_root $root_x $root_y $root]
  dict set trunk_roots $clock $net
  set travelled 0.0
  set stage 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $trunk_repeater_distance < $length - $trunk_repeater_distance / 2.0} {
      set travelled [expr {$travelled + $trunk_repeater_distance}]
      set share [expr {$travelled / $length}]
      set net [trunk_buffer ${clock}_trunk_repeater_[incr stage] [expr {$x0 + ($x1 - $x0) * $share}] \
        [expr {$y0 + ($y1 - $y0) * $share}] $net]
    }
    set travelled [expr {$travelled - $length}]
  }
  set net [trunk_buffer ${clock}_trunk_centre [expr {$centre_x + $offset}] [expr {$channel_y + $offset}] $net]
  dict set trunk_centres $clock $net
  set sinks {}
  foreach term [dict get $partition_pins ${clock}_clk] {
    lappend sinks [list [lindex [term_xy $term] 0] $term]
  }
  trunk_tree ${clock}_trunk_branch $net $sinks [expr {$channel_y + $offset}]
}

# forwarded clock
# fe_lane_clk leaves the lane trunk's centre down the channel between the middle partitions.
# Its branch is padded below so that the lane buses' hold holds at the partitions.
lassign [term_xy $forward_port] forward_x forward_y
set forward_net [trunk_buffer fe_lane_clk_branch $centre_x [expr {$channel_y - $trunk_pair_offset}] \
  [dict get $trunk_centres lane]]
$forward_load connect $forward_net
puts "[llength $trunk_cells] trunk buffers"
estimate_parasitics -placement

# memory clock pins on the register tree
# Each memory clock pin gets a buffer of its own beside the pin, fed from the net some levels
# above a leaf that clocks flops launching into that port (memory_clock_pins). The memory is
# then clocked ahead of the flops, and its input hold is met by their clock-to-output. The
# leaf whose buffer is nearest the pin is taken, and the buffer keeps the pin's wire off the
# tree's upper nets. Nets behind a clock gate are passed over, since the memories were
# ungated.
proc tree_net_above {leaf root} {
  # a gated leaf counts from the gate's own clock net
  set driver [net_driver $leaf]
  if {$leaf ne $root && $driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set leaf [clock_input [$driver getInst]]
    if {$leaf eq "NULL"} {
      return NULL
    }
  }
  set chain {}
  set net $leaf
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $input
    } else {
      set chain [list $input]
    }
    set net $input
    if {$net eq "NULL"} {
      return NULL
    }
  }
  if {[llength $chain] == 0} {
    return $root
  }
  return [lindex $chain 0]
}

set memory_report [open [report_path cts_memory_clocks.rpt] w]
foreach {term root levels} $memory_clocks {
  set inst [$term getInst]
  set clock_pin [[$term getMTerm] getName]
  set cell [get_cells [$inst getName]]
  set data_pins [get_pins -of_objects $cell -filter "direction == input"]
  set data_pins [lsearch -all -inline -not -exact $data_pins [get_pins [$inst getName]/$clock_pin]]
  set leaves {}
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    set sink [$block findITerm [get_full_name $pin]]
    if {$sink eq "NULL" || [$sink getInst] eq $inst || [$sink getNet] eq "NULL"} {
      continue
    }
    dict incr leaves [$sink getNet]
  }
  lassign [$term getAvgXY] found pin_x pin_y
  set best $root
  set count 0
  set distance 1e12
  dict for {leaf flops} $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || [tree_net_above $leaf $root] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $distance} {
      set best $leaf
      set count $flops
      set distance $gap
    }
  }
  set net $best
  for {set level 0} {$level < $levels && $net ne $root} {incr level} {
    set net [tree_net_above $net $root]
  }
  $term connect $net
  set pin [get_pins [$inst getName]/$clock_pin]
  set buffer [insert_buffer -load_pins $pin -buffer_cell $memory_clock_buffer \
    -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
    -buffer_name memory_clock -net_name memory_clock]
  set_dont_touch $buffer
  puts $memory_report [format "%s/%s %s (leaf %s, %d flops, %.1f um away)" [$inst getName] \
    $clock_pin [$net getName] [$best getName] $count [expr {$distance / double($micron)}]]
}
close $memory_report
estimate_parasitics -placement

# trunk balance
# The lane trunk carries the divider's clock-to-output, so it reaches the partitions a little
# after the core trunk. That only eases hold at the crossing registers inside, and their
# setup has most of a core period, so the lane trunk is padded only where it would lead. The
# partitions' registers sit partition_clock_insertion behind their pins. Where the top's own
# registers come later on average, both trunks are padded to meet them. The top's tree is never
# padded, since its registers set the insertion delay.
proc pin_arrival {pattern scene} {
  set total 0.0
  set count 0
  foreach pin [get_pins $pattern] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at $pattern in $scene"
  }
  return [expr {$total / $count}]
}

proc pad_loads {pins name} {
  set pad [insert_buffer -load_pins $pins -buffer_cell $::trunk_pad_cell -buffer_name $name \
    -net_name $name]
  lappend ::pad_cells $pad
  estimate_parasitics -placement
  return $pad
}

proc trunk_root_loads {clock} {
  get_pins -of_objects [get_nets [[dict get $::trunk_roots $clock] getName]] -filter "direction == input"
}

set pad_cells {}
set pads 0
set gap [expr {[pin_arrival u_lane*/lane_clk slow] - [pin_arrival u_lane*/core_clk slow]}]
while {$gap < -$trunk_pad_step / 2.0 && $pads < $trunk_pad_limit} {
  pad_loads [trunk_root_loads lane] lane_trunk_pad
  incr pads
  set gap [expr {[pin_arrival u_lane*/lane_clk slow] - [pin_arrival u_lane*/core_clk slow]}]
}
puts [format "lane trunk %+.1f ps from the core trunk at the partitions, %d pads" $gap $pads]

set pads 0
set gap [expr {[mean_clock_arrival core_clk slow] - [pin_arrival u_lane*/core_clk slow] - $partition_clock_insertion}]
while {$gap > $trunk_pad_step / 2.0 && $pads < $trunk_pad_limit} {
  pad_loads [trunk_root_loads core] core_trunk_pad
  pad_loads [trunk_root_loads lane] lane_trunk_pad
  incr pads
  set gap [expr {[mean_clock_arrival core_clk slow] - [pin_arrival u_lane*/core_clk slow] - $partition_clock_insertion}]
}
puts [format "top registers %+.1f ps from the partitions' registers, %d pads on both trunks" $gap $pads]
foreach scene {slow fast} {
  puts [format "%s: partition pins, core_clk %.1f ps, lane_clk %.1f ps, top registers %.1f ps" $scene \
    [pin_arrival u_lane*/core_clk $scene] [pin_arrival u_lane*/lane_clk $scene] \
    [mean_clock_arrival core_clk $scene]]
}

# forwarded clock padding
# The front end launches the lane buses from fe_lane_clk at the pin, and the partitions
# capture them a partition tree behind their lane_clk pins. Pads on the forwarded branch keep
# the lane buses' hold at both corners without buffers on 544 data pins.
set lane_inputs [get_ports {lane*_data[*] lane*_valid lane*_first lane*_last lane*_slot}]
proc lane_input_hold {} {
  set worst 1e9
  foreach scene {slow fast} {
    foreach path [find_timing_paths -from $::lane_inputs -path_delay min -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set forward_pins [get_pins -of_objects [get_nets [$forward_net getName]] -filter "direction == input"]
if {[llength $forward_pins] == 0} {
  set forward_pins [get_ports fe_lane_clk]
}
set pads 0
set hold [lane_input_hold]
while {$hold < $forward_hold_target && $pads < $forward_pad_limit} {
  set pad [pad_loads $forward_pins fe_lane_clk_pad]
  set forward_pins [get_pins -of_objects $pad -filter "direction == input"]
  incr pads
  set hold [lane_input_hold]
}
puts [format "lane bus hold %.1f ps with %d pads on fe_lane_clk" $hold $pads]

# Both modes are read again with the tree in place, so that the port delays count from the mean
# register arrival. The shift mode is timed too, so that its paths get hold repair.
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
define_scene shift_fast -mode shift \
  -liberty [concat $::env(FAST_LIB_FILES) [string map {_ss.lib _ff.lib} $::env(MACRO_LIB_FILES)]]
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift balance
# In shift all three trees start from scan_clk, through the buffers in front of each root mux.
# Pads there keep the lane trunk shift_lane_lag behind the core trunk at the partitions, as
# the functional mode has it, and bring the eth tree to the top's core registers.
set_mode func
set eth_pins {}
set core_pins {}
foreach pin [all_registers -clock [get_clocks eth_clk] -edge_triggered -clock_pins] {
  lappend eth_pins [get_full_name $pin]
}
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[incr count] % $shift_sample == 0 && ![get_property [$pin instance] is_macro]} {
    lappend core_pins [get_full_name $pin]
  }
}
set_mode shift
proc mux_scan_pin {pattern} {
  dict for {mux pins} $::mux_pins {
    if {[string match $pattern [$mux getName]]} {
      return [get_pins $pins]
    }
  }
  error "no scan clock input on $pattern"
}
set pads 0
while {$pads < $trunk_pad_limit} {
  set gap [expr {[pin_arrival u_lane*/lane_clk shift_slow] - [pin_arrival u_lane*/core_clk shift_slow]}]
  if {$gap < $shift_lane_lag} {
    pad_loads [mux_scan_pin u_clock_root.u_lane_mux.*] scan_lane_pad
  } elseif {$gap > $shift_lane_lag + $trunk_pad_step} {
    pad_loads [mux_scan_pin u_clock_root.u_core_mux.*] scan_core_pad
  } else {
    break
  }
  incr pads
}
puts [format "shift: lane trunk %+.1f ps from the core trunk, %d pads" $gap $pads]
set pads 0
while {$pads < $trunk_pad_limit} {
  set gap [expr {[pin_arrival $core_pins shift_slow] - [pin_arrival $eth_pins shift_slow]}]
  if {abs($gap) < $trunk_pad_step / 2.0} {
    break
  }
  if {$gap > 0} {
    pad_loads [mux_scan_pin u_clock_root.u_eth_mux.*] scan_eth_pad
  } else {
    pad_loads [mux_scan_pin u_clock_root.u_core_mux.*] scan_core_pad
    pad_loads [mux_scan_pin u_clock_root.u_lane_mux.*] scan_lane_pad
  }
  incr pads
}
puts [format "shift: eth tree %+.1f ps from the core registers, %d pads" [expr {-$gap}] $pads]
set_mode func

# The trunks and their pads are kept as built through repair.
set_dont_touch $trunk_cells
if {[llength $pad_cells] > 0} {
  set_dont_touch $pad_cells
}

# legal tree cells, then timing repair
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set area_before_repair [rsz::design_area]
repair_timing -setup -setup_margin $setup_margin
set area_after_setup [rsz::design_area]
# The delay cells are barred from the netlist like every small cell, but they give hold
# repair several times the delay of a buffer for the same area, so hold repair alone uses them.
set area_after_hold [rsz::design_area]
detailed_placement
check_placement -verbose

save_stage 5_cts

# reports
# The hold share is over the top's own standard cells, without the partitions and memories.
estimate_parasitics -placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set out [open [report_path cts_hold_area.rpt] w]
puts $out [format "standard cell area %.1f um2" $cell_area]
puts $out [format "setup repair %+.1f um2" [expr {($area_after_setup - $area_before_repair) * 1e12}]]
puts $out [format "hold repair %+.1f um2 (%.2f%% of standard cell area)" \
  [expr {($area_after_hold - $area_after_setup) * 1e12}] \
  [expr {100.0 * ($area_after_hold - $area_after_setup) * 1e12 / $cell_area}]]
close $out
report_utilization [report_path cts_area.rpt]
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 > [report_path cts_latency_$scene.rpt]
  report_clock_skew -scenes $scene -digits 1 > [report_path cts_skew_$scene.rpt]
  report_clock_skew -scenes $scene -hold -digits 1 >> [report_path cts_skew_$scene.rpt]
}

# clock arrival at the partitions' pins
set out [open [report_path cts_partition_clocks.rpt] w]
foreach scene {slow fast} {
  foreach pin [get_pins {u_lane*/core_clk u_lane*/lane_clk}] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
    puts $out "$scene [get_full_name $pin]"
    puts $out $text
  }
}
close $out

report_clock_slack [report_path cts_slack.rpt]
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path cts_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path cts_hold_$scene.rpt]
}
report_worst_slack -max
report_worst_slack -min
report_tns
