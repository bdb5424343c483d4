source flow/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_section_id_settings.tcl

set start $::env(START_BUILD_DIR)

# slow and fast corners, both modes, as the released repair
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set slow_libs [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast_libs [concat $::env(FAST_LIB_FILES) [string map {_ss.lib _ff.lib} $::env(MACRO_LIB_FILES)]]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start/7_finish.odb
set clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# the released top's cells and nets
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# patched endpoints
# The write data registers of header word 3 (columns 3, 7, 11 and 15 of the packet buffer
# write port) take the section ID in bytes 26 and 27 without a tag and 30 and 31 with one.
# Each entry is the register's bit, its beam, the section ID bit and whether it is the tagged
# copy.
set patched {}
foreach {column beam} {3 0 7 1 11 2 15 3} {
  foreach {first last sid_first tagged} {16 23 4 0 28 31 0 0 48 55 4 1 60 63 0 1} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend patched [list [expr {64 * $column + $bit}] $beam [expr {$sid_first + $bit - $first}] $tagged]
    }
  }
}
proc write_data_register {bit} {
  return [format {u_message_path.u_write.write_data[%d]$_DFF_P_} $bit]
}
proc endpoint_pins {} {
  set pins {}
  foreach entry $::patched {
    lappend pins [get_pins -quiet [write_data_register [lindex $entry 0]]/D]
  }
  return $pins
}

# each patched endpoint's worst setup and hold slack, one line each
proc report_endpoints {file} {
  set out [open $file w]
  puts $out [format "%-48s %10s %10s %10s" endpoint setup_slow hold_fast shift_hold]
  foreach entry $::patched {
    set pin [get_pins [write_data_register [lindex $entry 0]]/D]
    set slacks {}
    foreach {delay scene} {max slow min fast min shift_fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $out [format "%-48s %10s %10s %10s" [get_full_name $pin] {*}$slacks]
  }
  close $out
}

# release 1.1 on its extracted wires
read_spef $start/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_endpoints [report_path section_endpoints_release.rpt]

# Global routing follows the changes from here, so that only changed nets are routed again.
remove_fillers
global_route -start_incremental

# netlist patch
# The new registers and their write decode are copied from the reference netlist as its
# synthesis built them, down to the registers that both netlists share, which keep their
# names. Each register is a hold multiplexer on an ungated clock, as in the reference. Copied
# gates and nets take the prefix and keep the reference's numbers, nets with "net" in front so
# that no net shares a gate's name.
set prefix eco_section_
set cone [report_path section_cone.tcl]
exec python3 scripts/eco_cone.py --reference $::env(REFERENCE_NETLIST) --registers $section_registers \
  --prefix $prefix --out $cone >@ stdout
source $cone

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc source_net {source} {
  lassign [split $source :] kind name pin
  switch $kind {
    new {
      return [new_net ${::prefix}net$name]
    }
    reg {
      # the register name holds no colon, its pin follows the last one
      set index [string last : $source]
      set pin [string range $source [expr {$index + 1}] end]
      set name [string range $source 4 [expr {$index - 1}]]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name of the reference is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net in the layout"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port $name of the reference is not in the layout"
      }
      return [$bterm getNet]
    }
    default {
      error "eco: no rule for $source"
    }
  }
}
proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

