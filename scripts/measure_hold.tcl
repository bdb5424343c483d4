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

# worst hold slack by path class
measure_line [format "%-22s %10s %s" class slack_ps endpoint]
if {$mode eq "func"} {
  foreach name {lane_clk core_clk} {
    if {[get_clocks -quiet $name] eq ""} {
      measure_stop "clock $name is not defined by [measure_env MEASURE_SDC]"
    }
  }
  worst_hold "lane to core" -from [get_clocks lane_clk] -to [get_clocks core_clk]
  worst_hold "core to lane" -from [get_clocks core_clk] -to [get_clocks lane_clk]

  set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
  if {[llength $macros] == 0} {
    measure_line [format "%-22s %10s" "macro inputs" "no macros"]
  } else {
    worst_hold "macro inputs" -to [get_pins -of_objects $macros -filter "direction == input"]
  }
  worst_hold "all func paths"
} else {
  worst_hold "scan shift"
}

measure_finish
