# The flow's synthesis script runs unchanged, so the netlist is the flow's own. Its
# synthesize call also writes the inner stages, and the hints follow, to guide the
# proof from the RTL.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist -stages $::env(SYNTH_DIR)/stages {*}$args
}

source $::env(SYNTH_SCRIPT)
write_hints $::env(SYNTH_DIR)/hints

# The same netlist with the kept modules as modules, so that the proof from the RTL
# can take them as boxes and prove each on its own.
write_netlist $::env(SYNTH_DIR)/$::env(SYNTH_TOP).hier.v
