# Insertion delay and skew of one mode's clocks on the routed layout, or the Vt mix, utilization and aspect
read_db $::env(CLOCK_DB)
source $::env(FLOW_DIR)/setup.tcl

set mode $::env(MODE)
set block [ord::get_db_block]
set misses 0

proc figure {key value} {
  puts "FIGURE $key $value"
}

proc judge {text value limit} {
  if {$value > $limit} {
    puts "clock_report: FAIL $text [format %.1f $value], limit $limit"
    incr ::misses
  } else {
    puts "clock_report: $text [format %.1f $value], limit $limit"
  }
}

# layout figures
if {$mode eq "layout"} {
  set logic_cells 0
  set slvt_cells 0
  set placed_area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }

  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  set slvt_percent [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
  set utilization_percent [expr {100.0 * $placed_area / ($width * $height)}]
  set aspect [expr {$width / $height}]

  puts "clock_report: $logic_cells cells, $slvt_cells SLVT, core [format %.2f $width] x [format %.2f $height] um"
  figure slvt_percent [format %.2f $slvt_percent]
  figure utilization_percent [format %.2f $utilization_percent]
  figure aspect [format %.3f $aspect]

  # Taps count as placed area, fill and decap do not. Each layout has the placed ceiling of
  # its own floorplan check: 70% for the block's outline, 71% for the compact derivative, as
  # their sections of the specification derive them.
  set layout [file rootname [file tail $::env(LAYOUT_SETTINGS)]]
  set ceilings {block 70.0 compact 71.0}
  if {![dict exists $ceilings $layout]} {
    puts "clock_report: FAIL no placed ceiling for layout $layout"
    exit 1
  }
  puts "clock_report: layout $layout"
  judge "SLVT share (%)" $slvt_percent 25.0
  judge "utilization (%)" $utilization_percent [dict get $ceilings $layout]
  if {abs($aspect - 1.3) > 0.02} {
    puts "clock_report: FAIL aspect [format %.3f $aspect], target 1.3"
    incr misses
  }
  exit [expr {$misses > 0}]
}

# clocks of one functional mode
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints $mode.sdc]
set_propagated_clock [all_clocks]

# extracted wires once the design is routed, estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
} else {
  estimate_parasitics -placement
}

# The timer carries the launch of the mux's enable flops through the AO222's enable legs
# into the core tree, which would count as a latency of nearly a clock period. Only the
# clock legs carry the clock, so the enable legs are cut for this report.
foreach enable_pin {A2 B2 C2} {
  set_disable_timing -from $enable_pin -to Y [get_cells -hierarchical *u_core_mux*u_root]
}

# limits after the SDC's late derate
set insertion_limits {core_fast 380.0 core_slow 380.0 phy_clk 350.0}
set skew_limit 80.0
set expected [dict get {func48 {core_fast dp_clk phy_clk ring_clk} func24 {core_slow dp_clk phy_clk ring_clk} \
  shift {scan_clk}} $mode]
set reported {}

# In shift, scan_clk reaches the sinks through the root mux of each functional tree.
set roots {u_clocks.u_dp_root.u_root dp u_clocks.u_phy_root.u_root phy u_clocks.u_ring_root.u_root ring
  u_clocks.u_core_mux.u_root core}
