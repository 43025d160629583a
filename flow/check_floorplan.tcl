set build $::env(FLOW_BUILD)
set failures 0

proc judge {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Starting utilization, measured on the database that global placement starts from: the scan stage has put
# each flop's scan twin in its place and the power stage its taps, which are left out as physical cells.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/pdn.odb
set start [[$start_db getChip] getBlock]
set dbu [$start getDbUnitsPerMicron]
set area 0.0
set taps 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge [expr {abs($utilization - $::env(CHECK_UTILIZATION)) <= 1.0}] \
  [format "starting utilization %.1f%% (cells and macros on pdn.odb, %d taps left out), target %s%%" \
  $utilization $taps $::env(CHECK_UTILIZATION)]

read_db $build/$::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $::env(CHECK_ASPECT)) <= 0.01 * $::env(CHECK_ASPECT)}] \
  [format "core aspect %.3f, target %s" $aspect $::env(CHECK_ASPECT)]

# macros: orientation, edges, halos and channels in front of their pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 6}] "[llength $macros] macros, 6 expected"
set places {
  u_capture.u_ram_0.u_macro {fakeram_256x64 north R0} u_capture.u_ram_1.u_macro {fakeram_256x64 north R0}
  u_capture.u_ram_2.u_macro {fakeram_256x64 south MX} u_capture.u_ram_3.u_macro {fakeram_256x64 south MX}
  u_history.u_ram_0.u_macro {fakeram_256x128 north R0} u_history.u_ram_1.u_macro {fakeram_256x128 south MX}
}
dict for {name place} $places {
  lassign $place master edge orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "$name is missing"
    continue
  }
  set box [$inst getBBox]
  judge [expr {[[$inst getMaster] getName] eq $master}] "$name is a $master"
  judge [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], $orientation expected"
  if {$edge eq "north"} {
    judge [expr {[$box yMax] == [$core yMax]}] "$name flush with the north edge"
  } else {
    judge [expr {[$box yMin] == [$core yMin]}] "$name flush with the south edge"
  }
}

# every macro on the manufacturing grid, with its M4 pins on the M4 tracks
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set tracks $y 1
}
foreach inst $macros {
  lassign [$inst getOrigin] x y
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {![dict exists $tracks [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      incr off
    }
  }
  judge [expr {$x % $grid == 0 && $y % $grid == 0 && $off == 0}] \
    "[$inst getName] on the manufacturing grid, $off signal pins off the M4 tracks"
}

set halo [expr {round($::env(CHECK_HALO) * $dbu)}]
set channel [expr {round($::env(CHECK_CHANNEL) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] in {R0 MX}}] "[$inst getName] orientation [$inst getOrient] keeps its pins on the west"
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr rows
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      incr intruders
    }
  }
  # Global placement is not legal yet, and legalization keeps cells out of the halo because no row
  # reaches into it; so a global database is held to the rows alone.
  if {$::env(CHECK_DB) eq "global.odb"} {
    judge [expr {$rows == 0}] "[$inst getName] halo $::env(CHECK_HALO) um: $rows rows inside"
    puts "NOT JUDGED YET [$inst getName] halo: $intruders cells of the unlegalized placement inside"
  } else {
    judge [expr {$rows == 0 && $intruders == 0}] \
      "[$inst getName] halo $::env(CHECK_HALO) um: $rows rows and $intruders cells inside"
  }

  # the channel in front of the west pin edge, up to the next macro or the core edge
  set gap [expr {[$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    }
  }
  judge [expr {$gap >= $channel}] [format "[$inst getName] channel at its pins %.2f um, at least %s" [microns $gap] $::env(CHECK_CHANNEL)]
}

# pin sides
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  switch -glob $name {
    s_axis_re_* {set expected west}
    m_axis_rpt_* {set expected east}
    default {set expected south}
  }
  if {[side $bterm] ne $expected} {
    lappend wrong "$name on the [side $bterm] edge"
  }
}
judge [expr {[llength $wrong] == 0}] "pin sides: RE stream west, reports east, clock, reset and test south [lrange $wrong 0 4]"

