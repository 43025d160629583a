set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb
source [file dirname [info script]]/libraries.tcl
source $platform/setRC.tcl

# The clock's trunk and tree are modelled as chains of SLVT buffers on M5 wire, timed at the slow corner. This
# session writes no database: the trial cells never reach the floorplan.
set_wire_rc -signal -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMin]
set far_x [$core xMax]
set far_y [$core yMax]
foreach corner_x [list [$core xMin] [$core xMax]] {
  foreach corner_y [list [$core yMin] [$core yMax]] {
    if {abs($corner_x - $center_x) + abs($corner_y - $center_y) > abs($far_x - $center_x) + abs($far_y - $center_y)} {
      set far_x $corner_x
      set far_y $corner_y
    }
  }
}

set buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set spine [$db findMaster BUFx4f_ASAP7_75t_L]
set flop [$db findMaster SDFHx1_ASAP7_75t_L]
set segment [expr {50 * $dbu}]

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$driver findITerm Y] connect $net
  foreach {inst pin} $loads {
    [$inst findITerm $pin] connect $net
  }
}

# Buffers every segment along an L from one point to another, x first. Each but the last drives the next and
# side_loads more buffer inputs, which stand for the branches of a tree.
proc add_chain {name driver x0 y0 x1 y1 side_loads} {
  global buffer segment
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
    }
    set inst [add_cell $buffer ${name}_$index $x $y]
    set loads [list $inst A]
    for {set side 0} {$side < $side_loads} {incr side} {
      lappend loads [add_cell $buffer ${name}_${index}_side_$side $x $y] A
    }
    add_net ${name}_net_$index $driver $loads
    set driver $inst
  }
  return $driver
}

set source [add_cell $spine estimate_spine $pin_x $pin_y]
set trunk_end [add_chain estimate_trunk $source $pin_x $pin_y $center_x $center_y 0]
set tree_end [add_chain estimate_tree $trunk_end $center_x $center_y $far_x $far_y 3]
set leaf [add_cell $buffer estimate_leaf $far_x $far_y]
add_net estimate_leaf_in $tree_end [list $leaf A]
set sinks {}
for {set index 0} {$index < 20} {incr index} {
  lappend sinks [add_cell $flop estimate_sink_$index $far_x $far_y] CLK
}
add_net estimate_leaf_out $leaf $sinks

create_clock -name estimate -period 904 [get_pins estimate_spine/A]
set_propagated_clock [get_clocks estimate]
estimate_parasitics -placement

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set spine_delay [arrival estimate_spine/Y]
set trunk_delay [arrival [$trunk_end getName]/Y]
set total_delay [arrival estimate_sink_0/CLK]
set trunk_length [expr {double(abs($center_x - $pin_x) + abs($center_y - $pin_y)) / $dbu}]
set tree_length [expr {double(abs($far_x - $center_x) + abs($far_y - $center_y)) / $dbu}]

set report [open $build/reports/clock_estimate.txt w]
puts $report "clock insertion estimate at the floorplan: slow corner without derates, M5 wire, BUFx12f SLVT every 50 um"
puts $report [format "port driver BUFx4f: %.1f ps" $spine_delay]
puts $report [format "trunk: core_clk pin to core centre %.1f um, %.1f ps" $trunk_length [expr {$trunk_delay - $spine_delay}]]
puts $report [format "tree: core centre to farthest sinks %.1f um, fanout 4 a level, 20 flops a leaf, %.1f ps" \
  $tree_length [expr {$total_delay - $trunk_delay}]]
puts $report [format "insertion %.1f ps" $total_delay]
close $report
