set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set pass $::env(FLOW_ECO_PASS)
read_db $::env(FLOW_ECO_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/cell_report.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/spef.tcl
source [file dirname [info script]]/leaves.tcl
source [file dirname [info script]]/footprint.tcl
set block [ord::get_db_block]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# The scan flops (SDFH) may take their SLVT flavour or a larger drive here, since hold is repaired in the same
# pass; no other sequential cell is used. Without them the launching register of a path whose every other cell
# is SLVT already cannot be made faster.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each pass repairs on the extraction of the database that it reads, the route stage's or the last pass's,
# made as the final stage makes its own.
read_extracted_spef $::env(FLOW_ECO_SPEF)
set setup_before [worst_slack -corner ss -max]
set hold_before [worst_slack -corner ff -min]
set slew_before [sta::max_slew_violation_count]

# register clock pins over the clock slew limit of FLOW_CLOCK_SLEW_LIMIT, at SS on the extraction read
proc clock_slew_count {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(FLOW_CLOCK_SLEW_LIMIT)} {
      incr count
    }
  }
  return $count
}
set clock_slew_before [clock_slew_count]

# repair, keeping the routed cells where they are
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the pins of every signal net, to find the nets that repair changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set pins_before [net_pins]

# Access points are computed here, before the incremental global route opens. Run inside it, pin_access marks
# every net dirty, and the route's end took the wires off the whole design: each pass of full-9's ECO was a
# detailed route from scratch (about 40 minutes). Without it, the detailed route's own pin access placed some
# access points of untouched cells away from their wires' ends and stopped on DRT-1231 (full-8b).
pin_access
global_route -start_incremental

# Pass 0 splits the clock leaves over the limit (leaves.tcl) and does nothing else, so that the passes after it
# repair on an extraction that has the new clock nets. Split within a repair pass, the new nets had no
# parasitics while hold was repaired, and full-6's route database came out of its first pass at -1.7 ps of hold.
# A pass 0 with nothing to split writes its report and stops.
set split_lines {}
if {$pass == 0} {
  set split_lines [split_slow_leaves $::env(FLOW_CLOCK_SLEW_LIMIT)]
  puts [join $split_lines \n]
  if {[llength $split_lines] == 1} {
    set report [open $build/reports/eco_pass$pass.txt w]
    puts $report "pass $pass on [file tail $::env(FLOW_ECO_DB)]"
    puts $report [join $split_lines \n]
    puts $report "nothing to split"
    close $report
    exit
  }
} else {
  # Slew limits first. Without this step the final extraction found 145 inputs over the 320 ps limit, 136 of
  # them in the register file.
  repair_design -slew_margin 20
  # Setup repair sizes and swaps thresholds only, failing paths to SLVT first, and repairs to 10 ps over the
  # period so that the sign-off extraction does not flip a path closed here. Its rebuffering reads trees from
  # global routes, which after detailed routing can miss a pin and stop the stage (RSZ-0074).
  repair_timing -setup -repair_tns 100 -setup_margin 10 -sequence "vt_swap,sizeup,swap" -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -skip_buffer_removal
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, moved or resized cell, and every net whose pins changed (a new buffer, a pin swap), loses
# its wires and is routed again. A cell swapped in place to a master of the same footprint (a threshold swap)
# keeps its nets' wires: its pins have the same shapes where they were.
set rerouted [dict create]
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set kept_swaps 0
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master_before location_before
    if {$location_before eq [$inst getLocation]} {
      if {$master_before eq [[$inst getMaster] getName]} continue
      if {[same_footprint $master_before [[$inst getMaster] getName]]} {
        incr kept_swaps
        lappend swapped $inst
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The clock port's net is routed again on the default rule. In full-1 the router's repair of its Rect Only
# markers under the trunk's rule left the pin open, with no router violation reported.
if {$pass == 1} {
  set port_net [[$block findBTerm core_clk] getNet]
  $port_net setNonDefaultRule NULL
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  dict set rerouted [$port_net getName] 1
}
# A pass run again after its detailed route stopped (DRT-1231, a pin without an access point, on a net that
# the pass had not touched) also takes the wires off the nets of the pins named in the stop, as the sign-off's
# notes on ASAP7 describe ('signoff help closing'); a third attempt takes every signal wire off and routes
# the whole design again on its guides. In full-8b a retry inside the session whose route had stopped left
# 2,207 markers, so each attempt is a new session (eco.sh).
set attempt [expr {[info exists ::env(FLOW_ECO_ATTEMPT)] ? $::env(FLOW_ECO_ATTEMPT) : 1}]
if {$attempt >= 2} {
  foreach pin [split [string trim $::env(FLOW_ECO_STOPPED_PINS)] " "] {
    if {$pin eq ""} continue
    # the message names the cell as the database does, brackets escaped where the name holds them so
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
    puts "attempt $attempt: [$net getName] on $pin routed again"
  }
}
if {$attempt >= 3} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "attempt $attempt: every signal wire taken off"
}
# Whether the threshold swaps kept their wires through repair: the resizer, with the incremental global route
# open, took the wires off every net of the swap stage's first version's swapped cells. A net that lost its
# wire here is routed again with the pass's own nets and counted in the report.
set swap_nets [dict create]
set swap_nets_unwired 0
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $swap_nets [$net getName]]} continue
    dict set swap_nets [$net getName] 1
    if {[$net getWire] eq "NULL"} {
      incr swap_nets_unwired
      dict set rerouted [$net getName] 1
    }
  }
}

