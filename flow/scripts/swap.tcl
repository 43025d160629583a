# Threshold swaps in place on the routed database, after the ECO. Cells on paths that miss setup by less than
# FLOW_SWAP_MARGIN take the SLVT flavour of their master, which has the same pins and routing obstructions, so
# that no wire is taken off and no net is routed again. The stage times on its own extraction of the ECO's
# database, as the final stage extracts, and its figures hold for the final database, whose wires are the same.
# Each ECO pass routes the whole design again (its detailed route's first iteration met 49,059 violations in
# full-9 against the route stage's 48,768), and in full-9 setup moved by 16.5 ps from one pass to the next, so
# a last repair that needs no routing is the one whose result the sign-off reads as it was timed.
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
read_db $build/eco.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/spef.tcl
source [file dirname [info script]]/footprint.tcl
set block [ord::get_db_block]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/swap.spef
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

# The resizer's swap calls back into the global router, which crashes in an uninitialised router
# (GlobalRouter::addDirtyNet under dbInst::swapMaster); the incremental global route is opened for that
# alone and never ended, so that no guide or wire changes.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
repair_timing -setup -setup_margin $::env(FLOW_SWAP_MARGIN) -repair_tns 100 -sequence "vt_swap" \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning

# The check that makes the stage safe to route nothing: the same cells, each at its place and orientation,
# each on its own master or one of the same footprint. FLOW_SWAP_FAULT=1 swaps one buffer to a wider master
# first, which the check must refuse.
if {[info exists ::env(FLOW_SWAP_FAULT)] && $::env(FLOW_SWAP_FAULT) eq "1"} {
  set wider [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
      puts "fault: [$inst getName] from [[$inst getMaster] getName] to [$wider getName]"
      $inst swapMaster $wider
      break
    }
  }
}
set refused {}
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
if {[llength $refused] > 0} {
  puts "SWAP REFUSED"
  puts [join $refused \n]
  error "the threshold swaps changed [llength $refused] cells beyond a swap in place"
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

global_connect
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
puts $report "threshold swaps in place $count, no cell moved, added or of another footprint"
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
dict for {pair number} $swaps {
  puts $report "  $number $pair"
}
close $report
utl::teeFileAppendBegin $build/reports/swap.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay max -scenes ss -fields {fanout capacitance slew}
utl::teeFileEnd
