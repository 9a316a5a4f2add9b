# Hand-off views of the final layout: the layout views, the constraints or one MODE_CORNER timing model a session
read_db $::env(RESULTS)/6_final.odb
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out

# The writers open every file with a line that names them. Drop it, and put our own
# first line there, so that a rebuild from the same layout gives the same bytes.
proc mark_generated {file opening closing} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string range $text 0 [string first "\n" $text]]
  if {[regexp {^\S*\s*generated-by:} $first]} {
    set text [string range $text [string length $first] end]
  }
  set channel [open $file.new w]
  puts -nonewline $channel "$opening Generated from the final layout by make handoff, do not edit$closing\n$text"
  close $channel
  file rename -force $file.new $file
}

# One corner a session, since a model written with several corners loaded takes the
# slow clock-to-output at the fast corner too. The layout views and the constraints are
# written at the slow corner.
if {$view in {layout constraints}} {
  set mode ""
  set corner slow
} else {
  lassign [split $view _] mode corner
}
if {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} elseif {$corner eq "slow"} {
  set libs $::env(LIB_FILES)
} else {
  error "handoff: unknown corner '$corner' in VIEW=$view"
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set constraints_dir [file join [file dirname $::env(FLOW_DIR)] constraints]
set ::clock_tree_built 1

# Each mode's SDC is written from the constraints as read at the grade's clocks, so that it
# stands alone, with the reference pins of its port budgets resolved on this layout.
if {$view eq "constraints"} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
    write_sdc -mode $mode $out/itchen_frl_$mode.sdc
    mark_generated $out/itchen_frl_$mode.sdc "#" ""
  }
  exit
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)

# timing model of one mode and corner
if {$view ne "layout"} {
  # The chip's own drivers stand at the ports, so the model leaves out the driving
  # cell that the block's constraints assume. It would otherwise add about 25 ps to
  # every arc.
  set ::env(HANDOFF_VIEW) 1
  read_sdc [file join $constraints_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name itchen_frl_$view $out/itchen_frl_$view.lib
  mark_generated $out/itchen_frl_$view.lib "/*" " */"
  exit
}

# parasitics and netlist
write_spef $out/itchen_frl.spef.new
set channel [open $out/itchen_frl.spef.new]
set text [read $channel]
close $channel
regsub {\*PROGRAM "[^"\n]*"} $text {*PROGRAM "make handoff"} text
regsub {\*VERSION "[^"\n]*"} $text {*VERSION ""} text
set channel [open $out/itchen_frl.spef w]
puts -nonewline $channel $text
close $channel
file delete $out/itchen_frl.spef.new
unset text
write_verilog $out/itchen_frl.v

# LEF abstract
# The supply pins are the M9 straps alone in the database. The M8 straps under them
# join the pins too, so that the chip can drop its grid onto either layer.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set pin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $out/itchen_frl.lef

# The writer blocks every layer in use, M8 and M9 as well, and reaches 0.2 um past
# the die where a pin stands out. Block M1 to M7 over the die and leave M8 and M9 to
# the supply pins, which the chip must reach from above.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_rect [format "%g %g %g %g" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstruction "    LAYER $layer ;\n     RECT  $die_rect ;\n"
}
append obstruction "  END\n"
set channel [open $out/itchen_frl.lef]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
  error "handoff: no OBS section in the written LEF"
}
set channel [open $out/itchen_frl.lef w]
puts -nonewline $channel $text
close $channel
mark_generated $out/itchen_frl.lef "#" ""
