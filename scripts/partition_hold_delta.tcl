set measure_name partition_hold_delta
source [file join [file dirname [info script]] measure_common.tcl]

measure_load
set corner [measure_env MEASURE_CORNER]
set mode [measure_env MEASURE_MODE]
if {$mode ni {func shift}} {
  measure_stop "MEASURE_MODE is $mode, not func or shift"
}

# The partition alone is its own design. Flat, each copy of it is a prefix of the top's names.
if {[info exists env(MEASURE_NETLISTS)] && $env(MEASURE_NETLISTS) ne ""} {
  set scope flat
  set block [measure_env MEASURE_BLOCK]
  set prefixes {}
  foreach copy [get_cells -filter "ref_name == $block" *] {
    lappend prefixes "[get_full_name $copy]/"
  }
} else {
  set scope alone
  set block $measure_design
  set prefixes {""}
}
set prefixes [lsort $prefixes]

# Alone, the ports are the partition's edge and every pin inside has a slash.
proc inside {name} {
  if {$::scope eq "alone"} {
    return [expr {[string first / $name] >= 0}]
  }
  foreach prefix $::prefixes {
    if {[string match "$prefix*" $name]} {
      return 1
    }
  }
  return 0
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# worst hold path of every endpoint inside the partition
set rows [dict create]
set skipped 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  if {![inside $pin]} {
    incr skipped
    continue
  }
  set slack [get_property $end slack]
  if {[dict exists $rows $pin] && [lindex [dict get $rows $pin] 0] <= $slack} {
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set launch_arrival -
  set points [get_property $end points]
  if {[llength $points] > 0 && ![catch {get_property [lindex $points 0] arrival} arrival]} {
    set launch_arrival [format %.3f $arrival]
  }
  set clock_pin [get_property $end endpoint_clock_pin]
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    set capture_arrival -
    set capture_slew -
  } else {
    set capture_arrival [format %.3f [get_property $clock_pin arrival_max_rise]]
    set capture_slew [format %.3f [get_property $clock_pin slew_max_rise]]
  }
  dict set rows $pin [list $slack $start [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]] $launch_arrival \
    [format %.3f [get_property $end arrival]] [format %.3f [get_property $end required]] \
    $capture_arrival $capture_slew]
}
if {[dict size $rows] == 0} {
  measure_stop "no hold endpoints inside $block"
}

# clock ports of each copy
set out_path [measure_env HOLD_DELTA_OUT]
file mkdir [file dirname $out_path]
set out [open $out_path w]
puts $out "partition_hold_delta $block $scope $corner $mode [llength $prefixes] [dict size $rows]"
foreach prefix $prefixes {
  foreach clock_port {core_clk lane_clk} {
    set name "$prefix$clock_port"
    set pin [expr {$prefix eq "" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$pin eq ""} {
      measure_stop "no clock pin $name"
    }
    set values {}
    foreach property {arrival_max_rise slew_max_rise} {
      set value [get_property $pin $property]
      lappend values [expr {[string is double -strict $value] ? [format %.3f $value] : "-"}]
    }
    puts $out "clock $name [join $values]"
  }
}

# endpoint rows
foreach pin [lsort [dict keys $rows]] {
  lassign [dict get $rows $pin] slack start launch capture launch_arrival arrival required \
    capture_arrival capture_slew
  puts $out [format "end %s %.3f %s %s %s %s %s %s %s %s" $pin $slack $start $launch $capture \
    $launch_arrival $arrival $required $capture_arrival $capture_slew]
}
puts $out "done [dict size $rows]"
close $out
measure_line "$block $scope at $corner in $mode mode: [dict size $rows] endpoints in\
  [llength $prefixes] copies, $skipped outside, parasitics $measure_parasitics"

# full clock paths of chosen endpoints, in every copy
set detail [measure_env HOLD_DELTA_DETAIL none]
if {$detail ne "none"} {
  set detail_path [measure_env HOLD_DELTA_DETAIL_OUT]
  file delete $detail_path
  foreach local $detail {
    foreach prefix $prefixes {
      set pin [get_pins -quiet "$prefix$local"]
      if {$pin eq ""} {
        measure_stop "no pin $prefix$local"
      }
      report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew} \
        -digits 2 >> $detail_path
    }
  }
}

measure_finish
