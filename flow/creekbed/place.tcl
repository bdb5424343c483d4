source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_stage 3_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# port buffers, in the strips between the pins and the blocks
buffer_ports -buffer_cell $port_buffer_cell

# global placement, timing-driven with ideal clocks
# the partitions and macros are timed by their Liberty views
global_placement -timing_driven -density $place_density

# clock roots
# The core and lane root multiplexers and the divide-by-3 registers go above the channel
# between the middle partitions, just north of the alignment buffers. From there the top's own
# tree reaches the whole die in about half the depth that a root in the corner needs, and the
# partitions' trunks go straight down to the middle of their row. The eth mux stays beside the
# eth_clk pin. Detailed placement makes the spots legal.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set left [$block findInst [lindex $partitions [expr {[llength $partitions] / 2 - 1}]]]
set right [$block findInst [lindex $partitions [expr {[llength $partitions] / 2}]]]
set root_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
set root_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $align_master} {
    set root_y [expr {max($root_y, [[$inst getBBox] yMax] + int($clock_root_offset * $micron))}]
  }
}
set eth_box [[$block findBTerm eth_clk] getBBox]
set eth_x [expr {[[$block getCoreArea] xMax] - int($clock_root_offset * $micron)}]
set eth_y [$eth_box yMin]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {patterns x y} [list $clock_root_cells $root_x $root_y $eth_root_cells $eth_x $eth_y] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "$name placed at [expr {$x / double($micron)}] [expr {$y / double($micron)}]"
      }
    }
  }
}

# Synthesis may leave an inverter between the divider and the lane mux. It goes to the root
# too, or the lane clock makes a detour to wherever the placer put it.
foreach inst [$block getInsts] {
  if {![string match $divider_output [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    while {[$term isOutputSignal] && $net ne "NULL"} {
      set next NULL
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![string match u_clock_root.u_lane_mux.* [$cell getName]]
            && [llength [[$cell getMaster] getMTerms]] <= 4} {
          $cell setLocation $root_x $root_y
          $cell setPlacementStatus PLACED
          puts "[$cell getName] placed with the divider"
          set next $cell
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net NULL
      foreach output [$next getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
  }
}

# scan chains by location
source flow/scan_stitch.tcl

# chain tails
# In shift the scan_out ports' hold is judged against the mean clock arrival of the registers.
# Timed flat, that mean takes in the partitions' registers, which sit a partition tree below
# the trunk, so it lies later than in the top's own view with the partitions' timing views.
# A chain that ends on a top flop early in the tree then falls short at its port (scan_out[4],
# -0.5 ps at FF flat, run 61), while the top's view reads margin there. Each chain therefore
# leaves through one hold cell after its AND, placed beside it. The path has microseconds of
# setup slack in shift and is constant in the functional mode.
set tail_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if {![regexp {^scan_out_gate_(\d+)$} [$gate getName] -> chain]} {
    continue
  }
  set output [$gate findITerm Y]
  set port_net [$output getNet]
  set tail [odb::dbInst_create $block $tail_master "scan_out_hold_$chain"]
  $tail setLocation {*}[$gate getLocation]
  $tail setPlacementStatus PLACED
  $output disconnect
  set net [odb::dbNet_create $block "scan_out_hold_${chain}_a"]
  $output connect $net
  [$tail findITerm A] connect $net
  [$tail findITerm Y] connect $port_net
  puts "scan_out_hold_$chain after [$gate getName]"
}

estimate_parasitics -placement

# electrical repair and legal rows
repair_design
detailed_placement
improve_placement

# first setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

run_hook place
save_stage 4_place
write_verilog $build/4_place.v

# reports
estimate_parasitics -placement
report_utilization [report_path place_area.rpt]
report_design_area
report_cell_usage > [report_path place_cells.rpt]
report_clock_slack [report_path place_slack.rpt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > [report_path place_setup.rpt]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > [report_path place_ends.rpt]
report_checks -path_delay min -group_path_count 3 > [report_path place_hold.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path place_drv.rpt]

# layout picture
exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$build/4_place.def PICTURE_PNG=[report_path place.png] \
  openroad -threads $::env(THREADS) -gui -no_splash flow/picture.tcl >& $build/logs/picture.log

# congestion estimate on the saved placement
global_route -allow_congestion -verbose -congestion_report_file [report_path place_congestion.rpt]
