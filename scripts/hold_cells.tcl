set paths_library 1
source [file join [file dirname [info script]] report_paths.tcl]
set measure_name hold_cells

set hold_pattern {^hold[0-9]+$}

proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  if {[is_macro_pin $pin]} {
    return macro
  }
  if {[lindex [split $name /] end] eq "SI"} {
    return [expr {[partition_of $name] eq "" ? "si" : "partition_si"}]
  }
  return [expr {[partition_of $name] eq "" ? "d" : "partition_d"}]
}

measure_load
set corner [measure_env MEASURE_CORNER]
set mode [measure_env MEASURE_MODE]
set out [open [measure_env HOLD_CELLS_OUT] w]
set cells 0
# top-level cells only, since the partition is read on its own
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set row [dict create cell $name master [get_property $cell ref_name] area [get_property $cell area] \
    corner $corner mode $mode]
  set kinds {}
  foreach end [get_fanout -from $output -endpoints_only -flat] {
    dict incr kinds [endpoint_kind $end]
  }
  dict set row ends $kinds
  set path_end [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_end] == 0} {
    dict set row slack none
    puts $out $row
    incr cells
    continue
  }
  set path_end [lindex $path_end 0]
  set delay [expr {[min_arrival $output] - [min_arrival $input]}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set launch [clock_pin_arrival [get_pins -quiet $start] 1]
  set capture ""
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture [get_property $clock_pin arrival_max_rise]
  }
  set chain 0
  foreach point [get_property $path_end points] {
    if {[catch {get_property $point pin} pin]} {
      continue
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && \
        [regexp $hold_pattern [lindex [split [get_full_name $pin] /] end-1]]} {
      incr chain
    }
  }
  dict set row slack [format %.1f [get_property $path_end slack]]
  dict set row delay [format %.1f $delay]
  dict set row chain $chain
  dict set row start $start
  dict set row end $end
  dict set row start_clock $start_clock
  dict set row end_clock $end_clock
  dict set row launch [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
  dict set row capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}]
  dict set row crpr [format %.1f [expr {[$path_end crpr] * 1e12}]]
  dict set row class [path_class $start $end $start_clock $end_clock $mode]
  puts $out $row
  incr cells
}
close $out
if {$cells == 0} {
  measure_stop "no hold buffers in $measure_design"
}
puts "$measure_name: $cells hold buffers of $measure_design at $corner in $mode written"
exit 0
