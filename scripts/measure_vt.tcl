set measure_name measure_vt
source [file join [file dirname [info script]] measure_common.tcl]

set slvt_limit 25.0

measure_load
measure_line "threshold voltage of the placed cells of $measure_design"

set cells [dict create]
set slvt [dict create]
foreach cell [measure_standard_cells] {
  set group [measure_group [get_full_name $cell]]
  dict incr cells $group
  dict incr slvt $group 0
  if {[string match *_SL [get_property $cell ref_name]]} {
    dict incr slvt $group
  }
}
if {[dict size $cells] == 0} {
  measure_stop "no standard cells in $measure_design"
}

measure_line [format "%-10s %8s %8s %7s %7s" level cells slvt share limit]
foreach group [lsort [dict keys $cells]] {
  set share [expr {100.0 * [dict get $slvt $group] / [dict get $cells $group]}]
  set label [expr {$group eq "top" ? $measure_design : $group}]
  measure_line [format "%-10s %8d %8d %6.1f%% %6.0f%%" $label [dict get $cells $group] \
    [dict get $slvt $group] $share $slvt_limit]
  if {$share > $slvt_limit} {
    measure_miss [format "SLVT cells in %s are %.1f%%, over %.0f%%" $label $share $slvt_limit]
  }
}

measure_finish
