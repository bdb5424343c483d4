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

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well before the flops
# that feed them. Their clock pins are taken off here and hung on the register tree below.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  foreach {master clock_pin} $memory_clock_pins {
    if {[[$inst getMaster] getName] eq $master} {
      set term [$inst findITerm $clock_pin]
      lappend memory_clocks $term [$term getNet]
      $term disconnect
    }
  }
}
puts "[expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree"
set core_root [[[$block findInst u_lane0] findITerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set eth_root [[$inst findITerm rclk] getNet]
  }
}
foreach term [$eth_root getITerms] {
  if {[$term isOutputSignal]} {
    set eth_root_pin [$term getName]
  }
}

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

# divider on the root
# The tree builder hangs the divide-by-3 registers on a leaf like any other register, so
# lane_clk would start a whole tree late. They go on the core root, and lane_clk leaves one
# clock-to-output after core_clk.
foreach inst [$block getInsts] {
  foreach pattern $divider_cells {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach term [$inst getITerms] {
        if {[$term isClocked]} {
          $term disconnect
          $term connect $core_root
          puts "[$inst getName] on [$core_root getName]"
        }
      }
    }
  }
}
estimate_parasitics -placement

# memory clock pins on the register tree
# Each memory clock pin gets a buffer of its own beside the pin, fed from the net two levels
# above a leaf that clocks flops launching into that port. The memory is then clocked one
# buffer level above the flops, a little early, and its input hold is met by their
# clock-to-output. The leaf whose buffer is nearest the pin is taken, and the buffer keeps the
# pin's wire off the tree's upper nets. Nets behind a clock gate are passed over, since the
# memories were ungated.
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
foreach {term root} $memory_clocks {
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
  set net [expr {$best eq $root ? $root : [tree_net_above $best $root]}]
  if {$net ne $root} {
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

# lane and core clocks at the partitions
# lane_clk leaves the root one clock-to-output after core_clk, on a tree of nine sinks that
# runs as far. The gap at the partitions' pins is reported, not padded.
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
  return [expr {$total / $count}]
}
foreach scene {slow fast} {
  puts [format "%s: partition pins, core_clk %.1f ps, lane_clk %.1f ps" $scene \
    [pin_arrival u_lane*/core_clk $scene] [pin_arrival u_lane*/lane_clk $scene]]
}

# eth tree padding
# In shift every flop runs on scan_clk, and the functional paths between the eth and core trees
# are timed for hold. The small eth tree comes out far earlier than the core tree, so delay
# buffers at its root bring its mean register arrival to the core tree's at SS.
set eth_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival eth_clk slow]}]
set pads [expr {max(0, round($eth_gap / $eth_pad_step))}]
for {set n 0} {$n < $pads} {incr n} {
  set root_net [get_nets -of_objects [get_pins $eth_root_pin]]
  set pad [insert_buffer -net $root_net -buffer_cell $eth_pad_cell \
    -buffer_name eth_clk_pad -net_name eth_clk_pad]
  set_dont_touch $pad
}
estimate_parasitics -placement
puts [format "eth tree %.1f ps ahead of the core tree, %d pad buffers, then %.1f ps" $eth_gap $pads \
  [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival eth_clk slow]}]]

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

# legal tree cells, then timing repair
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set area_before_repair [rsz::design_area]
repair_timing -setup -setup_margin $setup_margin
set area_after_setup [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin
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
