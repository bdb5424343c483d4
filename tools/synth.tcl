set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, low Vt first so that flops and clock cells come from it, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(LEF_FILES)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on enable registers
if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 4
}

# Clock muxes stay whole, so that their cells keep the instance's name in the flat
# netlist and the constraints can find the output pin where a clock is generated.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -ports $module
}

# sources
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# results
write_netlist -flat -paths $out/$top.v
report_results
report_cell_usage -flat > $out/$top.cells.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
report_wns > $out/$top.wns.rpt
