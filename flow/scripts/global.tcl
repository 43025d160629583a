set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
source [file dirname [info script]]/libraries.tcl
set block [ord::get_db_block]

# wire models: the platform's layers, the clock on M5, and M8 and M9 at the extraction rules' resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# constraints: a name that matches nothing stops the flow
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
  utl::error FLW 20 "constraints: $warning"
}

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  utl::error FLW 21 "check_setup found problems"
}

# signals up to M7, the clock from M4; M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# A buffer at every port, and buffer trees on the nets of high fanout, scan_en and the reset among them.
# Repair after placement alone strings one net's loads on a chain of buffers, which put 6 ns on scan_en.
buffer_ports
repair_design -pre_placement

global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY)

# every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 22 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

write_db $build/global.odb
