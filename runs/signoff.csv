name,figure,value
itchen_frl,bench_chars_per_cycle,4
itchen_frl,bench_payload_chars_per_cycle,3.778
itchen_frl,cell_area_um2,7368.19
itchen_frl,core_area_um2,21835
itchen_frl,die_area_um2,22483.5
itchen_frl,excepted_endpoints,16370
itchen_frl,exceptions,51
itchen_frl,hold_slack_ns,0.002791
itchen_frl,max_delays_ns,23.2667
itchen_frl,period_ns,0.888889
itchen_frl,power_mw,58.6853
itchen_frl,setup_slack_ns,0.134377
itchen_frl,synth_cells,42542
itchen_frl,timed_endpoints,52705
itchen_frl,wire_length_um,379091
itchen_frl-eco,bench_chars_per_cycle,4.004
itchen_frl-eco,bench_payload_chars_per_cycle,3.787
itchen_frl-eco,cell_area_um2,7141.65
itchen_frl-eco,core_area_um2,21835
itchen_frl-eco,die_area_um2,22483.5
itchen_frl-eco,excepted_endpoints,16370
itchen_frl-eco,exceptions,51
itchen_frl-eco,hold_slack_ns,0.004579
itchen_frl-eco,max_delays_ns,23.2667
itchen_frl-eco,period_ns,0.888889
itchen_frl-eco,power_mw,58.3631
itchen_frl-eco,setup_slack_ns,0.053478
itchen_frl-eco,synth_cells,42325
itchen_frl-eco,timed_endpoints,52705
itchen_frl-eco,wire_length_um,365243
itchen_frl_1250,bench_chars_per_cycle,4
itchen_frl_1250,bench_payload_chars_per_cycle,3.781
itchen_frl_1250,cell_area_um2,7368.19
itchen_frl_1250,core_area_um2,21835
itchen_frl_1250,die_area_um2,22483.5
itchen_frl_1250,excepted_endpoints,16370
itchen_frl_1250,exceptions,51
itchen_frl_1250,hold_slack_ns,0.002791
itchen_frl_1250,max_delays_ns,21.4
itchen_frl_1250,period_ns,0.8
itchen_frl_1250,power_mw,59.0116
itchen_frl_1250,setup_slack_ns,0.048154
itchen_frl_1250,synth_cells,42542
itchen_frl_1250,timed_endpoints,52705
itchen_frl_1250,wire_length_um,379091
itchen_frl_1250_eco,bench_chars_per_cycle,4
itchen_frl_1250_eco,bench_payload_chars_per_cycle,3.781
itchen_frl_1250_eco,cell_area_um2,7368.19
itchen_frl_1250_eco,core_area_um2,21835
itchen_frl_1250_eco,die_area_um2,22483.5
itchen_frl_1250_eco,excepted_endpoints,16370
itchen_frl_1250_eco,exceptions,51
itchen_frl_1250_eco,hold_slack_ns,0.002791
itchen_frl_1250_eco,max_delays_ns,21.4
itchen_frl_1250_eco,period_ns,0.8
itchen_frl_1250_eco,power_mw,59.0117
itchen_frl_1250_eco,setup_slack_ns,0.048155
itchen_frl_1250_eco,synth_cells,42881
itchen_frl_1250_eco,timed_endpoints,52705
itchen_frl_1250_eco,wire_length_um,379370
itchen_frl_compact,bench_chars_per_cycle,4
itchen_frl_compact,bench_payload_chars_per_cycle,3.778
itchen_frl_compact,cell_area_um2,7328.07
itchen_frl_compact,core_area_um2,18550.1
itchen_frl_compact,die_area_um2,19148.1
itchen_frl_compact,excepted_endpoints,16370
itchen_frl_compact,exceptions,51
itchen_frl_compact,hold_slack_ns,0.003754
itchen_frl_compact,max_delays_ns,23.2667
itchen_frl_compact,period_ns,0.888889
itchen_frl_compact,power_mw,58.5685
itchen_frl_compact,setup_slack_ns,0.134489
itchen_frl_compact,synth_cells,42881
itchen_frl_compact,timed_endpoints,52705
itchen_frl_compact,wire_length_um,366451
itchen_frl_compact_1250,bench_chars_per_cycle,4
itchen_frl_compact_1250,bench_payload_chars_per_cycle,3.781
itchen_frl_compact_1250,cell_area_um2,7328.07
itchen_frl_compact_1250,core_area_um2,18550.1
itchen_frl_compact_1250,die_area_um2,19148.1
itchen_frl_compact_1250,excepted_endpoints,16370
itchen_frl_compact_1250,exceptions,51
itchen_frl_compact_1250,hold_slack_ns,0.003754
itchen_frl_compact_1250,max_delays_ns,21.4
itchen_frl_compact_1250,period_ns,0.8
itchen_frl_compact_1250,power_mw,58.887
itchen_frl_compact_1250,setup_slack_ns,0.048267
itchen_frl_compact_1250,synth_cells,42881
itchen_frl_compact_1250,timed_endpoints,52705
itchen_frl_compact_1250,wire_length_um,366451
itchen_frl_eco,bench_chars_per_cycle,4
itchen_frl_eco,bench_payload_chars_per_cycle,3.778
itchen_frl_eco,cell_area_um2,7368.19
itchen_frl_eco,core_area_um2,21835
itchen_frl_eco,die_area_um2,22483.5
itchen_frl_eco,excepted_endpoints,16370
itchen_frl_eco,exceptions,51
itchen_frl_eco,hold_slack_ns,0.002791
itchen_frl_eco,max_delays_ns,23.2667
itchen_frl_eco,period_ns,0.888889
itchen_frl_eco,power_mw,58.6854
itchen_frl_eco,setup_slack_ns,0.134377
itchen_frl_eco,synth_cells,42881
itchen_frl_eco,timed_endpoints,52705
itchen_frl_eco,wire_length_um,379370
