# Version 02 event counters, written into the routed database of release 1.1
#
# The change netlist holds only what version 02 adds to the ring: the two counters, the
# decode of 06 and 07 and the new terms in front of the read data and accepted registers.
# Its gates go into free sites beside the ring logic while every start cell stays locked.
# ECO_STEP selects the step, and each step starts from the database the one before saved:
# insert (cells, leaf buffer, scan), route (routing, repair over every violating path) and
# finish (fill back, the final database).

set step $::env(ECO_STEP)
set out $::env(RESULTS)
file mkdir $out/reports

# Cells of the start database, written by the insert step, so that later steps can tell
# start cells from new ones
set start_file $out/eco_start_cells.txt
set new_file $out/eco_cells.txt

proc is_fill {master} {
  return [string match FILLER* [$master getName]]
}

# Names in the database keep the netlist's escapes: u_ring.in_byte\[0\]$_SDFF_PN0_.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The one cell named NAME, or a register NAME whose synthesis suffix follows a $
proc find_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [plain_name $inst]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: '$name' matches [llength $found] cells, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Complement of a ring register: the QN net of its flop, found by the register's name
proc register_complement {register} {
  return [pin_net [find_cell u_ring.$register] QN]
}

# Reads the change netlist: one flat module, one cell per statement.
proc read_change_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set ports {}
  set cells {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || [regexp {^(module|endmodule|wire|input|output)\y} $statement]} {
      if {[regexp {^(input|output) (\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction - high low name]} {
        if {$high eq ""} {
          lappend ports $direction $name
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend ports $direction "$name\[$bit\]"
          }
        }
      }
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> target source]} {
      lappend aliases $target $source
      continue
    }
    if {![regexp {^(\S+) (\\\S+|\S+) \((.*)\)$} $statement -> master name connections]} {
      error "eco: statement not understood in $file: $statement"
    }
    set pins {}
    foreach connection [regexp -all -inline {\.\w+\s*\([^()]*\)} $connections] {
      regexp {\.(\w+)\s*\(\s*(\S*)\s*\)} $connection -> pin net
      if {$net ne ""} {
        lappend pins $pin [string trimleft $net "\\"]
      }
    }
    lappend cells [list $master [string trimleft $name "\\"] $pins]
  }
  return [list $ports $cells $aliases]
}

proc report_chains {} {
  set block [ord::get_db_block]
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net [$port getNet]
    set flops 0
    set first ""
    while {1} {
      set next ""
      set queue [list $net]
      set seen {}
      while {[llength $queue] && $next eq ""} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SI"} {
            set next $inst
            break
          } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend queue [pin_net $inst Q]
          } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            set next end
            break
          } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && [lsearch $seen [$inst getName]] < 0} {
            lappend seen [$inst getName]
            lappend queue [pin_net $inst Y]
          }
        }
      }
      if {$next eq ""} {
        error "eco: scan chain $index breaks after $flops flops"
      }
      if {$next eq "end"} {
        break
      }
      if {$first eq ""} {
        set first [$next getName]
      }
      incr flops
      set net [pin_net $next QN]
    }
    puts "scan: chain $index has $flops flops, first $first"
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

proc write_names {file names} {
  set channel [open $file w]
  puts $channel [join $names "\n"]
  close $channel
}

