set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
read_db $build/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [$block getName]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# pins and outline from the tool
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $handoff/abstract.lef

# The tool's obstructions cover every occupied layer with the whole outline: the implant layers, M8 and M9
# between the supply straps, and the block's own signal pins on M4 and M5, which leaves a router no access to
# them. They are replaced by a cover of M1 to M7 cut back one pitch around each signal pin, and on M8 and M9
# by the supply shapes that lie outside the supply pins (via landings of the M6 to M9 stacks).
proc microns {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

proc rect {x0 y0 x1 y1} {
  format "      RECT %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# the gaps that cuts (pairs of from and to) leave in the span from low to high
proc gaps {low high cuts} {
  set found {}
  set at $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $at} {
      lappend found [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend found [list $at $high]
  }
  return $found
}

# signal pins by layer and edge, each grown by the layer's pitch and clipped to the outline
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set cuts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set pitch [[$box getTechLayer] getPitch]
      if {$layer ni $signal_layers} {
        utl::error FLW 60 "pin [$bterm getName] is on $layer, outside the signal layers"
      }
      set grown [list [expr {max($x0, [$box xMin] - $pitch)}] [expr {max($y0, [$box yMin] - $pitch)}] \
        [expr {min($x1, [$box xMax] + $pitch)}] [expr {min($y1, [$box yMax] + $pitch)}]]
      if {[$box xMin] == $x0} {
        dict lappend cuts [list $layer west] $grown
      } elseif {[$box xMax] == $x1} {
        dict lappend cuts [list $layer east] $grown
      } elseif {[$box yMin] == $y0} {
        dict lappend cuts [list $layer south] $grown
      } elseif {[$box yMax] == $y1} {
        dict lappend cuts [list $layer north] $grown
      } else {
        utl::error FLW 61 "pin [$bterm getName] is not on the outline"
      }
    }
  }
}

# cover of the signal layers: the outline less a strip along each edge with pins, and the strips between the pins
set obstructions {}
foreach layer $signal_layers {
  lappend obstructions "    LAYER $layer ;"
  set depth [dict create west 0 east 0 south 0 north 0]
  set edges [dict filter $cuts script {key grown} {expr {[lindex $key 0] eq $layer}}]
  dict for {key grown} $edges {
    set edge [lindex $key 1]
    foreach box $grown {
        lassign $box left bottom right upper
        switch $edge {
          west {set reach [expr {$right - $x0}]}
          east {set reach [expr {$x1 - $left}]}
          south {set reach [expr {$upper - $y0}]}
          north {set reach [expr {$y1 - $bottom}]}
        }
      dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
    }
  }
  set inner_x0 [expr {$x0 + [dict get $depth west]}]
  set inner_x1 [expr {$x1 - [dict get $depth east]}]
  set inner_y0 [expr {$y0 + [dict get $depth south]}]
  set inner_y1 [expr {$y1 - [dict get $depth north]}]
  lappend obstructions [rect $inner_x0 $inner_y0 $inner_x1 $inner_y1]
  dict for {key grown} $edges {
    set edge [lindex $key 1]
    switch $edge {
      west - east {
        set spans [gaps $y0 $y1 [lmap box $grown {list [lindex $box 1] [lindex $box 3]}]]
        set left [expr {$edge eq "west" ? $x0 : $inner_x1}]
        set right [expr {$edge eq "west" ? $inner_x0 : $x1}]
        foreach span $spans {
          lappend obstructions [rect $left [lindex $span 0] $right [lindex $span 1]]
        }
      }
      south - north {
        set spans [gaps $inner_x0 $inner_x1 [lmap box $grown {list [lindex $box 0] [lindex $box 2]}]]
        set bottom [expr {$edge eq "south" ? $y0 : $inner_y1}]
        set upper [expr {$edge eq "south" ? $inner_y0 : $y1}]
        foreach span $spans {
          lappend obstructions [rect [lindex $span 0] $bottom [lindex $span 1] $upper]
        }
      }
    }
  }
}

# supply pin shapes
set pin_boxes [dict create]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 66 "no supply pin $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_pin {layer left bottom right upper} {
  if {![dict exists $::pin_boxes $layer]} {
    return 0
  }
  foreach box [dict get $::pin_boxes $layer] {
    lassign $box pin_left pin_bottom pin_right pin_upper
    if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $upper <= $pin_upper} {
      return 1
    }
  }
  return 0
}

# supply shapes on M8 and M9 outside the pins, from wires and the metal of vias
set supply_shapes [dict create]
set via_shapes [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $supply_layers} {
          dict lappend supply_shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {![dict exists $via_shapes $via]} {
        set metal {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $supply_layers} {
            lappend metal [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_shapes $via $metal
      }
      lassign [$sbox getViaXY] x y
      foreach shape [dict get $via_shapes $via] {
        lassign $shape layer left bottom right upper
        dict lappend supply_shapes $layer [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $upper}]]
      }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $supply_shapes $layer]} continue
  set outside {}
  foreach shape [lsort -unique [dict get $supply_shapes $layer]] {
    if {![inside_pin $layer {*}$shape]} {
      lappend outside $shape
    }
  }
  if {[llength $outside] == 0} continue
  lappend obstructions "    LAYER $layer ;"
  foreach shape [lsort -integer -index 1 [lsort -integer -index 0 $outside]] {
    lappend obstructions [rect {*}$shape]
  }
}

# the tool's file up to its obstructions, then the ones above
set source [open $handoff/abstract.lef]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  utl::error FLW 64 "write_abstract_lef gave no obstructions"
}

# supply pins as the tool wrote them, on both supply layers
foreach name {VDD VSS} {
  if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]} {
    utl::error FLW 62 "write_abstract_lef gave no pin $name"
  }
  foreach layer $supply_layers {
    if {![regexp "LAYER $layer ;" $pin]} {
      utl::error FLW 63 "supply pin $name has no shape on $layer"
    }
  }
}
set target [open $handoff/$top.lef w]
puts $target "# generated by flow/scripts/handoff_lef.tcl (make handoff) from the final database; do not edit"
puts $target [string range $text 0 [expr {$start - 1}]]
puts $target "  OBS"
puts $target [join $obstructions \n]
puts $target "  END\nEND $top\nEND LIBRARY"
close $target
file delete $handoff/abstract.lef
