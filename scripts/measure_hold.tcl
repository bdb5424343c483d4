set measure_name measure_hold
source [file join [file dirname [info script]] measure_common.tcl]

# The hold repair names each buffer it inserts hold followed by a number, so the name alone
# tells a hold buffer from a setup or electrical repair buffer.
set hold_pattern {^hold[0-9]+$}
set hold_share_limit 7.0

measure_load
set corner [measure_env MEASURE_CORNER]
set mode [measure_env MEASURE_MODE]
if {$mode ni {func shift}} {
  measure_stop "MEASURE_MODE is $mode, not func or shift"
}
measure_line "hold of $measure_design at $corner in $mode mode, parasitics $measure_parasitics"

# hold-buffer area by level
set total [dict create]
set held [dict create]
set count [dict create]
foreach cell [measure_standard_cells] {
  set name [get_full_name $cell]
  set group [measure_group $name]
  set area [get_property $cell area]
  dict incr count $group 0
  if {![dict exists $total $group]} {
    dict set total $group 0.0
    dict set held $group 0.0
  }
  dict set total $group [expr {[dict get $total $group] + $area}]
  if {[regexp $hold_pattern [lindex [split $name /] end]]} {
    dict set held $group [expr {[dict get $held $group] + $area}]
    dict incr count $group
  }
}
if {[dict size $total] == 0} {
  measure_stop "no standard cells in $measure_design"
}
measure_line [format "%-10s %8s %12s %12s %7s" level buffers hold_um2 cells_um2 share]
foreach group [lsort [dict keys $total]] {
  set share [expr {100.0 * [dict get $held $group] / [dict get $total $group]}]
  set label [expr {$group eq "top" ? $measure_design : $group}]
  measure_line [format "%-10s %8d %12.1f %12.1f %6.2f%%" $label [dict get $count $group] \
    [dict get $held $group] [dict get $total $group] $share]
  if {$share >= $hold_share_limit} {
    measure_miss [format "hold buffers in %s take %.2f%% of the cell area, not under %.0f%%" \
      $label $share $hold_share_limit]
  }
}

# hold buffers of the level's own logic by the class of the endpoints they reach
# A buffer that reaches endpoints of several classes is counted once, in the first of
# lane-core crossings, macro inputs, scan and other, so that the rows add up to the total.
# Crossings need the functional clocks, so the classes are counted in func mode only.
set hold_classes {"lane-core crossings" "macro inputs" "scan" "other"}
set crossing_clocks {lane_clk core_clk}

proc is_macro {instance} {
  return [string match {fakeram*} [get_property $instance ref_name]] || \
    [string match {fakeregfile*} [get_property $instance ref_name]]
}

proc is_scan_input {pin} {
  set instance [lindex [split [get_full_name [get_property $pin instance]] /] end]
  return [expr {[get_property $pin lib_pin_name] eq "SI" || [string match {scan_lockup_*} $instance]}]
}

# the clocks that launch at a startpoint, a register clock pin or an input port
proc launch_clocks {start} {
  set name [get_full_name $start]
  if {[dict exists $::launch_cache $name]} {
    return [dict get $::launch_cache $name]
  }
  set clocks {}
  if {[get_property $start instance] ne ""} {
    foreach clock $::crossing_clocks {
      if {[dict exists $::register_clock_pins $clock $name]} {
        lappend clocks $clock
      }
    }
  } else {
    foreach end [find_timing_paths -from $start -path_delay min -group_path_count 1] {
      set clock [get_property $end startpoint_clock]
      if {$clock ne ""} {
        lappend clocks [get_name $clock]
      }
    }
  }
  dict set ::launch_cache $name $clocks
  return $clocks
}

# the classes of the paths that end at a pin; the crossings are those of the slack rule below
proc endpoint_classes {end starts} {
  set name [get_full_name $end]
  set instance [get_property $end instance]
  if {$instance eq ""} {
    return [expr {[string match {scan_out*} $name] ? "scan" : "other"}]
  }
  set classes {}
  foreach {capture launch} {core_clk lane_clk lane_clk core_clk} {
    if {[dict exists $::register_data_pins $capture $name]} {
      foreach start $starts {
        if {$launch in [launch_clocks $start]} {
          lappend classes "lane-core crossings"
          break
        }
      }
    }
  }
  if {[is_macro $instance]} {
    lappend classes "macro inputs"
  }
  if {[is_scan_input $end]} {
    lappend classes "scan"
  }
  if {[llength $classes] == 0} {
    lappend classes "other"
  }
  return $classes
}

