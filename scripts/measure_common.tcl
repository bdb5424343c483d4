set measure_failures {}
if {[info exists env(MEASURE_REPORT)] && $env(MEASURE_REPORT) ne ""} {
  file delete $env(MEASURE_REPORT)
}
set measure_lines {}

proc measure_stop {message} {
  puts "$::measure_name: ERROR $message"
  if {[info exists ::env(MEASURE_REPORT)] && $::env(MEASURE_REPORT) ne ""} {
    set out [open $::env(MEASURE_REPORT) w]
    puts $out "ERROR $message"
    close $out
  }
  exit 2
}

proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    measure_stop "$name is not set"
  }
  return $default
}

proc measure_file {path} {
  if {![file readable $path]} {
    measure_stop "cannot read $path"
  }
  return $path
}

proc measure_line {text} {
  puts $text
  lappend ::measure_lines $text
}

proc measure_miss {text} {
  measure_line "FAIL $text"
  lappend ::measure_failures $text
}

# report file and verdict
proc measure_finish {} {
  if {[info exists ::env(MEASURE_REPORT)] && $::env(MEASURE_REPORT) ne ""} {
    set out [open $::env(MEASURE_REPORT) w]
    puts $out [join $::measure_lines "\n"]
    if {[llength $::measure_failures] > 0} {
      puts $out "$::measure_name: FAIL"
    }
    close $out
  }
  if {[llength $::measure_failures] > 0} {
    puts "$::measure_name: FAIL, [llength $::measure_failures] limits missed"
    exit 1
  }
  puts "$::measure_name: PASS"
  exit 0
}

proc measure_libraries {} {
  set libs [concat [measure_env LIB_FILES] [measure_env MACRO_LIB_FILES none]]
  foreach lib $libs {
    if {$lib ne "none"} {
      read_liberty [measure_file $lib]
    }
  }
}

# A level is an .odb, or a DEF with the LEF files. A flat design is a list of netlists, the
# top's SPEF and one partition SPEF that is read into every copy of the partition.
proc measure_load {} {
  measure_libraries
  if {[info exists ::env(MEASURE_NETLISTS)] && $::env(MEASURE_NETLISTS) ne ""} {
    measure_load_flat
  } else {
    measure_load_level
  }

  # Once a tree is built, the port budgets count from the mean clock arrival at the
  # registers, as in the flow after its clock tree stage.
  set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
  foreach sdc [measure_env MEASURE_SDC] {
    read_sdc [measure_file $sdc]
  }
  set_propagated_clock [all_clocks]
}

proc measure_load_level {} {
  set database [measure_file [measure_env MEASURE_DB]]
  if {[file extension $database] eq ".def"} {
    foreach lef [concat [measure_env LEF_FILES] [measure_env MACRO_LEF_FILES none]] {
      if {$lef ne "none"} {
        read_lef [measure_file $lef]
      }
    }
    read_def $database
  } else {
    read_db $database
  }
  set ::measure_design [[ord::get_db_block] getName]

  set spef [measure_env MEASURE_SPEF none]
  if {$spef ne "none"} {
    read_spef [measure_file $spef]
    set ::measure_parasitics "extracted ($spef)"
  } else {
    source [measure_file $::env(PLATFORM_DIR)/setRC.tcl]
    estimate_parasitics -placement
    set ::measure_parasitics "estimated from placement"
  }
}

proc measure_load_flat {} {
  foreach netlist [measure_env MEASURE_NETLISTS] {
    read_verilog [measure_file $netlist]
  }
  set top [measure_env MEASURE_TOP]
  link_design -hier $top
  set ::measure_design $top

  set top_spef [measure_file [measure_env MEASURE_SPEF]]
  set block_spef [measure_file [measure_env MEASURE_BLOCK_SPEF]]
  set block [measure_env MEASURE_BLOCK]
  read_spef $top_spef
  set copies [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $copies] == 0} {
    measure_stop "no instance of $block in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_spef
  }
  set ::measure_parasitics "[measure_env MEASURE_PARASITICS extracted], $top_spef, $block_spef in [llength $copies] copies"
}

# the partition copy that holds a pin or cell, or top
proc measure_group {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return top
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

# standard cells only, taps, fill, macros and partitions left out
proc measure_standard_cells {} {
  set cells {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}
