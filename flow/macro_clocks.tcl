# Macro clock gates hung above the leaf buffers of their launch registers

proc macro_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# launch flops of the macro inputs on one port, seen back through buffers and inverters
proc macro_launch_flops {macro port} {
  set prefixes [dict get {wclk {wen_in waddr_in wdata_in} rclk {ren_in raddr_in}} $port]
  set flops {}
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -glob $prefixes "[regsub {\[.*} $pin_name {}]"] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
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

# clock-tagged late arrival of a pin at the slow corner of func48, or nothing
proc macro_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  with_output_to_variable text {report_arrival -scene slow_func48 -digits 3 $pin}
  foreach clock {core_fast dp_clk phy_clk} {
    if {[regexp "\\($clock \\^\\) r \[^:\]*:(\[-0-9.\]+)" $text -> late]} {
      return $late
    }
  }
  return ""
}

proc macro_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A gate starts one level above the leaf buffer that clocks most of its launch flops, and
# each round moves a gate whose macro pin is less than 20 ps early one level further up.
# A level is worth about 35 ps, so a gate that ends more than 45 ps early then gets a
# buffer of its own in front, one or two, which takes back some 15 ps each.
proc hang_macro_gates {gates} {
  set plan {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set macro_pin $iterm
      }
    }
    set flops [macro_launch_flops [$macro_pin getInst] [[$macro_pin getMTerm] getName]]
    set leaves {}
    foreach flop $flops {
      set driver [macro_driver [[$flop findITerm CLK] getNet]]
      if {$driver ne "NULL"} {
        dict incr leaves [[$driver getInst] getName]
      }
    }
    set leaf [[ord::get_db_block] findInst [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]

    # the nets above the leaf, up to the root
    set levels {}
    set inst $leaf
    while {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      lappend levels $net
      set driver [macro_driver $net]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    dict set plan [$gate getName] [dict create gate $gate macro_pin $macro_pin flops $flops levels $levels level 0]
  }

  dict for {name entry} $plan {
    macro_gate_to_level $entry 0
  }
  for {set round 1} {$round <= 6} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set moved 0
    set in_window 0
    dict for {name entry} $plan {
      set early [macro_gate_early $entry]
      if {$early eq ""} {
        puts "cts: $name has no clock arrival to compare"
        continue
      }
      set level [dict get $entry level]
      puts [format "cts: round %d %s level %d, %.1f ps early" $round $name [expr {$level + 1}] $early]
      if {$early >= 20.0 && $early <= 45.0} {
        incr in_window
      } elseif {$early < 20.0 && $round <= 4 && $level + 1 < [llength [dict get $entry levels]]} {
        dict set plan $name level [incr level]
        macro_gate_to_level [dict get $plan $name] $level
        incr moved
      } elseif {$early > 45.0 && $round > 4} {
        set gate [dict get $entry gate]
        lassign [$gate getLocation] x y
        set dbu [[ord::get_db_block] getDefUnits]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "[$gate getName]/CLK"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name macro_clock_delay -net_name macro_clock_delay
        incr moved
      }
    }
    puts "cts: round $round, $in_window of [dict size $plan] macro pins 20 to 45 ps early"
    if {!$moved && $round > 4} {
      break
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc macro_gate_to_level {entry level} {
  set clock_pin [[dict get $entry gate] findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect [lindex [dict get $entry levels] $level]
}

# mean launch register arrival less the macro pin arrival
proc macro_gate_early {entry} {
  set arrivals {}
  foreach flop [dict get $entry flops] {
    set arrival [macro_clock_arrival "[$flop getName]/CLK"]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set macro_arrival [macro_clock_arrival [macro_pin_name [dict get $entry macro_pin]]]
  if {![llength $arrivals] || $macro_arrival eq ""} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_arrival}]
}
