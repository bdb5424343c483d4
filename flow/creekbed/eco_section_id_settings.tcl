# netlist patch
set section_registers {u_config_regs.cfg_section_id*}
set scan_flop_cell SDFHx1_ASAP7_75t_L
# the threshold voltage of the gate that it replaces follows
set header_gate_cell AO322x2

# placement
# Nets with more pins than this do not pull a new cell toward their cells.
set spread_pin_limit 40

# clocks
set core_clock_root {u_clock_root.u_core_mux*}
set leaf_search_bin 20.0
set leaf_new_sinks 3
