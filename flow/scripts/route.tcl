set build $::env(FLOW_BUILD)
read_db $build/groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} {
  utl::error FLW 50 "groute.odb holds no global routes"
}

# The clock port's own net, 2.5 um from the pin to its buffer, takes the default rule. With the trunk's rule
# its wire at the M5 pin on the die's edge left six Rect Only markers in full-1.
[[[ord::get_db_block] findBTerm core_clk] getNet] setNonDefaultRule NULL

# The router's passes are bounded, so that a route that does not converge still ends in a database whose
# violations sign-off can count. At 60% an earlier placement had 63,584 violations after the first pass,
# 22,447 after the third (100 minutes on six threads, most of them on M2) and 437 after the fourth.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ASAP7's technology LEF has no antenna rules and the platform no diode, so this finds nothing as a rule;
# a violation here would stop the stage at the repair.
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
}

write_db $build/route.odb

# parasitics for the timing repair of the next stage, extracted once the database is written, since the
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $build/route.spef

# report
set report [open $build/reports/route.txt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
utl::teeFileAppendBegin $build/reports/route.txt
report_wire_length -detailed_route -summary
report_design_area
utl::teeFileEnd
