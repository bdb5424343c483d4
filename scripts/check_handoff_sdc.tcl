proc stop {message} {
  puts "check_handoff_sdc: ERROR $message"
  exit 2
}

foreach name {CHECK_TOP CHECK_NETLIST CHECK_SPEF CHECK_LIBS CHECK_SDC CHECK_FLOW} {
  if {![info exists env($name)]} {
    stop "$name is not set"
  }
}
foreach path [concat $env(CHECK_LIBS) [list $env(CHECK_NETLIST) $env(CHECK_SPEF) $env(CHECK_SDC)]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

suppress_msg 1212
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_TOP)
read_spef $env(CHECK_SPEF)

# The flow's constraints take their reference pins once the tree is built, and the helper that
# they source propagates the clocks. A delivered file must do both itself.
if {$env(CHECK_FLOW)} {
  set clock_tree_built 1
}
puts "check_handoff_sdc: read_sdc begin"
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
  puts "check_handoff_sdc: read_sdc error: $message"
  exit 1
}
puts "check_handoff_sdc: read_sdc end"
if {$env(CHECK_FLOW)} {
  set_propagated_clock [all_clocks]
}

foreach clock [all_clocks] {
  puts "clock\t[get_name $clock]"
}
proc report_worst {key ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set at [get_full_name [get_property $end endpoint]]
    }
  }
  if {$worst ne ""} {
    puts [format "slack\t%s\t%.4f\t%s" $key $worst $at]
  }
}

# worst slack for each capture clock, and at each data port
foreach side {max min} {
  set by_clock {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    dict lappend by_clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] $end
  }
  dict for {clock ends} $by_clock {
    report_worst "$side clock $clock" $ends
  }
  foreach port [all_inputs -no_clocks] {
    report_worst "$side input [get_full_name $port]" \
      [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1] {
    report_worst "$side output [get_full_name [get_property $end endpoint]]" [list $end]
  }
}

puts "check_handoff_sdc: unconstrained begin"
check_setup -verbose -unconstrained_endpoints
puts "check_handoff_sdc: unconstrained end"
puts "check_handoff_sdc: done"
exit 0
