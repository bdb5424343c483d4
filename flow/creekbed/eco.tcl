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

# slew, setup and hold fix on the routed layout
# Hold repair on global routes leaves a few endpoints some ps short once the wires are
# extracted, and nets held constant by case analysis still need their electrical repair
# (scan_mode drives the core mux over a long wire). The repair runs on the extracted wires,
# and only the nets whose pins changed are routed again. The buffers of the electrical repair
# can slow a path that was met, which setup repair then mends. A hook of the tool may take
# the repair over, in rounds that route and extract again.
set eco_repaired 0
run_hook eco_repair
if {!$eco_repaired} {
  set block [ord::get_db_block]

  # each instance's cell and place, and each net's pins, before the repair
  proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental

  # Setup repair buffered scan_mode after the electrical repair of placement, and one of its
  # buffers drives the core mux over a long wire. Nets held constant by case analysis are
  # repaired here too, with cells of the same footprint where a cell is resized.
  repair_design -case_ports -match_cell_footprint

  # paths that the electrical repair made late, with no change of logic
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -sequence {size buffer unbuffer}

  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_delay_cells]

  # resized cells move too
  set added 0
  set resized 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    } else {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement

  # cells that legalisation moved, and nets that lost or gained pins
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "$added cells added, $resized resized, [dict size $touched] nets routed again"
  check_placement -verbose

  # detailed route of the changed nets
  detailed_route -output_drc [report_path eco_drc.rpt] -droute_end_iter $route_end_iteration \
    -verbose 1
} else {
  drt::check_drc -output_file [report_path eco_drc.rpt]
}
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
