# Global route, repair on the routes' estimates, and the changed nets routed again
read_db $::env(RESULTS)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
read_mode_constraints

set_routing_layers -signal M2-M7 -clock M5-M7

# Over the chunk buffer the macros leave only M5 to M7, and M6 is the one horizontal layer
# there. Its overflow edges all had free tracks, so these layers keep less in hand, and M6
# none, which the detailed route then met without a violation.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
set_global_routing_layer_adjustment M6 0.0
file mkdir $::env(RESULTS)/reports

# M5 kept off the macros' pin columns
# Pins sit in one column at the macro edge, and the strip between the edge and the macro's
# own obstruction is only about 0.1 um wide. Nets that climbed to M5 there ran out of tracks
# and left some 1,800 router violations, so every pin now leaves on M4 into its channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_strip [expr {round(0.3 * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set x0 [expr {$pins_west ? [$box xMin] : [$box xMax] - $pin_strip}]
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr {$x0 + $pin_strip}] [$box yMax]
}

global_route -congestion_iterations 100 -congestion_report_file $::env(RESULTS)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_cell_count 4_cts
report_scenes 5_1_routed

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -few_cells
# The tree stage already kept 5 ps of hold in hand, so only ends that now miss are mended.
repair_hold -0.001
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $::env(RESULTS)/reports/5_1_congestion_after.rpt

estimate_parasitics -global_routing
report_cell_count 5_1_grt
report_scenes 5_1_grt

write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def
write_guides $::env(RESULTS)/5_1_grt.guide
