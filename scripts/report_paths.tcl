set measure_name report_paths
source [file join [file dirname [info script]] measure_common.tcl]

# A first run times the design and writes each path's points to PATHS_RAW. A second run, with
# PATHS_DB set, reads the routed layouts for the wire lengths and writes the table, because a
# flat design linked from its netlists has no geometry.

proc unit_of {pin} {
  set name [string map {\\ {}} $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set prefix ""
  set inst [string range $name 0 [expr {$slash - 1}]]
  set first [string first / $inst]
  if {$first >= 0} {
    set prefix [string range $inst 0 $first]
    set inst [string range $inst [expr {$first + 1}] end]
  }
  # dots inside brackets belong to the name
  set parts {}
  set part ""
  set depth 0
  foreach char [split $inst ""] {
    if {$char eq "\["} { incr depth }
    if {$char eq "\]"} { incr depth -1 }
    if {$char eq "." && $depth == 0} {
      lappend parts $part
      set part ""
    } else {
      append part $char
    }
  }
  if {[llength $parts] == 0} {
    return [expr {$prefix eq "" ? "top" : [string trimright $prefix /]}]
  }
  return $prefix[join $parts .]
}

# registers of the level's own module are named after the module
proc level_unit {pin} {
  set unit [unit_of $pin]
  return [expr {$unit eq "top" ? $::measure_design : $unit}]
}

proc is_macro_pin {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return 0
  }
  return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc partition_of {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> copy]} {
    return $copy
  }
  return ""
}

proc clock_pin_arrival {pin early} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock]} {
      set key [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]
      return [get_property $candidate $key]
    }
  }
  return ""
}

proc path_class {start end start_clock end_clock mode} {
  set end_pin [lindex [split $end /] end]
  if {[is_macro_pin [get_pins -quiet $end]]} {
    return "macro input"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {$mode eq "shift" || $end_pin eq "SI"} {
    return scan
  }
  if {[is_macro_pin [get_pins -quiet $start]]} {
    return "macro output"
  }
  if {$start_clock ne $end_clock && [lsort [list $start_clock $end_clock]] eq {core_clk lane_clk}} {
    return "lane-core crossing"
  }
  if {[partition_of $start] ne [partition_of $end]} {
    return "partition pins"
  }
  return internal
}

proc record_path {out check path_end corner mode} {
  set early [expr {$check eq "hold"}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set launch [clock_pin_arrival [get_pins -quiet $start] $early]
  set capture ""
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set key [expr {$early ? "arrival_max_rise" : "arrival_min_rise"}]
    set capture [get_property $clock_pin $key]
  }

  # cell and wire arcs along the data path
  set points [get_property $path_end points]
  set previous ""
  set previous_time 0.0
  set first_time ""
  set depth 0
  set repeaters 0
  set repeater_delay 0.0
  set wire 0.0
  set macro_delay 0.0
  set wires {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set time [get_property $point arrival]
    if {$first_time eq ""} {
      set first_time $time
    } else {
      set delta [expr {$time - $previous_time}]
      set output [expr {[get_property $pin is_port] ? 0 : [get_property $pin direction] eq "output"}]
      if {$output} {
        incr depth
        if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr repeaters
          set repeater_delay [expr {$repeater_delay + $delta}]
        }
      } else {
        set wire [expr {$wire + $delta}]
        set nets {}
        foreach net_pin [list $previous $pin] {
          foreach net [get_nets -quiet -of_objects $net_pin] {
            lappend nets [get_full_name $net]
          }
        }
        lappend wires [list [lsort -unique $nets] [format %.1f $delta]]
      }
    }
    set previous $pin
    set previous_time $time
  }
  set data [expr {$previous_time - ($launch eq "" ? $first_time : $launch)}]
  if {[is_macro_pin [get_pins -quiet $start]]} {
    set macro_delay [expr {$first_time - ($launch eq "" ? 0.0 : $launch)}]
  }
  set row [dict create design $::measure_design check $check corner $corner mode $mode \
    slack [format %.1f [get_property $path_end slack]] start $start end $end \
    start_unit [level_unit $start] end_unit [level_unit $end] \
    class [path_class $start $end $start_clock $end_clock $mode] \
    start_clock $start_clock end_clock $end_clock \
    launch [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
    capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}] \
    crpr [format %.1f [expr {[$path_end crpr] * 1e12}]] path_delay [$path_end is_path_delay] \
    depth $depth repeaters $repeaters repeater_delay [format %.1f $repeater_delay] data [format %.1f $data] wire [format %.1f $wire] \
    macro [format %.1f $macro_delay] wires $wires]
  puts $out $row
}

proc write_raw {} {
  measure_load
  set corner [measure_env MEASURE_CORNER]
  set mode [measure_env MEASURE_MODE]
  set count [measure_env PATHS_COUNT 5]
  set raw [measure_env PATHS_RAW]
  set out [open $raw a]
  set written 0
  foreach check [measure_env PATHS_CHECKS "setup hold"] {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set through {}
    foreach {key option} {PATHS_FROM -from PATHS_TO -to} {
      set pattern [measure_env $key none]
      if {$pattern ne "none"} {
        lappend through $option [get_cells -hierarchical $pattern]
      }
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack {*}$through]
    foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
      record_path $out $check $path_end $corner $mode
      incr written
    }
  }
  close $out
  if {$written == 0} {
    measure_stop "no timing paths in $::measure_design at $corner in $mode"
  }
  puts "$::measure_name: $written paths of $::measure_design at $corner in $mode added to $raw"
  exit 0
}

