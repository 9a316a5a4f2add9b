# Scan: flop replacement after the floorplan, chain stitching after the first global placement

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Follows a pin back through buffers, inverters and clock gates to the cell or port that drives it.
proc scan_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    if {[string match "*BTerm*" $driver]} {
      return "port:[$driver getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[scan_is_buffer $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "inst:[$inst getName]"
    }
  }
}

proc scan_excluded {inst} {
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  # flops ahead of the root muxes have no scan clock
  if {[string match port:* [scan_source [$inst findITerm CLK]]]} {
    return 1
  }
  # both stages of a reset synchronizer
  set source [scan_source [$inst findITerm D]]
  if {[string match port:*rst_n $source]} {
    return 1
  }
  if {[string match inst:* $source]} {
    set driver [[ord::get_db_block] findInst [string range $source 5 end]]
    set data [$driver findITerm D]
    if {$data ne "NULL" && [string match port:*rst_n [scan_source $data]]} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set replaced 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> kind size]} {
      continue
    }
    if {[scan_excluded $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]$size]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced, [llength $kept] left out"
  foreach name $kept {
    puts "scan: left out $name"
  }
}

proc scan_clock_tree {inst} {
  return [scan_source [$inst findITerm CLK]]
}

# A first stage of a synchronizer takes its data from a flop of another tree, through at most
# the few gates of its clear.
proc scan_is_sync_first {inst tree_of} {
  set tree [dict get $tree_of [$inst getName]]
  set pins [list [$inst findITerm D]]
  for {set level 0} {$level < 4 && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [scan_net_driver $net]
      if {$driver eq "NULL" || [string match "*BTerm*" $driver]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential]} {
        set name [$source getName]
        if {[dict exists $tree_of $name] && [dict get $tree_of $name] ne $tree} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  return 0
}

# Synthesis names a register with a synchronous reset after its $_SDFF or $_SDFFE cell.
proc scan_is_reset {inst} {
  return [string match {*$_SDFF*} [$inst getName]]
}

# Removes a net that nothing reads, with its driver and whatever then reads nothing.
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || [string match "*BTerm*" $driver]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    scan_sweep $input
  }
}

# register clock gate above a flop's clock pin, or "free"
proc scan_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return free
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || [string match "*BTerm*" $driver]} {
      return free
    }
    set gate [$driver getInst]
    set master [$gate getMaster]
    if {[string match ICG* [$master getName]]} {
      return [$gate getName]
    }
    if {![scan_is_buffer $master]} {
      return free
    }
    set iterm [$gate findITerm A]
  }
}

# Orders flops along serpentine bands 5 um high, so that a chain runs short hops. Flops
# behind one register clock gate go together, in the order of their first flop, because
# a hop between two gated branches is where the shift path's hold is tightest.
proc scan_by_location {flops} {
  set dbu [[ord::get_db_block] getDefUnits]
  set band [expr {5 * $dbu}]
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend groups [scan_clock_gate $inst] [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  dict for {gate keyed} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend ordered [list [lmap entry $members {lindex $entry 0}] {*}[lrange [lindex $members 0] 1 2]]
  }
  set chain {}
  foreach group [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {
    lappend chain {*}[lindex $group 0]
  }
  return $chain
}

# Falling-edge flops lead, so that each shift step is half a cycle or a whole one.
proc scan_falling_first {chain} {
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $falling $rising]
}

proc scan_stitch_chains {chain_count} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # scan flops by clock tree, largest first
  set trees {}
  set tree_of {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set tree [scan_clock_tree $inst]
    dict lappend trees $tree $inst
    dict set tree_of [$inst getName] $tree
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tree flops} $trees {list $tree [llength $flops]}]]

  # one group of trees a chain or more
  # Trees beyond the chain count share the last chain, behind lockup latches.
  set groups {}
  foreach entry $order {
    if {[llength $groups] < $chain_count} {
      lappend groups [list [lindex $entry 0]]
    } else {
      lset groups end [concat [lindex $groups end] [list [lindex $entry 0]]]
    }
  }

  # chains shared out by flop count, at least one a group
  set total [dict size $tree_of]
  set shares {}
  set left $chain_count
  set remaining [llength $groups]
  foreach group $groups {
    set count 0
    foreach tree $group {
      incr count [llength [dict get $trees $tree]]
    }
    set share [expr {max(1, int(round(double($count) / $total * $chain_count)))}]
    set share [expr {min($share, $left - ($remaining - 1))}]
    lappend shares $share
    incr left -$share
    incr remaining -1
  }
  lset shares 0 [expr {[lindex $shares 0] + $left}]

  # chains by location, a group split into vertical strips
  set chains {}
  foreach group $groups share $shares {
    if {[llength $group] > 1} {
      set chain {}
      foreach tree $group {
        set chain [concat $chain [scan_falling_first [scan_by_location [dict get $trees $tree]]]]
      }
      lappend chains $chain
      continue
    }
    set flops [dict get $trees [lindex $group 0]]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
    set size [expr {int(ceil(double([llength $by_x]) / $share))}]
    for {set strip 0} {$strip < $share} {incr strip} {
      set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      lappend chains [scan_falling_first [scan_by_location [lmap entry $members {lindex $entry 0}]]]
    }
  }

  # Every chain ends on a reset flop that is no synchronizer's first stage, so that scan_out
  # is known once the resets have run and the crossing checks see no chain end on a first stage.
  set first_stages 0
  dict for {name tree} $tree_of {
    incr first_stages [scan_is_sync_first [$block findInst $name] $tree_of]
  }
  puts "scan: $first_stages synchronizer first stages"
  set checked {}
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst [lindex $chain $index]
      if {[scan_is_reset $inst] && ![scan_is_sync_first $inst $tree_of]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain [llength $checked] has no reset flop to end on"
    }
    if {$index != $last} {
      set end [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $end
      puts "scan: chain [llength $checked] now ends on [$end getName]"
    }
    lappend checked $chain
  }

  # stitch, with a lockup latch where the tree changes
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
  set index 0
  set lockups 0
  foreach chain $checked {
    set previous [scan_port_net "scan_in\[$index\]"]
    set previous_flop ""
    foreach inst $chain {
      if {$previous_flop ne ""
          && [dict get $tree_of [$previous_flop getName]] ne [dict get $tree_of [$inst getName]]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
        $latch setLocation {*}[$previous_flop getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
      set previous_flop $inst
    }

    # scan_out leaves its tie cell for the last flop, through an AND with scan_en
    # The gate keeps scan_out low while scan_en is low, as the RTL ties it, so the port
    # shows the chain only while it shifts.
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      scan_sweep $old
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    $gate setLocation {*}[$previous_flop getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [scan_port_net scan_en]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    $out connect $gated
    puts "scan: chain $index has [llength $chain] flops, first on [dict get $tree_of [[lindex $chain 0] getName]]"
    incr index
  }
  puts "scan: $lockups lockup latches"
}