if {$mode eq "func"} {
  foreach name $crossing_clocks {
    if {[get_clocks -quiet $name] eq ""} {
      measure_stop "clock $name is not defined by [measure_env MEASURE_SDC]"
    }
  }
  set register_clock_pins [dict create]
  set register_data_pins [dict create]
  foreach clock $crossing_clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      dict set register_clock_pins $clock [get_full_name $pin] 1
    }
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
      dict set register_data_pins $clock [get_full_name $pin] 1
    }
  }
  set launch_cache [dict create]
  set class_count [dict create]
  set class_area [dict create]
  foreach class $hold_classes {
    dict set class_count $class 0
    dict set class_area $class 0.0
  }
  set several [dict create]
  foreach cell [measure_standard_cells] {
    set name [get_full_name $cell]
    if {[measure_group $name] ne "top" || ![regexp $hold_pattern [lindex [split $name /] end]]} {
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set found {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      foreach class [endpoint_classes $end $starts] {
        dict set found $class 1
      }
    }
    if {[dict size $found] == 0} {
      dict set found other 1
    }
    if {[dict size $found] > 1} {
      dict incr several [join [lsort [dict keys $found]] " + "]
    }
    foreach class $hold_classes {
      if {[dict exists $found $class]} {
        dict incr class_count $class
        dict set class_area $class [expr {[dict get $class_area $class] + [get_property $cell area]}]
        break
      }
    }
  }

  measure_line "hold buffers of $measure_design by class"
  measure_line [format "%-22s %8s %12s %7s" class buffers hold_um2 share]
  set cells_area [dict get $total top]
  set count_sum 0
  set area_sum 0.0
  foreach class $hold_classes {
    set area [dict get $class_area $class]
    measure_line [format "%-22s %8d %12.1f %6.2f%%" $class [dict get $class_count $class] $area \
      [expr {100.0 * $area / $cells_area}]]
    incr count_sum [dict get $class_count $class]
    set area_sum [expr {$area_sum + $area}]
  }
  measure_line [format "%-22s %8d %12.1f %6.2f%%" total $count_sum $area_sum \
    [expr {100.0 * $area_sum / $cells_area}]]
  set shared 0
  foreach {classes number} $several {
    incr shared $number
  }
  measure_line [format "%-22s %8d" "several classes" $shared]
  foreach classes [lsort [dict keys $several]] {
    measure_line [format "  %-34s %8d" $classes [dict get $several $classes]]
  }
  if {$count_sum != [dict get $count top]} {
    measure_stop "classes hold $count_sum buffers of [dict get $count top]"
  }
}

proc worst_hold {class args} {
  set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    measure_line [format "%-22s %10s" $class "no paths"]
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  measure_line [format "%-22s %10.1f %s" $class $slack $endpoint]
  if {$slack < 0} {
    measure_miss [format "%s hold slack %.1f ps at %s" $class $slack $endpoint]
  }
}

# the scan inputs of flops and lockup latches, and the chain outputs
proc scan_endpoints {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[is_scan_input $pin]} {
      lappend pins $pin
    }
  }
  return [concat $pins [get_ports -quiet {scan_out[*]}]]
}

# worst hold slack by path class
measure_line [format "%-22s %10s %s" class slack_ps endpoint]
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
if {$mode eq "func"} {
  worst_hold "lane to core" -from [get_clocks lane_clk] -to [get_clocks core_clk]
  worst_hold "core to lane" -from [get_clocks core_clk] -to [get_clocks lane_clk]
}
if {[llength $macros] == 0} {
  measure_line [format "%-22s %10s" "macro inputs" "no macros"]
} else {
  worst_hold "macro inputs" -to [get_pins -of_objects $macros -filter "direction == input"]
}
if {$mode eq "func"} {
  worst_hold "scan inputs" -to [scan_endpoints]
  worst_hold "all func paths"
} else {
  worst_hold "scan shift"
}

measure_finish
