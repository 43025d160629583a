# After the ECO's rerouting, the extraction gave the clock port net no pins (an empty connection section),
# which the SPEF reader rejects. Such nets are left out of the copy that is read, once for each corner, and
# their names are returned; the sign-off run extracts its own.
proc read_extracted_spef {spef} {
  set unconnected {}
  set readable [file rootname $spef]_read.spef
  set source [open $spef]
  set target [open $readable w]
  set names [dict create]
  set held {}
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    if {[string match {\*D_NET *} $line]} {
      set held [list $line]
      continue
    }
    if {[llength $held]} {
      lappend held $line
      if {[llength $held] < 3} continue
      if {[lindex $held 1] eq "*CONN" && [lindex $held 2] eq "*CAP"} {
        set index [lindex [lindex $held 0] 1]
        lappend unconnected [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
        while {[gets $source line] >= 0 && $line ne "*END"} {}
      } else {
        puts $target [join $held \n]
      }
      set held {}
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  read_spef -corner ss $readable
  read_spef -corner ff $readable
  return $unconnected
}