# ---------------------------------------------------------------------------------------
if {$step eq "insert"} {
  read_db $::env(ECO_START)
  source $::env(FLOW_DIR)/setup.tcl
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  source $::env(FLOW_DIR)/scan.tcl
  report_cell_count start
  write_names $start_file [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]
  write_names $out/eco_start_nets.txt [lmap net [$block getNets] {list [$net getName] {*}[net_pins $net]}]

  lassign [read_change_netlist $::env(ECO_CHANGE)] ports cells aliases

  # ring nets that the change reads
  set inputs [dict create \
    rst_n [pin_net [find_cell u_clocks.u_ring_reset.u_second] QN] \
    pipe1_in_frame_n [register_complement pipe1_in_frame] \
    addressed_n [register_complement addressed] \
    command_read_n [register_complement command_read] \
    command_write_n [register_complement command_write] \
    accepted_n [register_complement accepted] \
    overflow_sync_n [register_complement {u_status_sync.q[0]}] \
    overflow_seen_n [register_complement {status_event_seen[0]}] \
    underrun_sync_n [register_complement {u_status_sync.q[3]}] \
    underrun_seen_n [register_complement {status_event_seen[3]}]]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "in_byte_n\[$bit\]" [register_complement "in_byte\[$bit\]"]
    dict set inputs "register_address_n\[$bit\]" [register_complement "register_address\[$bit\]"]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set inputs "pipe1_position_n\[$bit\]" [register_complement "pipe1_position\[$bit\]"]
  }

  # D pins that take the change's outputs, and their old nets as its inputs
  set outputs [dict create]
  set targets [list accepted accepted]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend targets "read_value\[$bit\]" "read_value\[$bit\]"
  }
  foreach {port register} $targets {
    set flop [find_cell u_ring.$register]
    set suffix ""
    regexp {^(\w+)(\[\d+\])?$} $port -> base suffix
    dict set inputs ${base}_next$suffix [pin_net $flop D]
    dict set outputs ${base}_patched$suffix [$flop findITerm D]
  }

  # leaf buffer of the new flops, from the parent of the nearest ring leaf
  set anchor [find_cell {u_ring.read_value[0]}]
  set leaf_driver [scan_net_driver [pin_net $anchor CLK]]
  set leaf [$leaf_driver getInst]
  set parent [pin_net $leaf A]
  set leaf_buffer [odb::dbInst_create $block [$leaf getMaster] u_ring.eco_clock_leaf]
  [$leaf_buffer findITerm A] connect $parent
  set leaf_net [odb::dbNet_create $block u_ring.eco_clock_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm Y] connect $leaf_net
  dict set inputs clk $leaf_net
  puts "eco: leaf buffer [[$leaf getMaster] getName] beside [$leaf getName], from [$parent getName]"

  # names of the new flops as synthesis of the patched RTL gives them
  set reference [open $::env(ECO_REFERENCE)]
  set flop_names [dict create]
  while {[gets $reference line] >= 0} {
    if {[regexp {^\s*\S+\s+\\?(u_ring\.(dropped_lines|underruns)\[\d+\])(\$\S+)} $line -> register - suffix]} {
      dict set flop_names $register $register$suffix
    }
  }
  close $reference
  if {[dict size $flop_names] != 32} {
    error "eco: [dict size $flop_names] counter flops in $::env(ECO_REFERENCE), not 32"
  }

  # nets of the change: ports map to ring nets, the rest are new
  set nets [dict merge $inputs]
  proc change_net {name} {
    upvar nets nets block block aliases aliases
    while {[dict exists $aliases $name]} {
      set name [dict get $aliases $name]
    }
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block [escaped "u_ring.eco_$name"]]
    }
    return [dict get $nets $name]
  }

  # cells: flops become scan flops, everything keeps its drive strength
  # The new flops' scan enable gets a buffer of its own too, beside the one that drives the
  # ring's neighbouring flops. On that buffer's net, the 32 pins more took 31 pins over the
  # slew limit.
  set enable_driver [scan_net_driver [pin_net $anchor SE]]
  if {$enable_driver eq "NULL" || [string match "*BTerm*" $enable_driver]} {
    error "eco: the scan enable of [$anchor getName] has no buffer"
  }
  set enable_driver [$enable_driver getInst]
  set enable_buffer [odb::dbInst_create $block [$enable_driver getMaster] u_ring.eco_scan_enable]
  [$enable_buffer findITerm A] connect [pin_net $enable_driver A]
  set scan_enable [odb::dbNet_create $block u_ring.eco_scan_enable_net]
  [$enable_buffer findITerm Y] connect $scan_enable
  puts "eco: scan enable buffer [[$enable_driver getMaster] getName] beside [$enable_driver getName]"
  set new_cells [list $leaf_buffer $enable_buffer]
  set new_flops {}
  foreach cell $cells {
    lassign $cell master_name name pins
    set flop_name ""
    if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> size]} {
      set master_name SDFH$size
      if {![regexp {^((dropped_lines|underruns)\[\d+\])} $name -> register]} {
        error "eco: flop $name of the change is no counter bit"
      }
      set name [escaped [dict get $flop_names u_ring.$register]]
    } else {
      set name [escaped "u_ring.eco_$name"]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
      [$inst findITerm $pin] connect [change_net $net_name]
    }
    if {[string match SDFH* $master_name]} {
      [$inst findITerm SE] connect $scan_enable
      lappend new_flops $inst
    }
    lappend new_cells $inst
  }

  # outputs onto the D pins, each now driven by a gate of the change
  dict for {port iterm} $outputs {
    set net [change_net $port]
    if {[scan_net_driver $net] eq "NULL"} {
      error "eco: nothing in the change drives $port"
    }
    $iterm disconnect
    $iterm connect $net
  }
  foreach {direction port} $ports {
    if {$direction eq "output" && ![dict exists $outputs $port]} {
      error "eco: output $port of the change has no D pin"
    }
    if {$direction eq "input" && ![dict exists $inputs $port]} {
      error "eco: input $port of the change has no ring net"
    }
  }
  puts "eco: [llength $new_cells] cells, [llength $new_flops] flops"

  # Site for the new cells: the middle of the registers whose D pins they drive
  set anchors [lmap iterm [dict values $outputs] {[$iterm getInst] getLocation}]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / double([llength $anchors]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / double([llength $anchors]))}]

  # Fill comes out of a window 40 um wide, a row at a time from the middle out, until the
  # free pieces hold three times the width of the new cells, and twice that of the flops
  # in pieces a flop fits in. Only fill in the window is touched.
  set padding [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
  set needed 0
  set flop_width 0
  foreach inst $new_cells {
    set width [expr {[[$inst getMaster] getWidth] + $padding}]
    incr needed $width
    if {[lsearch -exact $new_flops $inst] >= 0} {
      incr flop_width $width
      set flop_piece $width
    }
  }
  set x_low [expr {$centre_x - 20 * $dbu}]
  set x_high [expr {$centre_x + 20 * $dbu}]
  set fill_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} {
      set box [$inst getBBox]
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high} {
        dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  set free 0
  set flop_free 0
  set window_rows {}
  set removed_fill {}
  foreach row_y [lsort -integer -command {apply {{a b} {
    expr {abs($a - $::centre_y) - abs($b - $::centre_y)}
  }}} [dict keys $fill_by_row]] {
    if {$free >= 3 * $needed && $flop_free >= 2 * $flop_width} {
      break
    }
    if {abs($row_y - $centre_y) > 15 * $dbu} {
      error "eco: no room for the new cells within 15 um of the ring registers"
    }
    lappend window_rows $row_y
    set piece_start ""
    set piece_end ""
    foreach entry [lsort -integer -index 0 [dict get $fill_by_row $row_y]] {
      lassign $entry low high inst
      if {$piece_end ne $low} {
        if {$piece_start ne ""} {
          set width [expr {$piece_end - $piece_start}]
          incr free $width
          incr flop_free [expr {$width >= $flop_piece ? $width : 0}]
        }
        set piece_start $low
      }
      set piece_end $high
      set row_index [lindex [split [$inst getName] _] 1]
      lappend removed_fill [list [$inst getName] $row_index [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    set width [expr {$piece_end - $piece_start}]
    incr free $width
    incr flop_free [expr {$width >= $flop_piece ? $width : 0}]
  }
  write_names $out/eco_fill_removed.txt [lmap entry $removed_fill {join $entry " "}]
  write_names $out/eco_window.txt [list $x_low $x_high {*}$window_rows]
  puts [format "eco: window %.1f um wide around (%.1f, %.1f) um, %d rows, %d fill cells out, %.1f um free for %.1f um of cells" \
    [expr {double($x_high - $x_low) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
    [llength $window_rows] [llength $removed_fill] [expr {double($free) / $dbu}] [expr {double($needed) / $dbu}]]

  # Every start cell is locked, so that legalization moves only the new ones.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $new_cells {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -instances $new_cells -left 1 -right 1
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # new flops into the chain of the nearest ring flop, by location, ahead of it
  set box [$leaf_buffer getBBox]
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match u_ring.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
        || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex [$leaf_buffer getLocation] 0]) + abs($y - [lindex [$leaf_buffer getLocation] 1])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set chain_net [pin_net $nearest SI]
  foreach inst [scan_by_location $new_flops] {
    [$inst findITerm SI] connect $chain_net
    set chain_net [pin_net $inst QN]
  }
  set si [$nearest findITerm SI]
  $si disconnect
  $si connect $chain_net
  puts "eco: [llength $new_flops] flops stitched ahead of [$nearest getName]"
  report_chains

  # the leaf buffer's net has the new flops alone
  puts "eco: leaf net [$leaf_net getName] clocks [expr {[llength [$leaf_net getITerms]] - 1}] flops"

  write_names $new_file [lsort [lmap inst $new_cells {$inst getName}]]
  report_cell_count 7_1_insert
  write_db $out/7_1_insert.odb
  write_def $out/7_1_insert.def
  write_verilog $out/7_1_insert.v
  exit
}

# ---------------------------------------------------------------------------------------
# Routing of the new nets, then repair over every path that violates in any mode or corner
set ::clock_tree_built 1
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup_target [expr {0.05 * 888.889}]

# The specification keeps 4 ps of hold in hand at FF. Sign-off read the 1.1 layout's worst
# hold 1.0 ps below this flow's extraction, so ends under 5.5 ps here are repaired.
set hold_target 5.5

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}


# endpoints under their target in one scene
proc count_failing_ends {scene delay} {
  set target [expr {$delay eq "max" ? $::setup_target : $::hold_target}]
  set ends {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $target \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $target} {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [llength [lsort -unique $ends]]
}

# End pins under the hold target in any scene
proc hold_misses {} {
  set pins [dict create]
  foreach mode $::modes {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -scenes ${corner}_$mode -path_delay min -slack_max $::hold_target \
          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < $::hold_target} {
          set pin [get_property $path endpoint]
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $pins]
}

# Pins over their slew, capacitance or fanout limit in one scene. Every line of the report
# must be read, so that a changed report stops the step rather than count nothing.
proc count_limit_violations {scene} {
  set file $::env(RESULTS)/reports/eco_limits.rpt
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $file
  set count 0
  set kind ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    if {[regexp {\(VIOLATED\)$} $line] && $kind ne ""} {
      incr count
    } elseif {![regexp {^(\s*|Pin\s.*|-+)$} $line]} {
      close $stream
      error "eco: line not understood in $file: $line"
    }
  }
  close $stream
  return $count
}

proc report_violations {stage} {
  set total 0
  foreach mode $::modes {
    foreach corner {slow fast} {
      set name ${corner}_$mode
      set scene [sta::find_scene $name]
      set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
      set setup_ends [count_failing_ends $name max]
      set hold_ends [count_failing_ends $name min]
      set limits [count_limit_violations $name]
      puts [format "eco: %s %s %s setup %.1f ps %d ends under target, hold %.1f ps %d ends, %d pins over slew, capacitance or fanout limits" \
        $stage $mode $corner $setup $setup_ends $hold $hold_ends $limits]
      incr total [expr {$setup_ends + $hold_ends + $limits}]
    }
  }
  return $total
}

# Routes what changed: wires of nets whose pins changed or moved are taken off and drawn again.
proc route_changes {routed_pins changed_cells label} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  global_route -end_incremental -congestion_iterations 100 \
    -congestion_report_file $::env(RESULTS)/reports/eco_${label}_congestion.rpt
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS)/reports/eco_${label}_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $label, [llength $rerouted] nets routed, $violations router violations"
  if {$violations > 0} {
    error "eco: detailed route left $violations violations, see reports/eco_${label}_drc.rpt"
  }
  return $rerouted
}

