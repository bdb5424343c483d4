set measure_name measure_clock_tree
source [file join [file dirname [info script]] measure_common.tcl]

# the specification's limits, in ps
set insertion_limits {core_clk 646 lane_clk 765}
set partition_skew_limit 60
set block_skew_limit 120

measure_load
set corner [measure_env MEASURE_CORNER]
set scope [measure_env MEASURE_SCOPE]
if {$scope ni {partition block}} {
  measure_stop "MEASURE_SCOPE is $scope, not partition or block"
}

measure_line "clock tree of $measure_design at $corner, $scope scope, parasitics $measure_parasitics"
measure_line "arrivals at register clock pins from the clock port, rising edge, in ps"
measure_line [format "%-10s %-10s %7s %9s %9s %7s %7s" clock group sinks earliest latest skew limit]

proc report_group {clock group early late limit} {
  set earliest [tcl::mathfunc::min {*}$early]
  set latest [tcl::mathfunc::max {*}$late]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$late]}]
  measure_line [format "%-10s %-10s %7d %9.1f %9.1f %7.1f %7s" $clock $group [llength $late] \
    $earliest $latest $skew $limit]
  if {$limit ne "-" && $skew > $limit} {
    measure_miss [format "%s skew in %s is %.1f ps, over %s ps" $clock $group $skew $limit]
  }
  return $latest
}

# A register that a generated clock is taken from, such as the divider, exchanges no data with
# the tree's other registers, so it is reported apart and takes no part in the skew, as in the
# sign-off command's own arrival figures.
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      set instance [get_property $start instance]
      if {$instance ne ""} {
        dict set generators [get_full_name $instance] 1
      }
    }
  }
}

# so is a register whose every endpoint is such a register, such as the divider's counter:
# the registers up to three steps behind them are taken, and then those are dropped again
# that reach any other endpoint
proc register_inputs {names} {
  set found {}
  foreach name $names {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only] {
      set instance [get_property $start instance]
      if {$instance ne ""} {
        dict set found [get_full_name $instance] 1
      }
    }
  }
  return [dict keys $found]
}
set candidates {}
set frontier [dict keys $generators]
for {set step 0} {$step < 3} {incr step} {
  set frontier [register_inputs $frontier]
  foreach name $frontier {
    if {![dict exists $generators $name]} {
      dict set candidates $name 1
    }
  }
}
set dropped 1
while {$dropped} {
  set dropped 0
  foreach name [dict keys $candidates] {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only] {
      set owner [get_full_name [get_property $end instance]]
      if {![dict exists $generators $owner] && ![dict exists $candidates $owner]} {
        dict unset candidates $name
        set dropped 1
        break
      }
    }
  }
}
set generators [dict merge $generators $candidates]

foreach name [measure_env MEASURE_CLOCKS] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    measure_stop "clock $name is not defined by [measure_env MEASURE_SDC]"
  }

  # registers by partition copy, macro clock pins apart
  set early [dict create]
  set late [dict create]
  set unreached {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $pin_late] || ![string is double -strict $pin_early]
        || abs($pin_late) > 1e6} {
      lappend unreached [get_full_name $pin]
      continue
    }
    set instance [get_property $pin instance]
    set master [get_property $instance ref_name]

    if {[dict exists $generators [get_full_name $instance]]} {
      set group generators
    } elseif {[string match *_ASAP7_75t_* $master]} {
      set group [measure_group [get_full_name $instance]]
    } else {
      set group macros
    }
    dict lappend early $group $pin_early
    dict lappend late $group $pin_late
  }
  if {[llength $unreached] > 0} {
    measure_miss "$name reaches no arrival at [llength $unreached] clock pins, first [lindex $unreached 0]"
  }
  set block_early {}
  set block_late {}
  foreach group [lsort [dict keys $late]] {
    if {$group in {macros generators}} {
      continue
    }
    if {$scope eq "partition" || $group ne "top"} {
      set limit $partition_skew_limit
    } else {
      set limit -
    }
    if {$group eq "top"} {
      set label $measure_design
    } else {
      set label $group
    }
    report_group $name $label [dict get $early $group] [dict get $late $group] $limit
    lappend block_early {*}[dict get $early $group]
    lappend block_late {*}[dict get $late $group]
  }
  if {[llength $block_late] == 0} {
    measure_stop "no register clock pins on $name"
  }
  set latest [tcl::mathfunc::max {*}$block_late]
  if {$scope eq "block"} {
    report_group $name block $block_early $block_late $block_skew_limit
  }
  foreach group {macros generators} {
    if {[dict exists $late $group]} {
      report_group $name $group [dict get $early $group] [dict get $late $group] -
    }
  }

  # insertion against the whole budget only from the top's clock port
  if {$scope eq "block" && [dict exists $insertion_limits $name]} {
    set limit [dict get $insertion_limits $name]
    measure_line [format "%-10s insertion %.1f ps, limit %s ps" $name $latest $limit]
    if {$latest > $limit} {
      measure_miss [format "%s insertion is %.1f ps, over %s ps" $name $latest $limit]
    }
  } elseif {$scope eq "block"} {
    measure_line [format "%-10s insertion %.1f ps, no limit" $name $latest]
  } else {
    measure_line [format "%-10s insertion %.1f ps from the partition's pins" $name $latest]
  }
}

measure_finish
