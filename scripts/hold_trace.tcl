# Early paths into the chunk_ram inputs and the scan enable pins, pin by pin, with their clock branches
source [file join [file dirname [info script]] timing_session.tcl]
set tag $::env(MODE)_$::env(CORNER)
set block [ord::get_db_block]

# wires as the repair step estimates them
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
annotate_parasitics

proc cell_vt {master} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $master]} {
      return $vt
    }
  }
  return other
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc db_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock cells from the root mux down to a clock pin, root first. Each net's answer is kept,
# since thousands of pins share a few hundred leaf nets.
set branches {}
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $::branches $key]} {
    return [dict get $::branches $key]
  }
  set driver [net_driver $net]
  set cells {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      set cells [concat [clock_branch [$inst findITerm A]] [list [db_name $inst]]]
    } elseif {[string match ICG* $master]} {
      set cells [concat [clock_branch [$inst findITerm CLK]] [list [db_name $inst]]]
    } else {
      set cells [list [db_name $inst]]
    }
  }
  dict set ::branches $key $cells
  return $cells
}

# Tree buffers above the first tap, delay buffer or gate, that is the tree level a branch
# hangs from, and the delay buffers and gate below it.
proc branch_summary {cells} {
  set hang 0
  set delays 0
  set gate -
  set off_tree 0
  foreach cell $cells {
    if {[regexp {^(macro_clock_tap|launch_clock_delay)} $cell] || [string match *u_icg $cell]} {
      set off_tree 1
    }
    if {!$off_tree} {
      incr hang
    }
    if {[string match launch_clock_delay* $cell]} {
      incr delays
    }
    if {[string match *u_icg $cell] && $gate eq "-"} {
      set gate [regsub {\.u_icg$} $cell {}]
    }
  }
  return [list [llength $cells] $hang $delays $gate]
}

set columns {class port endpoint slack startpoint start_master launch_clock launch_arrival capture_clock
  capture_arrival uncertainty pessimism hold_time clock_to_output data_delay cells driver driver_master
  driver_vt slvt lvt other_vt path_cells launch_depth launch_hang launch_delays launch_gate capture_depth
  capture_hang capture_gate launch_branch capture_branch setup setup_group}

# Worst late path to each endpoint, the room that a hold cell on its way may take. A pin can
# have one in each path group, a clock's and the bounds of set_max_delay.
proc setup_room {paths} {
  set room {}
  foreach path_end $paths {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $room $name] || $slack < [lindex [dict get $room $name] 0]} {
      dict set room $name [list $slack [$path_end path_group_name]]
    }
  }
  return $room
}

# one row for the worst early path to each endpoint
proc path_row {class path_end room} {
  set endpoint [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set end_arrival [get_property [lindex $points end] arrival]
  set first_arrival [get_property [lindex $points 0] arrival]

  # A register launches at its clock pin, a port at its own arrival (input delay and driving cell).
  if {[get_property $start is_port]} {
    set start_name [get_full_name $start]
    set start_master port
    set launch_arrival $first_arrival
    set launch_cells {}
  } else {
    set start_inst [get_cells -of_objects $start]
    set start_name [get_full_name $start_inst]
    set start_master [get_property $start_inst ref_name]
    set launch_pin [get_pins -of_objects $start_inst -filter "is_register_clock"]
    set launch_arrival [get_property $launch_pin arrival_min_rise]
    set launch_cells [clock_branch [sta::sta_to_db_pin $launch_pin]]
  }
  set clock_to_output [expr {$first_arrival - $launch_arrival}]

  # capture side as the check sees it
  set capture_arrival [sta::time_sta_ui [$path_end target_clk_arrival]]
  set pessimism [sta::time_sta_ui [$path_end check_crpr]]
  set hold_time [sta::time_sta_ui [$path_end margin]]
  set uncertainty [expr {[sta::time_sta_ui [$path_end data_required_time]] - $capture_arrival - $pessimism - $hold_time}]
  set capture_cells [clock_branch [sta::sta_to_db_pin [get_property $path_end endpoint_clock_pin]]]
  set slack [get_property $path_end slack]
  set data_delay [expr {$end_arrival - $launch_arrival}]

  # cells of the data path, the launching register aside
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {$start_master ne "port" && [get_full_name $inst] eq $start_name} {
      continue
    }
    lappend cells [list [get_full_name $inst] [get_property $inst ref_name]]
  }
  set counts [dict create SLVT 0 LVT 0 other 0]
  foreach cell $cells {
    set vt [cell_vt [lindex $cell 1]]
    dict incr counts [expr {$vt in {SLVT LVT} ? $vt : "other"}]
  }
  if {[llength $cells]} {
    lassign [lindex $cells end] driver driver_master
  } else {
    set driver $start_name
    set driver_master $start_master
  }

  lassign [branch_summary $launch_cells] launch_depth launch_hang launch_delays launch_gate
  lassign [branch_summary $capture_cells] capture_depth capture_hang - capture_gate
  set port [regsub {\[.*} [get_property $endpoint lib_pin_name] {}]
  set setup [list - -]
  if {[dict exists $room [get_full_name $endpoint]]} {
    lassign [dict get $room [get_full_name $endpoint]] slack_late group
    set setup [list [format %.2f $slack_late] [string map {" " _} $group]]
  }
  return [list $class $port [get_full_name $endpoint] [format %.2f $slack] $start_name $start_master \
    [get_name [get_property $path_end startpoint_clock]] [format %.2f $launch_arrival] \
    [get_name [get_property $path_end endpoint_clock]] [format %.2f $capture_arrival] \
    [format %.2f $uncertainty] [format %.2f $pessimism] [format %.2f $hold_time] \
    [format %.2f $clock_to_output] [format %.2f $data_delay] [llength $cells] $driver $driver_master \
    [cell_vt $driver_master] [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts other] \
    [join [lmap cell $cells {join $cell =}] ,] $launch_depth $launch_hang $launch_delays $launch_gate \
    $capture_depth $capture_hang $capture_gate [join $launch_cells ,] [join $capture_cells ,] {*}$setup]
}

# chunk_ram data, address and enable pins
set chunk_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $chunk_macros] != 16} {
  puts stderr "hold_trace: expected 16 chunk_ram macros, found [llength $chunk_macros]"
  exit 1
}
set chunk_pins {}
foreach pin [get_pins -of_objects $chunk_macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {wclk rclk}} {
    lappend chunk_pins $pin
  }
}
set chunk_paths [find_timing_paths -path_delay min -to $chunk_pins -group_path_count [llength $chunk_pins] \
  -endpoint_path_count 1]
