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

# shared parent of the level gates
# The rate-model loop launches and captures behind different level gates, and behind the
# scheduler's own flops. All ten gates and a buffer for those flops hang on one parent
# buffer, so that the tree builds their branches from one point and balances them alike.
set level_gate_pins {}
set gate_x 0
set gate_y 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_scheduler.g_model*.u_model.u_level_gate.u_icg [$inst getName]]} {
    lappend level_gate_pins "[$inst getName]/CLK"
    lassign [$inst getLocation] x y
    incr gate_x $x
    incr gate_y $y
  }
}
set scheduler_pins {}
set flop_x 0
set flop_y 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_core.u_scheduler.* $name] || [string match *g_model* $name] ||
      ![[$inst getMaster] isSequential]} {
    continue
  }
  lappend scheduler_pins "$name/CLK"
  lassign [$inst getLocation] x y
  incr flop_x $x
  incr flop_y $y
}
if {[llength $level_gate_pins] != 10 || ![llength $scheduler_pins]} {
  error "cts: found [llength $level_gate_pins] level gates and [llength $scheduler_pins] scheduler flops"
}

insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $level_gate_pins] \
  -location [list [expr {double($gate_x) / 10 / $dbu}] [expr {double($gate_y) / 10 / $dbu}]] \
  -buffer_name level_parent -net_name level_parent
set parent [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] level_parent*] 0]
set parent_net [[[$block findInst $parent] findITerm Y] getNet]

set count [llength $scheduler_pins]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $scheduler_pins] \
  -location [list [expr {double($flop_x) / $count / $dbu}] [expr {double($flop_y) / $count / $dbu}]] \
  -buffer_name scheduler_gate -net_name scheduler_gate
set scheduler_gate [$block findInst [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] scheduler_gate*] 0]]
set gate_input [$scheduler_gate findITerm A]
$gate_input disconnect
$gate_input connect $parent_net
set_dont_touch [get_cells [list $parent [$scheduler_gate getName]]]
puts "cts: level gates and $count scheduler flops behind $parent and [$scheduler_gate getName]"
detailed_placement

# trees
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr none \
  {*}$::env(CTS_ARGS)

source $::env(LAYOUT_SETTINGS)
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
