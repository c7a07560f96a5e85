# ECO 2 on release 1.2's final partition: the write-side reset owed, the hold request flop and the receive
# clock monitor in the reset block. The cells are added by query on the routed database, placed in freed
# filler sites beside the reset block with every start cell held, and only the touched nets are routed again.

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# routing as the stock flow set it, and a session of edits whose routes are updated at its end
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set added {}
set new_nets {}
set touched {}
set report {}

proc note {line} {
  lappend ::report $line
  puts "eco2: $line"
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco2: no instance $name in the start database"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: $name/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name in the start database"
  }
  return $net
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco2: net $name exists already"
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
    error "eco2: [[$inst getMaster] getName] has no pin $pin"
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
    error "eco2: no master $master"
  }
  set new [odb::dbInst_create $::block $lib_master $name]
  if {$new eq "NULL"} {
    error "eco2: cannot create $name"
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

# a scan flop with the clock and scan enable of a start flop beside it; its output is the inverse
proc flop {name d neighbour output} {
  set clock [pin_net $neighbour CLK]
  set enable [pin_net $neighbour SE]
  return [cell $name SDFHx1_ASAP7_75t_R [list CLK $clock D $d SE $enable] [list QN $output]]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# sources in the reset block: each synchronizer's last stage gives its reset, high while asserted
set r u_reset
set rx_reset_rx [pin_net "$r.u_rx_reset_rx.stage2_n\$_DFF_P_" QN]
set core_reset_rx [pin_net "$r.u_core_reset_rx.stage2_n\$_DFF_P_" QN]
set core_reset_core [pin_net "$r.u_core_reset_core.stage2_n\$_DFF_P_" QN]
set rx_reset_core [pin_net "$r.u_rx_reset_core.stage2_n\$_DFF_P_" QN]
set write_reset_core_n [pin_net "$r.u_write_reset_sync.q\$_DFF_P_" QN]
set hold_stage1 [inst "$r.u_hold_sync.stage1\$_DFF_P_"]
set hold [[$hold_stage1 findITerm D] getNet]
set hold_driver ""
foreach iterm [$hold getITerms] {
  if {[$iterm isOutputSignal]} {
    set hold_driver [$iterm getInst]
  }
}
if {$hold_driver eq "" || [[$hold_driver findITerm A] getNet] ne [[$block findBTerm cf_hold] getNet]} {
  error "eco2: the hold synchronizer is not fed by the cf_hold port's buffer"
}

# the write side's reset on core_clk, positive, from the inverter that the status term already uses
set write_reset_core ""
foreach iterm [$write_reset_core_n getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
    set write_reset_core [[$load findITerm Y] getNet]
  }
}
if {$write_reset_core eq ""} {
  error "eco2: no inverter on the write side's synchronized reset"
}

# the status term (cf_hold, rx reset, write reset) and the read reset's OR behind it
set status_flop [inst "$r.st_rx_reset\$_SDFF_PP1_"]
set read_flop [inst "$r.read_reset\$_SDFF_PP1_"]
set status_term [[$status_flop findITerm D] getNet]
set read_or ""
foreach iterm [$status_term getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $status_flop} {
    set read_or [$iterm getInst]
    set read_or_pin [[$iterm getMTerm] getName]
  }
}
if {$read_or eq "" || [[[$read_or findITerm Y] getNet] getName] ne [[[$read_flop findITerm D] getNet] getName]} {
  error "eco2: the read reset is not an OR behind the status term"
}

# neighbours whose clock leaf and scan enable the new flops take: the ungated receive clock of the
# synchronizers, the core leaf of the write-side synchronizer for the monitor, and the core leaf of the
# status flop, nearest the cf_hold pin, for the flag and the hold request
set rx_neighbour "$r.u_rx_reset_rx.stage1_n\$_DFF_P_"
set monitor_neighbour "$r.u_write_reset_sync.q\$_DFF_P_"
set flag_neighbour "$r.st_rx_reset\$_SDFF_PP1_"

# receive clock divider, reset with the receive side's synchronized resets
set divider_n_name $r.eco2_rx_divider_n
set divider_d [new_net $r.eco2_rx_divider_d]
set divider_n [flop "$r.rx_divider\$_DFF_P_" $divider_d $rx_neighbour $divider_n_name]
set divider_flop [lindex $added end]
set divider [cell $r.eco2_divider INVx1_ASAP7_75t_R [list A $divider_n] [list Y $r.eco2_rx_divider]]
cell $r.eco2_divider_next NOR3x1_ASAP7_75t_R [list A $rx_reset_rx B $core_reset_rx C $divider]
connect [lindex $added end] Y $divider_d

