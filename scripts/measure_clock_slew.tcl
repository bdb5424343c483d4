set measure_name measure_clock_slew
source [file join [file dirname [info script]] measure_common.tcl]

# the sign-off command's own bar at register clock pins, at the typical corner
set typical_register_limit 60.0

# clock-path slew limit from the constraints, if they set one
set clock_path_limit ""
foreach sdc [measure_env MEASURE_SDC] {
  set in [open [measure_file $sdc]]
  set text [read $in]
  close $in
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string first -clock_path $line] >= 0} {
      if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        measure_stop "cannot read the limit in $sdc: $line"
      }
      if {$clock_path_limit eq "" || $value < $clock_path_limit} {
        set clock_path_limit $value
      }
    }
  }
}

measure_load
set corner [measure_env MEASURE_CORNER]
set mode [measure_env MEASURE_MODE]
measure_line "clock slew of $measure_design at $corner in $mode mode, parasitics $measure_parasitics"

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_slew {pins} {
  set worst_pin ""
  set worst 0.0
  foreach pin $pins {
    set slew [pin_slew $pin]
    if {$worst_pin eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    measure_stop "no clock pins to measure"
  }
  return [list $worst [get_full_name $worst_pin]]
}

set registers [all_registers -clock_pins]
lassign [worst_slew $registers] register_worst register_pin
measure_line [format "register clock pins %d, worst slew %.1f ps at %s" [llength $registers] \
  $register_worst $register_pin]

if {$clock_path_limit eq ""} {
  measure_line "no set_max_transition -clock_path in [measure_env MEASURE_SDC]"
  set verdict [expr {$register_worst <= $typical_register_limit ? "within" : "over"}]
  measure_line [format "for information: %s the sign-off command's %.0f ps, which it applies at the typical corner" \
    $verdict $typical_register_limit]
} else {
  # every pin of the clock network: buffers, gates, muxes and register clock pins
  set network {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]] > 0} {
      lappend network $pin
    }
  }
  lassign [worst_slew $network] network_worst network_pin
  measure_line [format "clock network pins %d, worst slew %.1f ps at %s, limit %s ps" \
    [llength $network] $network_worst $network_pin $clock_path_limit]
  set over 0
  foreach pin $network {
    if {[pin_slew $pin] > $clock_path_limit} {
      incr over
    }
  }
  if {$over > 0} {
    measure_miss [format "%d clock network pins over %s ps, worst %.1f ps at %s" $over \
      $clock_path_limit $network_worst $network_pin]
  }
}

measure_finish
