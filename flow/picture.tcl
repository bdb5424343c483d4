source flow/common.tcl

foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only where they span a few pixels, so the die is drawn four times larger
# and scaled down afterwards.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set full [file rootname $::env(PICTURE_PNG)]_full.png
# a placement picture shows cells only, a routed one its wires too
if {![info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/*" visible false
}
save_image -area $area -width 4096 $full
exec magick $full -resize 1024x $::env(PICTURE_PNG)
file delete $full
exit
