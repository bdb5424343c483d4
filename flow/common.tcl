set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set top $::env(FLOW_TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

proc read_views {} {
  foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  set_dont_use $::env(DONT_USE_CELLS)
  source $::platform/setRC.tcl
}

proc load_netlist {} {
  read_views
  read_verilog $::env(NETLIST)
  link_design $::top
  read_constraints
}

proc load_stage {name} {
  read_views
  read_db $::build/$name.odb
  read_constraints
}

# every cell's supply pins on the supply nets, including cells that a stage has added
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
    connect_supplies
  }
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# tool-specific additions, sourced where a stage names them
proc run_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc report_path {name} {
  return $::build/reports/$name
}

# cells, area and utilization of the core, taps and port buffers included
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set out [open $file w]
  puts $out [format "cells %d" $cells]
  puts $out [format "cell area %.1f um2" $area]
  puts $out [format "core area %.1f um2" $core_area]
  puts $out [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
  close $out
}

# setup slack and its sum for each clock
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %8s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_group $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6 -path_delay max]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      puts $out [format "%-12s %10.1f %10.1f %8d" $name $worst $total $failing]
    }
  }
  close $out
}