set clock_x [[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xMin]
set west_most 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ne "south"} continue
  if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] < $clock_x} {
    set west_most 0
  }
}
judge [expr {$west_most && $clock_x - [$die xMin] <= 0.05 * [$die dx]}] \
  [format "core_clk at the southwest corner, %.2f um from it" [microns [expr {$clock_x - [$die xMin]}]]]

set ordered 1
for {set bit 0} {$bit < 255} {incr bit} {
  set upper [[[lindex [[$block findBTerm "s_axis_re_tdata\[$bit\]"] getBPins] 0] getBBox] yMin]
  set lower [[[lindex [[$block findBTerm "s_axis_re_tdata\[[expr {$bit + 1}]\]"] getBPins] 0] getBBox] yMin]
  if {$upper <= $lower} {
    set ordered 0
  }
}
judge $ordered "RE bits in order from RE 0 at the north end"

# layers: signal pins within the signal layers, supply pins on the supply layers
lassign $::env(CHECK_SIGNAL_LAYERS) bottom_signal top_signal
set top_signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $::env(CHECK_SUPPLY_LAYERS)} {
          lappend wrong "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_signal_level} {
        lappend wrong "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set signal_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
      incr signal_wires
    }
  }
}
set routing_level [$block getMaxRoutingLayer]
judge [expr {$routing_level > 0 && $routing_level <= $top_signal_level}] \
  "the flow routes signals up to routing level $routing_level, $top_signal at most"
judge [expr {[llength $wrong] == 0 && $signal_wires == 0}] \
  "signal pins and wires on $bottom_signal to $top_signal, supply pins on $::env(CHECK_SUPPLY_LAYERS) [lrange $wrong 0 4]"
judge [expr {[lindex $::env(CHECK_SUPPLY_LAYERS) end] in [dict keys $supply_layers]}] \
  "supply grid reaches [lindex $::env(CHECK_SUPPLY_LAYERS) end], layers [lsort [dict keys $supply_layers]]"

# scan: every flop but the synchronizer's has a scan twin, its enable on scan_en through buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_enable [$block findNet scan_en]
set plain {}
set scan_flops {}
set enables [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enables $net]} {
      dict set enables $net [source_net $net]
    }
    if {[dict get $enables $net] ne $scan_enable} {
      lappend plain "[$inst getName] (SE)"
    }
  }
}
judge [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops on scan_en, [llength $plain] flops without scan [lrange $plain 0 4]"

# Chains: each scan_in port reaches its scan_out port from SI to QN, with buffers and inverters between stages.
# The next stage is the one SI, or the scan_out port, that a net reaches through at most 40 of them: hold
# repair strings up to a few dozen buffers on a scan input.
proc next_stage {net port} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth <= 40 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$port in [$net getBTerms]} {
        return end
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return $found
}

proc scan_in_used {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return 0
  }
  expr {[next_stage [$port getNet] NULL] ni {{} end}}
}

set stitched 0
for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
  incr stitched [scan_in_used $block $chain]
}
if {$stitched == 0 && $::env(CHECK_DB) in {floorplan.odb scan.odb pdn.odb global.odb}} {
  puts "NOT JUDGED YET scan chains: no scan_in port reaches a scan flop, the chains are not stitched"
} elseif {$stitched == 0} {
  judge 0 "scan chains: no scan_in port reaches a scan flop"
} else {
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      set stage [next_stage $net $port]
      if {$stage eq "end"} {
        set ended 1
        break
      }
      if {[llength $stage] != 1 || [dict exists $visited [$stage getName]]} break
      dict set visited [$stage getName] 1
      incr length
      set net [[$stage findITerm QN] getNet]
    }
    judge $ended "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops"
    lappend lengths $length
  }
  set missed [expr {[llength $scan_flops] - [dict size $visited]}]
  judge [expr {$missed == 0}] "every scan flop in a chain, $missed left out"
  judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains balanced, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

if {$failures > 0} {
  utl::error FLW 30 "check_floorplan: $failures failed"
}
puts "check_floorplan: all passed"