if {$step eq "route"} {
  read_db $out/7_1_insert.odb
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/scenes.tcl
  set block [ord::get_db_block]
  read_mode_constraints
  set_routing_layers -signal M2-M7 -clock M5-M7
  set start_cells [dict create]
  foreach line [read_names $start_file] {
    dict set start_cells [lindex $line 0] [lindex $line 1]
  }

  # Nets of the start database with their pins: a net whose pins differ, or that is new,
  # is routed again.
  set routed_pins [dict create]
  foreach line [read_names $out/eco_start_nets.txt] {
    dict set routed_pins [lindex $line 0] [lrange $line 1 end]
  }
  set changed [dict create]
  foreach name [read_names $new_file] {
    dict set changed $name 1
  }
  global_route -start_incremental
  set rerouted [route_changes $routed_pins $changed first]

  extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
  set violations [report_violations routed]

  set round 0
  while {$violations > 0 && $round < 3} {
    incr round
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [cell_state $inst]
    }
    set routed_pins [dict create]
    foreach net [$block getNets] {
      dict set routed_pins [$net getName] [net_pins $net]
    }

    # A delay cell goes in front of each end that misses hold. Hold repair over the whole
    # design, with this target as its margin, put 1,301 buffers on one missing end.
    global_route -start_incremental
    set delay_cell [get_lib_cells HB1xp67_ASAP7_75t_L]
    unset_dont_use $delay_cell
    set count 0
    foreach pin [hold_misses] {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$round -net_name eco_hold_${round}_net
      incr count
    }
    set_dont_use $delay_cell
    puts "eco: round $round, $count delay cells for hold"
    # Start cells keep their places and sizes, so setup repair works by buffers in the free
    # sites of the window.
    set start_logic {}
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]] && ![is_fill [$inst getMaster]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend start_logic $inst
      }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_cell_moves -skip_placing_again
    foreach inst $start_logic {
      $inst setDoNotTouch 0
    }
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
          && ([dict exists $start_cells $name] || [dict get $before $name] eq [cell_state $inst])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        dict set changed $name 1
      }
    }
    puts "eco: repair round $round changed [dict size $changed] cells"
    if {[dict size $changed] == 0} {
      global_route -end_incremental
      break
    }
    lappend rerouted {*}[route_changes $routed_pins $changed round$round]
    extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
    set violations [report_violations round$round]
  }
  puts "eco: [llength [lsort -unique $rerouted]] nets routed in all, $violations violations left"
  write_names $out/eco_nets_routed.txt [lsort -unique $rerouted]
  report_cell_count 7_2_route
  write_db $out/7_2_route.odb
  write_def $out/7_2_route.def
  exit
}

