set build $::env(FLOW_BUILD)
set failures 0

file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc line {text} {
  puts $text
  puts $::report $text
}

read_db $build/$::env(CHECK_DB)
source [file dirname [info script]]/corner.tcl

set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)
set parasitics [annotate_parasitics]

# The register file's three banks: the energy and cross sum banks, read and written side by side, and the
# previous-estimate bank.
# Ports of the sum banks (energy and cross terms side by side), found by their registers' names. Read ports 0
# and 1 serve the update streams and end at each stream's operand register; read port 2 serves the report and
# ends at the report registers and their clock gate. Write port s starts at stream s's add registers and ends at
# the entries and their clock gates.
set regfile [string map {. \\.} $::env(CHECK_REGFILE)]
set entries [get_cells -quiet -regexp "$regfile\\.u_(energy|cross)\\.entry_slice\\\[\\d+\\\]\\.value\\\[\\d+\\\].*"]
set entry_gates [get_cells -quiet -regexp "$regfile\\.u_(energy|cross)\\.entry_slice\\\[\\d+\\\]\\.u_clock_gate\\.u_icg"]

proc pins_of {cells pin} {
  if {[llength $cells] == 0} {
    return {}
  }
  get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin"
}

proc stream_cells {stream names} {
  get_cells -quiet -regexp "$::regfile\\.stream_slice\\\[$stream\\\]\\.($names)(\\\[\\d+\\\])?\\$.*"
}

set ports {}
foreach stream {0 1} {
  set address [stream_cells $stream {u_lag\.lag_entry|u_lag\.lag_restart|u_lag\.lag_select}]
  set operand [stream_cells $stream add_operand]
  lappend ports "read $stream" "stream $stream entry read" [concat $address $entries] [pins_of $operand D]
}
set report_registers [get_cells -quiet -regexp "$regfile\\.report_read_(sums\\\[\\d+\\\]|saturated)\\$.*"]
set report_gate [get_cells -quiet -regexp "$regfile\\.u_report_gate\\.u_icg"]
lappend ports "read 2" "report read" {} [concat [pins_of $report_registers D] [pins_of $report_gate ENA]]
foreach stream {0 1} {
  set add [concat [stream_cells $stream {add_operand|add_increment|add_entry_value}] \
    [get_cells -quiet -regexp "$regfile\\.add_valid\\\[$stream\\\]\\$.*"]]
  lappend ports "write $stream" "stream $stream sum write" $add [concat [pins_of $entries D] [pins_of $entry_gates ENA]]
}

# Ports of the previous-estimate bank. Update stream s presents its entry and new estimate from the combiner's
# update registers (update_valid bit s, update_entry bits 6s to 6s+5, update_estimate bits 48s to 48s+47). Read
# port s selects an entry by them and ends at the stream's lag operand registers; write port s starts at them
# and ends at the bank's entries and their clock gates.
set previous_entries [get_cells -quiet -regexp "$regfile\\.u_previous\\.entry_slice\\\[\\d+\\\]\\.value\\\[\\d+\\\].*"]
set previous_gates [get_cells -quiet -regexp "$regfile\\.u_previous\\.entry_slice\\\[\\d+\\\]\\.u_clock_gate\\.u_icg"]

proc combiner_bits {name first count} {
  set indices {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend indices $bit
  }
  get_cells -quiet -regexp "u_combiner\\.$name\\\[([join $indices |])\\\]\\$.*"
}

foreach stream {0 1} {
  set address [concat [combiner_bits update_valid $stream 1] [combiner_bits update_entry [expr {6 * $stream}] 6]]
  set operand [stream_cells $stream {u_lag\.operand_previous}]
  lappend ports "previous read $stream" "stream $stream estimate read" [concat $address $previous_entries] [pins_of $operand D]
}
foreach stream {0 1} {
  set update [concat [combiner_bits update_valid $stream 1] [combiner_bits update_entry [expr {6 * $stream}] 6] \
    [combiner_bits update_estimate [expr {48 * $stream}] 48]]
  lappend ports "previous write $stream" "stream $stream estimate write" $update \
    [concat [pins_of $previous_entries D] [pins_of $previous_gates ENA]]
}

line "register file $::env(CHECK_REGFILE) ports, setup at corner $process on $::env(CHECK_DB), $parasitics"
line [format "%-16s %-26s %6s %6s %10s  %s" port path starts ends "slack ps" "worst path"]
foreach {port text from to} $ports {
  set paths {}
  if {[llength $to] > 0 && ($port eq "read 2" || [llength $from] > 0)} {
    if {[llength $from] > 0} {
      set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $to -path_delay max -group_path_count 1]
    }
  }
  if {[llength $paths] == 0} {
    line [format "%-16s %-26s %6d %6d %10s  FAIL no path found" $port $text [llength $from] [llength $to] -]
    incr failures
    continue
  }
  set path_end [lindex $paths 0]
  set slack [expr {[sta::time_sta_ui [$path_end slack]]}]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  line [format "%-16s %-26s %6d %6d %10.1f  %s %s -> %s" $port $text [llength $from] [llength $to] $slack $verdict $start $end]
}
close $report

if {$failures > 0} {
  utl::error FLW 43 "register file ports: $failures failed"
}
