set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
source [file dirname [info script]]/libraries.tcl
read_verilog $build/synth.v
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas by unit for the report, each flop counted at its scan twin's size
set unit_of {
  u_input input u_reset_sync input
  u_lane_0 lanes u_lane_1 lanes u_lane_2 lanes u_lane_3 lanes
  u_combiner lanes u_covariance lanes u_capture lanes
  u_regfile regfile
  u_sinr east u_history east u_sorter east u_report east u_output east
}
set scan_growth [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]) \
  / [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getWidth]}]
set area [dict create input 0.0 lanes 0.0 regfile 0.0 east 0.0]
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
    # the scan stage puts SDFHx<n> of the same flavour in place of each DFFHQNx<n> before global placement
    set scan_size $size
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
      set scan_size [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_cell_area [expr {$scan_cell_area + $scan_size}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    set size [expr {$size * $scan_growth}]
  }
  set unit east
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_of $prefix]} {
    set unit [dict get $unit_of $prefix]
  }
  dict set area $unit [expr {[dict get $area $unit] + $size}]
}

# The outline, the columns and the macros are those of the RTL freeze (commit 66c02e1, ENTRIES = 24): the core
# was sized for 52% utilization at 1.5:1 from that synthesis, with 620 rows, 4 modulo 8, so that the M4 pins
# of R0 macros lie flush north and MX macros flush south on track. Later RTL changes keep them.
set row_height 0.27
set margin 1.08
set rows 620
set core_height [expr {$rows * $row_height}]
set core_width 250.992
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# Columns run west to east: the input stage, the lanes with the capture memories over them, the register file
# in a band at 55% cell density where the routing is densest, and the east column with the two history
# memories side by side, a channel in front of each and one behind for the report logic.
set column_left(input) $core_left
set column_right(input) 61.650
set column_left(lanes) $column_right(input)
set column_right(lanes) 127.714
set column_left(regfile) $column_right(lanes)
set column_right(regfile) 185.438
set column_left(east) $column_right(regfile)
set column_right(east) $core_right

proc macro_named {block name master} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 1 "no $master instance named $name"
  }
  return $inst
}

# capture memories over their lanes and history memories east of the register file, each offset so that it
# faces logic and not another memory's pins
foreach {name master x y orientation} {
  u_capture.u_ram_0.u_macro fakeram_256x64   69.768 126.480 R0
  u_capture.u_ram_1.u_macro fakeram_256x64  103.032 126.480 R0
  u_capture.u_ram_2.u_macro fakeram_256x64   69.768   1.080 MX
  u_capture.u_ram_3.u_macro fakeram_256x64  103.032   1.080 MX
  u_history.u_ram_0.u_macro fakeram_256x128 196.344  84.480 R0
  u_history.u_ram_1.u_macro fakeram_256x128 223.560   1.080 MX
} {
  macro_named $block $name $master
  place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# halos: rows are cut around the macros
cut_rows -halo_width_x $::env(FLOW_MACRO_HALO) -halo_width_y $::env(FLOW_MACRO_HALO)

# register file region between the lanes and the SINR unit
set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($column_left(regfile) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($column_right(regfile) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]]} {
    $group addInst $inst
  }
}

# Regions of the plan beyond the register file's, each a box in um with the cells that it holds. New cells
# join a group by legalize.tcl. Plan rr-3a puts the lanes between the capture SRAMs beside the register file
# and the covariance sets east of it, where most of their cells lay in full-9; plan covariance has only the
# latter. Plan rr-3c takes the band between the capture SRAMs for the combiner and the covariance sets, with
# the lanes between them and the register file; cov-east is rr-3a with the combiner and SINR unit fenced.
set plans {
  base {}
  rr-3c {
    combiner {u_combiner.*} {61.67 45.36 89.80 124.20}
    covariance {u_covariance.*} {89.80 45.36 116.05 124.20}
    lanes {u_lane_*} {116.05 1.08 127.714 168.48}
  }
  rr-3c-sinr {
    combiner {u_combiner.*} {61.67 45.36 89.80 124.20}
    covariance {u_covariance.*} {89.80 45.36 116.05 124.20}
    lanes {u_lane_*} {116.05 1.08 127.714 168.48}
    sinr {u_sinr.*} {185.438 37.80 221.40 82.08}
  }
  rr-3a {
    lanes {u_lane_*} {110.05 45.36 127.714 124.20}
    covariance {u_covariance.*} {185.438 24.57 221.40 82.08}
  }
  covariance {
    covariance {u_covariance.*} {185.438 24.57 221.40 82.08}
  }
  cov-east {
    combiner {u_combiner.*} {61.67 45.36 89.80 124.20}
    lanes {u_lane_*} {110.05 45.36 127.714 124.20}
    covariance {u_covariance.*} {185.438 24.57 221.40 82.08}
    sinr {u_sinr.*} {215.224 87.48 252.072 131.22}
  }
}
if {![dict exists $plans $::env(FLOW_PLAN)]} {
  utl::error FLW 5 "no plan $::env(FLOW_PLAN)"
}
foreach {name patterns box} [dict get $plans $::env(FLOW_PLAN)] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 6 "region $name holds no cell"
  }
}

# pins on track: M4 on the west and east edges, M5 on the south edge, spread from the span's south or west end
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location "0.048 $y" -pin_size {0.096 0.024} -force_to_die_boundary
      }
      east {
        set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location "[expr {$::die_width - 0.048}] $y" -pin_size {0.096 0.024} -force_to_die_boundary
      }
      south {
        set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location "$x 0.048" -pin_size {0.024 0.096} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# RE stream on the west, listed from the north end with RE 0 first
set west [concat [bits s_axis_re_tdata 0 127] \
  s_axis_re_tvalid s_axis_re_tready s_axis_re_tlast [bits s_axis_re_tuser 0 7] \
  [bits s_axis_re_tdata 128 255]]
place_edge_pins [lreverse $west] west $core_bottom $core_top

# report stream on the east, listed from the north end
set east [concat [bits m_axis_rpt_tdata 0 31] \
  m_axis_rpt_tvalid m_axis_rpt_tready m_axis_rpt_tlast [bits m_axis_rpt_tuser 0 1] \
  [bits m_axis_rpt_tdata 32 63]]
place_edge_pins [lreverse $east] east $core_bottom $core_top

# clock at the southwest corner, then reset and test
place_edge_pins {core_clk core_rst_n test_mode scan_en} south $core_left [expr {$core_left + 4.0}]
set scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan south [expr {$core_left + 0.1 * $core_width}] [expr {$core_right - 0.05 * $core_width}]

# every pin placed, macros inside the core and apart
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 2 "pin [$bterm getName] is not placed"
  }
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 3 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 4 "[$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $build/floorplan.odb

set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" $die_width $die_height $core_width $core_height $rows]
puts $report [format "cells %.1f um2 as synthesized, macros %.1f um2: utilization %.1f%% of the core" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "starting utilization %.1f%%: cells %.1f um2 with every flop as its scan twin, the netlist that global\
  placement starts from (target 52%%; check_floorplan measures it on pdn.odb)" \
  [expr {100.0 * ($scan_cell_area + $macro_area) / ($core_width * $core_height)}] $scan_cell_area]
foreach unit {input lanes regfile east} {
  puts $report [format "%-8s x %7.2f to %7.2f um, %8.1f um2" $unit $column_left($unit) $column_right($unit) [dict get $area $unit]]
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-28s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
