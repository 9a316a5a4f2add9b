# Scratch session of the version 03 ECO: routes the nets whose pins changed, on M2 and M3
# alone, while every other net stands as a special net and is not moved
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
puts "eco: [llength $routed] nets to route: [lsort $routed]"

# The held masks start at V3, so the new wires keep to M1 to M3 and their vias.
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M3 \
  -output_drc $::env(ECO_DRC_REPORT) \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
if {$violations > 0} {
  error "eco: detailed route left $violations violations, see $::env(ECO_DRC_REPORT)"
}
write_def $::env(ECO_ROUTED_DEF)
