# Constraints shared by func48 and func24
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir common.tcl]

# clocks
# The 1.125 GHz and 1.25 GHz grades differ only in the core clocks, whose
# setup uncertainty follows the period. The grade comes from SPEED_GRADE, a
# Tcl or environment variable, in MHz.
set speed_grade 1125
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
set core_fast_period [dict get {1125 888.889 1250 800.0} $speed_grade]
make_clock core_fast core_fast_clk $core_fast_period
make_clock core_slow core_slow_clk [expr {2 * $core_fast_period}]
make_clock dp_clk dp_clk 1600
make_clock phy_clk phy_clk $phy_period
make_clock ring_clk ring_clk 10000

# test controls
# Functional operation keeps scan_mode low, so scan_clk reaches no root mux.
set_case_analysis 0 [get_ports scan_mode]
set scan_enable_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_enable_free} {
  # Functional operation keeps scan_en low, so every scan flop takes D.
  set_case_analysis 0 [get_ports scan_en]
}

# core clock mux
source [file join $constraints_dir core_clock_mux.tcl]
stop_core_clock $idle_core_clock

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# DP input, west edge
set dp_inputs [get_ports {dp_data[*] dp_byte_valid[*] dp_frame_start dp_line_start dp_slice_start}]
set dp_launch [at_mean_arrival dp_clk]
set_input_delay {*}$dp_launch -max [expr {0.40 * $clock_period(dp_clk)}] $dp_inputs
set_input_delay {*}$dp_launch -min 0 $dp_inputs

# PHY output, east edge, timed against the phy_clk pin
set phy_outputs [get_ports {phy_lane0_data[*] phy_lane1_data[*] phy_lane2_data[*] phy_lane3_data[*]}]
set_output_delay -clock phy_clk -max [expr {0.55 * $phy_period}] $phy_outputs
set_output_delay -clock phy_clk -min 0 $phy_outputs

# register ring, north edge
set ring_launch [at_mean_arrival ring_clk]
set ring_budget [expr {0.50 * $clock_period(ring_clk)}]
set_input_delay {*}$ring_launch -max $ring_budget [get_ports {ring_in[*]}]
set_input_delay {*}$ring_launch -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_launch -max $ring_budget [get_ports {ring_out[*]}]
set_output_delay {*}$ring_launch -min 0 [get_ports {ring_out[*]}]

# scan ports
source [file join $constraints_dir scan_ports.tcl]

# asynchronous resets
# Each reset is asserted at any time and released through a two-flop
# synchronizer in its own domain, so only its reach to those flops is bounded.
bound_reset dp_rst_n dp_clk
bound_reset core_rst_n core_fast
bound_reset phy_rst_n phy_clk
bound_reset ring_rst_n ring_clk

# crossings between core_fast and core_slow
# The rate select and each enable reach the other clock only through the
# mux's two-flop synchronizers.
bound_crossing core_fast core_slow
bound_crossing core_slow core_fast

# crossings between dp_clk and the core
# The idle core clock reaches only the mux's own flops past the root, so the
# datapath crossings name the running one alone.
# Gray counts of written, released and queued words pass through two-flop
# synchronizers, and the layout and line entry types are held still behind a
# synchronized toggle.
bound_crossing dp_clk $core_clock
bound_crossing $core_clock dp_clk

# crossings between the core and phy_clk
# The lane FIFO write and read counts cross in Gray code, and the flushes and
# the underrun toggle pass through two-flop synchronizers.
bound_crossing $core_clock phy_clk
bound_crossing phy_clk $core_clock

# crossings between dp_clk and phy_clk
# Only the synchronized flushes cross here, each through two flops.
bound_crossing dp_clk phy_clk
bound_crossing phy_clk dp_clk

# crossings between the ring and the datapath
# Staged fields are held still behind the apply toggles, which cross with
# their acknowledges, the status toggles, the configured levels and the ring
# reset through two-flop synchronizers.
bound_crossing ring_clk dp_clk
bound_crossing ring_clk $core_clock
bound_crossing dp_clk ring_clk
bound_crossing $core_clock ring_clk
bound_crossing phy_clk ring_clk
