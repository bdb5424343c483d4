set scan_block [ord::get_db_block]
set scan_units [$scan_block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {![info exists scan_partition]} {
  set scan_partition 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)\w+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]
}

proc box_center {box} {
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $::scan_units}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::scan_units}]
}

# Trace a clock net back through gates, buffers and inverters to the root of its tree: a
# port, or the cell that drives the tree (a clock multiplexer at the top).
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::clock_roots($name)]} {
    return $::clock_roots($name)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "scan: clock net $name has no driver"
  }
  lassign $driver kind pin
  if {$kind eq "bterm"} {
    set root [list [$pin getName] [box_center [$pin getBBox]] 0]
  } else {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
      lset root 2 [expr {![lindex $root 2]}]
    } else {
      set root [list [$inst getName] [box_center [$inst getBBox]] 0]
    }
  }
  set ::clock_roots($name) $root
  return $root
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# chain ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$scan_block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    lappend scan_inputs [list [port_index [$bterm getName]] $bterm]
  } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    lappend scan_outputs [list [port_index [$bterm getName]] $bterm]
  }
}
set scan_inputs [lmap item [lsort -integer -index 0 $scan_inputs] {lindex $item 1}]
set scan_outputs [lmap item [lsort -integer -index 0 $scan_outputs] {lindex $item 1}]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  error "scan: $chain_count scan inputs and [llength $scan_outputs] scan outputs"
}

# The head of a chain is the net behind the port buffer, the tail the input of the
# buffer that the constant drives.
proc chain_head {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$bterm getName]_chain"]
    $bterm connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc chain_tail {bterm} {
  set pin $bterm
  set place [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "bterm"} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set pin [$inst findITerm A]
    set place [$inst getLocation]
    set net [$pin getNet]
  }
  if {$driver ne ""} {
    lassign $driver kind source
    if {$kind eq "bterm"} {
      error "scan: [$bterm getName] is driven by the port [$source getName], not a constant"
    }
    if {![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      error "scan: [$bterm getName] is driven by [[$source getInst] getName], not a constant"
    }
  }
  $pin disconnect
  return [list $pin $net $place]
}

# scan flops, their trees and places
set flops {}
set off_chain {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root root_place inverted
    if {$edge eq "L" || $inverted} {
      error "scan: [$inst getName] is clocked on the falling edge, which the chains don't take"
    }
    set root_places($root) $root_place
    lappend flops [list $inst $root {*}[box_center [$inst getBBox]]]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend off_chain "[$inst getName] $master"
  }
}

# partitions and their chains, from the report of their own stitch
set partitions {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} continue
  set report [file join [file dirname $::build] [$master getName] reports scan_chains.rpt]
  if {![file exists $report]} {
    error "scan: $report is missing, so the chains of [$inst getName] are unknown"
  }
  set stream [open $report]
  set lengths {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s+\d+\s+\d+\s+\w+\s+(\S+)\s+(\S+)$} $line -> chain length first last]} {
      lappend lengths [list $chain $length $first $last]
    }
  }
  close $stream
  if {[llength $lengths] == 0} {
    error "scan: no chains in $report"
  }
  lappend partitions [list $inst $lengths]
}
set partitions [lsort -dictionary -index 0 [lmap item $partitions {list [[lindex $item 0] getName] {*}$item}]]

# Partition p joins chain p modulo the chain count, its own chains in series.
set flop_count [llength $flops]
set total $flop_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments($chain) {}
  set fixed($chain) 0
}
set index 0
foreach item $partitions {
  lassign $item name inst lengths
  set chain [expr {$index % $chain_count}]
  foreach entry $lengths {
    lappend segments($chain) [list $inst {*}$entry]
    incr fixed($chain) [lindex $entry 1]
    incr total [lindex $entry 1]
  }
  incr index
}

# flop quota of each chain, so that whole chains differ by one at most
set share [expr {$total / $chain_count}]
set spare [expr {$total % $chain_count}]
set assigned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota($chain) [expr {max(0, $share + ($chain < $spare) - $fixed($chain))}]
  incr assigned $quota($chain)
}
set quota([expr {$chain_count - 1}]) [expr {$quota([expr {$chain_count - 1}]) + $flop_count - $assigned}]

