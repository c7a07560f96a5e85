# ECO 1 on release 1.0's final top: JC_REJECT at 0x006, one write-one-clear flag for each of the 16 clients.
# The cells are added by query on the routed database, placed in freed filler sites with every start cell
# held, and only the touched nets are routed again.

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# routing as the stock flow set it, and a session of edits whose routes are updated at its end
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set added {}
set new_nets {}
set touched {}
set report {}

proc note {line} {
  lappend ::report $line
  puts "eco1: $line"
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  return $net
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::new_nets $net] < 0 && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [[$inst getMaster] getName] has no pin $pin"
  }
  # port buffers and their nets are dont_touch, which holds for the layout flow and not for this edit
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# a new cell, whose output drives a new net of the given name; a gate named as its net gets a suffix
proc cell {name master inputs {output {}}} {
  if {[lindex $output 1] eq $name} {
    set name ${name}_gate
  }
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set new [odb::dbInst_create $::block $lib_master $name]
  if {$new eq "NULL"} {
    error "eco1: cannot create $name"
  }
  lappend ::added $new
  foreach {pin net} $inputs {
    connect $new $pin $net
  }
  if {$output eq ""} {
    return ""
  }
  lassign $output pin net_name
  set net [new_net $net_name]
  connect $new $pin $net
  return $net
}

proc qn {name} {
  return [pin_net $name QN]
}

# the net of a source's buffer tree, of the given polarity, whose driver lies nearest a point
proc near_net {source polarity x y} {
  set best ""
  set best_distance 1e30
  set queue [list [list $source +]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net sign
    set queue [lrange $queue 1 end]
    if {$sign eq $polarity} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [center [$iterm getInst]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [[$load findITerm Y] getNet] $sign]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$load findITerm Y] getNet] [expr {$sign eq "+" ? "-" : "+"}]]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no $polarity net in the tree of [$source getName]"
  }
  return $best
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc centroid {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [center [inst $name]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# sources in the demapper: slice steps, the registered JC checks and slot entries, the clients' seen flags
set gmp u_datapath.u_gmp
foreach k {0 1 2 3 4} {
  set step_n($k) [qn "$gmp.step\[$k\]\$_DFF_P_"]
}
set entry_flops {}
foreach s {0 1 2 3} {
  set good_n($s) [qn "$gmp.slice_good\[$s\]\$_DFFE_PP_"]
  foreach k {0 1 2 3 4} {
    lappend entry_flops "$gmp.slice_entry\[$s\]\[$k\]\$_DFFE_PP_"
    set entry_n($s,$k) [qn [lindex $entry_flops end]]
  }
}
set lost_n [qn "$gmp.lost\$_DFF_P_"]
set demapper_reset_n [qn "u_clock_control.region_reset\[2\]\$_DFF_P_"]
for {set c 0} {$c < 16} {incr c} {
  set seen_n($c) [qn "$gmp.seen\[$c\]\$_DFFE_PP_"]
}
lassign [centroid $entry_flops] take_x take_y

# sources in the register block and the register port
set offset_names {}
foreach k {0 1 2 3} {
  lappend offset_names "u_regs.offset\[$k\]\$_DFF_P_"
  set offset_n($k) [qn [lindex $offset_names end]]
}
set in_misc_n [qn "u_regs.in_misc\$_DFF_P_"]
set access_n [qn "u_reg_port.launch\[3\]\$_DFF_P_"]
set access_write_n [qn "u_reg_port.access_write\$_DFFE_PP_"]
for {set c 0} {$c < 15} {incr c} {
  set data_n($c) [qn "u_reg_port.access_data\[$c\]\$_DFFE_PP_"]
}
set core_reset [qn "u_clock_control.u_core_reset_sync.stage2_n\$_DFF_P_"]

# the flags' clock: two lightly loaded leaves of the register block's ungated core clock, beside the
# decode flops and midway between the demapper and the read data
set leaves {clknet_leaf_30_clk_ungated8997 clknet_leaf_31_clk_ungated8997}
set leaf_sinks {}
foreach leaf $leaves {
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "eco1: no clock leaf $leaf"
  }
  set leaf_net($leaf) $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_sinks [[$iterm getInst] getName]
    }
  }
  note "clock leaf $leaf had [expr {[llength [$net getITerms]] - 1}] sinks"
}
lassign [centroid $leaf_sinks] flag_x flag_y