set added {}
foreach entry $eco_gates {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [master $cell] $name]
  lappend added $inst
  dict for {pin source} $pins {
    connect $inst $pin [source_net $source]
  }
}
# The layout keeps the brackets of register names escaped, as the netlist that it was read
# from wrote them, and the new registers' names follow, so that written netlists and
# parasitics name them alike.
set registers {}
foreach entry $eco_registers {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [master $scan_flop_cell] [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  lappend registers $inst
  dict for {pin source} $pins {
    connect $inst $pin [source_net $source]
  }
}

# each register's true output, from the inverter that its hold multiplexer already has
set section_q {}
foreach inst $registers {
  set q NULL
  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    set load [$term getInst]
    if {[string match INV* [[$load getMaster] getName]]} {
      set q [[$load findITerm Y] getNet]
      break
    }
  }
  if {$q eq "NULL"} {
    set q [new_net ${prefix}net_[$inst getName]_q]
    set inverter [odb::dbInst_create $block [master INVx1_ASAP7_75t_L] $prefix[$inst getName]_inverter]
    lappend added $inverter
    connect $inverter A [[$inst findITerm QN] getNet]
    connect $inverter Y $q
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  dict set section_q $index $q
}

# open carrier and header select
# The section ID enters only where no block is written and a header opens, with the tag or
# without it as the bit's copy needs.
proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return [[$inst findITerm QN] getNet]
}
proc gate {name cell pins} {
  set inst [odb::dbInst_create $::block [master $cell] $::prefix$name]
  lappend ::added $inst
  set output [new_net ${::prefix}net_$name]
  dict for {pin net} $pins {
    connect $inst $pin $net
  }
  connect $inst Y $output
  return $output
}
set carrier_n0 [register_output {u_message_path.u_segmenter.open_carrier[0]$_DFFE_PP_}]
set carrier_n1 [register_output {u_message_path.u_segmenter.open_carrier[1]$_DFFE_PP_}]
set carrier0 [gate carrier0 INVx1_ASAP7_75t_L [list A $carrier_n0]]
set carrier1 [gate carrier1 INVx1_ASAP7_75t_L [list A $carrier_n1]]
set carrier_select [list \
  [gate carrier_is0 AND2x2_ASAP7_75t_L [list A $carrier_n0 B $carrier_n1]] \
  [gate carrier_is1 AND2x2_ASAP7_75t_L [list A $carrier0 B $carrier_n1]] \
  [gate carrier_is2 AND2x2_ASAP7_75t_L [list A $carrier_n0 B $carrier1]] \
  [gate carrier_is3 AND2x2_ASAP7_75t_L [list A $carrier0 B $carrier1]]]

set none_open [gate none_open AND4x1_ASAP7_75t_L [list \
  A [register_output {u_message_path.u_segmenter.open_write[0]$_DFF_P_}] \
  B [register_output {u_message_path.u_segmenter.open_write[1]$_DFF_P_}] \
  C [register_output {u_message_path.u_segmenter.open_write[2]$_DFF_P_}] \
  D [register_output {u_message_path.u_segmenter.open_write[3]$_DFF_P_}]]]
set any_open [gate any_open INVx1_ASAP7_75t_L [list A $none_open]]
set no_block [register_output {u_beam_combine.u_compressor.rb_valid$_DFF_P_}]
set untagged [register_output {u_message_path.u_segmenter.open_vlan$_DFFE_PP_}]
set tagged [gate tagged INVx1_ASAP7_75t_L [list A $untagged]]
set header_select [list \
  [gate header_untagged AND3x1_ASAP7_75t_L [list A $no_block B $any_open C $untagged]] \
  [gate header_tagged AND3x1_ASAP7_75t_L [list A $no_block B $any_open C $tagged]]]

# the open carrier's section ID of each beam
# SECTION_ID[4c + b] is register bits 12 (4c + b) to 12 (4c + b) + 11.
set section_id {}
for {set beam 0} {$beam < 4} {incr beam} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set q {}
    for {set carrier 0} {$carrier < 4} {incr carrier} {
      lappend q [dict get $section_q [expr {12 * (4 * $carrier + $beam) + $bit}]]
    }
    set first [gate section_${beam}_${bit}_first AO222x2_ASAP7_75t_L [list \
      A1 [lindex $carrier_select 0] A2 [lindex $q 0] \
      B1 [lindex $carrier_select 1] B2 [lindex $q 1] \
      C1 [lindex $carrier_select 2] C2 [lindex $q 2]]]
    dict set section_id $beam $bit [gate section_${beam}_${bit} AO21x1_ASAP7_75t_L [list \
      A1 [lindex $carrier_select 3] A2 [lindex $q 3] B $first]]
  }
}

