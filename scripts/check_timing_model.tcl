# Port arcs of the final layout, measured the way the Liberty model defines them
read_db $::env(RESULTS)/6_final.odb
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)

if {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} elseif {$corner eq "slow"} {
  set libs $::env(LIB_FILES)
} else {
  error "check_timing_model: unknown corner '$corner'"
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)

# constraints as the model was written
set ::env(HANDOFF_VIEW) 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints $mode.sdc]
set_propagated_clock [all_clocks]

# every port at the slew and every output at the load of the comparison
set_input_transition $::env(PORT_SLEW) [all_inputs]
set_load $::env(PORT_LOAD) [all_outputs]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# A setup or hold arc is the worst over the registers that the port reaches on that clock.
# Setup is the data delay from the port plus the register's setup time less the clock's
# latency to it, and hold the latency plus the hold time less the data delay. Uncertainty
# stays out, since the chip adds its own.
proc input_arc {port clock kind edge} {
  set side [dict get {setup max hold min} $kind]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] || [$end is_path_delay] || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set points [$end points]
    set data_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
    if {$kind eq "setup"} {
      set value [expr {$data_delay + [$end margin] - [$end target_clk_delay]}]
    } else {
      set value [expr {[$end target_clk_delay] + [$end margin] - $data_delay}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Clock-to-output counts from the launching edge at the clock port, the latest arrival
# for max and the earliest for min.
proc output_arc {port clock kind edge} {
  set side [dict get {max max min min} $kind]
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1000]
  set worst ""
  foreach end $ends {
    if {[$end is_path_delay] || [get_name [$end source_clk]] ne $clock} {
      continue
    }
    set launch [lindex [[$end source_clk] waveform] 0]
    set value [expr {[$end data_arrival_time] - $launch}]
    if {$worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc measure {direction} {
  foreach {port clock port_direction} $::env(PORT_ARCS) {
    if {$port_direction ne $direction} {
      continue
    }
    foreach kind [dict get {input {setup hold} output {max min}} $direction] {
      foreach edge {rise fall} {
        set value [${direction}_arc $port $clock $kind $edge]
        if {$value eq ""} {
          puts "block: $port $clock $kind $edge none"
        } else {
          puts "block: $port $clock $kind $edge [ps $value]"
        }
      }
    }
  }
}

measure input

# The model's delay arcs carry no derate, since the chip puts its own on them as on any
# cell, while its setup and hold arcs keep the block's. Output arcs are measured
# without the derate for that reason.
unset_timing_derate
measure output
