set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
read_db $build/place.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/cell_report.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/latency.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/leaves.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of their
# registers. Their clock pins are taken off the net here and join the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_pins $pin [$pin getNet]
  $pin disconnect
}

# Clock gates in SLVT at twice the drive. Synthesis maps them to ICGx1 in LVT; on the ct-7 tree each gated group
# came 80 to 117 ps after its gate's clock pin. The wider cells are legalized with the tree.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 48 "$gates clock gates now [$gate_master getName]"

# tree of SLVT buffers; the trunk gets its own rule after repair
# Clock gates are clustered by 12 within 60 um. The tool's own choice on this die, groups of 4 within 168 um,
# gave leaf nets across half the core, and each leaf buffer of the gate tree took 90 to 100 ps at SS.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -macro_clustering_size 12 -macro_clustering_max_diameter 60 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree builder roots the register tree at its sinks' centre, the core's middle, and buffers the long wire
# from the southwest pin. A strong buffer at the pin then drives that wire, so that the spine's weak last buffer
# sees only a short one. Put in ahead of the tree, it made the tree builder's balancing add 100 delay buffers.
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name clock_port_buffer \
  -net_name core_clk_trunk -location [list [expr {double([$port_box xMin]) / $dbu}] \
  [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]]
foreach iterm [[$clock_port getNet] getITerms] {
  [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf
# buffer of the register tree, so that it sits at its registers' depth. Joined to that net directly, its 25 fF
# made that branch's registers up to 50 ps late.
proc leaf_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[$iterm isClocked]} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
          set leaf 1
        }
      }
    }
    if {$leaf} {
      lappend found [[$net getFirstOutput] getInst]
    }
  }
  return $found
}

set memory_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach {pin net} $memory_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_sram_$index]
  set clock_net [odb::dbNet_create $block clknet_sram_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {$x - [$memory_buffer getWidth] - round(2 * $::env(FLOW_MACRO_HALO) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  incr index
}

# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set roots {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_0_*_regs [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 30 "expected one register tree root, found [llength $roots]"
}
set root [lindex $roots 0]

# leaf nets too slow for the sign-off's clock slew limit at TT after routing (leaves.tcl)
set split_lines [split_slow_leaves 50.0]
estimate_parasitics -placement

# The branches are measured on legal buffer positions, which moved some gated branches by 15 ps.
legalize
estimate_parasitics -placement
set balance [balance_clock_tree $root]
legalize

# repair at both corners
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
# setup first by SLVT cells and sizes, then by buffering, as at placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(FLOW_SETUP_MARGIN) -sequence "vt_swap,sizeup,swap" \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -setup -repair_tns 100 -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
legalize
check_placement -verbose

# The trunk runs from the clock pin to the register tree's root at the core's centre. It takes double spacing
# on the clock layers and double width on M6 and M7. Double width on M4 and M5 left rectangle-only markers where
# the wide wires met their vias, which the router could not clear.
set trunk {}
set net [[$root findITerm A] getNet]
while {$net ne "NULL"} {
  lappend trunk $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set net [[[$driver getInst] findITerm A] getNet]
}
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2 M8:M9 *1} -spacing {M4:M7 *2}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
write_db $build/cts.odb

# report
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [$root getLocation] root_x root_y
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}

set report [open $build/reports/cts.txt w]
puts $report [format "register tree root %s at %.1f, %.1f um; core centre %.1f, %.1f um" [$root getName] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
puts $report "trunk nets (double width and spacing): [lmap net $trunk {$net getName}]"
puts $report "clock buffers and gates $clock_cells, repair cells $repair_cells"
puts $report [join [cell_report_lines] \n]
puts $report [join $split_lines \n]
puts $report [join $balance \n]

write_latencies $report {ss ff}
puts $report [format "setup ss: wns %.1f ps, tns %.1f ps" [worst_slack -corner ss -max] [total_negative_slack -corner ss -max]]
puts $report [format "hold ff: wns %.1f ps, tns %.1f ps" [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
puts $report [format "hold ss: wns %.1f ps, tns %.1f ps" [worst_slack -corner ss -min] [total_negative_slack -corner ss -min]]
close $report
utl::teeFileAppendBegin $build/reports/cts.txt
report_design_area
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -scenes ff -format full_clock_expanded
utl::teeFileEnd
