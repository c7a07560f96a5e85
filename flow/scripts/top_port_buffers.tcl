set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]

set strip_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lagos_slice" } {
    set strip_east [[$inst getBBox] xMin]
  }
}

# each west port gets a buffer in the strip, level with the partition pin that it serves, and
# rx_clk<k> a clock buffer of the same drive, so that data and clock see the same delay
set strip_x [ord::dbu_to_microns [expr { ([$core xMin] + $strip_east) / 2 }]]
set strip_buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lagos_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![regexp {^(rx_|scan_in|scan_out)} [[$iterm getMTerm] getName]] || $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1 } {
      utl::error FLW 931 "[$net getName] at [$inst getName]/[[$iterm getMTerm] getName] does not join one port to one pin"
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [expr { [$bterm getIoType] == "OUTPUT" ? "strip_out" : "strip_in" }]
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name $name \
      -net_name $name -location [list $strip_x [ord::dbu_to_microns $pin_y]]]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend strip_buffers $buffer
    # the buffer's signal nets only: its supply pins are on VDD and VSS, which must stay open to
    # the global connections of the cells that come later
    foreach buffer_term [$buffer getITerms] {
      if { [$buffer_term getNet] != "NULL" && [[$buffer_term getNet] getSigType] == "SIGNAL" } {
        [$buffer_term getNet] setDoNotTouch 1
      }
    }
  }
}
detailed_placement
foreach buffer $strip_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
puts "west strip: [llength $strip_buffers] port buffers"

# a buffer at each other port of the top's own logic, kept through the repairs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin) }]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer \
    -net_name port_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1

  # the buffer of an output drives the port alone, and other loads go back to its input net
  if { [$bterm getIoType] == "OUTPUT" } {
    set input_net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $buffer } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
  }
  $net setDoNotTouch 1
}
