# Core clock mux enables

# The enable flops store each enable inverted on QN, so QN held at 1 keeps that
# clock's AND gate in the AO222 closed. The selected enable stays a live flop
# output, because a switch must be timed through it.
proc stop_core_clock {clock} {
  set side [dict get {core_fast fast core_slow slow} $clock]
  set enable_n [get_pins -of_objects [get_cells -hierarchical *u_core_mux*u_${side}_enable] -filter "direction == output"]
  set_case_analysis 1 $enable_n
}
