set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# each slice's west ports face the partition pins that they serve across the strip, on the same layer
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lagos_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {^(rx_|scan_in|scan_out)} $pin_name] || $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      lassign [$inst getLocation] inst_x inst_y
      set y [ord::dbu_to_microns [expr { $inst_y + ([$box yMin] + [$box yMax]) / 2 }]]
      set size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -pin_size $size
    }
    # the strip's buffer goes in after placement, and no repair may come first
    $net setDoNotTouch 1
  }
}

# core clock and reset at the middle of the north edge, over the partitions' channel
set middle [expr { $die_width / 2 }]
place_pin -pin_name core_clk -layer M5 -location [list $middle [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.048}
place_pin -pin_name core_rst_n -layer M5 -location [list [expr { $middle + 1.0 }] [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.048}

# register port and the top's scan on the north edge east of the partitions, client lanes on the east edge
set partition_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lagos_slice" } {
    set partition_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set east_of_partitions [format "top:%.3f-%.3f" [expr { $partition_east + 2.0 }] [expr { $die_width - 2.0 }]]
set north_pins {reg_* scan_en}
for {set chain 36} {$chain <= 51} {incr chain} {
  lappend north_pins scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region $east_of_partitions -pin_names $north_pins
set_io_pin_constraint -region right:* -pin_names {cl_*}