# the section-ID term on each patched endpoint's header leg
# The last gate of each cone ORs two terms of block data, rotated by the unit offset, with
# the header and close leg where these bits have one (AO221, on C). Where the header and
# close legs are 0 for the bit (AO32), the gate becomes an AO322, whose third term is the
# section-ID term, so the block terms keep their gate, its threshold voltage and their depth.
# Repair leaves the widened gates as they are. Buffers that repair put before the register
# are passed.
set resized {}
foreach entry $patched {
  lassign $entry bit beam sid_bit tagged
  set register [$block findInst [write_data_register $bit]]
  set net [[$register findITerm D] getNet]
  set driver [$net getFirstOutput]
  set last [$driver getInst]
  while {[string match BUF* [[$last getMaster] getName]]} {
    set last [[[$last findITerm A] getNet] getFirstOutput]
    set last [$last getInst]
  }
  set term_select [lindex $header_select $tagged]
  set term_id [dict get $section_id $beam $sid_bit]
  set cell [[$last getMaster] getName]
  if {[string match AO221* $cell]} {
    set header [[$last findITerm C] getNet]
    set joined [gate header_${bit} AO21x1_ASAP7_75t_L [list A1 $term_select A2 $term_id B $header]]
    [$last findITerm C] disconnect
    connect $last C $joined
  } elseif {[string match AO32* $cell]} {
    set name [$last getName]
    set location [$last getLocation]
    set orient [$last getOrient]
    set pins {}
    foreach term [$last getITerms] {
      set pin [[$term getMTerm] getName]
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set pins $pin [$term getNet]
      }
    }
    regexp {_ASAP7_75t_\w+$} $cell flavour
    odb::dbInst_destroy $last
    set wider [odb::dbInst_create $block [master $header_gate_cell$flavour] $name]
    $wider setOrient $orient
    $wider setLocation {*}$location
    $wider setPlacementStatus PLACED
    dict for {pin pin_net} $pins {
      connect $wider $pin $pin_net
    }
    connect $wider C1 $term_select
    connect $wider C2 $term_id
    $wider setDoNotTouch 1
    lappend resized $wider
  } else {
    error "eco: the cone of [write_data_register $bit] ends in $cell, which has no rule"
  }
}
puts "patched [llength $patched] endpoints: [llength $resized] gates widened, [llength $added] cells added"

# placement of the new cells
# Each new cell starts at the mean place of the placed cells that it shares nets with, in
# passes until all are placed, and legalization then moves only new and widened cells.
proc neighbours_place {inst} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::spread_pin_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set placed_now {}
  set left {}
  foreach inst $unplaced {
    set place [neighbours_place $inst]
    if {$place eq {}} {
      lappend left $inst
    } else {
      lappend placed_now [list $inst $place]
    }
  }
  foreach entry $placed_now {
    lassign $entry inst place
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells share no net with a placed cell"
}

# scan path out of a register
# The next cell of a chain is the scan input on the register's output net, or a delay cell or
# buffer in front of one that hold repair put there and that drives nothing else. A buffer
# that also drives logic is never taken, since the new registers go in at that point.
proc scan_path_reaches_si {net depth} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set term [lindex $loads 0]
  if {[[$term getMTerm] getName] eq "SI"} {
    return 1
  }
  set cell [[[$term getInst] getMaster] getName]
  if {$depth < 8 && ([string match HB* $cell] || [string match BUF* $cell])} {
    set next [[[$term getInst] findITerm Y] getNet]
    return [expr {$next ne "NULL" && [scan_path_reaches_si $next [expr {$depth + 1}]]}]
  }
  return 0
}
proc scan_load {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    set cell [[[$term getInst] getMaster] getName]
    if {[string match HB* $cell] || [string match BUF* $cell]} {
      set next [[[$term getInst] findITerm Y] getNet]
      if {$next ne "NULL" && [scan_path_reaches_si $next 1]} {
        return $term
      }
    }
  }
  return NULL
}

