set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
read_db $build/final.odb
set block [ord::get_db_block]
set top [$block getName]

# Filler and tap cells have supply pins only and are left out, as in the final netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}

# supplies connected, for the integrator's LVS
file mkdir $handoff
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical] $handoff/${top}_pg.v