# write data bit 15, unread in release 1.0: a port buffer, the held bit on reg_clk and the access bit on core_clk
set port [$block findBTerm {reg_wdata[15]}]
set port_net [$port getNet]
if {[llength [$port_net getITerms]] != 0} {
  error "eco1: reg_wdata\[15\] is read already"
}
set wdata15 [cell port_buffer_reg_wdata15 BUFx4f_ASAP7_75t_R [list A $port_net] {Y reg_wdata15_buffered}]
set hold14 [inst "u_reg_port.hold_data\[14\]\$_DFFE_PP_"]
set hold_data15_n [cell "u_reg_port.hold_data\\\[15\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R \
  [list CLK [pin_net [$hold14 getName] CLK] D $wdata15 SE [pin_net [$hold14 getName] SE]] {QN u_reg_port.eco1_hold_data15_n}]
set hold_data15 [cell u_reg_port.eco1_hold_data15 INVx1_ASAP7_75t_R [list A $hold_data15_n] {Y u_reg_port.eco1_hold_data15}]
set access14 [inst "u_reg_port.access_data\[14\]\$_DFFE_PP_"]
set data_n(15) [cell "u_reg_port.access_data\\\[15\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R \
  [list CLK [pin_net [$access14 getName] CLK] D $hold_data15 SE [pin_net [$access14 getName] SE]] {QN u_reg_port.eco1_access_data15_n}]

# the taken slot entry and JC check of the step's slice, as release 1.0's demapper forms them: each
# slice's term is low where its step and bit are both high
set g $gmp.eco1
foreach k {0 1 2 3 4 good} {
  if {$k eq "good"} {
    foreach s {0 1 2 3} { set bit_n($s) $good_n($s) }
  } else {
    foreach s {0 1 2 3} { set bit_n($s) $entry_n($s,$k) }
  }
  set low [cell ${g}_take_${k}_slices01 OA22x2_ASAP7_75t_R \
    [list A1 $step_n(1) A2 $bit_n(0) B1 $step_n(2) B2 $bit_n(1)] [list Y ${g}_take_${k}_slices01_n]]
  set high [cell ${g}_take_${k}_slices23 OA22x2_ASAP7_75t_R \
    [list A1 $step_n(3) A2 $bit_n(2) B1 $step_n(4) B2 $bit_n(3)] [list Y ${g}_take_${k}_slices23_n]]
  if {$k ne "good"} {
    set take($k) [cell ${g}_take_${k} NAND2x1_ASAP7_75t_R [list A $low B $high] [list Y ${g}_take_${k}]]
  }
  if {$k ne "4"} {
    set take_n($k) [cell ${g}_take_${k}_inverse AND2x2_ASAP7_75t_R [list A $low B $high] [list Y ${g}_take_${k}_n]]
  }
}

# a rejection counts outside the demapper's and the core's resets, a lost frame start and a new JC round
set core_reset_n_gmp [near_net $core_reset - $take_x $take_y]
set enable [cell ${g}_reject_enable AND4x1_ASAP7_75t_R \
  [list A $demapper_reset_n B $lost_n C $step_n(0) D $core_reset_n_gmp] [list Y ${g}_reject_enable]]
set strobe_n [cell ${g}_reject_strobe NAND3x1_ASAP7_75t_R [list A $take(4) B $take_n(good) C $enable] [list Y ${g}_reject_strobe_n]]

# client number decoded in two halves, the strobe in the upper half
for {set j 0} {$j < 4} {incr j} {
  set bit0 [expr {$j & 1 ? $take_n(0) : $take(0)}]
  set bit1 [expr {$j & 2 ? $take_n(1) : $take(1)}]
  set bit2 [expr {$j & 1 ? $take_n(2) : $take(2)}]
  set bit3 [expr {$j & 2 ? $take_n(3) : $take(3)}]
  set client_low($j) [cell ${g}_client_low$j NOR2x1_ASAP7_75t_R [list A $bit0 B $bit1] [list Y ${g}_client_low$j]]
  set client_high($j) [cell ${g}_client_high$j NOR3x1_ASAP7_75t_R [list A $strobe_n B $bit2 C $bit3] [list Y ${g}_client_high$j]]
}

# client c's set, low while its JC set is rejected and it has not been seen this round
for {set c 0} {$c < 16} {incr c} {
  set set_n($c) [cell ${g}_reject$c NAND3x1_ASAP7_75t_R \
    [list A $client_low([expr {$c & 3}]) B $client_high([expr {$c >> 2}]) C $seen_n($c)] [list Y ${g}_reject${c}_n]]
}

# decode of 0x006 from the registered in_misc and offset, the clear of a write there, and the core reset
# buffered for the flags, since the tree's nearest net is loaded already
set r u_regs.eco1
set hit_high [cell ${r}_hit_offset NOR3x1_ASAP7_75t_R [list A $in_misc_n B $offset_n(2) C $offset_n(1)] [list Y ${r}_hit_offset]]
set hit_n [cell ${r}_hit_jc_reject NAND3x2_ASAP7_75t_R [list A $hit_high B $offset_n(3) C $offset_n(0)] [list Y ${r}_hit_jc_reject_n]]
set clear_n [cell ${r}_clear OR3x2_ASAP7_75t_R [list A $hit_n B $access_n C $access_write_n] [list Y ${r}_clear_n]]
set core_reset_n_regs [cell ${r}_core_reset BUFx4f_ASAP7_75t_R [list A [near_net $core_reset - $flag_x $flag_y]] [list Y ${r}_core_reset_n]]

# the flags, set winning over clear, and cleared by the core reset alone
for {set c 0} {$c < 16} {incr c} {
  set leaf [lindex $leaves [expr {$c < 8 ? 0 : 1}]]
  set kill($c) [cell ${r}_clear$c OAI21x1_ASAP7_75t_R [list A1 $data_n($c) A2 $clear_n B $core_reset_n_regs] [list Y ${r}_clear$c]]
  set flag_name "u_regs.jc_reject\\\[$c\\\]\$_DFF_P_"
  set next_net [new_net ${r}_next$c]
  set flag_n($c) [cell $flag_name SDFHx1_ASAP7_75t_R [list CLK $leaf_net($leaf) D $next_net] [list QN ${r}_jc_reject${c}_n]]
  set flag_inst($c) [lindex $added end]
  cell ${r}_next${c}_gate OAI21x1_ASAP7_75t_R [list A1 $kill($c) A2 $flag_n($c) B $set_n($c)]
  connect [lindex $added end] Y $next_net
}

# the flags into the read data: where an inverter drives the low word's flop alone, a gate ahead of it;
# elsewhere an OR behind the old driver
for {set c 0} {$c < 16} {incr c} {
  set word [inst "u_regs.low_word_q\[$c\]\$_DFFE_PP_"]
  set word_d [$word findITerm D]
  set old [$word_d getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match INV* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 2} {
    set word_inverse [[$driver findITerm A] getNet]
    set gated [cell ${r}_read$c OA21x2_ASAP7_75t_R [list A1 $flag_n($c) A2 $hit_n B $word_inverse] [list Y ${r}_read${c}_n]]
    connect $driver A $gated
    note "read bit $c: gate ahead of [$driver getName]"
  } else {
    set selected [cell ${r}_read${c}_select NOR2x1_ASAP7_75t_R [list A $flag_n($c) B $hit_n] [list Y ${r}_read${c}_select]]
    set merged [cell ${r}_read$c OR2x2_ASAP7_75t_R [list A $old B $selected] [list Y ${r}_read$c]]
    connect $word D $merged
    note "read bit $c: OR behind [expr {$driver eq "" ? "a port" : [$driver getName]}]"
  }
}

# scan: the new core_clk flops at the end of the chain that ends on the register port's reset
# synchronizer, the held bit at the end of the reg_clk chain
# the chain's last flop, its output net and the pin on the way to the port that the new flops take
# over: the nearest to the flop past which the way feeds nothing but the port
proc chain_end {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  set exit [list bterm $bterm]
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq ""} {
      error "eco1: $port_name has no driving flop"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [concat [list $inst] $exit]
    }
    set input [$inst findITerm A]
    if {$loads == 1} {
      set exit [list iterm $input]
    }
    set net [$input getNet]
    if {$loads > 1} {
      # shared: the cut stays behind this buffer, the walk goes on to find the flop
      while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          return [concat [list $inst] $exit]
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
}

proc stitch {port_name flops} {
  lassign [chain_end $port_name] last kind exit
  set net [[$last findITerm QN] getNet]
  note "$port_name ended on [$last getName], taken over at [expr {$kind eq "iterm" ? "[[$exit getInst] getName]/[[$exit getMTerm] getName]" : "the port"}]"
  foreach flop $flops {
    connect $flop SI $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$kind eq "iterm"} {
    connect [$exit getInst] [[$exit getMTerm] getName] $net
  } else {
    $exit disconnect
    $exit connect $net
    touch $net
  }
}

set se_nets {}
foreach name $leaf_sinks {
  set se [[[inst $name] findITerm SE] getNet]
  if {$se ne "NULL" && [lsearch -exact $se_nets $se] < 0} {
    lappend se_nets $se
  }
}
set flags {}
for {set c 0} {$c < 16} {incr c} {
  connect $flag_inst($c) SE [lindex $se_nets [expr {$c % [llength $se_nets]}]]
  lappend flags $flag_inst($c)
}
set access_data15 [inst "u_reg_port.access_data\[15\]\$_DFFE_PP_"]
set hold_data15 [inst "u_reg_port.hold_data\[15\]\$_DFFE_PP_"]
stitch {scan_out[36]} [concat [list $access_data15] $flags]
stitch {scan_out[51]} [list $hold_data15]
note "cells added: [llength $added]; nets added: [llength $new_nets]; start nets touched: [llength $touched]"

# places: flops beside their clock leaf or their neighbour bit, the port buffer at its pin, and each
# gate at the mean of the pins that it joins, relaxed over the new cells
set fixed_place [dict create]
dict set fixed_place [$access_data15 getName] [center $access14]
dict set fixed_place [$hold_data15 getName] [center $hold14]
lassign [center $port] port_x port_y
dict set fixed_place port_buffer_reg_wdata15 [list $port_x [expr {$port_y - [um 1.5]}]]
for {set c 0} {$c < 16} {incr c} {
  set leaf [lindex $leaves [expr {$c < 8 ? 0 : 1}]]
  set sinks {}
  foreach iterm [$leaf_net($leaf) getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] < 0} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  dict set fixed_place [$flag_inst($c) getName] [centroid $sinks]
}

set place [dict create]
foreach new $added {
  if {[dict exists $fixed_place [$new getName]]} {
    dict set place [$new getName] [dict get $fixed_place [$new getName]]
  } else {
    dict set place [$new getName] [list $flag_x $flag_y]
  }
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::place [$inst getName]]} {
    return [dict get $::place [$inst getName]]
  }
  return [center $inst]
}

