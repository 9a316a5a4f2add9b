# Database, netlist and router check of the version 03 ECO layout, from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(ECO_FINAL_DEF)

# every cell as in 2.0, and spares whose inputs are all driven
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "eco: input [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "eco: $floating inputs are not connected"
}
check_placement -verbose

# the router's rules around the changed nets, 2 um beyond their wires and pins
set dbu [$block getDefUnits]
set margin [expr {2 * $dbu}]
set box {}
set file [open $::env(ECO_ROUTED_LIST)]
set changed [read $file]
close $file
foreach name [concat $changed $::env(ECO_TIE_NETS)] {
  set net [$block findNet $name]
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    lappend boxes [[$net getWire] getBBox]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach rect $boxes {
    set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
lassign $box x1 y1 x2 y2
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "eco: router check in [lmap value $window {expr {$value / double($dbu)}}] um"
drt::check_drc -box $window -output_file $::env(ECO_DRC_REPORT)
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "eco: router check found $violations violations"
if {$violations > 0} {
  error "eco: $violations violations around the changed nets, see $::env(ECO_DRC_REPORT)"
}

write_db $::env(RESULTS)/6_final.odb
write_verilog $::env(RESULTS)/6_final.v
