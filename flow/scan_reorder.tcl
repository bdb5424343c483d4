set scan_block [ord::get_db_block]
set scan_units [$scan_block getDbUnitsPerMicron]

proc scan_place {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $::scan_units}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::scan_units}]
}

proc scan_gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_repeater {inst} {
  regexp {^(BUF|HB|INV)\w+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]
}

# Repair has put buffers and inverter pairs on some chain nets, so a scan input is traced
# back through them to its flop, latch, port or partition pin.
proc scan_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list end $net $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list end $net $inverted]
    }
    if {[regexp {^SDF[HL]} $master]} {
      return [list flop $inst $inverted]
    }
    if {[regexp {^DLL} $master]} {
      return [list latch $inst $inverted]
    }
    if {![scan_repeater $inst]} {
      error "scan: [[$driver getNet] getName] is driven by [$inst getName] ($master), not a chain cell"
    }
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# nearest neighbour tour
proc scan_tour {start items} {
  set tour {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_gap 1e30
    set position 0
    foreach item $items {
      set gap [scan_gap $here [lrange $item 1 2]]
      if {$gap < $best_gap} {
        set best $position
        set best_gap $gap
      }
      incr position
    }
    set item [lindex $items $best]
    lappend tour $item
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $tour
}

# The first flop's leaf goes first and the last flop's leaf last, so that both fixed ends
# share a leaf with their neighbours where they can.
proc scan_order {first interior last} {
  set first_leaf [lindex $first 3]
  set last_leaf [lindex $last 3]
  set groups {}
  foreach item $interior {
    dict lappend groups [lindex $item 3] $item
  }
  set order {}
  set here [lrange $first 1 2]
  if {[dict exists $groups $first_leaf]} {
    set order [scan_tour $here [dict get $groups $first_leaf]]
    set here [lrange [lindex $order end] 1 2]
    dict unset groups $first_leaf
  }
  set closing {}
  if {[dict exists $groups $last_leaf]} {
    set closing [dict get $groups $last_leaf]
    dict unset groups $last_leaf
  }
  while {[dict size $groups] > 0} {
    set best ""
    set best_gap 1e30
    dict for {leaf items} $groups {
      foreach item $items {
        set gap [scan_gap $here [lrange $item 1 2]]
        if {$gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
    }
    set tour [scan_tour $here [dict get $groups $best]]
    lappend order {*}$tour
    set here [lrange [lindex $tour end] 1 2]
    dict unset groups $best
  }
  if {[llength $closing] > 0} {
    lappend order {*}[scan_tour $here $closing]
  }
  return $order
}

proc scan_measure {run} {
  set changes 0
  set length 0.0
  foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
    if {[lindex $a 3] ne [lindex $b 3]} {
      incr changes
    }
    set length [expr {$length + [scan_gap [lrange $a 1 2] [lrange $b 1 2]]}]
  }
  list $changes $length
}

# repeaters left without loads
proc scan_prune {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![scan_repeater [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_pruned
    set net $input
  }
}

# one chain, walked back from its last flop and cut into runs between latches
proc scan_reorder_chain {chain last_name flop_count} {
  set inst [$::scan_block findInst $last_name]
  if {$inst eq "NULL"} {
    error "scan: chain $chain ends on $last_name, which is not in the layout"
  }
  set runs {}
  set run {}
  set flops 0
  while {1} {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set input SI
      set run [linsert $run 0 [list $inst {*}[scan_place $inst] [scan_leaf $inst]]]
      incr flops
    } else {
      set input D
    }
    lassign [scan_source [[$inst findITerm $input] getNet]] kind source inverted
    if {$inverted} {
      error "scan: the scan input of [$inst getName] is inverted on its way from its source"
    }
    if {$kind ne "flop" && [llength $run] > 0} {
      set runs [linsert $runs 0 $run]
      set run {}
    }
    if {$kind eq "end"} {
      break
    }
    set inst $source
  }
  if {$flops != $flop_count} {
    error "scan: chain $chain has $flops flops from $last_name back to its start, the chain report $flop_count"
  }

  set leaves {}
  set before_changes 0
  set after_changes 0
  set before_length 0.0
  set after_length 0.0
  set moved 0
  foreach run $runs {
    foreach item $run {
      dict set leaves [lindex $item 3] 1
    }
    lassign [scan_measure $run] changes length
    incr before_changes $changes
    set before_length [expr {$before_length + $length}]
    if {[llength $run] > 3} {
      set run [list [lindex $run 0] {*}[scan_order [lindex $run 0] [lrange $run 1 end-1] [lindex $run end]] \
        [lindex $run end]]
      foreach previous [lrange $run 0 end-1] item [lrange $run 1 end] {
        set from [lindex $previous 0]
        set to [lindex $item 0]
        set input [$to findITerm SI]
        if {[lindex [scan_source [$input getNet]] 1] eq $from} {
          continue
        }
        set old [$input getNet]
        $input disconnect
        $input connect [[$from findITerm QN] getNet]
        scan_prune $old
        incr moved
      }
    }
    lassign [scan_measure $run] changes length
    incr after_changes $changes
    set after_length [expr {$after_length + $length}]
  }
  list $chain $flops [llength $runs] [dict size $leaves] $before_changes $after_changes $moved \
    $before_length $after_length
}

# chains of the stitch
set scan_stream [open [report_path scan_chains.rpt]]
set scan_lasts {}
while {[gets $scan_stream scan_line] >= 0} {
  if {[regexp {^(\d+)\s+\d+\s+(\d+)\s+\d+\s+\w+\s+\S+\s+(\S+)$} $scan_line -> scan_chain scan_flops scan_last]} {
    lappend scan_lasts $scan_chain $scan_last $scan_flops
  }
}
close $scan_stream
if {[llength $scan_lasts] == 0} {
  error "scan: no chains in [report_path scan_chains.rpt]"
}

set scan_pruned 0
set scan_rows {}
foreach {scan_chain scan_last scan_flops} $scan_lasts {
  lappend scan_rows [scan_reorder_chain $scan_chain $scan_last $scan_flops]
}

# report
set scan_stream [open [report_path scan_leaves.rpt] w]
puts $scan_stream "scan chains reordered by clock leaf, first and last flop of each run kept"
puts $scan_stream ""
puts $scan_stream [format "%-5s %-5s %-4s %-6s %-14s %-13s %-5s %-13s %s" chain flops runs leaves \
  "changes before" "changes after" moved "wire before" "wire after"]
set scan_totals {0 0 0 0.0 0.0}
foreach scan_row $scan_rows {
  puts $scan_stream [format "%-5s %-5s %-4s %-6s %-14s %-13s %-5s %-13.1f %.1f" {*}$scan_row]
  for {set scan_column 0} {$scan_column < 5} {incr scan_column} {
    lset scan_totals $scan_column [expr {[lindex $scan_totals $scan_column] + [lindex $scan_row $scan_column+4]}]
  }
}
puts $scan_stream ""
puts $scan_stream [format "leaf changes %d before, %d after" {*}[lrange $scan_totals 0 1]]
puts $scan_stream [format "scan inputs moved %d, repeaters removed %d" [lindex $scan_totals 2] $scan_pruned]
puts $scan_stream [format "scan wire %.1f um before, %.1f um after (Manhattan, flop to flop)" \
  {*}[lrange $scan_totals 3 4]]
close $scan_stream
puts [format "scan reorder: leaf changes %d to %d, wire %.1f to %.1f um, %d scan inputs moved" \
  {*}[lrange $scan_totals 0 1] {*}[lrange $scan_totals 3 4] [lindex $scan_totals 2]]
