# Floorplan: outline, macros, pins, taps, scan flops and power grid
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chunk_master fakeregfile_128x64
set lane_master fakeregfile_64x64

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Outline and regions of this layout: flow/layouts/block.tcl for the block's own outline,
# flow/layouts/compact.tcl for the compact derivative
source $::env(LAYOUT_SETTINGS)

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M8 and M9 carry the supply mesh only
set_routing_layers -signal M2-M7 -clock M5-M7

# Macros by master name, in name order
set chunk_rams {}
set lane_rams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $chunk_master} {
    lappend chunk_rams [$inst getName]
  } elseif {$name eq $lane_master} {
    lappend lane_rams [$inst getName]
  }
}
set chunk_rams [lsort -dictionary $chunk_rams]
set lane_rams [lsort -dictionary $lane_rams]
if {[llength $chunk_rams] != 16 || [llength $lane_rams] != 4} {
  error "floorplan: expected 16 $chunk_master and 4 $lane_master, found [llength $chunk_rams] and [llength $lane_rams]"
}

# Chunk buffer, two abutting rows of four facing pairs
# Each 8 um channel is faced by the four macros of one read mux group (banks 4g to 4g + 3),
# so the group's first mux level sits in its channel. The left macro of a pair is mirrored
# so its pins look east.
set chunk_width 8.36
set chunk_height 33.6
set site_width 0.054
set track_y 0.048
set row_bottom [snap [expr {$margin + $core_height / 2 - $chunk_height}] $track_y]
set x [snap [expr {$margin + $dp_strip}] $site_width]
for {set group 0} {$group < 4} {incr group} {
  set right_x [snap [expr {$x + $chunk_width + $channel}] $site_width]
  foreach {row side} {0 left 0 right 1 left 1 right} {
    set name [lindex $chunk_rams [expr {$group * 4 + $row * 2 + ($side eq "right")}]]
    set y [expr {$row_bottom + $row * $chunk_height}]
    if {$side eq "left"} {
      place_macro -macro_name $name -location [list $x $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list $right_x $y] -orientation R0
    }
  }
  # Neighbouring pairs stand at least 0.04 um apart, because a sliver between their
  # obstructions breaks the M1 to M3 spacing rules.
  set x [snap [expr {$right_x + $chunk_width + 0.04}] $site_width]
}
set chunk_right $x

# Lane FIFO column with pins facing the PHY strip
set lane_height 28.0
set column_height [expr {4 * $lane_height + 3 * $lane_gap}]
set lane_x [snap [expr {$margin + $core_width - $phy_strip - $chunk_width}] $site_width]
set y [snap [expr {$margin + ($core_height - $column_height) / 2}] $track_y]
foreach name $lane_rams {
  place_macro -macro_name $name -location [list $lane_x $y] -orientation MY
  set y [snap [expr {$y + $lane_height + $lane_gap}] $track_y]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs round the macros
# Rows stop 1 um short of each macro side, and the 1.6 um above and below closes the 3 um gaps
# of the lane column, whose short rows could get no tap.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The same keep-outs as placement blockages, which the global placer honours.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  }
}

# Pins from a generated file of place_pin commands
# The pin placer would follow the netlist, so every later netlist would move them. The block
# places them where release 1.2's LEF has them (pins.tcl), and the derivative keeps 2.1's
# names, layers, sides and order on its own edges (layouts/compact_pins.tcl).
source [file join $::env(FLOW_DIR) $pins_script]

# Root clock muxes beside their clock pins
# The placer pulls each root mux towards the scan clock, which all four share, and so to the
# middle of the die, from where every tree would start with a long trunk.
set row_height 0.27
proc overlaps_placed {block box} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [lindex $box 0] < [$other xMax]
        && [$other yMin] < [lindex $box 3] && [lindex $box 1] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

set core_box [$block getCoreArea]
foreach {mux port} {
  u_clocks.u_core_mux.u_root core_fast_clk
  u_clocks.u_dp_root.u_root dp_clk
  u_clocks.u_phy_root.u_root phy_clk
  u_clocks.u_ring_root.u_root ring_clk
} {
  set inst [$block findInst $mux]
  set pin_box [[$block findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set inset [expr {round(2.0 * $dbu)}]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset - $height)}]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set x [expr {[$core_box xMin] + ($x - [$core_box xMin]) / $site * $site}]
  set y [expr {[$core_box yMin] + ($y - [$core_box yMin]) / $row * $row}]
  while {[overlaps_placed $block [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
    incr x $site
  }
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "floorplan: $mux at [um $x] [um $y] um"
}

# Scan flops
source $::env(FLOW_DIR)/scan.tcl
scan_replace_flops

# Read mux region east of the chunk buffer
# The read data register is found as the flops that the chunk_ram outputs reach through the bank
# mux, and the last mux level follows it into the region. This comes after the scan swap, which
# makes the flops anew.
proc first_flops_after {nets depth} {
  set found {}
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set read_nets {}
foreach name $chunk_rams {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
}
set read_register [first_flops_after $read_nets 8]
puts "floorplan: [llength $read_register] flops in the read mux region"

set region [odb::dbRegion_create $block read_mux]
$region setRegionType INCLUSIVE
set centre_y [expr {$margin + $core_height / 2}]
odb::dbBox_create $region \
  [expr {round(($chunk_right + $halo_x) * $dbu)}] [expr {round(($centre_y - $read_mux_height / 2) * $dbu)}] \
  [expr {round(($chunk_right + $halo_x + $read_mux_width) * $dbu)}] [expr {round(($centre_y + $read_mux_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region read_mux]
foreach inst $read_register {
  $group addInst $inst
}

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