set chunk_data 0
foreach path_end $chunk_paths {
  if {[string match wdata_in* [get_property [get_property $path_end endpoint] lib_pin_name]]} {
    incr chunk_data
  }
}
if {!$chunk_data} {
  puts stderr "hold_trace: no early path to a chunk_ram write data pin in $tag"
  exit 1
}
set chunk_room [setup_room [find_timing_paths -path_delay max -to $chunk_pins \
  -group_path_count [llength $chunk_pins] -endpoint_path_count 1]]

# SE pins of the flops and clock gates that scan_en reaches
set enable_pins [get_pins -hierarchical */SE]
set enable_paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to $enable_pins \
  -group_path_count [llength $enable_pins] -endpoint_path_count 1]
set functional [expr {$::env(MODE) ne "shift"}]
if {$functional && ![llength $enable_paths]} {
  puts stderr "hold_trace: no early path from scan_en in $::env(MODE); the flow times it with SCAN_EN_FREE=1"
  exit 1
}
set enable_room [setup_room [find_timing_paths -path_delay max -from [get_ports scan_en] -to $enable_pins \
  -group_path_count [llength $enable_pins] -endpoint_path_count 1]]

set table [open [analysis_file hold_trace_paths_${tag}.tsv] w]
puts $table [join $columns \t]
foreach path_end $chunk_paths {
  puts $table [join [path_row chunk_ram $path_end $chunk_room] \t]
}
foreach path_end $enable_paths {
  puts $table [join [path_row scan_en $path_end $enable_room] \t]
}
close $table

# scan_en fanout through buffers and inverters, with the pins it ends on
set fanout [open [analysis_file hold_trace_fanout_${tag}.tsv] w]
puts $fanout [join {kind name master vt level fanout} \t]
set port_net [[$block findBTerm scan_en] getNet]
set level 0
set nets [list $port_net]
set sinks {}
while {[llength $nets]} {
  incr level
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        set output [[$inst findITerm Y] getNet]
        set loads [expr {[llength [$output getITerms]] - 1}]
        puts $fanout [join [list cell [db_name $inst] $master [cell_vt $master] $level $loads] \t]
        lappend next $output
      } else {
        set pin "[db_name $inst]/[[$iterm getMTerm] getName]"
        puts $fanout [join [list sink $pin $master [cell_vt $master] $level 0] \t]
        lappend sinks $iterm
      }
    }
  }
  set nets $next
}
close $fanout

# In shift, the scan clock at every register and gate that scan_en reaches
if {!$functional} {
  set arrivals [open [analysis_file hold_trace_scan_clock_${tag}.tsv] w]
  puts $arrivals [join {clock_pin master early late root depth} \t]
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    set inst [$iterm getInst]
    set clock_iterm [$inst findITerm CLK]
    set clock_pin [sta::db_to_sta_pin $clock_iterm]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    set branch [clock_branch $clock_iterm]
    puts $arrivals [join [list [get_full_name $clock_pin] [[$inst getMaster] getName] [format %.2f $early] \
      [format %.2f $late] [lindex $branch 0] [llength $branch]] \t]
  }
  close $arrivals
}

puts [format "hold_trace: %d chunk_ram pins (%d write data), %d scan enable pins with an early path, %d scan_en sinks in %s" \
  [llength $chunk_paths] $chunk_data [llength $enable_paths] [llength $sinks] $tag]
