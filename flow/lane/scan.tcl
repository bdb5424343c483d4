source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# The scan enable reaches every scan flop and clock gate now, so that placement and repair
# build its buffer tree. Each scan input reads its own flop's output until the chains are
# stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set gates 0
set tied {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  if {[regexp {^ICGx\d+\w*_ASAP7_75t_[A-Z]+$} $master]} {
    set enable [$inst findITerm SE]
    lappend tied [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    continue
  }

  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }

  # scan twin in the same place, same pins, same name
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

# tie cells that only held the gates' test enables low
foreach net [lsort -unique $tied] {
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set report [open [report_path scan.rpt] w]
puts $report "scan flops $swapped"
puts $report "clock gates with the scan enable $gates"
puts $report "sequential cells without a scan twin [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan flops $swapped, without a twin [llength $kept]"

run_hook scan
save_stage 3_scan
