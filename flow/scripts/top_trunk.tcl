set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lagos_slice" } {
    set partition_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}

# ports onto the track grid: the clock and reset pins in the middle of the north edge, which lie
# between two M5 tracks, move onto the next one
set track_pitch [ord::microns_to_dbu 0.048]
set track_offset [ord::microns_to_dbu 0.012]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni {M4 M5} } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set across [expr { $layer == "M4" ? $y : $x }]
      if { ($across - $track_offset) % $track_pitch == 0 } {
        continue
      }
      set snapped [expr { $track_offset + (($across - $track_offset + $track_pitch - 1) / $track_pitch) * $track_pitch }]
      if { $layer == "M4" } {
        set y $snapped
      } else {
        set x $snapped
      }
      place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    }
  }
}

# A via from M5 onto one of the SRAMs' M4 pins reaches the macro's supply stripe beside the pin,
# so the router must leave each pin on M4. Move each SRAM a few nm along its stripes, so that its
# pins lie midway between the M5 tracks, where the router takes no via.
set m5_pitch [ord::microns_to_dbu 0.048]
set m5_offset [ord::microns_to_dbu 0.012]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set pin [[$inst findITerm {wdata_in[0]}] getBBox]
  set center [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set shift [expr { ($m5_pitch / 2 - ($center - $m5_offset)) % $m5_pitch }]
  if { $shift > $m5_pitch / 2 } {
    set shift [expr { $shift - $m5_pitch }]
  }
  if { $shift != 0 } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + $shift }] $y
    $inst setPlacementStatus FIRM
  }
}

# the grid is laid again, so that its vias meet the partitions' supply pins where they now stand
pdngen -ripup
pdngen -reset
source [file join [file dirname [info script]] top_pdn.tcl]
pdngen

source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] top_port_buffers.tcl]

# clock wires run on M5 and above, far below the platform's estimate
set_wire_rc -clock -layer M5

proc output_net { inst } {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $inst]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getNet] getName]
    }
  }
}

# the SRAMs' clock pins wait off the deskew gate until the register tree stands, so that
# the tree builder does not give them a macro tree of their own
set deskew_net [gate_net deskew]
foreach iterm [$deskew_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "fakeregfile_128x64" } {
    $iterm disconnect
  }
}

# root buffer in the north channel at partition 0's north-east corner, the nearest rows to the
# clock pin, because the floorplan has none over the partition column; hub buffer at the gates.
# A buffer behind a port takes the port's loads onto the new net, one behind a cell leaves the
# loads on the old net, so the two net names are given crosswise.
set clock_buffer BUFx16f_ASAP7_75t_L
set root [insert_buffer -net core_clk -buffer_cell $clock_buffer -buffer_name clk_root -net_name clk_hub \
  -location [list [expr { $partition_east + 2.2 }] [expr { $die_height - 2.2 }]]]
set trunk_net [output_net $root]
set hub [insert_buffer -net $trunk_net -buffer_cell $clock_buffer -buffer_name clk_hub -net_name clk_trunk \
  -location [list [expr { $partition_east + 2.0 }] [expr { $die_height / 2 + 3.6 }]]]
set trunk_net [output_net $root]
set hub_net [output_net $hub]

# trunk on M6 east in the channel and M7 south along the partitions, wide and double spaced
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.144}
assign_ndr -ndr clock_trunk -net core_clk
assign_ndr -ndr clock_trunk -net $trunk_net
set_net_routing -layers M5-M6 core_clk
set_net_routing -layers M6-M7 $trunk_net

# the ungated branch and the lane registers leave the hub and the demapper gate through
# buffers of their own, which the balancing after the tree pads
set ungated_pins {}
foreach pin [get_pins -of_objects [get_nets $hub_net] -filter "direction == input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if { [$inst getGroup] == "NULL" || [[$inst getGroup] getName] != "hub" } {
    lappend ungated_pins $pin
  }
}
set ungated [insert_buffer -load_pins $ungated_pins -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_ungated \
  -net_name clk_ungated -location [list [expr { $partition_east + 5.0 }] [expr { $die_height / 2 + 3.6 }]]]

set demapper_net [[gate_net demapper] getName]
set lane_pins {}
set demapper_pins {}
foreach pin [get_pins -of_objects [get_nets $demapper_net] -filter "direction == input"] {
  if { [string first u_datapath.u_lanes.cl_ [get_full_name $pin]] == 0 } {
    lappend lane_pins $pin
  } else {
    lappend demapper_pins $pin
  }
}
set hub_east [expr { $partition_east + 8.5 }]
set lanes [insert_buffer -load_pins $lane_pins -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_lanes \
  -net_name clk_lanes -location [list $hub_east [expr { $die_height / 2 }]]]
set demapper [insert_buffer -load_pins $demapper_pins -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_demapper \
  -net_name clk_demapper -location [list $hub_east [expr { $die_height / 2 - 1.0 }]]]

# each slice gate drives a buffer beside it, and that one a buffer beside its partition's clock pin
set slice_buffers {}
set slice_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lagos_slice" } {
    continue
  }
  set slice [string index [$inst getName] end]
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set net [[gate_net slice$slice] getName]
  set near_gate [insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_slice${slice}_hub \
    -net_name clk_slice${slice}_hub -location [list [expr { $partition_east + 2.5 + $slice }] [expr { $die_height / 2 - 3.8 }]]]
  set near_pin [insert_buffer -net [output_net $near_gate] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_slice$slice \
    -net_name clk_slice$slice -location [list [expr { $partition_east + 1.6 }] [ord::dbu_to_microns $pin_y]]]
  lappend slice_buffers $near_gate $near_pin
  lappend slice_nets [output_net $near_gate]
}
foreach net $slice_nets {
  set_net_routing -layers M5-M7 $net
}

# hand-placed clock cells are legalized once and then stay where they are
detailed_placement
foreach inst [concat [list $root $hub $ungated $lanes $demapper] $slice_buffers] {
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}
foreach net [concat [list $trunk_net $hub_net] $slice_nets] {
  [$block findNet $net] setDoNotTouch 1
}

# trees below the leaf gates that synthesis inferred, then below every gate and branch buffer,
# which the builder balances against the time behind the leaf gates
set tree_options [list -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -no_inverters -apply_ndr none -sink_clustering_size 24 -max_skew 30]
set leaf_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getGroup] == "NULL" } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend leaf_nets [$net getName]
    }
  }
}
clock_tree_synthesis -clk_nets $leaf_nets {*}$tree_options

set root_nets [list [output_net $ungated] [output_net $lanes] [output_net $demapper] reg_clk]
foreach gate {deskew crossbar} {
  lappend root_nets [[gate_net $gate] getName]
}
set ::env(CTS_ARGS) [concat [list -clk_nets $root_nets] $tree_options]
