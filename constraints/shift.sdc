# Itchen-FRL, scan shift mode
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir common.tcl]

# clock
make_clock scan_clk scan_clk 10000

# test controls
# Shift holds scan_mode high, so scan_clk drives every root through its mux
# and both core mux enables are low.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The chip's core clocks have no part in shift. Holding their ports leaves the
# core mux's own flops, which the functional modes time, unclocked here.
set_case_analysis 0 [get_ports {core_fast_clk core_slow_clk}]

# port budgets, all against scan_clk at the mean arrival
source /opt/signoff/sdc.tcl
set scan_launch [at_mean_arrival scan_clk]
set scan_budget [expr {0.30 * $clock_period(scan_clk)}]
set inputs [get_ports {dp_data[*] dp_byte_valid[*] dp_frame_start dp_line_start dp_slice_start ring_in[*] scan_in[*]}]
set_input_delay {*}$scan_launch -max $scan_budget $inputs
set_input_delay {*}$scan_launch -min 0 $inputs
set_output_delay {*}$scan_launch -max $scan_budget [all_outputs]
set_output_delay {*}$scan_launch -min 0 [all_outputs]

# asynchronous resets
# Each reset is asserted at any time and released through a two-flop
# synchronizer, so only its reach to those flops is bounded.
bound_reset dp_rst_n scan_clk
bound_reset core_rst_n scan_clk
bound_reset phy_rst_n scan_clk
bound_reset ring_rst_n scan_clk

# functional data paths
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  # With scan_en high every scan flop takes SI, so its D input carries nothing
  # in this mode. The flops' Liberty checks D even so. The scan shift
  # simulation of the final netlist shifts a pattern through every chain with
  # scan_en high and checks each bit, which no D input could pass unseen.
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
