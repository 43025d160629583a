set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no net scan_en"
}

# Each DFFHQN becomes its SDFH twin under the same name, with SE on scan_en. SI takes the flop's own D until
# the chains are stitched, so the function is unchanged in either state of scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
utl::info FLW 11 "$swapped flops swapped for scan flops"

write_db $build/scan.odb
