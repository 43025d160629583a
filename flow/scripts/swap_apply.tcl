# Threshold swaps in place on the routed database, second of two sessions: the swaps that swap.tcl chose are
# made on the ECO's database by swapping each cell's master alone, which keeps every wire, and the result is
# checked and timed on the extraction of the ECO's database (the wires are the same).
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
read_db $build/eco.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/spef.tcl
source [file dirname [info script]]/footprint.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_extracted_spef $build/swap.spef

proc figures {} {
  list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] \
    [worst_slack -corner ss -min]
}
lassign [figures] setup_before tns_before hold_ff_before hold_ss_before

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# each signal net's wire by its number of entries
proc wires {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    dict set result [$net getName] [expr {$wire eq "NULL" ? "none" : [$wire length]}]
  }
  return $result
}
set wires_before [wires $block]

set refused {}
set list [open $build/swap_list.txt]
while {[gets $list line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    lappend refused "$name is not a $old in the ECO's database"
    continue
  }
  $inst swapMaster [$db findMaster $new]
}
close $list

# The swap stage's own check, on bad input when FLOW_SWAP_FAULT is set: 'footprint' swaps one buffer to a
# wider master, 'wire' takes the wires off one net, and the check must refuse either.
set fault [expr {[info exists ::env(FLOW_SWAP_FAULT)] ? $::env(FLOW_SWAP_FAULT) : ""}]
if {$fault eq "footprint"} {
  set wider [$db findMaster BUFx4f_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
      puts "fault: [$inst getName] from [[$inst getMaster] getName] to [$wider getName]"
      $inst swapMaster $wider
      break
    }
  }
} elseif {$fault eq "wire"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "fault: wires of [$net getName] taken off"
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
} elseif {$fault ne ""} {
  error "unknown FLOW_SWAP_FAULT $fault"
}

# The check that makes the stage safe to route nothing: the same cells, each at its place and orientation,
# each on its own master or one of the same footprint, and every net's wire as it was.
set swaps [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend refused "$name is new"
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend refused "$name moved"
  } elseif {$now ne $master} {
    if {[same_footprint $master $now]} {
      dict incr swaps "$master -> $now"
      incr count
    } else {
      lappend refused "$name from $master to $now, another footprint"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend refused "cells [dict size $cells_before] before, [llength [$block getInsts]] after"
}
dict for {net entries} [wires $block] {
  if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $entries} {
    lappend refused "net $net: wire [expr {[dict exists $wires_before $net] ? [dict get $wires_before $net] : "absent"}] before, $entries after"
  }
}
if {[llength $refused] > 0} {
  puts "SWAP REFUSED"
  puts [join [lrange $refused 0 19] \n]
  error "the threshold swaps changed [llength $refused] cells or nets beyond a swap in place"
}

lassign [figures] setup_after tns_after hold_ff_after hold_ss_after
# Hold may not get worse where it is under the flow's hold margin, at either corner.
foreach {corner before after} [list ff $hold_ff_before $hold_ff_after ss $hold_ss_before $hold_ss_after] {
  set floor [expr {min($before, $::env(FLOW_HOLD_MARGIN))}]
  if {$after < $floor - 0.05} {
    error [format "hold at %s went from %.2f to %.2f ps under the swaps" $corner $before $after]
  }
}
if {$setup_after < $setup_before - 0.05} {
  error [format "setup at ss went from %.2f to %.2f ps under the swaps" $setup_before $setup_after]
}

write_db $build/swap.odb

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $build/reports/swap.txt w]
puts $report [format "before: setup ss wns %.1f ps, tns %.1f ps, hold ff wns %.1f ps, hold ss wns %.1f ps" \
  $setup_before $tns_before $hold_ff_before $hold_ss_before]
puts $report [format "after: setup ss wns %.1f ps, tns %.1f ps, hold ff wns %.1f ps, hold ss wns %.1f ps" \
  $setup_after $tns_after $hold_ff_after $hold_ss_after]
puts $report "threshold swaps in place $count; no cell moved, added or of another footprint; every net's wire as before"
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
foreach pair [lsort [dict keys $swaps]] {
  puts $report "  [dict get $swaps $pair] $pair"
}
close $report
utl::teeFileAppendBegin $build/reports/swap.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay max -scenes ss -fields {fanout capacitance slew}
utl::teeFileEnd
