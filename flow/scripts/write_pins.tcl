# every signal pin of a routed level, as place_pin commands that put each shape back where it stands
read_db $::env(DATABASE)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PINS) w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set width [ord::dbu_to_microns [$box getDX]]
      set height [ord::dbu_to_microns [$box getDY]]
      puts $out [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
        [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
    }
  }
}
close $out
