# Picture of the ECO's window; scripts/mark_eco_cells.py then marks the new cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -area $::env(PICTURE_AREA) -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)
