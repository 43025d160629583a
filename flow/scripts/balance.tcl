# Clock branches balanced after the tree is built. The tree builder clocks the gated branches through a macro
# tree of the clock gates with chains of delay buffers, and the register tree behind a delay chain of its own
# that matches it; gated registers then lay between 295 and 382 ps at SS, free ones between 321 and 369 ps.
# Every delay buffer of the tree builder comes out. The target is the latest free leaf or large gated branch;
# earlier branches get buffers in front of them, and later small ones keep their own latency.

# mean SS latency of the registers under each clock gate, leaf buffer or SRAM buffer
proc clock_groups {} {
  set groups [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies] core_clk] {
    set root ""
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {$root eq "" || $gate} {
        set root $inst
      }
      if {$gate} break
      set net [[$inst findITerm A] getNet]
    }
    dict lappend groups [$root getName] [expr {[dict get $times ss] * 1e12}]
  }
  set means [dict create]
  dict for {name times} $groups {
    dict set means $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $means
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc remove_trunk_delays {root} {
  set removed 0
  set net [[$root findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    if {[string match delaybuf_* [$driver getName]]} {
      set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
      odb::dbInst_destroy $driver
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $net
      incr removed
    }
    set net $input
  }
  return $removed
}

proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $net
}

proc delay_group {name count master} {
  set block [ord::get_db_block]
  set root [$block findInst $name]
  set pin [clock_input $root]
  lassign [$root getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::balance_index]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
    set net [odb::dbNet_create $block clknet_balance_$index]
    $net setSigType CLOCK
    set upstream [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc balance_clock_tree {root} {
  set lines {}
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set step 20.0
  set ::balance_index 0
  set removed [remove_trunk_delays $root]

  # Every other delay buffer of the tree builder comes out as well, so that each branch starts from its own
  # latency and only early branches get delay. On full-6 the tool's chains, up to ten buffers long, held small
  # configuration branches at 458 ps, and moving them up past the chains loaded the gate tree's upper nets.
  set other_removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      remove_delay_buffer $inst
      incr other_removed
    }
  }
  estimate_parasitics -placement
  foreach pass {1 2} {
    set means [clock_groups]
    set anchors {}
    set all {}
    dict for {name group} $means {
      lassign $group mean sinks
      lappend all $mean
      if {![string match *u_icg $name] || $sinks >= 100} {
        lappend anchors $mean
      }
    }
    set target [tcl::mathfunc::max {*}$anchors]
    set added 0
    dict for {name group} $means {
      set mean [lindex $group 0]
      set count [expr {round(($target - $mean) / $step)}]
      if {$count > 0} {
        delay_group $name $count $master
        incr added $count
      }
    }
    estimate_parasitics -placement
    lappend lines [format "balance pass %d: %d branches, %.1f to %.1f ps, target %.1f ps; %d buffers added" \
      $pass [dict size $means] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target $added]
  }
  lappend lines "register tree delay buffers removed $removed, other delay buffers removed $other_removed, balance buffers $::balance_index"
  return $lines
}
