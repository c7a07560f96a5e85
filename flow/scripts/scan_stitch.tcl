set block [ord::get_db_block]
set max_length 512

proc center { inst axis } {
  set box [$inst getBBox]
  if { $axis == "x" } {
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc sort_by { axis insts } {
  return [lsort -integer -command [list apply {{axis a b} {
    expr { [center $a $axis] - [center $b $axis] }
  }} $axis] $insts]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# clock domain of each scan flop, traced from the clock ports that the level's hook names in scan_chains
set domain [dict create]
foreach clock_port [dict keys $scan_chains] {
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDF* $master_name] } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          dict lappend domain $clock_port $inst
        }
      } elseif { [regexp {^(ICG|BUF|HB|CKINV|INV)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

set all_scan 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr all_scan
  }
}
set traced 0
dict for {clock_port flops} $domain {
  incr traced [llength $flops]
}
if { $traced != $all_scan } {
  utl::error FLW 911 "$traced of $all_scan scan flops traced to a clock port"
}

# Chains run out from the edge of their ports (scan_side) and back, in bands across that edge,
# so each one starts and ends near its ports.
if { $scan_side in {left right} } {
  set band_axis y
  set run_axis x
} else {
  set band_axis x
  set run_axis y
}

dict for {clock_port chains} $scan_chains {
  set flops [sort_by $band_axis [dict get $domain $clock_port]]
  set count [llength $chains]
  set per_chain [expr { ([llength $flops] + $count - 1) / $count }]
  if { $per_chain > $max_length } {
    utl::error FLW 912 "$clock_port needs chains of $per_chain flops"
  }

  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $flops [expr { $index * $per_chain }] [expr { ($index + 1) * $per_chain - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set outward [sort_by $run_axis [lrange $band 0 [expr { $half - 1 }]]]
    set inward [lreverse [sort_by $run_axis [lrange $band $half end]]]
    if { $scan_side in {right top} } {
      set order [concat [lreverse $outward] [lreverse $inward]]
    } else {
      set order [concat $outward $inward]
    }

    # no chain ends on the first stage of a synchronizer: the last flop that is none moves to the end
    set last [expr { [llength $order] - 1 }]
    while { $last >= 0 && [string match *stage1* [[lindex $order $last] getName]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 913 "chain [lindex $chains $index] holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set number [lindex $chains $index]
    set previous [port_net $block scan_in\[$number\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # the chain's last flop drives the port in place of the tie cell
    set out_port [$block findBTerm scan_out\[$number\]]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$tied getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    utl::info FLW 913 "chain $number on $clock_port: [llength $order] flops"
  }
}
