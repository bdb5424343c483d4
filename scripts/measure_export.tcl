set measure_name measure_export
source [file join [file dirname [info script]] measure_common.tcl]

# The routed wires are extracted with no constraints loaded, so that nets that one mode holds
# constant or takes as ideal clocks are in the file for the other mode too.
set env(MEASURE_SPEF) none
measure_libraries
set database [measure_file [measure_env MEASURE_DB]]
read_db $database
set measure_design [[ord::get_db_block] getName]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  measure_stop "$database has no routed wires to extract"
}

set netlist [measure_env MEASURE_NETLIST_OUT]
set spef [measure_env MEASURE_SPEF_OUT]
file mkdir [file dirname $netlist] [file dirname $spef]
extract_parasitics -ext_model_file [measure_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
write_spef $spef
set measure_parasitics "extracted from the routed wires"

# physical cells have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
foreach path [list $netlist $spef] {
  if {![file exists $path] || [file size $path] == 0} {
    measure_stop "$path was not written"
  }
}
puts "$measure_name: wrote $netlist and $spef from $measure_design, parasitics $measure_parasitics"
exit 0
