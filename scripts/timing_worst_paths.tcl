# Worst setup and hold paths of one mode at one corner, and the paths through the register files
source [file join [file dirname [info script]] timing_session.tcl]
set tag $::env(MODE)_$::env(CORNER)

# summary of the session
set summary [open [analysis_file worst_${tag}.txt] w]
puts $summary "mode $::env(MODE) corner $::env(CORNER)"
puts $summary "setup worst [format %.2f [worst_slack -max]]"
puts $summary "hold worst [format %.2f [worst_slack -min]]"
close $summary

# Ten paths of each group, one to an endpoint, with wires and cells apart. The table
# script takes the worst of all groups.
set fields {input_pin fanout}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > [analysis_file setup_${tag}.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > [analysis_file hold_${tag}.rpt]

# worst path into each part of the datapath
set parts {u_core.u_rs_encoder.* u_core.u_scheduler.* u_core.u_scheduler.g_model* u_core.u_packetizer.*
  u_core.u_packetizer.available* u_core.u_lanes.* u_chunk_buffer.* u_ingest.* u_ring.*}
set part_report [analysis_file parts_${tag}.rpt]
file delete $part_report
foreach part $parts {
  set pins [get_pins -quiet $part/D]
  if {![llength $pins]} {
    puts stderr "timing_worst_paths: no register data pin matches $part"
    exit 1
  }
  report_checks -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 2 >> $part_report
}

# the line queue's entry-end bits into the core, under the crossing bound
set entry_end [get_cells -quiet u_ingest.u_queue.entry_end*]
if {![llength $entry_end]} {
  puts stderr "timing_worst_paths: no register matches u_ingest.u_queue.entry_end*"
  exit 1
}
report_checks -path_delay max -from $entry_end -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 >> $part_report

# register files, from their outputs and into their inputs
set register_files [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
if {![llength $register_files]} {
  puts stderr "timing_worst_paths: no register file in the design"
  exit 1
}
set register_file_inputs [get_pins -of_objects $register_files -filter "direction == input"]
report_checks -path_delay max -from $register_files -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > [analysis_file regfile_from_${tag}.rpt]
report_checks -path_delay max -to $register_file_inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > [analysis_file regfile_to_${tag}.rpt]
report_checks -path_delay min -to $register_file_inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > [analysis_file regfile_hold_${tag}.rpt]

puts "worst_paths: $tag written"
