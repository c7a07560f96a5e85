set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc blockage { block x1 y1 x2 y2 } {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# partitions in a column beside the west strip, slice 0 at the north, under a top-owned channel; each
# partition stands on the M4 track grid, so that its pins meet the top's tracks, and the channel keeps
# at least its width after the snap
set strip_width 3.024
set north_channel 4.0
set partition_gap 3.0
set partition_halo 1.0
set row_halo $::env(MACRO_ROWS_HALO_X)
set track_pitch [ord::microns_to_dbu 0.048]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lagos_slice" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 921 "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partition_east [expr { $strip_width + $partition_width }]

set slice_center {}
foreach inst $partitions {
  set slice [llength $slice_center]
  set top [expr { $die_height - $north_channel - $slice * ($partition_height + $partition_gap) }]
  set bottom [ord::microns_to_dbu [expr { $top - $partition_height }]]
  set bottom [expr { ($bottom / $track_pitch) * $track_pitch }]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $strip_width] $bottom
  $inst setPlacementStatus FIRM
  lappend slice_center [expr { [ord::dbu_to_microns $bottom] + $partition_height / 2 }]
}

# keep cells out of the gaps and a narrow halo on the east edges; the halo ends where the rows begin,
# so that no tap cell stands under it
set column_bottom [expr { [lindex $slice_center end] - $partition_height / 2 }]
set column_top [expr { [lindex $slice_center 0] + $partition_height / 2 }]
blockage $block $strip_width [expr { $column_bottom - $partition_halo }] [expr { $partition_east + $row_halo }] \
  [expr { $column_top + $partition_halo }]

# SRAM banks per slice band as two facing pairs: the left macro of each pair is mirrored,
# so both macros' pins open onto the channel between them
set hub_channel 10.0
set pair_channel 10.0
set pair_gap 3.0
set sram_halo 1.0
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend srams $inst
  }
}
if { [llength $srams] != 16 } {
  utl::error FLW 922 "expected sixteen SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_left [expr { $partition_east + $hub_channel }]
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {(\d+)\D*\.g_bank\[(\d)\]\.g_half\[(\d)\]} $name -> slice bank half] } {
    utl::error FLW 923 "no slice, bank and half in [$inst getName]"
  }
  set x [expr { $sram_left + $bank * (2 * $sram_width + $pair_channel + $pair_gap) + $half * ($sram_width + $pair_channel) }]
  set y [expr { [lindex $slice_center $slice] - $sram_height / 2 }]
  set orientation [expr { $half == 0 ? "MY" : "R0" }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  blockage $block [expr { $x - $row_halo }] [expr { $y - $sram_halo }] \
    [expr { $x + $sram_width + $row_halo }] [expr { $y + $sram_height + $sram_halo }]
}

# a third of the M7 tracks in stripes across the die, kept for chip wiring over the block;
# the stripes leave the trunk's corridor along the partitions' east edges free
set stripe_width 1.92
set stripe_pitch 5.76
set layer [$tech findLayer M7]
set x [expr { fmod($partition_east - $stripe_width, $stripe_pitch) }]
while { $x < $die_width } {
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x] [$die yMin] \
    [ord::microns_to_dbu [expr { min($x + $stripe_width, $die_width) }]] [$die yMax]
  set x [expr { $x + $stripe_pitch }]
}

source [file join [file dirname [info script]] scan_swap.tcl]

# the seven regional gates and their enable flops at the hub, at mid-height east of the partition column
set hub_x [expr { $partition_east + $row_halo + 1.0 }]
set hub_y [expr { $die_height / 2 }]
set hub_region [odb::dbRegion_create $block hub]
odb::dbBox_create $hub_region [ord::microns_to_dbu $hub_x] [ord::microns_to_dbu [expr { $hub_y - 3.0 }]] \
  [ord::microns_to_dbu [expr { $hub_x + 6.0 }]] [ord::microns_to_dbu [expr { $hub_y + 3.0 }]]
set hub_group [odb::dbGroup_create $hub_region hub]
set hub_cells 0
foreach inst [$block getInsts] {
  if { ![string match *u_gate_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  $hub_group addInst $inst

  # back from the enable pin through inverters and buffers to the enable flop
  set net [[$inst findITerm ENA] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    $hub_group addInst $driver
    set net NULL
    if { [regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
    }
  }
  incr hub_cells
}
if { $hub_cells != 7 } {
  utl::error FLW 924 "expected seven regional clock gates, found $hub_cells"
}
