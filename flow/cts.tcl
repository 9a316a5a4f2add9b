# Clock trees of every root, with the macros' clock gates hung early
read_db $::env(RESULTS)/3_2_detail.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
read_mode_constraints
set_mode func48

# Clock wires go on M5 and above, where the resistance is a third of the platform's
# estimate for clock nets.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
report_cell_count 3_2_detail

# macro clock gates off the tree
# Each gate drives one macro clock pin, which must arrive 20 to 40 ps before the registers
# that launch into the macro. The tree builder would balance the gate with those registers,
# so the gates are left out here and hung higher up the finished tree below.
# Register clock gates stay in the tree, which builds their own branches behind them.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    lappend gates $inst
    [$inst findITerm CLK] disconnect
  }
}
puts "cts: [llength $gates] macro clock gates left out of the tree"

# Each gate goes beside the clock pin of its macro, in the channel, so that its output wire
# stays short. The placer had left some of them tens of microns away.
set dbu [$block getDefUnits]
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set macro_box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
      set x [expr {[$macro_box xMax] + round(1.2 * $dbu)}]
    } else {
      set x [expr {[$macro_box xMin] - round(1.2 * $dbu) - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# trees
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr none \
  {*}$::env(CTS_ARGS)

source $::env(FLOW_DIR)/macro_clocks.tcl
hang_macro_gates $gates

source $::env(FLOW_DIR)/scan_clock.tcl
set_mode shift
set_propagated_clock [all_clocks]
balance_scan_roots
set_mode func48
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cell_count 4_1_tree

write_db $::env(RESULTS)/4_1_tree.odb
write_def $::env(RESULTS)/4_1_tree.def