proc root_of {path} {
  foreach pin [$path pins] {
    set instance [file dirname [get_full_name $pin]]
    if {[dict exists $::roots $instance]} {
      return [dict get $::roots $instance]
    }
  }
  return ""
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set latest -1.0e9
  set earliest 1.0e9
  set latest_pin ""
  set earliest_pin ""
  set sinks 0
  set untimed 0
  set tree_latest {}
  set tree_earliest {}

  # The timer lists a register file's read clock among the register clock pins, but not its
  # write clock, so every macro clock pin is added here.
  set clock_pins [all_registers -clock $name -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory || is_macro"] -filter "is_clock"] {
    if {[lsearch -exact $clock_pins $pin] < 0} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set pin_name [get_full_name $pin]
    # the mux's own enable flops sit ahead of the AO222, so they are no sinks of the core tree
    if {[string match *u_core_mux* $pin_name]} {
      continue
    }
    # all_registers ignores case analysis, so the idle core clock is dropped here
    if {$name ni [get_name [get_property $pin clocks]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      incr untimed
      continue
    }
    # the latest arrival must come straight from the clock's port
    if {[get_full_name [lindex [$path pins] end]] ne $source} {
      incr untimed
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    incr sinks
    set tree [root_of $path]
    if {$tree ne ""} {
      if {![dict exists $tree_latest $tree] || $arrival > [dict get $tree_latest $tree]} {
        dict set tree_latest $tree $arrival
      }
      if {![dict exists $tree_earliest $tree] || $arrival < [dict get $tree_earliest $tree]} {
        dict set tree_earliest $tree $arrival
      }
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin_name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin_name
    }
  }

  # a clock stopped in this mode reaches no sink past its root
  if {$sinks == 0} {
    puts "clock_report: $mode $name reaches no sink"
    continue
  }
  lappend reported $name

  set skew [expr {$latest - $earliest}]
  puts "clock_report: $mode $name $sinks sinks, latest [format %.1f $latest] ps at $latest_pin,\
    earliest [format %.1f $earliest] ps at $earliest_pin"
  if {$untimed > 0} {
    puts "clock_report: FAIL $mode $name has $untimed sinks without a clock arrival from $source"
    incr misses
  }
  figure ${mode}_${name}_insertion_ps [format %.1f $latest]
  figure ${mode}_${name}_skew_ps [format %.1f $skew]
  if {[dict exists $insertion_limits $name]} {
    judge "$mode $name insertion (ps)" $latest [dict get $insertion_limits $name]
  }
  judge "$mode $name skew (ps)" $skew $skew_limit

  # scan_clk over each functional tree apart
  if {$mode eq "shift"} {
    foreach tree {dp phy ring core} {
      if {![dict exists $tree_latest $tree]} {
        puts "clock_report: FAIL $mode $name reaches no sink through the $tree root"
        incr misses
        continue
      }
      set tree_skew [expr {[dict get $tree_latest $tree] - [dict get $tree_earliest $tree]}]
      puts [format "clock_report: %s %s through the %s root, earliest %.1f ps, latest %.1f ps" \
        $mode $name $tree [dict get $tree_earliest $tree] [dict get $tree_latest $tree]]
      figure ${mode}_${name}_${tree}_skew_ps [format %.1f $tree_skew]
      judge "$mode $name $tree tree skew (ps)" $tree_skew $skew_limit
    }
  }
}

# The rate models' level gates and the scheduler's own gate hang on one parent. Their
# outputs are the roots of the branches that launch and capture the rate-model loop.
proc arrival_of {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

if {$mode eq "func48"} {
  set gate_pins [get_pins -quiet u_core.u_scheduler.g_model*.u_model.u_level_gate.u_icg/GCLK]
  set gate_arrivals {}
  foreach pin $gate_pins {
    set arrival [arrival_of $pin]
    if {$arrival ne ""} {
      lappend gate_arrivals $arrival
    }
  }
  if {[llength $gate_arrivals] != 10} {
    puts "clock_report: FAIL found [llength $gate_pins] level gate outputs, [llength $gate_arrivals] with a clock arrival"
    incr misses
  } else {
    puts [format "clock_report: func48 level gate outputs %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]
    set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
    figure func48_level_gate_spread_ps [format %.1f $spread]
    judge "func48 level gate spread (ps)" $spread 20.0
  }

  # The scheduler's own flops sit behind a buffer on the same parent, whose branch is no
  # gate, so the loop is also measured at its registers. This figure is not judged.
  set loop_arrivals {}
  foreach pin [all_registers -clock core_fast -clock_pins] {
    if {[string match u_core.u_scheduler.* [get_full_name $pin]] && ![string match *u_icg* [get_full_name $pin]]} {
      set arrival [arrival_of $pin]
      if {$arrival ne ""} {
        lappend loop_arrivals $arrival
      }
    }
  }
  set scheduler_gate [get_pins -quiet scheduler_gate*/Y]
  if {![llength $loop_arrivals] || [llength $scheduler_gate] != 1} {
    puts "clock_report: FAIL no scheduler registers or no scheduler gate"
    incr misses
  } else {
    puts [format "clock_report: func48 scheduler gate output %.1f ps, %d scheduler registers %.1f to %.1f ps" \
      [arrival_of $scheduler_gate] [llength $loop_arrivals] \
      [tcl::mathfunc::min {*}$loop_arrivals] [tcl::mathfunc::max {*}$loop_arrivals]]
    figure func48_scheduler_register_spread_ps \
      [format %.1f [expr {[tcl::mathfunc::max {*}$loop_arrivals] - [tcl::mathfunc::min {*}$loop_arrivals]}]]
  }
}

foreach name $expected {
  if {$name ni $reported} {
    puts "clock_report: FAIL $mode $name reaches no sink"
    incr misses
  }
}
exit [expr {$misses > 0}]
