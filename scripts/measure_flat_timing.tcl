set measure_name measure_flat_timing
source [file join [file dirname [info script]] measure_common.tcl]

measure_load
set corner [measure_env MEASURE_CORNER]
set mode [measure_env MEASURE_MODE]
measure_line "timing of $measure_design at $corner in $mode mode, parasitics $measure_parasitics"
measure_line [format "%-12s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]

proc report_group {clock check delay} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    measure_line [format "%-12s %-6s %10s" $clock $check "no paths"]
    return
  }
  set wns [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  measure_line [format "%-12s %-6s %10.1f %12.1f %8d" $clock $check $wns $total $failing]
  if {$wns < 0} {
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
    measure_miss [format "%s %s WNS %.1f ps, TNS %.1f ps over %d endpoints, worst at %s" \
      $clock $check $wns $total $failing $endpoint]
  }
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0} {
  measure_stop "no clocks in [measure_env MEASURE_SDC]"
}
foreach clock [lsort $clocks] {
  report_group $clock setup max
  report_group $clock hold min
}

measure_finish
