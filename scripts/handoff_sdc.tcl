proc stop {message} {
  puts "handoff_sdc: ERROR $message"
  exit 2
}

foreach name {HANDOFF_TOP HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNERS HANDOFF_VARIABLES
    HANDOFF_CONDITIONS HANDOFF_VALUES} {
  if {![info exists env($name)]} {
    stop "$name is not set"
  }
}
foreach path [list $env(HANDOFF_NETLIST) $env(HANDOFF_SPEF) $env(HANDOFF_SDC) $env(HANDOFF_CONDITIONS)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# every corner in one session, so that each reference pin is chosen against all of them
suppress_msg 1212
set corners [string tolower $env(HANDOFF_CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $env(HANDOFF_NETLIST)
link_design $env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $env(HANDOFF_SPEF)
}

# the flow's constraints as read after the clock tree
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

proc object_kind {object} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
    return $kind
  }
  return ""
}

proc object_name {object} {
  if {[object_kind $object] in {LibertyCell Clock}} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

set out [open $env(HANDOFF_VALUES) w]

foreach name $env(HANDOFF_VARIABLES) {
  if {![info exists ::$name]} {
    puts $out "unset\t$name"
    continue
  }
  set value [set ::$name]
  if {[lindex $value 0] eq "-clock"} {
    set clock [lindex $value 1]
    set pin ""
    if {[lindex $value 2] eq "-reference_pin"} {
      set pin [object_name [lindex $value 3]]
    }
    puts $out "edge\t$name\t$clock\t$pin"

    # how far the pin sits from the mean arrival at each corner
    if {$pin ne ""} {
      lassign [::clock_arrival::measure $clock] clock_name sinks means
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      dict for {corner time} [dict get $arrivals $clock_name] {
        puts $out [format "arrival\t%s\t%s\t%.3f\t%.3f\t%d" $name $corner [expr {$time * 1e12}] \
          [expr {[dict get $means $corner] * 1e12}] [dict size $sinks]]
      }
    }
    continue
  }
  set kinds [lsort -unique [lmap object $value { object_kind $object }]]
  if {[llength $value] > 0 && [llength $kinds] == 1 && $kinds ne ""} {
    puts $out "objects\t$name\t$kinds\t[join [lsort [lmap object $value { object_name $object }]] \t]"
  } else {
    puts $out "text\t$name\t$value"
  }
}

set conditions [open $env(HANDOFF_CONDITIONS)]
set index 0
while {[gets $conditions condition] >= 0} {
  puts $out "condition\t$index\t[expr {[uplevel #0 [list expr $condition]] ? 1 : 0}]"
  incr index
}
close $conditions
puts $out "done"
close $out
puts "handoff_sdc: values of $env(HANDOFF_SDC) in $env(HANDOFF_VALUES)"
exit 0
