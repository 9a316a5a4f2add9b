# Ring clock of the change module, synthesized on its own (ps, fF)
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# inputs from ring flops, outputs to ring flop D pins
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock ring_clk -max [expr {0.30 * $ring_period}] $data_inputs
set_input_delay -clock ring_clk -min 0 $data_inputs
set_output_delay -clock ring_clk -max [expr {0.30 * $ring_period}] [all_outputs]
set_output_delay -clock ring_clk -min 0 [all_outputs]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]
