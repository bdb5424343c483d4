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

# lane-core crossings
# A crossing endpoint is a data pin of a register on one of lane_clk and core_clk that a
# register on the other starts a path to. The endpoints are found from the netlist, not from
# the timed paths, because an exception can leave a crossing without a check, and such a
# crossing must read "no check" with its count, never "no paths".
proc register_pins {clock kind} {
  if {[get_clocks -quiet $clock] eq ""} {
    return {}
  }
  return [all_registers -clock [get_clocks $clock] -$kind]
}

proc crossing_ends {launch capture} {
  set starts [dict create]
  foreach pin [register_pins $launch clock_pins] {
    dict set starts [get_full_name $pin] $pin
  }
  set ends {}
  set used [dict create]
  if {[dict size $starts] == 0} {
    return [list $ends {}]
  }
  if {$launch eq "lane_clk"} {
    set candidates {}
    foreach pin [get_fanout -from [register_pins $launch output_pins] -endpoints_only -flat] {
      lappend candidates $pin
    }
    set captured [dict create]
    foreach pin [register_pins $capture data_pins] {
      dict set captured [get_full_name $pin] 1
    }
    set candidates [lmap pin $candidates {
      expr {[dict exists $captured [get_full_name $pin]] ? $pin : [continue]}
    }]
  } else {
    set candidates [register_pins $capture data_pins]
  }
  foreach pin $candidates {
    set found 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $starts $name]} {
        dict set used $name [dict get $starts $name]
        set found 1
      }
    }
    if {$found} {
      lappend ends $pin
    }
  }
  return [list $ends [dict values $used]]
}

proc report_crossing {label launch capture} {
  lassign [crossing_ends $launch $capture] ends starts
  foreach {check delay} {setup max hold min} {
    set count [llength $ends]
    if {$count == 0} {
      measure_line [format "%-14s %-6s %10s %12s %8s %8d %9d" $label $check "no paths" - - 0 0]
      continue
    }
    set worst {}
    set total 0.0
    set failing 0
    set checked [dict create]
    foreach end [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {[dict exists $checked $endpoint] && [dict get $checked $endpoint] <= $slack} {
        continue
      }
      dict set checked $endpoint $slack
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $end
      }
    }
    dict for {endpoint slack} $checked {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {[dict size $checked] == 0} {
      measure_line [format "%-14s %-6s %10s %12s %8s %8d %9d" $label $check "no check" - - 0 $count]
      continue
    }
    set wns [get_property $worst slack]
    measure_line [format "%-14s %-6s %10.1f %12.1f %8d %8d %9d" $label $check $wns $total $failing \
      [dict size $checked] $count]
    if {$wns < 0} {
      measure_miss [format "%s %s WNS %.1f ps, TNS %.1f ps over %d endpoints, worst at %s" $label $check \
        $wns $total $failing [get_full_name [get_property $worst endpoint]]]
    }
  }
}

measure_line [format "%-14s %-6s %10s %12s %8s %8s %9s" crossing check wns_ps tns_ps failing checked endpoints]
report_crossing "core to lane" core_clk lane_clk
report_crossing "lane to core" lane_clk core_clk

measure_finish
