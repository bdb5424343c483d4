source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# slow and fast corners, both modes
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
read_db $build/5_cts.odb
set clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_path route_congestion.rpt]
estimate_parasitics -global_routing
report_clock_slack [report_path route_groute_slack.rpt]
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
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
detailed_route -output_drc [report_path route_drc.rpt] -droute_end_iter $route_end_iteration \
  -verbose 1

run_hook route
save_stage 6_route

# the router's own markers
set report [open [report_path route_drc.rpt]]
set drc_markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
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
