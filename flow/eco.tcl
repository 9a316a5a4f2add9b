# Timing repair on the routed layout, then fill and the final database, DEF and netlist
read_db $::env(RESULTS)/5_2_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
file mkdir $::env(RESULTS)/reports

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Pins over their slew, capacitance or fanout limit in one scene. Every line of the report
# must be read, so that a changed report stops the stage rather than count nothing.
proc count_limit_violations {scene} {
  set file $::env(RESULTS)/reports/6_eco_limits.rpt
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $file
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    if {[regexp {\(VIOLATED\)$} $line] && $kind ne ""} {
      dict incr counts $kind
    } elseif {![regexp {^(\s*|Pin\s.*|-+)$} $line]} {
      close $stream
      error "eco: line not understood in $file: $line"
    }
  }
  close $stream
  return $counts
}

# The specification keeps 5% of the core period in hand at func48 SS. The sign-off has
# read about 6 ps more setup slack than this stage's extraction, so aiming at the full
# margin here leaves room.
set setup_target [expr {0.05 * 888.889}]

# Endpoints under their target in one scene, each counted once over the path groups: setup
# under the setup target, hold under 0
proc count_failing_ends {scene delay} {
  set target [expr {$delay eq "max" ? $::setup_target : 0.0}]
  set ends {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $target \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $target} {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [llength [lsort -unique $ends]]
}

# one line per mode and corner, and the number of violations over all of them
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
      puts [format "eco: %s %s %s setup %.1f ps %d ends under target, hold %.1f ps %d ends, slew %d, capacitance %d, fanout %d" \
        $stage $mode $corner $setup $setup_ends $hold $hold_ends \
        [dict get $limits slew] [dict get $limits capacitance] [dict get $limits fanout]]
      incr total [expr {$setup_ends + $hold_ends + [dict get $limits slew] \
        + [dict get $limits capacitance] + [dict get $limits fanout]}]
    }
  }
  return $total
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
report_cell_count 5_2_route
set violations [report_violations before]

# Hold ends that the sign-off's extraction reads under 0 ps at FF, though this stage reads
# them a few picoseconds above, are listed in the layout's settings and take one delay cell
# each in the first round.
source $::env(LAYOUT_SETTINGS)

if {$violations == 0} {
  puts "eco: no violation in any mode or corner, routing unchanged"
}

# Repair, place and route the changes, and extract again. Each round starts from the
# extracted wires, since new nets are timed on estimates until they are routed, and a
# mended end can miss again by a picosecond or two once they are.
set round 0
set totals [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]
while {($violations > 0 || ($round == 0 && [llength $hold_pins])) && $round < 3} {
  incr round
  set round_start [clock seconds]
  array unset routed
  array unset routed_pins
  array unset changed

  # cells and net pins as routed
  foreach inst [$block getInsts] {
    set routed([$inst getName]) [cell_state $inst]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set routed_pins([$net getName]) [lsort $pins]
  }

  # repair with the margins of the stages on routes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap
  # Only ends that miss hold are mended. With a 5 ps margin the six misses of the release
  # layout took 646 buffers, and without it 3.
  repair_hold -0.001
  if {$round == 1 && [llength $hold_pins]} {
    set units [$block getDbUnitsPerMicron]
    set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_L]
    unset_dont_use $delay_cell
    foreach pin_name $hold_pins {
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set flop [$block findInst [file dirname $pin_name]]
      lassign [$flop getLocation] x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_end -net_name hold_end \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    set_dont_use $delay_cell
  }
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap

  # Cells that the repair left alone are locked while the new and resized ones are
  # legalised, so that their wires hold.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed($name)] && $routed($name) eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # cells added, resized and moved
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists routed($name)]} {
      incr added
    } elseif {[lindex $routed($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$routed($name) ne [cell_state $inst]} {
      incr moved
    } else {
      continue
    }
    set changed($name) 1
  }
  set removed [expr {[array size routed] + $added - [llength [$block getInsts]]}]

  # Wires of nets whose pins changed or moved are taken off, for the router to draw again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins $name/[[$iterm getMTerm] getName]
      if {[info exists changed($name)]} {
        set touched 1
      }
    }
    set net_name [$net getName]
    set wire [$net getWire]
    # A repair step that is taken back can still leave a net it tried without its wires, so
    # such a net is routed again though its pins did not change.
    if {!$touched && [info exists routed_pins($net_name)] && $routed_pins($net_name) eq [lsort $pins]
        && ($wire ne "NULL" || [llength $pins] + [llength [$net getBTerms]] < 2)} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_iterations 100 \
    -congestion_report_file $::env(RESULTS)/reports/6_eco_congestion.rpt

  if {$added + $resized + $moved + $removed + $rerouted == 0} {
    puts "eco: round $round changed nothing, $violations violations left"
    break
  }

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS)/reports/6_eco_drc.rpt \
    -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  puts "eco: round $round, $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets rerouted, $router_violations router violations, [expr {[clock seconds] - $round_start}] s"
  if {$router_violations > 0} {
    error "eco: detailed route left $router_violations violations, see reports/6_eco_drc.rpt"
  }
  foreach key {added resized moved removed rerouted} {
    dict incr totals $key [set $key]
  }

  extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
  set violations [report_violations round$round]
}

if {$round > 0} {
  report_violations after
  puts "eco: rounds $round, [dict get $totals added] cells added, [dict get $totals resized] resized, [dict get $totals moved] moved, [dict get $totals removed] removed, [dict get $totals rerouted] nets rerouted"
}

# every signal net with two pins or more must have its wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}

# Filler of both thresholds only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_cell_count 6_final

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# routed timing of every mode at both corners
report_scenes 6_final
foreach mode $modes {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes ${corner}_$mode -group_path_count 3 -format end
    report_checks -path_delay min -scenes ${corner}_$mode -group_path_count 3 -format end
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
