source flow/common.tcl

# one corner a run, named by the Makefile
set corner [string tolower $::env(ABSTRACT_CORNER)]

# The partitions enter through their own view of this corner. The memories have a typical view
# only, which serves every corner.
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set macro_libs [string map [list _ss.lib _${corner}.lib] $::env(MACRO_LIB_FILES)]
foreach lib [concat $::env(LIB_FILES) $macro_libs] {
  read_liberty $lib
}
read_db $build/7_finish.odb

# The timing view comes from the constraints without the port drivers, which the model would
# otherwise count into every arc. The chip sets its own drivers.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $build/abstract/${top}_model_$::env(ABSTRACT_CORNER).sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

set clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl

# extracted wires of the finished layout
set spef $build/abstract/${top}_$::env(ABSTRACT_CORNER).spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${top}_${corner} -cell_name $top $build/abstract/${top}_${corner}.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/${top}.lef
}