# divider into core_clk, and its change
set stage1_n [flop "$r.u_divider_sync.stage1\$_DFF_P_" $divider $monitor_neighbour $r.eco2_divider_stage1_n]
set stage1_flop [lindex $added end]
set stage1 [cell $r.eco2_divider_stage1 INVx1_ASAP7_75t_R [list A $stage1_n] [list Y $r.eco2_divider_stage1]]
set sampled_n [flop "$r.u_divider_sync.q\$_DFF_P_" $stage1 $monitor_neighbour $r.eco2_divider_core_n]
set sampled_flop [lindex $added end]
set sampled [cell $r.eco2_divider_core INVx1_ASAP7_75t_R [list A $sampled_n] [list Y $r.eco2_divider_core]]
set last_n [flop "$r.divider_last\$_DFF_P_" $sampled $monitor_neighbour $r.eco2_divider_last_n]
set last_flop [lindex $added end]
set change [cell $r.eco2_change XOR2x1_ASAP7_75t_R [list A $sampled_n B $last_n] [list Y $r.eco2_divider_change]]

# the core side's synchronized resets, both polarities, and the count's clear
set resets_n [cell $r.eco2_resets_n NOR2x1_ASAP7_75t_R [list A $core_reset_core B $rx_reset_core] [list Y $r.eco2_resets_core_n]]
set resets [cell $r.eco2_resets INVx1_ASAP7_75t_R [list A $resets_n] [list Y $r.eco2_resets_core]]
set count_run [cell $r.eco2_count_clear NOR3x1_ASAP7_75t_R [list A $hold B $resets C $change] [list Y $r.eco2_count_run]]

# saturating count: each bit toggles below 16 when the bits under it are all set, and holds at 16
set count_flops {}
for {set k 0} {$k < 5} {incr k} {
  set count_d($k) [new_net $r.eco2_stop_count_d$k]
  set count_n($k) [flop "$r.stop_count\\\[$k\\\]\$_SDFFE_PP0P_" $count_d($k) $monitor_neighbour $r.eco2_stop_count_n$k]
  lappend count_flops [lindex $added end]
}
set lost [cell $r.eco2_lost INVx1_ASAP7_75t_R [list A $count_n(4)] [list Y $r.eco2_clock_lost]]
set carry(0) ""
set carry(1) [cell $r.eco2_carry1 NOR2x1_ASAP7_75t_R [list A $lost B $count_n(0)] [list Y $r.eco2_carry1]]
set carry(2) [cell $r.eco2_carry2 NOR3x1_ASAP7_75t_R [list A $lost B $count_n(0) C $count_n(1)] [list Y $r.eco2_carry2]]
set low_n [cell $r.eco2_low_bits OR3x1_ASAP7_75t_R [list A $count_n(0) B $count_n(1) C $count_n(2)] [list Y $r.eco2_low_bits_n]]
set carry(3) [cell $r.eco2_carry3 NOR2x1_ASAP7_75t_R [list A $lost B $low_n] [list Y $r.eco2_carry3]]
set full [cell $r.eco2_full NOR2x1_ASAP7_75t_R [list A $low_n B $count_n(3)] [list Y $r.eco2_count_full]]
for {set k 0} {$k < 4} {incr k} {
  set toggle [expr {$k == 0 ? $count_n(4) : $carry($k)}]
  set flip [cell $r.eco2_count_bit$k XNOR2x1_ASAP7_75t_R [list A $count_n($k) B $toggle] [list Y $r.eco2_count_bit$k]]
  cell $r.eco2_count_next$k AND2x2_ASAP7_75t_R [list A $count_run B $flip]
  connect [lindex $added end] Y $count_d($k)
}
cell $r.eco2_count_next4 OA21x2_ASAP7_75t_R [list A1 $lost A2 $full B $count_run]
connect [lindex $added end] Y $count_d(4)