# ---------------------------------------------------------------------------------------
# Fill back into the free sites, which lie only in the window, and the final database
if {$step eq "finish"} {
  read_db $out/7_2_route.odb
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/scenes.tcl
  set block [ord::get_db_block]
  read_mode_constraints

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  # the change against the start database
  set start_cells [dict create]
  foreach line [read_names $start_file] {
    dict set start_cells [lindex $line 0] [lindex $line 1]
  }
  set added_logic 0
  set added_fill 0
  set resized 0
  set added_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      if {[dict get $start_cells $name] ne [[$inst getMaster] getName] && ![is_fill [$inst getMaster]]} {
        incr resized
      }
      dict unset start_cells $name
    } elseif {[is_fill [$inst getMaster]]} {
      incr added_fill
    } else {
      incr added_logic
      lappend added_names $name
    }
  }
  write_names $new_file [lsort $added_names]
  set removed_logic 0
  set removed_fill 0
  dict for {name master} $start_cells {
    if {[string match FILLER* $master]} {
      incr removed_fill
    } else {
      incr removed_logic
    }
  }
  set taken_out [llength [read_names $out/eco_fill_removed.txt]]

  # fill and new cells by row of the window
  set window [read_names $out/eco_window.txt]
  set x_low [lindex $window 0]
  set x_high [lindex $window 1]
  array set row_count {}
  foreach line [read_names $out/eco_fill_removed.txt] {
    incr row_count([lindex $line 1],taken)
  }
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set core_low [[$block getCoreArea] yMin]
  set new_names [dict create]
  foreach name $added_names {
    dict set new_names $name 1
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_low) / $row_height}]
    if {[dict exists $new_names [$inst getName]]} {
      incr row_count($row,logic)
    } elseif {[info exists row_count($row,taken)] && [is_fill [$inst getMaster]]
              && [$box xMin] >= $x_low && [$box xMax] <= $x_high} {
      incr row_count($row,back)
    }
  }
  set rows [lsort -integer -unique [lmap key [array names row_count] {lindex [split $key ,] 0}]]
  foreach row $rows {
    foreach kind {taken back logic} {
      if {![info exists row_count($row,$kind)]} {
        set row_count($row,$kind) 0
      }
    }
    puts [format "eco: row %d, fill taken out %d, put back %d, new logic cells %d" $row \
      $row_count($row,taken) $row_count($row,back) $row_count($row,logic)]
  }
  puts "eco: logic cells added $added_logic, removed $removed_logic, resized $resized"
  puts "eco: fill cells taken out $taken_out and put back [expr {$taken_out - $removed_fill + $added_fill}], $removed_fill names gone and $added_fill new"
  report_cell_count 6_final

  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v

  extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
  report_scenes 6_final
  report_violations final
  exit
}

error "eco: unknown step '$step'"
