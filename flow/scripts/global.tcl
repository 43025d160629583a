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

# The scan-enable pins take their own first level of buffers, one for at most 24 registers under one clock
# gate, or of one unit where no gate clocks them, in name order, each buffer in its registers' placement
# group where they share one. The tree that repair_design builds before placement has no cell places to go
# by, so its leaf buffers would each join registers of unrelated units, and global placement draws those
# registers together: such buffers put half of the SINR unit beside the input stage, across the register
# file from the report unit, which drives its first stage on single-cycle paths.
proc group_scan_enable {block group_size master_name} {
  set scan_enable [$block findNet scan_en]
  set master [[ord::get_db] findMaster $master_name]
  if {$scan_enable eq "NULL" || $master eq "NULL"} {
    utl::error FLW 23 "no net scan_en or no $master_name"
  }
  set groups [dict create]
  foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set inst [$iterm getInst]
    set key [lindex [split [$inst getName] .] 0]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getFirstOutput] ne "NULL"} {
      set driver [[$clock getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set key [$driver getName]
      }
    }
    dict lappend groups $key [list [$inst getName] $iterm]
  }
  set buffers 0
  set pins 0
  dict for {key members} $groups {
    set members [lsort -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $group_size} {
      set chunk [lrange $members $first [expr {$first + $group_size - 1}]]
      incr buffers
      set buffer [odb::dbInst_create $block $master scan_en_group_$buffers]
      set net [odb::dbNet_create $block scan_en_group_$buffers]
      [$buffer findITerm A] connect $scan_enable
      [$buffer findITerm Y] connect $net
      set placement_groups {}
      foreach member $chunk {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
        lappend placement_groups [[$iterm getInst] getGroup]
        incr pins
      }
      set placement_groups [lsort -unique $placement_groups]
      if {[llength $placement_groups] == 1 && [lindex $placement_groups 0] ne "NULL"} {
        [lindex $placement_groups 0] addInst $buffer
      }
    }
  }
  utl::info FLW 24 "scan enable: $pins pins in [dict size $groups] groups on $buffers buffers"
}
group_scan_enable $block 24 BUFx4f_ASAP7_75t_L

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
