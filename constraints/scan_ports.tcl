# Scan ports in the functional modes

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {$scan_enable_free} {
  # The flow's own variant. scan_en and scan_in are timed against every tree
  # that the chains use. Inputs launch at the clock pin with no latency, so
  # hold repair gives them at least one insertion delay. scan_out is left to
  # the shift scene, which times it against scan_clk from the mean arrival as
  # sign-off does. A bound here would have to hold at the slow corner's
  # latency at both corners, about 190 ps more than shift needs at FF.
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  foreach clock [list $core_clock dp_clk phy_clk ring_clk] {
    set_input_delay -clock $clock -add_delay -max 0 $scan_inputs
    set_input_delay -clock $clock -add_delay -min 0 $scan_inputs
  }
} elseif {[llength $scan_flops]} {
  set scan_period 10000
  # The chains carry nothing while scan_en is low, and no clock of these modes
  # times the test controller, so scan_in keeps only a bound of one scan_clk
  # period. Shift times the ports against scan_clk. scan_out needs nothing
  # here, since its gate holds it low while scan_en is low.
  set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $scan_period
  set_false_path -hold -from [get_ports {scan_in[*]}]
}
