source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

read_views
read_db $build/6_route.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# cell and hold buffer area, fill left out
# Hold repair names its buffers holdN.
report_utilization [report_path finish_area.rpt]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_cells
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set hold_area [expr {$hold_area + $area}]
  }
}
set out [open [report_path finish_hold_area.rpt] w]
puts $out [format "hold buffers %d" $hold_cells]
puts $out [format "hold buffer area %.1f um2 (%.2f%% of cell area)" $hold_area \
  [expr {100.0 * $hold_area / [rsz::design_area] / 1e12}]]
close $out

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook finish
save_stage 7_finish

# netlists
# The plain netlist leaves out the cells without logic, for simulation and the level above.
# The physical one keeps every cell and the supply pins.
write_verilog -remove_cells $physical_cells $build/7_finish.v
write_verilog -include_pwr_gnd $build/7_finish_physical.v

# GDS
# KLayout reads the DEF with the technology and cell LEFs named in full, since the platform's
# layer file finds its LEFs from the DEF's folder and would drop the vias here. Each cell then
# takes its layout from the kit's GDS.
set stream_program {
import sys
import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
cell_gds_files = sys.argv[5].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = db.Layout()
for path in cell_gds_files:
    cells.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        if cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

router_vias = ["VIA_VIA12", "VIA_VIA23", "VIA_VIA34", "VIA_VIA45", "VIA_VIA56"]
lost = [name for name in router_vias if not layout.has_cell(name)]
if lost:
    sys.exit("vias without layout: " + " ".join(lost))

layout.write(gds_file)
print("streamed %s with %d cells" % (gds_file, layout.cells()))
}
exec -ignorestderr $::env(PYTHON_EXE) - $build/7_finish.def $build/7_finish.gds \
  $platform/KLayout/asap7.lyt $::env(LEF_FILES) [join $cell_gds_files] << $stream_program >@ stdout

report_cell_usage > [report_path finish_cells.rpt]
