# Clock helper, boundary conditions and derates used by every mode (ps, fF)

proc make_clock {name port period} {
  set ::clock_period($name) $period
  create_clock -name $name -period $period [get_ports $port]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# port drive and load
# The hand-off timing views are written without it, since the chip's own
# drivers stand at the ports there.
if {![info exists ::env(HANDOFF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their own delays carry 10% each way.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Bounds a crossing to the shorter of the two periods, counted from the launching
# clock pin, and drops its hold check.
proc bound_crossing {from to} {
  set bound [expr {min($::clock_period($from), $::clock_period($to))}]
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Bounds an asynchronous reset input to one period of the clock that releases it.
proc bound_reset {port clock} {
  set_max_delay -ignore_clock_latency -from [get_ports $port] $::clock_period($clock)
  set_false_path -hold -from [get_ports $port]
}
