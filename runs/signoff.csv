name,figure,value
itchen_frl,bench_chars_per_cycle,4.004
itchen_frl,bench_payload_chars_per_cycle,3.787
itchen_frl,cell_area_um2,7114.98
itchen_frl,core_area_um2,21835
itchen_frl,die_area_um2,22483.5
itchen_frl,excepted_endpoints,16338
itchen_frl,exceptions,51
itchen_frl,hold_slack_ns,0.004595
itchen_frl,max_delays_ns,23.2667
itchen_frl,period_ns,0.888889
itchen_frl,power_mw,58.3523
itchen_frl,setup_slack_ns,0.053492
itchen_frl,synth_cells,41609
itchen_frl,timed_endpoints,52545
itchen_frl,wire_length_um,361180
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
