set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_regions.tcl]

# each SRAM clock pin gets a buffer beside it, fed from the level above the nearest leaf
# buffer of the deskew register tree, so that it stands in for a leaf
set leaf_buffers {}
set queue [list [gate_net deskew]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set next [driven_net $inst]
    lappend queue $next
    foreach load [$next getITerms] {
      if { [string match SDF* [[[$load getInst] getMaster] getName]] } {
        lappend leaf_buffers $inst
        break
      }
    }
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr { [$inst getOrient] == "MY" ? 1 : -1 }]
    set x [expr { $x + $side * [ord::microns_to_dbu 1.5] }]
    set best_distance 1e12
    foreach leaf $leaf_buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set feed [[$leaf findITerm A] getNet]
      }
    }
    set name clk_sram_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$pin
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
read_partition_insertion $::env(SLOW_LIB_FILES)

proc mean_arrival { net } {
  set total 0.0
  set count 0
  foreach iterm [region_sinks [[ord::get_db_block] findNet $net]] {
    set arrival [sink_arrival $iterm]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count == 0 ? 0.0 : $total / $count }]
}

# each region's root net: the gate's output or the branch buffer behind it
set regions [dict create]
foreach gate {deskew crossbar slice0 slice1 slice2 slice3} {
  dict set regions $gate [[gate_net $gate] getName]
}
foreach branch {ungated demapper lanes} {
  foreach inst [$block getInsts] {
    if { [string match clk_$branch* [$inst getName]] } {
      dict set regions $branch [[driven_net $inst] getName]
    }
  }
}

set target 0.0
dict for {region net} $regions {
  set arrival [mean_arrival $net]
  puts [format "clock region %-9s mean arrival %6.1f before balancing" $region $arrival]
  set target [expr { max($target, $arrival) }]
}

# pad every region up to the latest; a pad cell goes in only while the gap is over half the step
# that the last one made
set step 20.0
dict for {region net} $regions {
  set aim $target
  set arrival [mean_arrival $net]
  for {set count 0} {$count < 16 && $aim - $arrival > $step / 2} {incr count} {
    insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name clk_pad_$region -net_name clk_pad_$region
    estimate_parasitics -placement
    set padded [mean_arrival $net]
    set step [expr { max($padded - $arrival, 4.0) }]
    set arrival $padded
  }
  puts [format "clock region %-9s mean arrival %6.1f aim %6.1f" $region $arrival $aim]
}
detailed_placement

# timing repair on the built tree, with the port budgets counted from the registers' arrival
set ::clock_tree_built 1
read_sdc $::env(LAGOS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
