source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -buffer_cell $port_buffer_cell

# global placement, timing-driven with ideal clocks
global_placement -timing_driven -density $place_density

# scan chains by location, each ending on a lockup latch, since the top joins them in series
set scan_partition 1
source flow/scan_stitch.tcl

estimate_parasitics -placement

# electrical repair and legal rows
repair_design
detailed_placement
improve_placement

# first setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

run_hook place
save_stage 4_place
write_verilog $build/4_place.v

# reports
estimate_parasitics -placement
report_utilization [report_path place_area.rpt]
report_cell_usage > [report_path place_cells.rpt]
report_clock_slack [report_path place_slack.rpt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > [report_path place_setup.rpt]
report_checks -path_delay min -group_path_count 3 > [report_path place_hold.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path place_drv.rpt]

# layout picture
exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$build/4_place.def PICTURE_PNG=[report_path place.png] \
  openroad -threads $::env(THREADS) -gui -no_splash flow/picture.tcl >& $build/logs/picture.log

# congestion estimate on the saved placement
global_route -allow_congestion -verbose -congestion_report_file [report_path place_congestion.rpt]
