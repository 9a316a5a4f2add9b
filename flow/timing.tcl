# Placed timing of one mode at the slow corner, ideal clocks
read_db $::env(RESULTS)/$::env(STAGE).odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints $::env(MODE).sdc]

estimate_parasitics -placement

puts "mode $::env(MODE), stage $::env(STAGE)"
report_design_area
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
