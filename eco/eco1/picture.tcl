foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern {*eco1* *jc_reject* port_buffer_reg_wdata15 *hold_data?15?* *access_data?15?*} {
    select -type Inst -name $pattern -highlight 0
  }
  save_image -area $::env(PICTURE_AREA) -resolution 0.08 $::env(PICTURE_PNG)
} false