# routed length by layer of a net in the layout that is read
proc net_layers {block name} {
  set layers [dict create]
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $layers
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      set microns [expr {max([$shape getDX], [$shape getDY]) / $micron}]
      if {[dict exists $layers $layer]} {
        set microns [expr {$microns + [dict get $layers $layer]}]
      }
      dict set layers $layer $microns
    }
  }
  return $layers
}

# The partition's layout is read first and its nets' lengths are kept in PATHS_LENGTHS, since
# one run reads one layout. The top's run writes the table.
proc write_table {} {
  set raw [measure_file [measure_env PATHS_RAW]]
  set scope [measure_env PATHS_SCOPE top]
  set cache [measure_env PATHS_LENGTHS $raw.lengths]
  read_db [measure_file [measure_env PATHS_DB]]
  set block [ord::get_db_block]
  set in [open $raw]
  set rows [split [string trim [read $in]] \n]
  close $in
  if {[llength $rows] == 0 || [lindex $rows 0] eq ""} {
    measure_stop "no paths in $raw"
  }
  set design [dict get [lindex $rows 0] design]
  set name [$block getName]
  if {($scope eq "top") != ($name eq $design)} {
    measure_stop "$name is not the layout of the $scope of $design"
  }
  set lengths [dict create]
  if {[file exists $cache]} {
    set in [open $cache]
    set lengths [read $in]
    close $in
  }
  foreach row $rows {
    foreach arc [dict get $row wires] {
      foreach net [lindex $arc 0] {
        set inner [regexp {^u_lane[0-9]+/(.*)$} $net -> local]
        if {$scope eq "partition" && $inner} {
          dict set lengths $net [net_layers $block $local]
        } elseif {$scope eq "top" && !$inner} {
          dict set lengths $net [net_layers $block $net]
        }
      }
    }
  }
  set out [open $cache w]
  puts $out $lengths
  close $out
  if {$scope ne "top"} {
    puts "$::measure_name: lengths of [dict size $lengths] nets kept in $cache"
    exit 0
  }

  measure_line [format "%-5s %-2s %-5s %7s  %-44s %-44s %-18s %7s %7s %6s %5s %5s %7s %-10s %-6s" \
    check cn mode slack_ps start_unit end_unit class launch capture skew depth wire% length_um layers limit]
  foreach row $rows {
    set length 0.0
    set layers [dict create]
    foreach arc [dict get $row wires] {
      foreach net [lindex $arc 0] {
        if {![dict exists $lengths $net]} {
          measure_miss "no layout for net $net"
          continue
        }
        dict for {layer microns} [dict get $lengths $net] {
          set length [expr {$length + $microns}]
          if {[dict exists $layers $layer]} {
            set microns [expr {$microns + [dict get $layers $layer]}]
          }
          dict set layers $layer $microns
        }
      }
    }
    set main {}
    foreach {layer microns} [lsort -stride 2 -index 1 -real -decreasing $layers] {
      if {$microns >= 0.2 * $length} {
        lappend main $layer
      }
    }
    set data [dict get $row data]
    dict set row share [expr {$data > 0 ? 100.0 * ([dict get $row wire] + [dict get $row repeater_delay]) / $data : 0.0}]
    set skew [skew_of $row]
    dict set row skew $skew
    measure_line [format "%-5s %-2s %-5s %7.1f  %-44s %-44s %-18s %7s %7s %6s %5s %5.0f %7.1f %-10s %-6s" \
      [dict get $row check] [dict get $row corner] [dict get $row mode] [dict get $row slack] \
      [dict get $row start_unit] [dict get $row end_unit] [dict get $row class] \
      [dict get $row launch] [dict get $row capture] $skew \
      [dict get $row depth]/[dict get $row repeaters] [dict get $row share] \
      $length [join $main ,] [limit_of $row]]
    measure_line "      [dict get $row start] -> [dict get $row end], data [dict get $row data] ps, wire [dict get $row wire] ps, macro [dict get $row macro] ps"
  }
  measure_finish
}

# capture less launch arrival, with the common part of the two clock paths given back (the
# timer's reconvergence credit, signed as it moves the required time)
proc skew_of {row} {
  if {[dict get $row launch] eq "-" || [dict get $row capture] eq "-"} {
    return "-"
  }
  return [format %.1f [expr {[dict get $row capture] - [dict get $row launch] + [dict get $row crpr]}]]
}

# what limits a path, by the rule in the run records
proc limit_of {row} {
  set skew [dict get $row skew]
  set data [dict get $row data]
  if {[dict get $row path_delay]} {
    return "max delay"
  }
  if {[dict get $row check] eq "setup"} {
    if {[dict get $row macro] > 0.3 * $data} {
      return macro
    }
    if {$skew ne "-" && $skew < -0.15 * $data} {
      return clock
    }
    if {[dict get $row share] >= 35.0} {
      return wire
    }
    return logic
  }
  if {[string match macro* [dict get $row class]]} {
    return macro
  }
  if {$skew ne "-" && $skew > 10.0} {
    return clock
  }
  return short
}

if {[info exists paths_library]} {
  return
}
set stage [expr {[info exists env(PATHS_DB)] && $env(PATHS_DB) ne "" ? "write_table" : "write_raw"}]
if {[catch $stage message]} {
  measure_stop "$stage failed: $message"
}
