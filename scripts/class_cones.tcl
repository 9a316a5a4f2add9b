# Vt mix of the logic cones of the four binding classes, and their setup paths within 40 ps
# of the worst
source [file join [file dirname [info script]] timing_session.tcl]

# Each class is the cone between its launch and capture registers, the logic that the
# registers' outputs reach and that reaches the capture pins. The crossing's cone is the part
# of the byte count's that the queue's entry-end bits reach.
set classes {
  rate_model_loop {u_core.u_scheduler.g_model*.u_model.*} {u_core.u_scheduler.g_model*.u_model.fullness* u_core.u_scheduler.g_model*.u_model.headroom*}
  packetizer_count {u_core.u_packetizer.*} {u_core.u_packetizer.available*}
  crossing_select {u_ingest.u_queue.entry_end*} {u_core.u_packetizer.available*}
  reed_solomon {u_core.u_packetizer.out_chars* u_core.u_rs_encoder.*} {u_core.u_rs_encoder.parity*}
}

set out [open [analysis_file class_cones.txt] w]
puts $out [format "%-18s %6s %6s %7s %9s" class cells slvt share near_paths]
foreach {name sources ends} $classes {
  set end_pins [get_pins -quiet -of_objects [get_cells -quiet $ends] -filter "direction == input && name == D"]
  set start_pins {}
  if {$sources ne ""} {
    set start_cells [get_cells -quiet $sources -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
    set start_pins [get_pins -quiet -of_objects $start_cells -filter "direction == output"]
  }
  if {![llength $end_pins] || ($sources ne "" && ![llength $start_pins])} {
    puts stderr "class_cones: $name has no endpoints or startpoints"
    exit 1
  }
  set fanin [get_fanin -to $end_pins -only_cells]
  set reached {}
  if {$sources ne ""} {
    foreach cell [get_fanout -from $start_pins -only_cells] {
      dict set reached [get_full_name $cell] 1
    }
  }
  set cells 0
  set slvt 0
  foreach cell $fanin {
    if {$sources ne "" && ![dict exists $reached [get_full_name $cell]]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|fakeregfile)} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }

  # setup paths of the class within 40 ps of its worst
  if {$sources ne ""} {
    set paths [find_timing_paths -path_delay max -from $start_pins -to $end_pins -group_path_count 2000 \
      -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -to $end_pins -group_path_count 2000 -endpoint_path_count 1]
  }
  set worst ""
  set near 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  foreach path $paths {
    if {[get_property $path slack] < $worst + 40.0} {
      incr near
    }
  }
  puts $out [format "%-18s %6d %6d %6.1f%% %9d   worst %s ps" $name $cells $slvt \
    [expr {100.0 * $slvt / max($cells, 1)}] $near [format %.1f $worst]]
}
close $out
