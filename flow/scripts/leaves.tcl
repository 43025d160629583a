# Leaf nets of the clock tree whose slowest sink sees more than a limit of slew at SS, on placement parasitics,
# are split in two. A copy of the leaf buffer joins the same input net and takes the sinks on the far side of
# the longer spread; each buffer then stands at the centre of its own half. In full-6 one gated leaf, a BUFx16f
# at the east end of 14 registers spread over 39 um, read 56 ps here and 63 ps at TT after routing, against the
# 60 ps limit of the sign-off; every other leaf read 50 ps or less.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![$iterm isClocked] || [string match ICG* [[$inst getMaster] getName]]} {
        set sinks {}
        break
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 47 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend sinks $iterm
    }
    if {[llength $sinks] >= 2 && $worst > $limit} {
      lappend slow [list $net $sinks $worst]
    }
  }

  set lines {}
  foreach entry $slow {
    lassign $entry net sinks worst
    set buffer [[$net getFirstOutput] getInst]
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    # the half farther from the buffer goes to the copy
    set buffer_at [expr {$axis == 1 ? $buffer_x : $buffer_y}]
    if {abs([lindex $first 0 $axis] - $buffer_at) > abs([lindex $second end $axis] - $buffer_at)} {
      lassign [list $second $first] first second
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach point $second {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst half} [list $buffer $first $copy $second] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / double([llength $half]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]] / double([llength $half]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend lines [format "leaf %s: %d sinks, %.1f ps at SS, split %d and %d" [$net getName] [llength $sinks] $worst \
      [llength $first] [llength $second]]
  }
  lappend lines "leaf nets split: [llength $slow] over $limit ps"
  return $lines
}