# clocks of the new registers
# Each register takes the core tree leaf of the nearest register whose leaf reaches the core
# clock's root through buffers alone and clocks only registers, so that it sits on an ungated
# branch beside cells it talks to and no memory's clock is made later. A leaf takes at most leaf_new_sinks of them, to keep its load near the tree's.
proc leaf_kind {net} {
  if {[dict exists $::leaf_kinds [$net getName]]} {
    return [dict get $::leaf_kinds [$net getName]]
  }
  set kind none
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match SDFH* [[[$term getInst] getMaster] getName]]} {
      dict set ::leaf_kinds [$net getName] other
      return other
    }
  }
  set walk $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$walk getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match $::core_clock_root [$inst getName]]} {
      set kind core
      break
    }
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match CKINV* $cell]} {
      set kind other
      break
    }
    set walk [[$inst findITerm A] getNet]
  }
  dict set ::leaf_kinds [$net getName] $kind
  return $kind
}
set leaf_kinds {}
set micron [$block getDbUnitsPerMicron]
set bin [expr {int($leaf_search_bin * $micron)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
    lassign [$inst getLocation] x y
    dict lappend flops "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
  }
}
set leaf_load {}
set anchors {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set candidates {}
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {[dict exists $flops "[expr {$bx + $dx}],[expr {$by + $dy}]"]} {
        foreach flop [dict get $flops "[expr {$bx + $dx}],[expr {$by + $dy}]"] {
          lassign [$flop getLocation] fx fy
          lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
        }
      }
    }
  }
  set chosen NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set flop [lindex $candidate 1]
    set leaf [[$flop findITerm CLK] getNet]
    if {[leaf_kind $leaf] ne "core" || ([dict exists $leaf_load [$leaf getName]] \
        && [dict get $leaf_load [$leaf getName]] >= $leaf_new_sinks)} {
      continue
    }
    if {[scan_load $flop] eq "NULL"} {
      continue
    }
    set chosen $flop
    break
  }
  if {$chosen eq "NULL"} {
    error "eco: no ungated core leaf near [$inst getName]"
  }
  set leaf [[$chosen findITerm CLK] getNet]
  dict incr leaf_load [$leaf getName]
  connect $inst CLK $leaf
  dict lappend anchors [$chosen getName] $inst
}

