# LAYOUT PICTURE
foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Supply nets and the lowest layers would cover the cells.
set picture_width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set picture_width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(FLOW_PICTURE)
