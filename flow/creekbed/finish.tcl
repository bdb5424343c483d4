source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

read_views
read_db $build/6_eco.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# cell and hold buffer area, fill left out
# Hold repair names its buffers holdN. The share is over the top's own standard cells, without
# the partitions and memories.
report_utilization [report_path finish_area.rpt]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set out [open [report_path finish_hold_area.rpt] w]
puts $out [format "hold buffers %d" $hold_cells]
puts $out [format "hold buffer area %.1f um2 (%.2f%% of standard cell area)" $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $out

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook finish
save_stage 7_finish

# netlists
# The plain netlist leaves out the cells without logic, for simulation. The physical one keeps
# every cell and the supply pins.
write_verilog -remove_cells $physical_cells $build/7_finish.v
write_verilog -include_pwr_gnd $build/7_finish_physical.v

# GDS
# KLayout reads the DEF with every LEF named in full, since the platform's layer file finds its
# LEFs from the DEF's folder and would drop the vias here. The cells' LEF views are then
# replaced by layout: the partition's from its own GDS, which brings its cells along, and every
# other cell from the kit's GDS. Cells listed as empty have no layout and stay black boxes.
set stream_program {
import sys
import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_files = sys.argv[5].split()
empty_cells = set(sys.argv[6].split())

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        masters.append(cell.name)

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# the kit's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [name for name in masters
           if name not in empty_cells and layout.cell(name).is_empty()]
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit("top cells after the merge: " + " ".join(tops))

router_vias = ["VIA_VIA12", "VIA_VIA23", "VIA_VIA34", "VIA_VIA45", "VIA_VIA56"]
lost = [name for name in router_vias if not layout.has_cell(name)]
if lost:
    sys.exit("vias without layout: " + " ".join(lost))

layout.write(gds_file)
print("streamed %s with %d cells" % (gds_file, layout.cells()))
}
set partition_gds [file join [file dirname $build] $partition_master 7_finish.gds]
exec -ignorestderr $::env(PYTHON_EXE) - $build/7_finish.def $build/7_finish.gds \
  $platform/KLayout/asap7.lyt [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] \
  [concat $partition_gds $cell_gds_files] $empty_cells << $stream_program >@ stdout

report_cell_usage > [report_path finish_cells.rpt]
