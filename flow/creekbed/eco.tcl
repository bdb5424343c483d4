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
read_db $build/6_route.odb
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# extracted wires
read_spef $build/6_route.spef
report_worst_slack -max
report_worst_slack -min

# hold and slew fix on the routed layout
# Hold repair on global routes leaves a few endpoints some ps short once the wires are
# extracted. They are repaired here with the extracted wires, and only the nets whose pins
# changed are routed again. Every cell already placed is locked, so that only the new delay
# cells move into legal places.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Setup repair buffered scan_mode after the electrical repair of placement, and one of its
# buffers drives the core mux over a long wire. Nets held constant by case analysis are
# repaired here too, with cells of the same footprint where a cell is resized.
repair_design -case_ports -match_cell_footprint

unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement

set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  incr added
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "$added cells added, [dict size $touched] nets routed again"
check_placement -verbose

# detailed route of the changed nets
detailed_route -output_drc [report_path eco_drc.rpt] -droute_end_iter $route_end_iteration \
  -verbose 1
set report [open [report_path eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations $markers"

run_hook eco
save_stage 6_eco
if {$markers > 0} {
  error "the routing of the hold fix left $markers violations, see [report_path eco_drc.rpt]"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef
report_clock_slack [report_path eco_slack.rpt]
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path eco_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path eco_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_drv.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