# the write-side reset owed: set by the resets, the hold or a lost clock, cleared by the write side's reset
set owed_d [new_net $r.eco2_reset_owed_d]
set owed_n [flop "$r.reset_owed\$_SDFFE_PP1P_" $owed_d $flag_neighbour $r.eco2_reset_owed_n]
set owed_flop [lindex $added end]
set owed [cell $r.eco2_owed INVx1_ASAP7_75t_R [list A $owed_n] [list Y $r.eco2_reset_owed]]
set keep [cell $r.eco2_owed_keep NOR2x1_ASAP7_75t_R [list A $write_reset_core B $owed_n] [list Y $r.eco2_owed_keep]]
cell $r.eco2_owed_next OR4x1_ASAP7_75t_R [list A $resets B $hold C $lost D $keep]
connect [lindex $added end] Y $owed_d

# the hold request: cf_hold, or the flag once the resets have been low a cycle; it takes over the
# synchronizer's input from the cf_hold net
set resets_last_n [flop "$r.resets_last\$_DFF_P_" $resets $flag_neighbour $r.eco2_resets_last_n]
set resets_last_flop [lindex $added end]
set request_d [cell $r.eco2_request_next AO31x2_ASAP7_75t_R [list A1 $owed A2 $resets_n A3 $resets_last_n B $hold] [list Y $r.eco2_hold_request_d]]
set request_n [flop "$r.hold_request\$_SDFF_PP1_" $request_d $flag_neighbour $r.eco2_hold_request_n]
set request_flop [lindex $added end]
set request [cell $r.eco2_request INVx1_ASAP7_75t_R [list A $request_n] [list Y $r.eco2_hold_request]]
connect $hold_stage1 D $request

# status and read reset with the flag
set status [cell $r.eco2_status OR2x2_ASAP7_75t_R [list A $status_term B $owed] [list Y $r.eco2_status_d]]
connect $status_flop D $status
connect $read_or $read_or_pin $status
note "cells added: [llength $added]"

# scan: the divider at the end of the receive chain that ends nearest, the core flops at the end of
# the core chain, the hold request last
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
      error "eco2: $port_name has no driving flop"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [concat [list $inst] $exit]
    }
    if {$loads != 1} {
      error "eco2: the way from [$inst getName] to $port_name is shared"
    }
    set exit [list iterm [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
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

stitch {scan_out[7]} [list $divider_flop]
stitch {scan_out[8]} [concat [list $stage1_flop $sampled_flop $last_flop] $count_flops [list $owed_flop $resets_last_flop $request_flop]]
note "nets added: [llength $new_nets]; start nets touched: [llength $touched]"

# places: the divider beside the receive synchronizers, the monitor beside the write-side synchronizer,
# the flag and the request between the status flop and the cf_hold buffer; each gate at the mean of the
# pins that it joins, relaxed over the new cells
set fixed_place [dict create]
dict set fixed_place [$divider_flop getName] [center [inst $rx_neighbour]]
lassign [center [inst $monitor_neighbour]] mx my
set offset 0
foreach flop [concat [list $stage1_flop $sampled_flop $last_flop] $count_flops] {
  dict set fixed_place [$flop getName] [list [expr {$mx - [um 1.0] * ($offset % 4)}] [expr {$my + [um 0.27] * ($offset / 4 + 1)}]]
  incr offset
}
lassign [center $status_flop] sx sy
lassign [center $hold_driver] hx hy
dict set fixed_place [$owed_flop getName] [list $sx [expr {$sy - [um 0.54]}]]
dict set fixed_place [$resets_last_flop getName] [list [expr {($sx + $hx) / 2}] [expr {$sy - [um 0.54]}]]
dict set fixed_place [$request_flop getName] [list $hx [expr {$hy + [um 0.27]}]]

set place [dict create]
foreach new $added {
  if {[dict exists $fixed_place [$new getName]]} {
    dict set place [$new getName] [dict get $fixed_place [$new getName]]
  } else {
    dict set place [$new getName] [list $mx $my]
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
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
set fill_boxes {}
foreach new $added {
  lassign [dict get $place [$new getName]] x y
  set width [[$new getMaster] getWidth]
  set x0 [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
  set y0 [expr {round(($y - $row_height / 2.0) / $row_height) * $row_height}]
  set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - $width)}]
  set y0 [expr {min(max($y0, [$core yMin]), [$core yMax] - $row_height)}]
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
    error "eco2: start cell [$start getName] moved from $location to [$start getLocation]"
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