# The end of the incremental global route takes the wires off every dirty net, a swapped cell's nets among
# them, whether or not its pins moved. Every wire still in place is set aside until it has ended, so that the
# detailed route works on the rerouted nets alone, with the access points computed above.
set parked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  lappend parked $net $wire
}
global_route -end_incremental -congestion_report_file $build/reports/eco_pass${pass}_congestion.rpt
foreach {net wire} $parked {
  $wire attach $net
}

# The passes are bounded as in the route stage. After 496 changed cells, three passes left 2,766, 247 and
# 135 markers, in 16, 15 and 1 minutes.
# A detailed route that stops on DRT-1231 ends the session with a report that names the pins, and eco.sh runs
# the pass again (above) or, after the third attempt, drops it.
set violations 0
if {[dict size $rerouted] > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -output_drc $build/reports/eco_pass${pass}_drc.rpt -droute_end_iter 10 -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} "$messages\n$message"]]
    if {[llength $pins] == 0} {
      error $message
    }
    set report [open $build/reports/eco_pass$pass.txt w]
    puts $report "pass $pass on [file tail $::env(FLOW_ECO_DB)]"
    puts $report "attempt $attempt: changed cells [llength $changed], threshold swaps in place $kept_swaps (nets [dict size $swap_nets], without their wires after the global route $swap_nets_unwired), rerouted nets [dict size $rerouted]"
    foreach pin $pins {
      puts $report "router stopped: $pin"
    }
    close $report
    exit
  }
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/reports/eco_pass${pass}_antennas.txt]
check_placement -verbose
global_connect
write_db $build/eco_pass$pass.odb

# the pass's result on its own extraction, which the next pass repairs on
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_pass$pass.spef
read_extracted_spef $build/eco_pass$pass.spef

# report
set report [open $build/reports/eco_pass$pass.txt w]
puts $report "pass $pass on [file tail $::env(FLOW_ECO_DB)]"
puts $report [format "before: setup ss wns %.1f ps, hold ff wns %.1f ps, slew violations %d, clock slew over limit %d" \
  $setup_before $hold_before $slew_before $clock_slew_before]
puts $report [format "after: setup ss wns %.1f ps, hold ff wns %.1f ps, slew violations %d, clock slew over limit %d" \
  [worst_slack -corner ss -max] [worst_slack -corner ff -min] [sta::max_slew_violation_count] [clock_slew_count]]
puts $report [format "setup ss tns %.1f ps" [total_negative_slack -corner ss -max]]
puts $report "attempt $attempt: changed cells [llength $changed], threshold swaps in place $kept_swaps (nets [dict size $swap_nets], without their wires after the global route $swap_nets_unwired), rerouted nets [dict size $rerouted]"
puts $report [join [cell_report_lines] \n]
puts $report "router violations $violations"
if {[llength $split_lines] > 0} {
  puts $report [join $split_lines \n]
}
puts $report "antenna violations $antennas"
close $report
utl::teeFileAppendBegin $build/reports/eco_pass$pass.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format end
utl::teeFileEnd
