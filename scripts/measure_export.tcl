set measure_name measure_export
source [file join [file dirname [info script]] measure_common.tcl]

# Parasitics are estimated with no constraints loaded, because an ideal clock net or a net held
# constant by case analysis would otherwise be left out, and the other mode needs it.
set env(MEASURE_SPEF) none
measure_libraries
measure_load_level

set netlist [measure_env MEASURE_NETLIST_OUT]
set spef [measure_env MEASURE_SPEF_OUT]
file mkdir [file dirname $netlist] [file dirname $spef]
estimate_parasitics -placement -spef_file $spef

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