# One sequence over all flops: tree by tree, the smallest first, and in each tree bands of
# equal distance from the root, furthest first, each band swept by angle and every other
# band backwards. A shift path then runs from a later-clocked flop to an earlier one.
set core [$scan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scan_units / $scan_units}]
set band [expr {4.0 * sqrt($core_area / max(1, $flop_count))}]
foreach item $flops {
  lappend tree_flops([lindex $item 1]) $item
}
set trees [lsort -command {apply {{a b} {
  set size [expr {[llength $::tree_flops($a)] - [llength $::tree_flops($b)]}]
  expr {$size != 0 ? $size : [string compare $a $b]}
}}} [array names tree_flops]]
set sequence {}
foreach root $trees {
  lassign $root_places($root) root_x root_y
  set keyed {}
  foreach item $tree_flops($root) {
    lassign $item inst - x y
    set ring [expr {int((abs($x - $root_x) + abs($y - $root_y)) / $band)}]
    set angle [expr {atan2($y - $root_y, $x - $root_x)}]
    lappend keyed [list $ring $angle $item]
  }
  set rings {}
  foreach entry $keyed {
    dict lappend rings [lindex $entry 0] [lrange $entry 1 2]
  }
  set reverse 0
  foreach ring [lsort -integer -decreasing [dict keys $rings]] {
    set order [expr {$reverse ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $order -index 0 [dict get $rings $ring]] {
      lappend sequence [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
}

# cut the sequence into the quotas and give each chain the piece that starts nearest its entry
set pieces {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pieces [lrange $sequence $start [expr {$start + $quota($chain) - 1}]]
  incr start $quota($chain)
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $segments($chain)] > 0} {
    lassign [box_center [[lindex $segments($chain) end 0] getBBox]] entry_x entry_y
  } else {
    lassign [box_center [[lindex $scan_inputs $chain] getBBox]] entry_x entry_y
  }
  set best -1
  set best_distance 0
  set position 0
  foreach piece $pieces {
    if {$piece ne "used" && [llength $piece] == $quota($chain)} {
      set distance [expr {$quota($chain) == 0 ? 0 :
        abs([lindex $piece 0 2] - $entry_x) + abs([lindex $piece 0 3] - $entry_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    incr position
  }
  set chain_flops($chain) [lindex $pieces $best]
  lset pieces $best used
}

# stitch
proc lockup_latch {chain count flop net} {
  set name "scan_lockup_${chain}_$count"
  set latch [odb::dbInst_create $::scan_block $::lockup_master $name]
  $latch setLocation {*}[$flop getLocation]
  $latch setOrient [$flop getOrient]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $::scan_block "${name}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

set constants {}
foreach item $partitions {
  set inst [lindex $item 1]
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend constants [$iterm getNet]
      $iterm disconnect
    }
  }
}
foreach item $flops {
  [[lindex $item 0] findITerm SI] disconnect
}

set scan_enable [chain_head [$scan_block findBTerm scan_en]]

set rows {}
set latch_rows {}
set partition_rows {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [chain_head [lindex $scan_inputs $chain]]
  set length 0
  set latches 0
  set first ""
  set last ""
  foreach segment $segments($chain) {
    lassign $segment inst index size segment_first segment_last
    [$inst findITerm "scan_in\[$index\]"] connect $net
    set output [$inst findITerm "scan_out\[$index\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "[$inst getName]_scan_out_$index"]
      $output connect $net
    }
    if {$first eq ""} {
      set first "[$inst getName]/$segment_first"
    }
    set last "[$inst getName]/$segment_last"
    incr length $size
    lappend partition_rows [list $chain [$inst getName] $index $size]
  }
  set members $chain_flops($chain)
  set position 0
  foreach item $members {
    lassign $item inst root
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$first eq ""} {
      set first [$inst getName]
    }
    set last [$inst getName]
    incr length
    incr position

    # a lockup latch where the tree changes, and at the end where the level above joins chains
    set next [lindex $members $position]
    if {($next eq "" && $scan_partition) || ($next ne "" && [lindex $next 1] ne $root)} {
      lassign [lockup_latch $chain $latches $inst $net] latch net
      lappend latch_rows [list $chain [$latch getName] $root [$inst getName]]
      incr latches
    }
  }

  # A partition drives its ports straight from the chains, so that its timing view carries
  # the arcs to scan_out. The top takes each chain through an AND with scan_en, so that the
  # port stays at 0 outside shift as in the RTL.
  lassign [chain_tail [lindex $scan_outputs $chain]] pin constant place
  lappend constants $constant
  if {!$scan_partition} {
    set gate [odb::dbInst_create $scan_block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}$place
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set net [odb::dbNet_create $scan_block "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $net
  }
  $pin connect $net
  incr latch_total $latches
  lappend rows [list $chain $length [llength $members] $latches [expr {$length % 2 ? "yes" : "no"}] $first $last]
}

# tie cells left without loads
foreach net [lsort -unique $constants] {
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

# chain report
set report [open [report_path scan_chains.rpt] w]
puts $report "scan chains $chain_count, flops $flop_count, lockup latches $latch_total"
puts $report ""
puts $report [format "%-5s %-6s %-5s %-7s %-9s %s %s" chain length flops latches inverting first last]
foreach row $rows {
  puts $report [format "%-5s %-6s %-5s %-7s %-9s %s %s" {*}$row]
}
puts $report ""
puts $report "clock trees"
foreach root $trees {
  puts $report [format "  %s %d flops" $root [llength $tree_flops($root)]]
}
puts $report ""
puts $report "lockup latches"
foreach row $latch_rows {
  puts $report [format "  chain %s %s on the %s tree after %s" {*}$row]
}
if {[llength $partition_rows] > 0} {
  puts $report ""
  puts $report "partition chains"
  foreach row $partition_rows {
    puts $report [format "  chain %s %s chain %s length %s" {*}$row]
  }
}
puts $report ""
puts $report "sequential cells off the chains [llength $off_chain]"
foreach line [lsort $off_chain] {
  puts $report "  $line"
}
close $report
puts "scan chains $chain_count, flops $flop_count, lockup latches $latch_total"

# constraints again, for the exceptions that name the new latches
read_constraints
