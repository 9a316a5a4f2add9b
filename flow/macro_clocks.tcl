# Macro clock gates hung above the branches of their launch registers

proc macro_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# data pins of a macro clock port
proc macro_data_pins {macro port} {
  set prefixes [dict get {wclk {wen_in waddr_in wdata_in} rclk {ren_in raddr_in}} $port]
  set pins {}
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -exact $prefixes [regsub {\[.*} $pin_name {}]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# launch flops of those pins, seen back through buffers and inverters
proc macro_launch_flops {pins} {
  set flops {}
  foreach iterm $pins {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [macro_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

# launch flop of one pin, seen back through buffers and inverters, or NULL
proc macro_pin_launch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [macro_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# register clock gate above a flop, through clock buffers, or NULL
proc register_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [macro_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc macro_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst hold slack into a macro port's data pins at FF in func48. Shift clocks the same
# branches below the root muxes, so the macro pin's lead over its launch flops is the same.
proc macro_port_hold {pins} {
  set names {}
  foreach iterm $pins {
    lappend names [macro_pin_name $iterm]
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $names] -scene fast_func48 -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack into the data inputs of a set of flops at FF in func48
proc flop_input_hold {flops} {
  set names {}
  foreach flop $flops {
    lappend names "[$flop getName]/D"
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $names] -scene fast_func48 -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# late arrival of a clock pin at the slow corner of func48, or nothing
proc macro_clock_arrival {pin_name} {
  return [lindex [clock_pin_arrival $pin_name] 1]
}

# clock and late arrival of a clock pin at the slow corner of func48, or nothing
proc clock_pin_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow_func48 -digits 3 [get_pins $pin_name]}
  foreach clock {core_fast dp_clk phy_clk} {
    if {[regexp "\\($clock \\^\\) r \[^:\]*:(\[-0-9.\]+)" $text -> late]} {
      return [list $clock $late]
    }
  }
  return ""
}

# Earliest and latest register clock pin of each tree at the slow corner of func48, the
# core mux's own flops and the given launch branches aside. The specification's skew counts
# the macro clock pins too, so they and the launch branches must stay within a span of the
# registers that leaves room for the routed wires in the 80 ps limit.
proc tree_windows {launch_gates} {
  set windows {}
  set block [ord::get_db_block]
  foreach clock {core_fast dp_clk phy_clk} {
    set earliest 1e9
    set latest -1e9
    # one pin in four is enough to find the ends of a balanced tree
    set pins [all_registers -clock $clock -clock_pins]
    for {set index 0} {$index < [llength $pins]} {incr index 4} {
      set name [get_full_name [lindex $pins $index]]
      if {[string match *u_core_mux* $name]} {
        continue
      }
      # macro pins and launch flops are what the window is for
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set register_gate [register_gate $inst]
      if {$register_gate ne "NULL" && [lsearch -exact $launch_gates [$register_gate getName]] >= 0} {
        continue
      }
      lassign [clock_pin_arrival $name] pin_clock arrival
      if {$pin_clock ne $clock} {
        continue
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
    }

    # the earliest macro pin that is hung already
    set earliest_macro $earliest
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach port {wclk rclk} {
        set iterm [$inst findITerm $port]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [macro_driver [$iterm getNet]] eq "NULL"} {
          continue
        }
        lassign [clock_pin_arrival [macro_pin_name $iterm]] pin_clock arrival
        if {$pin_clock eq $clock && $arrival ne ""} {
          set earliest_macro [expr {min($earliest_macro, $arrival)}]
        }
      }
    }

    # Macro pins may come a little ahead of the earliest register, about what the taps add
    # to the tree above them, and launch branches may take the rest of the span after the
    # earliest pin, within the core's insertion limit of 380 ps less 8. The lead and span of
    # each tree are the layout's launch_windows: the block's core tree keeps 14 ps of its 80 ps
    # for the routed wires, since its read clocks and read address branches set its skew. The
    # dp tree has room, so its write clocks may lead by 24 ps, which saves a hold cell on each
    # write data pin of a bank that would hang lower.
    # The span counts from the earliest pin that stands in the tree, register or macro, since
    # the macro pins need not reach down to the window's floor.
    lassign [dict get $::launch_windows $clock] lead span
    set low [expr {max($latest - $span, $earliest - $lead)}]
    set high [expr {min(max($low, min($earliest, $earliest_macro)) + $span, $earliest_macro + $span, 372.0)}]
    dict set windows $clock [list $low $high]
    puts [format "cts: %s registers %.1f ps (%s) to %.1f ps (%s), macro pins from %.1f ps at SS, macro pins and launch branches within %.1f to %.1f ps" \
      $clock $earliest $earliest_pin $latest $latest_pin $earliest_macro $low $high]
  }
  return $windows
}

# latest arrival of a sample of launch flops
proc launch_arrival {flops} {
  set latest ""
  set step [expr {max(1, [llength $flops] / 12)}]
  for {set index 0} {$index < [llength $flops]} {incr index $step} {
    set arrival [macro_clock_arrival "[[lindex $flops $index] getName]/CLK"]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# Ungated nets above the branch that clocks most of the launch flops, nearest first.
# A register clock gate on the way up is passed through, and the nets below it are
# left out, because the macro must see every edge.
proc macro_gate_levels {flops} {
  set leaves {}
  foreach flop $flops {
    set driver [macro_driver [[$flop findITerm CLK] getNet]]
    if {$driver ne "NULL"} {
      dict incr leaves [[$driver getInst] getName]
    }
  }
  set inst [[ord::get_db_block] findInst [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set below {}
  set above {}
  set gated 0
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
      set above {}
    } else {
      break
    }
    if {$gated} {
      lappend above $net
    } else {
      lappend below $net
    }
    set driver [macro_driver $net]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return [expr {$gated ? $above : $below}]
}

# A gate hangs on its net through a tap buffer of its own, placed at the net's sink nearest
# to the gate, so that the long wire to the macro loads the tap and not the tree above. A
# larger tap drives that wire faster, but its input pin then slows a root that carries
# sixteen of them.
proc macro_gate_to_level {entry level} {
  set gate [dict get $entry gate]
  set net [lindex [dict get $entry levels] $level]
  set clock_pin [$gate findITerm CLK]
  set tap NULL
  if {[$clock_pin getNet] ne "NULL"} {
    set driver [macro_driver [$clock_pin getNet]]
    if {$driver ne "NULL" && [string match macro_clock_tap* [[$driver getInst] getName]]} {
      set tap [$driver getInst]
    }
  }

  # the sink of the net nearest to the gate
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best - x y
  set dbu [[ord::get_db_block] getDefUnits]

  if {$tap eq "NULL"} {
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $net
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock_tap -net_name macro_clock_tap
  } else {
    set tap_input [$tap findITerm A]
    $tap_input disconnect
    $tap_input connect $net
    $tap setLocation $x $y
  }
}

# Hold into a register file is judged where it binds, at FF, as the worst slack of the
# port's data pins before any repair, and each port aims at 10 ps, which leaves the
# repair's 5 ps margin and about 5 ps for the routed wires.
#
# Each gate is tried on every ungated net above its launch registers, nearest first, and
# takes the nearest one with 10 ps, or else the highest one that keeps its pin within the
# tree's window (tree_windows). Higher nets are not always earlier at the pin, because the
# wire from a trunk to the gate beside its macro is long. Where the launch registers sit
# behind a register clock gate of their own, that branch then gets delay buffers in front
# of its gate until its ports have their 10 ps, as far as the window allows.
proc hang_macro_gates {gates} {
  set low 10.0

  set plan {}
  set launch_gates {}
  set depth 0
  foreach gate $gates {
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set macro_pin $iterm
      }
    }
    set pins [macro_data_pins [$macro_pin getInst] [[$macro_pin getMTerm] getName]]

    # the register gate above most of the launch flops
    # Pins without a launch flop, such as the tied upper bits of a lane's data, don't count.
    set pin_gates {}
    set counts {}
    set launched 0
    foreach iterm $pins {
      set flop [macro_pin_launch $iterm]
      set register_gate [expr {$flop eq "NULL" ? "NULL" : [register_gate $flop]}]
      lappend pin_gates $register_gate
      if {$flop ne "NULL"} {
        incr launched
      }
      if {$register_gate ne "NULL"} {
        dict incr counts [$register_gate getName]
      }
    }
    set launch_gate ""
    if {[dict size $counts]} {
      set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
      if {[dict get $counts $best] * 4 >= $launched * 3} {
        set launch_gate $best
      }
    }

    set entry [dict create gate $gate macro_pin $macro_pin pins $pins launch_gate $launch_gate level 0 \
      slacks {} arrivals {}]
    if {$launch_gate ne ""} {
      set gated_pins {}
      foreach iterm $pins register_gate $pin_gates {
        if {$register_gate ne "NULL" && [$register_gate getName] eq $launch_gate} {
          lappend gated_pins $iterm
        }
      }
      dict set entry pins $gated_pins
      dict lappend launch_gates $launch_gate [$gate getName]
    }
    set flops [macro_launch_flops [dict get $entry pins]]
    dict set entry flops $flops
    set levels [macro_gate_levels $flops]
    set depth [expr {max($depth, [llength $levels])}]
    dict set entry levels $levels
    dict set plan [$gate getName] $entry
  }
  puts "cts: [dict size $plan] macro ports, [dict size $launch_gates] launch branches behind their own gate"
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set windows [tree_windows [dict keys $launch_gates]]

  # every gate one net higher each round, until it has a net with enough slack
  for {set level 0} {$level < $depth} {incr level} {
    set trying 0
    dict for {name entry} $plan {
      if {$level < [llength [dict get $entry levels]] && ![macro_gate_settled $entry $low]} {
        dict set plan $name level $level
        macro_gate_to_level [dict get $plan $name] $level
        incr trying
      }
    }
    if {!$trying} {
      break
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    dict for {name entry} $plan {
      if {[dict get $entry level] == $level && ![macro_gate_settled $entry $low]} {
        set slack [macro_port_hold [dict get $entry pins]]
        if {$slack eq ""} {
          set slack -1e9
        }
        lassign [clock_pin_arrival [macro_pin_name [dict get $entry macro_pin]]] clock arrival
        set floor [lindex [dict get $windows $clock] 0]
        if {$arrival < $floor && $level > 0} {
          # too early for the window, so no higher net is tried
          set slack -1e9
          dict set plan $name levels [lrange [dict get $entry levels] 0 [expr {$level - 1}]]
        }
        dict set plan $name slacks [concat [dict get $plan $name slacks] $slack]
        dict set plan $name clock $clock
        puts [format "cts: %s net %d, %.1f ps at SS, hold %.1f ps at FF" $name [expr {$level + 1}] $arrival $slack]
      }
    }
  }
  set short 0
  dict for {name entry} $plan {
    set slacks [dict get $entry slacks]
    set choice [lsearch -exact [lmap slack $slacks {expr {$slack >= $low}}] 1]
    if {$choice < 0} {
      set choice 0
      for {set index 1} {$index < [llength $slacks]} {incr index} {
        if {[lindex $slacks $index] > [lindex $slacks $choice]} {
          set choice $index
        }
      }
      incr short
    }
    dict set plan $name level $choice
    macro_gate_to_level [dict get $plan $name] $choice
  }

  # The taps load the trees a little, so the windows are measured again for the delays.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set windows [tree_windows [dict keys $launch_gates]]

  # delay in front of each launch branch's gate, while its flops stay in the window
  set buffers {}
  set step {}
  foreach launch_gate [dict keys $launch_gates] {
    dict set buffers $launch_gate 0
  }
  for {set round 1} {$round <= 6} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set added 0
    dict for {launch_gate names} $launch_gates {
      set slack ""
      set flops {}
      foreach name $names {
        set port_slack [macro_port_hold [dict get $plan $name pins]]
        if {$port_slack ne "" && ($slack eq "" || $port_slack < $slack)} {
          set slack $port_slack
        }
        lappend flops {*}[dict get $plan $name flops]
      }
      set clock [dict get $plan [lindex $names 0] clock]
      set arrival [launch_arrival $flops]
      if {$slack eq "" || $arrival eq ""} {
        continue
      }
      # one buffer adds about 20 ps at SS, until one has been measured
      if {![dict exists $step $launch_gate]} {
        dict set step $launch_gate [list $arrival 20.0]
      } elseif {[dict get $buffers $launch_gate] > 0} {
        lassign [dict get $step $launch_gate] first -
        dict set step $launch_gate [list $first [expr {($arrival - $first) / [dict get $buffers $launch_gate]}]]
      }
      set input_hold [flop_input_hold $flops]
      puts [format "cts: round %d %s, %d delay buffers, flops at %.1f ps at SS, hold %.1f ps at FF, %s ps into the flops" \
        $round $launch_gate [dict get $buffers $launch_gate] $arrival $slack \
        [expr {$input_hold eq "" ? "none" : [format %.1f $input_hold]}]]
      # A delay before the launch gate is taken from the hold of the launch flops' own inputs
      # too, so it stops where those would need hold buffers of their own: on the lane write
      # data, one step cost 99 of them and saved none on the macro pins.
      set ceiling [lindex [dict get $windows $clock] 1]
      set delay [lindex [dict get $step $launch_gate] 1]
      if {$slack < $low && $arrival + $delay <= $ceiling && ($input_hold eq "" || $input_hold >= $delay)} {
        set inst [[ord::get_db_block] findInst $launch_gate]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDefUnits]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "$launch_gate/CLK"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name launch_clock_delay -net_name launch_clock_delay
        dict incr buffers $launch_gate
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # each pin's net and arrival, for the record
  set met 0
  dict for {name entry} $plan {
    set pin [macro_pin_name [dict get $entry macro_pin]]
    set slack [macro_port_hold [dict get $entry pins]]
    if {$slack ne "" && $slack >= $low} {
      incr met
    }
    set where "net [expr {[dict get $entry level] + 1}] of [llength [dict get $entry levels]]"
    if {[dict get $entry launch_gate] ne ""} {
      append where ", [dict get $buffers [dict get $entry launch_gate]] delay buffers before [dict get $entry launch_gate]"
    }
    puts [format "cts: %s %s, arrival %s ps at SS, hold %s ps at FF" $pin $where \
      [macro_clock_arrival $pin] [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
  }
  puts "cts: $met of [dict size $plan] macro ports have $low ps of hold at FF"
  tree_windows {}
}

proc macro_gate_settled {entry low} {
  foreach slack [dict get $entry slacks] {
    if {$slack >= $low} {
      return 1
    }
  }
  return 0
}
