set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [$block getName]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# each signal pin's edge, layer and centre; supply pins by layer
set rows {}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr groups [list $name supply $layer]
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend rows [list $edge $layer [expr {$edge in {west east} ? -$y : $x}] $name [string tolower [$bterm getIoType]] $x $y]
      dict incr groups [list [regsub {\[\d+\]$} $name {}] $edge $layer]
    }
  }
}

set report [open $handoff/${top}_pins.txt w]
puts $report [format "%s: die %s x %s um, origin at the southwest corner" $top [microns [$die dx]] [microns [$die dy]]]
puts $report ""
puts $report [format "%-20s %-7s %-5s %5s" port edge layer pins]
dict for {key count} $groups {
  puts $report [format "%-20s %-7s %-5s %5d" {*}$key $count]
}
puts $report ""
puts $report "signal pins from the north end of the west and east edges and the west end of the south edge"
puts $report [format "%-7s %-5s %-24s %-6s %10s %10s" edge layer pin dir x y]
foreach row [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $rows]]] {
  lassign $row edge layer key name direction x y
  puts $report [format "%-7s %-5s %-24s %-6s %10s %10s" $edge $layer $name $direction [microns $x] [microns $y]]
}
close $report
