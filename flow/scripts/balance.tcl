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

# Useful skew. The balancer's group of a register: its nearest clock gate upstream, or else the buffer that
# drives its clock pin.
proc clock_group_root {inst} {
  set root ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set gate [string match ICG* [[$driver getMaster] getName]]
    if {$root eq "" || $gate} {
      set root $driver
    }
    if {$gate} break
    set net [[$driver findITerm A] getNet]
  }
  return $root
}

# registers clocked through a group's root, down through clock buffers and inverters but not through another gate
proc clock_group_registers {root} {
  set registers {}
  set frontier [list [[$root getFirstOutput] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
          lappend next [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
          lappend registers $inst
        }
      }
    }
    set frontier $next
  }
  return $registers
}

proc worst_setup_slack {args} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# Useful skew. Where repair leaves registers capturing paths under the setup margin with no faster cell to
# take, and the paths that they launch have slack to spare, their group is clocked later: each group whose
# registers capture a path under the given slack takes balance buffers in front of its root one at a time
# while the slack into its registers is under the margin, the slack out of them exceeds it by more than a
# buffer's worth, and its latest register stays within the tree's latest insertion, so that insertion does
# not grow. Hold repair follows.
proc skew_for_setup {threshold margin limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set latency [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies] core_clk] {
    dict set latency [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $times ss] * 1e12}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set roots [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $threshold -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set root [clock_group_root $inst]
    if {$root ne ""} {
      dict set roots [$root getName] 1
    }
  }
  set lines {}
  set added 0
  foreach name [dict keys $roots] {
    set root [$block findInst $name]
    set registers [clock_group_registers $root]
    if {[llength $registers] == 0} continue
    set group_latest [tcl::mathfunc::max {*}[lmap inst $registers {
      expr {[dict exists $latency $inst] ? [dict get $latency $inst] : $latest}
    }]]
    set cells [lmap inst $registers {sta::find_instance [$inst getName]}]
    set inputs [get_pins -of_objects $cells -filter "direction == input && name != CLK"]
    set slack_in [worst_setup_slack -to $inputs]
    set slack_out [worst_setup_slack -from $cells]
    set start_in $slack_in
    set start_out $slack_out
    set start_latest $group_latest
    set step 15.0
    set buffers 0
    while {$buffers < $limit && $slack_in < $margin && $slack_out - $slack_in > $step \
        && $group_latest + $step <= $latest} {
      delay_group $name 1 $master
      incr buffers
      estimate_parasitics -placement
      set new_in [worst_setup_slack -to $inputs]
      set new_out [worst_setup_slack -from $cells]
      set gain [expr {$new_in - $slack_in}]
      set group_latest [expr {$group_latest + max($gain, $slack_out - $new_out)}]
      set slack_in $new_in
      set slack_out $new_out
      if {$gain <= 0} break
      set step [expr {max($step, $gain)}]
    }
    incr added $buffers
    lappend lines [format "useful skew: %s (%d registers) %d buffers, setup in %.1f to %.1f ps, out %.1f to %.1f ps, latest register %.1f to %.1f ps of %.1f" \
      $name [llength $registers] $buffers $start_in $slack_in $start_out $slack_out $start_latest $group_latest $latest]
  }
  lappend lines "useful skew: [dict size $roots] groups capture paths under $threshold ps, $added buffers added"
  return $lines
}
