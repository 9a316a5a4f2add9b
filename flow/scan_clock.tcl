# Scan clock branches balanced ahead of the root muxes
#
# In shift, scan_clk enters each functional tree through that tree's root mux, so
# the sinks of a short tree (ring_clk) clock well ahead of the others. Delay goes
# on the scan leg of the early roots only, which leaves the functional trees as
# they are.

proc scan_root_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_clocks.*_root.u_root $name]} {
      dict set pins $name B1
    } elseif {$name eq "u_clocks.u_core_mux.u_root"} {
      dict set pins $name C1
    }
  }
  return $pins
}

# clock pins below a root, through buffers, inverters and clock gates
proc scan_root_sinks {root} {
  set sinks {}
  set nets [list [[[ord::get_db_block] findInst $root] findITerm Y]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# mean late arrival of scan_clk over a sample of a root's sinks, at the slow corner
proc scan_root_arrival {sinks} {
  set step [expr {max(1, [llength $sinks] / 60)}]
  set arrivals {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    with_output_to_variable text {report_arrival -scene slow_shift -digits 3 [get_pins [lindex $sinks $index]]}
    if {[regexp {\(scan_clk \^\) r [^:]*:([-0-9.]+)} $text -> late]} {
      lappend arrivals $late
    }
  }
  if {![llength $arrivals]} {
    error "scan clock: no scan_clk arrival at [lindex $sinks 0]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# One BUFx2 is worth about 16 ps at the slow corner. Each round adds one to every
# root that is more than that ahead of the latest, up to eight rounds, so that no
# root ends up later than the core's.
proc balance_scan_roots {} {
  set roots [scan_root_pins]
  if {[dict size $roots] != 4} {
    error "scan clock: expected four root muxes, found [dict keys $roots]"
  }
  set sinks {}
  dict for {root pin} $roots {
    dict set sinks $root [scan_root_sinks $root]
    puts "scan clock: $root drives [llength [dict get $sinks $root]] clock pins"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set added 0
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {root pin} $roots {
      dict set means $root [scan_root_arrival [dict get $sinks $root]]
    }
    set latest [expr "max([join [dict values $means] ,])"]
    set moved 0
    dict for {root mean} $means {
      puts [format "scan clock: round %d %s mean %.1f ps, %.1f ps ahead" $round $root $mean [expr {$latest - $mean}]]
      if {$latest - $mean > 16.0} {
        set inst [[ord::get_db_block] findInst $root]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "$root/[dict get $roots $root]"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name scan_clock_delay -net_name scan_clock_delay
        incr added
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  puts "scan clock: $added delay buffers on the scan legs"

  # The skew of scan_clk runs from the earliest sink of any tree to the latest of any, and
  # the clocks of the register files sit at both ends. The root whose earliest sink leads
  # all others takes one more buffer each round, as long as that narrows the window of all
  # trees together.
  set window_added 0
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set windows {}
    dict for {root pin} $roots {
      dict set windows $root [scan_root_window [dict get $sinks $root]]
    }
    set first ""
    set last -1e9
    dict for {root window} $windows {
      lassign $window earliest latest
      if {$first eq "" || $earliest < [lindex [dict get $windows $first] 0]} {
        set first $root
      }
      set last [expr {max($last, $latest)}]
    }
    set next 1e9
    dict for {root window} $windows {
      if {$root ne $first} {
        set next [expr {min($next, [lindex $window 0])}]
      }
    }
    lassign [dict get $windows $first] earliest latest
    set now [expr {$last - $earliest}]
    set after [expr {max($last, $latest + 16.0) - min($next, $earliest + 16.0)}]
    puts [format "scan clock: window round %d, %s from %.1f to %.1f ps, all trees %.1f ps wide, %.1f ps with a buffer" \
      $round $first $earliest $latest $now $after]
    if {$after > $now - 2.0} {
      break
    }
    set inst [[ord::get_db_block] findInst $first]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "$first/[dict get $roots $first]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_clock_delay -net_name scan_clock_delay
    incr window_added
  }
  puts "scan clock: $window_added delay buffers for the window of all trees"
  estimate_parasitics -placement
}

# earliest and latest late arrival of scan_clk over every sink of a root, at the slow corner
proc scan_root_window {sinks} {
  set earliest 1e9
  set latest -1e9
  foreach sink $sinks {
    with_output_to_variable text {report_arrival -scene slow_shift -digits 3 [get_pins $sink]}
    if {[regexp {\(scan_clk \^\) r [^:]*:([-0-9.]+)} $text -> late]} {
      set earliest [expr {min($earliest, $late)}]
      set latest [expr {max($latest, $late)}]
    }
  }
  if {$latest < $earliest} {
    error "scan clock: no scan_clk arrival at [lindex $sinks 0]"
  }
  return [list $earliest $latest]
}
