# Threshold swaps in place on the routed database, after the ECO, first of two sessions: it chooses the swaps.
# Cells on paths that miss setup by less than FLOW_SWAP_MARGIN take the SLVT flavour of their master, which
# has the same pins and routing obstructions, so that no net needs routing again. This session times on its
# own extraction of the ECO's database, as the final stage extracts, lets the resizer choose the swaps and
# writes them to swap_list.txt; swap_apply.tcl makes them on the ECO's database in a session of its own.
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

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# The resizer's swap calls back into the global router, which crashes when the router is not set up
# (GlobalRouter::addDirtyNet under dbInst::swapMaster), so the incremental global route is opened. With it
# open, the resizer also takes the wires off every net of a swapped cell: in full-9s's first swap stage,
# which wrote this session's database, all 504 nets of the 172 swapped cells came out unrouted, and the
# sign-off found them open. This session's database is therefore never written.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
repair_timing -setup -setup_margin $::env(FLOW_SWAP_MARGIN) -repair_tns 100 -sequence "vt_swap" \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning

# Every cell whose master changed to one of the same footprint, by name, old master and new; swap_apply.tcl
# refuses anything else. The vt_swap sequence can still size a cell up: on full-10's ECO database it chose
# BUFx12f_ASAP7_75t_SL for a BUFx6f_ASAP7_75t_SL, which swap_apply.tcl refused. Such a change is left out of
# the list, and so out of the database, and named in the log.
set list [open $build/swap_list.txt w]
set count 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "the resizer added $name, which a threshold swap does not"
  }
  set master [[$inst getMaster] getName]
  set before [dict get $cells_before $name]
  if {$master eq $before} continue
  if {![same_footprint $before $master]} {
    puts "left out: $name from $before to $master, another footprint"
    incr left_out
    continue
  }
  puts $list [list $name $before $master]
  incr count
}
close $list
puts "changes of another footprint left out: $left_out"
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "the resizer removed cells"
}
puts "swaps chosen: $count"
