source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# slow and fast corners
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build/4_place.odb
read_sdc -mode func $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock trees
set tree_options {}
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}$tree_options
report_cts -out_file [report_path cts_tree.rpt]

# scan chains by clock leaf
source flow/scan_reorder.tcl

set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane tree padding
# The lane tree drives about 70 registers against some 4,800 on the core tree, so it comes out
# earlier. Delay buffers at its root bring its mean arrival to the core tree's, so that the
# crossing registers need no hold buffers in either mode. mean_clock_arrival comes with the
# constraints, from the sign-off command's SDC procedures.
set lane_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival lane_clk slow]}]
puts [format "lane tree %.1f ps ahead of the core tree" $lane_gap]
set pads 0
while {$lane_gap > $lane_pad_step / 2 && $pads < $lane_pad_limit} {
  set root_net [get_nets -of_objects [get_ports lane_clk]]
  set pad [insert_buffer -net $root_net -buffer_cell $lane_pad_cell \
    -buffer_name lane_clk_pad -net_name lane_clk_pad]
  set_dont_touch $pad
  incr pads
  estimate_parasitics -placement
  set lane_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival lane_clk slow]}]
}
puts [format "%d pad buffers, lane tree %.1f ps ahead" $pads $lane_gap]

# Both modes are read again with the tree in place, so that the port delays count from the mean
# register arrival. The shift mode is timed too, so that its paths get hold repair.
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# legal tree cells, then timing repair
detailed_placement
estimate_parasitics -placement
set area_before_repair [rsz::design_area]
repair_timing -setup -setup_margin $setup_margin
set area_after_setup [rsz::design_area]
set area_after_hold [rsz::design_area]
detailed_placement
check_placement -verbose

save_stage 5_cts

# reports
estimate_parasitics -placement
set out [open [report_path cts_hold_area.rpt] w]
puts $out [format "cell area before repair %.1f um2" [expr {$area_before_repair * 1e12}]]
puts $out [format "setup repair %+.1f um2" [expr {($area_after_setup - $area_before_repair) * 1e12}]]
puts $out [format "hold repair %+.1f um2 (%.2f%% of cell area)" \
  [expr {($area_after_hold - $area_after_setup) * 1e12}] \
  [expr {100.0 * ($area_after_hold - $area_after_setup) / $area_after_hold}]]
close $out
report_utilization [report_path cts_area.rpt]
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 > [report_path cts_latency_$scene.rpt]
  report_clock_skew -scenes $scene -digits 1 > [report_path cts_skew_$scene.rpt]
  report_clock_skew -scenes $scene -hold -digits 1 >> [report_path cts_skew_$scene.rpt]
}
report_clock_slack [report_path cts_slack.rpt]
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path cts_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path cts_hold_$scene.rpt]
}

# lane and core crossings
foreach {from to} {lane_clk core_clk core_clk lane_clk} {
  foreach scene {slow fast} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
      -scenes $scene -format full_clock_expanded > [report_path cts_${from}_${to}_$scene.rpt]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