for {set round 0} {$round < 60} {incr round} {
  foreach new $added {
    if {[dict exists $fixed_place [$new getName]]} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$new getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $new} {
          lassign [pin_place $other] ox oy
          set x [expr {$x + $ox}]
          set y [expr {$y + $oy}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set place [$new getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# fill removed around each place, the new cells set there, and legalized with every start cell held
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
set fill_boxes {}
foreach new $added {
  lassign [dict get $place [$new getName]] x y
  set width [[$new getMaster] getWidth]
  set x0 [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
  set y0 [expr {round(($y - $row_height / 2.0) / $row_height) * $row_height}]
  $new setLocation $x0 $y0
  $new setPlacementStatus PLACED
  lappend fill_boxes [list [expr {$x0 - [um 3.0]}] [expr {$y0 - 3 * $row_height}] [expr {$x0 + $width + [um 3.0]}] [expr {$y0 + 4 * $row_height}]]
}
foreach filler [$block getInsts] {
  if {![string match FILLER_* [$filler getName]]} {
    continue
  }
  set box [$filler getBBox]
  foreach area $fill_boxes {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
      odb::dbInst_destroy $filler
      incr removed_fill
      break
    }
  }
}
note "filler cells removed: $removed_fill"

set held [dict create]
foreach start [$block getInsts] {
  if {[lsearch -exact $added $start] >= 0} {
    continue
  }
  dict set held [$start getName] [list [$start getLocation] [$start getOrient] [$start getPlacementStatus]]
  if {[$start getPlacementStatus] eq "PLACED"} {
    $start setPlacementStatus LOCKED
  }
}
detailed_placement
foreach start [$block getInsts] {
  if {![dict exists $held [$start getName]]} {
    continue
  }
  lassign [dict get $held [$start getName]] location orient status
  $start setPlacementStatus $status
  if {[$start getLocation] ne $location || [$start getOrient] ne $orient} {
    error "eco1: start cell [$start getName] moved from $location to [$start getLocation]"
  }
}
set worst 0.0
foreach new $added {
  lassign [dict get $place [$new getName]] x y
  lassign [center $new] nx ny
  set moved [expr {(abs($nx - $x) + abs($ny - $y)) / $dbu}]
  if {$moved > $worst} {
    set worst $moved
  }
}
note [format "new cells legalized, at most %.1f um from their places" $worst]

# the touched nets' wires destroyed, and routed again with the new nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORT).drc

# fill again in every free site
set fill_masters {}
foreach vt {R L SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

set fill_after 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && ![dict exists $held [$inst getName]]} {
    incr fill_after
  }
}
note "filler cells added: $fill_after"
write_db $::env(OUT_DB)

set file [open $::env(REPORT) w]
puts $file [join $report "\n"]
close $file
