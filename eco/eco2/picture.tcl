foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern {*eco2* *rx_divider* *u_divider_sync* *divider_last* *stop_count* *reset_owed* *resets_last* *hold_request*} {
    select -type Inst -name $pattern -highlight 0
  }
  save_image -area $::env(PICTURE_AREA) -resolution 0.08 $::env(PICTURE_PNG)
} false
