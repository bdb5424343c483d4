# laypnr repairs the routed layout in rounds that route the changed nets and extract again,
# and takes back a round that leaves timing or the limits worse
unset_dont_use [get_lib_cells $::hold_delay_cells]
repair_routed_timing -rounds $::eco_rounds -setup_margin $::eco_setup_margin \
  -hold_margin $::eco_hold_margin -skip_layers \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -design_args {-case_ports -match_cell_footprint} \
  -repair_args {-skip_pin_swap -skip_gate_cloning} \
  -hold_args {-hold_missed_only} \
  -route_args [list -droute_end_iter $::route_end_iteration]
set_dont_use [get_lib_cells $::hold_delay_cells]
check_placement -verbose
set ::eco_repaired 1
