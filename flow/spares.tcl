# Spare cells for metal-only fixes, in clusters on a grid over the standard-cell area

# cluster grid, from the core's lower left corner, in um: spare_columns and spare_rows of
# the layout's settings
source $::env(LAYOUT_SETTINGS)

# cells of one cluster
set spare_cells {
  INV INVx2_ASAP7_75t_L 3
  BUF BUFx2_ASAP7_75t_L 2
  NAND2 NAND2xp5_ASAP7_75t_L 3
  NOR2 NOR2xp33_ASAP7_75t_L 3
  AND2 AND2x2_ASAP7_75t_L 2
  OR2 OR2x2_ASAP7_75t_L 2
  AOI22 AOI22xp5_ASAP7_75t_L 2
  OAI22 OAI22xp5_ASAP7_75t_L 2
  XOR2 XOR2xp5_ASAP7_75t_L 1
  SDFH SDFHx1_ASAP7_75t_L 2
}

# Each cluster is laid out as four rows of six cells around its grid point, and detailed
# placement then moves it onto free sites nearby.
proc place_spare_clusters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
  set total 0

  set column 0
  foreach x_um $::spare_columns {
    set row 0
    foreach y_um $::spare_rows {
      set cluster [format c%02d [expr {$column * [llength $::spare_rows] + $row}]]
      set x0 [expr {[$core xMin] + round($x_um * $dbu)}]
      set y0 [expr {[$core yMin] + round($y_um * $dbu)}]

      # tie cells first, then the cells in table order
      set low [odb::dbInst_create $block $tie_low spare_${cluster}_TIELO_0]
      set high [odb::dbInst_create $block $tie_high spare_${cluster}_TIEHI_0]
      set low_net [odb::dbNet_create $block spare_${cluster}_lo]
      set high_net [odb::dbNet_create $block spare_${cluster}_hi]
      [$low findITerm L] connect $low_net
      [$high findITerm H] connect $high_net
      set insts [list $low $high]
      foreach {kind master_name count} $::spare_cells {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low_net
            }
          }
          lappend insts $inst
        }
      }

      # four rows of six, centred on the grid point
      set slot 0
      set widths {0 0 0 0}
      foreach inst $insts {
        set line [expr {$slot % 4}]
        lappend line_insts($line) $inst
        lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
        incr slot
      }
      for {set line 0} {$line < 4} {incr line} {
        set x [expr {$x0 - [lindex $widths $line] / 2}]
        set y [expr {$y0 + ($line - 2) * $row_height}]
        foreach inst $line_insts($line) {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
      }
      array unset line_insts

      # Gates and tie nets keep their form through repair. The flops stay free, because the
      # tree builder stops on a flop that is dont_touch.
      foreach inst $insts {
        if {![string match SDF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
      $low_net setDoNotTouch 1
      $high_net setDoNotTouch 1
      incr total [llength $insts]
      incr row
    }
    incr column
  }
  puts "spares: $total cells in [expr {[llength $::spare_columns] * [llength $::spare_rows]}] clusters"
}
