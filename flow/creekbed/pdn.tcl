source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_stage 1_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and mesh up to M9
# straps on M5 and M6 stop at the partitions, whose own grid owns those layers
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the deck wants wider cut spacing than pdngen's default arrays on V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps onto their M6 pins
define_pdn_grid -name partitions -macro -cells [list "^$partition_master\$"] -voltage_domains CORE \
  -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# alignment buffers: M5 straps onto their M4 pins
define_pdn_grid -name alignment -macro -cells [list "^$align_master\$"] -voltage_domains CORE \
  -halo $macro_halo
add_pdn_connect -grid alignment -layers {M4 M5}

# packet buffer: each of these macros draws some 7 mA from a footprint of 280 um2, ten times
# the density of the logic around it, so M5 straps of its own spread that current over many
# more vias onto the top's M6. Denser M6 straps over these macros, which the top's wires cross
# on M6, made those wires slow enough to break the slew limit.
define_pdn_grid -name packet_buffer -macro -cells [list "^$buffer_master\$"] -voltage_domains CORE \
  -halo $macro_halo
add_pdn_stripe -grid packet_buffer -layer M5 -width $buffer_m5_width -pitch $buffer_m5_pitch \
  -offset $buffer_m5_offset
add_pdn_connect -grid packet_buffer -layers {M4 M5}
add_pdn_connect -grid packet_buffer -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_stage 2_pdn
