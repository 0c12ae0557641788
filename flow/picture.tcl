# Layout picture of a placed or routed level, for the documents
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
