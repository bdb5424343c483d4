source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# slow and fast corners, both modes
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set slow_libs [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast_libs [concat $::env(FAST_LIB_FILES) [string map {_ss.lib _ff.lib} $::env(MACRO_LIB_FILES)]]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/5_cts.odb
set clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach {layer adjustment} $buffer_route_adjustments {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}
global_route -congestion_report_file [report_path route_congestion.rpt]
estimate_parasitics -global_routing
report_clock_slack [report_path route_groute_slack.rpt]
report_worst_slack -max
report_worst_slack -min

# repair on global routes
# Electrical repair is left out here. On global routes it buffered some 5,000 nets over and
# into the blocks against crosstalk, which no limit asks for, and those buffers overflowed the
# packet buffer columns, where the router then left 1,586 violations.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
# The delay cells are barred from the netlist like every small cell, but they give hold
# repair several times the delay of a buffer for the same area, so hold repair alone uses them.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file [report_path route_congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas
check_antennas -report_file [report_path route_antenna.rpt]

# detailed route
# Around the packet buffer the router ends its first call after a few rounds with some
# violations left. Further calls go on from the wires as they are and clear them, up to
# route_calls in all, as long as the count does not rise.
proc router_markers {} {
  set report [open [report_path route_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $markers
}
detailed_route -output_drc [report_path route_drc.rpt] -droute_end_iter $route_end_iteration \
  -verbose 1
set markers [router_markers]
set calls 1
puts "router violations after call $calls: $markers"
while {$markers > 0 && $calls < $route_calls} {
  detailed_route -output_drc [report_path route_drc.rpt] -droute_end_iter $route_end_iteration \
    -verbose 1
  incr calls
  set last $markers
  set markers [router_markers]
  puts "router violations after call $calls: $markers"
  if {$markers > $last} {
    break
  }
}

run_hook route
save_stage 6_route

# the router's own markers
set drc_markers [router_markers]
puts "router violations $drc_markers"
if {$drc_markers > 0} {
  error "detailed routing left $drc_markers violations, see [report_path route_drc.rpt]"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_clock_slack [report_path route_slack.rpt]
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path route_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path route_hold_$scene.rpt]
}
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 > [report_path route_latency_$scene.rpt]
  report_clock_skew -scenes $scene -digits 1 > [report_path route_skew_$scene.rpt]
  report_clock_skew -scenes $scene -hold -digits 1 >> [report_path route_skew_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path route_drv.rpt]
report_utilization [report_path route_area.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