# scan
# The new registers of a leaf follow the register whose leaf they share, in one run, so that
# no chain changes tree and no lockup latch is needed. Each chain's length and inversion in the
# chain report follow.
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [list chain $chain]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^scan_out_gate_(\d+)$} [$inst getName] -> chain]} {
      return [list chain $chain]
    }
    if {[[$term getMTerm] getName] eq "SI" || [string match DLL* [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
  }
  if {$depth < 40} {
    foreach term [$net getITerms] {
      set cell [[[$term getInst] getMaster] getName]
      if {[$term isInputSignal] && ([string match HB* $cell] || [string match BUF* $cell])} {
        set found [chain_step [[[$term getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}
proc chain_of {flop} {
  set walk $flop
  for {set step 0} {$step < 20000} {incr step} {
    set net NULL
    foreach term [$walk getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    set found [chain_step $net 0]
    if {$found eq {}} {
      error "eco: the scan path from [$flop getName] ends at [$walk getName]"
    }
    lassign $found kind value
    if {$kind eq "chain"} {
      return $value
    }
    set walk $value
  }
  error "eco: the scan path from [$flop getName] does not end"
}
set scan_enable_pin SE
set chain_added {}
dict for {anchor_name news} $anchors {
  set anchor [$block findInst $anchor_name]
  set next_load [scan_load $anchor]
  set chain [chain_of $anchor]
  set previous [[$anchor findITerm QN] getNet]
  set enable [[$anchor findITerm $scan_enable_pin] getNet]
  foreach inst $news {
    connect $inst SI $previous
    connect $inst $scan_enable_pin $enable
    set previous [[$inst findITerm QN] getNet]
  }
  $next_load disconnect
  $next_load connect $previous
  dict incr chain_added $chain [llength $news]
}

set release_report [open $start/reports/scan_chains.rpt]
set lines [split [read $release_report] "\n"]
close $release_report
set report [open [report_path scan_chains.rpt] w]
set total [llength $registers]
foreach line $lines {
  if {[regexp {^scan chains (\d+), flops (\d+), lockup latches (\d+)$} $line -> count flop_count latches]} {
    set line "scan chains $count, flops [expr {$flop_count + $total}], lockup latches $latches"
  } elseif {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)\s+(\S+)$} $line -> chain length flop_count latches inverting first last]} {
    if {[dict exists $chain_added $chain]} {
      set more [dict get $chain_added $chain]
      incr length $more
      incr flop_count $more
      if {$more % 2} {
        set inverting [expr {$inverting eq "yes" ? "no" : "yes"}]
      }
    }
    set line [format "%-5s %-6s %-5s %-7s %-9s %s %s" $chain $length $flop_count $latches $inverting $first $last]
  } elseif {[regexp {^  (\S+) (\d+) flops$} $line -> root flop_count] && [string match $core_clock_root $root]} {
    set line "  $root [expr {$flop_count + $total}] flops"
  }
  puts $report $line
}
close $report
puts "scan: [llength $registers] registers on [dict size $anchors] runs, chains [dict keys $chain_added]"

# Legalization and repair move and change only the new cells and the widened gates. The
# released cells are locked in place and held, and so are the nets that kept their pins, until
# hold repair.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lsearch -exact $resized $inst] < 0} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_insts $inst
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $pins_before [$net getName]] \
      && [dict get $pins_before [$net getName]] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
detailed_placement
check_placement -verbose

# new nets buffered to their limits
repair_design
report_endpoints [report_path section_endpoints_placed.rpt]

# nets whose pins changed or whose cells moved since the last snapshot, routed again
proc snapshot {} {
  set ::snap_insts {}
  foreach inst [$::block getInsts] {
    dict set ::snap_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::snap_pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::snap_pins [$net getName] [net_pins $net]
    }
  }
}
proc route_changes {} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::snap_insts $name] && [lindex [dict get $::snap_insts $name] 1] eq [$inst getLocation] \
        && [lindex [dict get $::snap_insts $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::snap_pins $name] || [dict get $::snap_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [report_path section_drc.rpt] -droute_end_iter $::route_end_iteration -verbose 1
  return [dict size $touched]
}
set snap_insts $before
set snap_pins $pins_before
set rerouted [route_changes]
puts "routed $rerouted changed nets"

# setup and hold on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco_routed.spef
read_spef $build/6_eco_routed.spef
report_endpoints [report_path section_endpoints_routed.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -path_group core_clk > [report_path section_routed_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  > [report_path section_routed_hold.rpt]

# Each round repairs setup and hold on the extracted wires, with no cell moved and the clock
# tree left as it is, routes the changed nets again and extracts them, until setup is met and
# hold has its margin. The released cells are free for hold repair from here, which may add
# delay cells on released nets too, where the added clock sinks made a leaf later or a
# register lost its scan load, and may resize a released delay cell in place.
foreach net $held_nets {
  $net setDoNotTouch 0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "round %d: setup %.2f ps, hold %.2f ps, %d slew and capacitance violations" $round $setup \
    $hold $limits]
  if {$setup >= 0 && $hold >= $eco_hold_margin && $limits == 0} {
    break
  }
  snapshot
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  global_route -start_incremental

  # The router can take a released net that it moves out of a new cell's way round a long
  # detour, so the limits are repaired too, by buffers on the nets that break them.
  if {$limits > 0} {
    report_check_types -max_slew -max_capacitance -violators
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_cell_moves -skip_last_gasp
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
  set_dont_use [get_lib_cells $hold_delay_cells]
  detailed_placement
  puts "round $round: routed [route_changes] changed nets"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_eco_routed.spef
  read_spef $build/6_eco_routed.spef
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach inst $held_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open [report_path section_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations $markers"
save_stage 6_eco
if {$markers > 0} {
  error "the ECO's routing left $markers violations, see [report_path section_drc.rpt]"
}

# changes against the release, for the sign-off configuration's frozen check
set after {}
set out [open [report_path section_changes.rpt] w]
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    puts $out "added $name [[$inst getMaster] getName]"
    dict incr counts added
  } else {
    lassign [dict get $before $name] cell location
    if {$cell ne [[$inst getMaster] getName]} {
      puts $out "resized $name $cell [[$inst getMaster] getName]"
      dict incr counts resized
    }
    if {$location ne [$inst getLocation]} {
      puts $out "moved $name $location [$inst getLocation]"
      dict incr counts moved
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name] && [lsearch -exact $fill_cells [lindex $entry 0]] < 0} {
    puts $out "removed $name [lindex $entry 0]"
    dict incr counts removed
  }
}
set nets_changed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] \
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    incr nets_changed
  }
}
puts $out "nets with changed pins $nets_changed"
close $out
puts "changes: $counts, nets with changed pins $nets_changed"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef
report_endpoints [report_path section_endpoints_final.rpt]
report_clock_slack [report_path eco_slack.rpt]
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path eco_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > [report_path eco_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_drv.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
