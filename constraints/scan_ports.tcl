# Scan ports in the functional modes

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {$scan_enable_free} {
  # The flow's own variant. scan_en, scan_in and scan_out are timed against
  # every tree that the chains use. Inputs launch at the clock pin with no
  # latency, so hold repair gives them at least one insertion delay. Shift
  # counts scan_out from the mean arrival over every tree, which stays below
  # the 380 ps core insertion limit, so scan_out must arrive that late here.
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  foreach clock [list $core_clock dp_clk phy_clk ring_clk] {
    set_input_delay -clock $clock -add_delay -max 0 $scan_inputs
    set_input_delay -clock $clock -add_delay -min 0 $scan_inputs
    set_output_delay -clock $clock -add_delay -max 0 $scan_outputs
    set_output_delay -clock $clock -add_delay -min -380 $scan_outputs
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
