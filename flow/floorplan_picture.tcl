source flow/common.tcl

foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# instance outlines only, without fill and tap cells, wires or pin shapes
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# blocks by master
select -type Inst -filter "Master=lane" -highlight 2
select -type Inst -filter "Master=fakeram_256x128" -highlight 1

# The packet buffer macros abut in their columns, and the outline between them is lost in
# the scaled picture, so neighbours alternate between magenta and dark magenta.
set block [ord::get_db_block]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$inst getName]]
  }
}
set column 0
foreach x [lsort -integer [dict keys $columns]] {
  set row 0
  foreach entry [lsort -integer -index 0 [dict get $columns $x]] {
    gui::highlight_inst [lindex $entry 1] [expr {($row + $column) % 2 ? 6 : 3}]
    incr row
  }
  incr column
}

# Labels are drawn at a fixed size in pixels, so they are sized for the full picture
# before it is scaled down.
proc micron_center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    add_label -position [micron_center [$inst getBBox]] -anchor center -color white -size 60 \
      [$inst getName]
  }
}

# legend in the empty upper left corner, in brighter shades of the highlight colors
set die [$block getDieArea]
set left [expr {[ord::dbu_to_microns [$die xMin]] + 10}]
set top [expr {[ord::dbu_to_microns [$die yMax]] - 10}]
set line 0
foreach {color text} {#00e0e0 "lane partition" #e0e000 "alignment SRAM" #e000e0 "packet buffer"
    #b0b0b0 "top standard cells"} {
  add_label -position [list $left [expr {$top - 18 * $line}]] -anchor "top left" -color $color \
    -size 60 $text
  incr line
}

# Cells are drawn only where they span a few pixels, so the die is drawn four times larger
# and scaled down afterwards.
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set full [file rootname $::env(PICTURE_PNG)]_full.png
save_image -area $area -width 4096 $full
exec magick $full -resize 1024x $::env(PICTURE_PNG)
file delete $full
exit
