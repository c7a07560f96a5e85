set corner $::env(CORNER_NAME)
set role $::env(CORNER_ROLE)
set slow [expr {$role eq "slow"}]
set failures 0
puts "flat timing at $corner ($role)"
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
  puts "stage: placed databases with estimated wires and no clock tree, so these figures are not the final ones"
}

proc verdict {passed name figure target} {
  if {$passed} {
    puts [format "PASS %-44s %s (%s)" $name $figure $target]
  } else {
    puts [format "FAIL %-44s %s (%s)" $name $figure $target]
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_PARASITICS) $::env(SLICE_PARASITICS) \
  $::env(CONSTRAINTS) $::env(PARTITION_CONSTRAINTS)]
foreach path $inputs {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

# both levels linked flat
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lagos_dmx
read_spef $::env(TOP_PARASITICS)
set slices {0 1 2 3}
foreach slice $slices {
  read_spef -path u_slice$slice $::env(SLICE_PARASITICS)
}

# the top's constraints as written
# the top's own run times each partition by its timing view, which the mean clock arrival leaves out,
# and a receive clock that reaches no top register counts from its port. flat, the partitions'
# registers are visible, so at_mean_arrival makes the same choice over the top's registers alone.
proc top_reference {clock} {
  if {[info exists ::references($clock)]} {
    return $::references($clock)
  }
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property $pin instance]
    if {[string match u_slice* $name] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict set times $name [list $pin [expr {($early + $late) / 2}]]
    }
  }
  if {![dict size $times]} {
    puts "port budgets on $clock count from its port: no top register is clocked by it"
    set ::references($clock) [list -clock $clock]
    return $::references($clock)
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $times { lindex $entry 1 }]] / [dict size $times]}]
  set ranked [lsort -real -index 0 [lmap {name entry} $times { list [expr {abs([lindex $entry 1] - $mean)}] $name }]]
  set reference [lindex $ranked 0 1]
  puts [format "port budgets on %s count from %s, nearest the mean %.1f ps of %d top registers" \
    $clock $reference $mean [dict size $times]]
  set ::references($clock) [list -clock $clock -reference_pin [lindex [dict get $times $reference] 0]]
  return $::references($clock)
}

rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { top_reference $clock }
  }
  return $result
}
set flat_mode func
if {[info exists ::env(FLAT_MODE)]} {
  set flat_mode $::env(FLAT_MODE)
}
set ::env(LAGOS_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
rename source {}
rename source_file source

# the partition's constraints, recorded in an interpreter of their own and mapped onto each instance
set recorder [interp create]
$recorder eval {
  set ::recorded {}
  proc get_ports {args} { list ports [lindex $args end] }
  proc get_clocks {args} { list clocks [lindex $args end] }
  proc all_inputs {} { list ports {all inputs} }
  proc all_outputs {} { list ports {all outputs} }
  proc at_mean_arrival {clock} { list -clock $clock }
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                   set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "lappend ::recorded \[list $command {*}\$args\]"
  }
  rename source source_file
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "the partition's constraints source $path, which has no mapping"
    }
  }
  proc unknown {args} { error "[lindex $args 0] has no mapping onto the partition instances" }
}
$recorder eval [list set ::env(LAGOS_MODE) $flat_mode]
$recorder eval [list set ::env(SIGNOFF_ROLE) $role]
if {[catch {$recorder eval [list source_file $::env(PARTITION_CONSTRAINTS)]} message]} {
  stop "the partition's constraints could not be read: $message"
}
set recorded [$recorder eval {set ::recorded}]
interp delete $recorder

proc written {line} {
  set words {}
  foreach word $line {
    if {[llength $word] == 2 && [lindex $word 0] in {ports clocks}} {
      lappend words "\[get_[lindex $word 0] {[lindex $word 1]}\]"
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

# a port becomes the instance's pin and a clock the top's clock that reaches it
proc mapped_clock {name slice} {
  switch -- $name {
    core_clk { return core_clk }
    rx_clk { return rx_clk$slice }
  }
  stop "the partition's clock $name has no counterpart at the top"
}

proc mapped_pins {names slice} {
  set pins [get_pins [lmap name $names { string cat u_slice$slice/ $name }]]
  if {![llength $pins]} {
    stop "$names of u_slice$slice match no pin"
  }
  return $pins
}

proc mapped_line {line slice} {
  set words [list [lindex $line 0]]
  set throughs {}
  set to {}
  set option ""
  foreach word [lrange $line 1 end] {
    if {$word in {-from -to -through}} {
      set option $word
      continue
    }
    if {[llength $word] != 2 || [lindex $word 0] ni {ports clocks}} {
      lappend words $word
      continue
    }
    lassign $word kind names
    if {$kind eq "clocks" && $option in {"" -from -to}} {
      if {$option ne ""} {
        lappend words $option
      }
      lappend words [get_clocks [lmap name $names { mapped_clock $name $slice }]]
    } elseif {$kind eq "ports" && $option eq ""} {
      lappend words [mapped_pins $names $slice]
    } elseif {$kind eq "ports" && $option eq "-to"} {
      set to [list -through [mapped_pins $names $slice]]
    } elseif {$kind eq "ports"} {
      lappend throughs -through [mapped_pins $names $slice]
    } else {
      stop "[written $line] names clocks under $option, which has no mapping"
    }
    set option ""
  }
  return [concat $words $throughs $to]
}

proc shown {command} {
  join [lmap word $command {
    if {[llength $word] > 1 || [string match _* $word]} {
      set names [lmap object $word { get_full_name $object }]
      if {[llength $names] > 3} {
        set names [concat [lrange $names 0 2] "..."]
      }
      string cat "{" [join $names] "}"
    } else {
      set word
    }
  }]
}

# every rx_clk<k> sink must lie in u_slice<k>, or a mapped clock exception would reach past the instance
foreach slice $slices {
  foreach pin [all_registers -clock rx_clk$slice -clock_pins] {
    if {![string match u_slice$slice/* [get_full_name $pin]]} {
      stop "rx_clk$slice reaches [get_full_name $pin] outside u_slice$slice"
    }
  }
}

puts "partition constraints ($::env(PARTITION_CONSTRAINTS)) on each instance u_slice<k>:"
set applied {}
set counts [dict create]
foreach line $recorded {
  set command [lindex $line 0]
  switch -- $command {
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_case_analysis {
      lappend applied $line
    }
    default {
      dict incr counts $command
    }
  }
}
set settings [dict create \
  create_clock "clocks rx_clk -> rx_clk<k> and core_clk -> core_clk, from the top's ports" \
  set_clock_uncertainty "not applied, the top's own figures hold" \
  set_timing_derate "not applied, the top's own derates hold" \
  set_driving_cell "not applied, the pins are driven by the top's cells" \
  set_load "not applied, the pins are loaded by the top's cells" \
  set_input_delay "not applied, port budgets of internal pins" \
  set_output_delay "not applied, port budgets of internal pins"]
puts [format "  %-30s %-6s %s" command lines "flat"]
dict for {command count} $counts {
  puts [format "  %-30s %-6d %s" $command $count [dict get $settings $command]]
}
foreach line $applied {
  puts "  as written: [written $line]"
  foreach slice $slices {
    set command [mapped_line $line $slice]
    puts "    u_slice$slice: [shown $command]"
    {*}$command
  }
}
if {![llength $applied]} {
  puts "  the partition's constraints hold no exception"
}

if {[info exists ::env(EXTRA_CONSTRAINTS)] && $::env(EXTRA_CONSTRAINTS) ne ""} {
  puts "extra constraints: $::env(EXTRA_CONSTRAINTS)"
  read_sdc $::env(EXTRA_CONSTRAINTS)
}
set_propagated_clock [all_clocks]

# register and macro clock pins of a clock
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend found $pin
    }
  }
  return $found
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# the worst slack over the paths found, or none where nothing is timed
proc worst_slack {args} {
  set found [lmap path [find_timing_paths {*}$args] { get_property $path slack }]
  if {$found eq {}} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$found]]
}

proc spread {pins} {
  set times [lsort -real [lmap pin $pins { arrival $pin }]]
  return [list [lindex $times 0] [lindex $times end]]
}

# the gate enables are clocked early on purpose, so they stay out of the skew
set gates [get_cells {u_clock_control.u_gate_*.u_icg}]
if {[llength $gates] != 7} {
  stop "[llength $gates] hub gates found, wanted 7"
}
set enable_flops {}
foreach gate $gates {
  foreach cell [get_fanin -to [get_pins -of_objects $gate -filter "name == ENA"] -startpoints_only -only_cells -flat] {
    if {[regexp {^(S?DFF|SDF)} [get_property $cell ref_name]]} {
      lappend enable_flops $cell
    }
  }
}
set enable_flops [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $enable_flops]
set enable_names [lmap cell $enable_flops { get_full_name $cell }]
if {[llength $enable_flops] != 7} {
  stop "[llength $enable_flops] flops drive the hub gates' enables, wanted 7"
}

# core_clk at both levels
set core_sinks {}
set early_sinks {}
foreach pin [sinks core_clk] {
  if {[get_full_name [get_property $pin instance]] in $enable_names} {
    lappend early_sinks $pin
  } else {
    lappend core_sinks $pin
  }
}
set partition_sinks [lmap pin $core_sinks { expr {[string match u_slice* [get_full_name $pin]] ? $pin : [continue]} }]
set top_sinks [lmap pin $core_sinks { expr {[string match u_slice* [get_full_name $pin]] ? [continue] : $pin} }]
lassign [spread $core_sinks] earliest latest
lassign [spread $partition_sinks] partition_earliest partition_latest
lassign [spread $top_sinks] top_earliest top_latest
puts [format "core_clk sinks: %d in the partitions, %5.0f to %5.0f ps; %d at the top, %5.0f to %5.0f ps" \
  [llength $partition_sinks] $partition_earliest $partition_latest [llength $top_sinks] $top_earliest $top_latest]
set ranked_sinks [lsort -real -index 1 [lmap pin $core_sinks { list $pin [arrival $pin] }]]
puts "earliest sinks:"
foreach entry [lrange $ranked_sinks 0 2] {
  puts [format "  %-60s %5.0f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
puts "latest sinks:"
foreach entry [lrange $ranked_sinks end-2 end] {
  puts [format "  %-60s %5.0f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
puts "enable flops, left out of the skew:"
foreach pin $early_sinks {
  puts [format "  %-60s %5.0f ps" [get_full_name $pin] [arrival $pin]]
}
set insertion $latest
set skew [expr {$latest - $earliest}]
verdict [expr {$insertion <= 595}] "core_clk insertion to any sink" [format "%.0f ps" $insertion] "at most 595 ps"
verdict [expr {$skew <= 100}] "core_clk skew across levels" [format "%.0f ps" $skew] "at most 100 ps"

# each partition on its own, core_clk and its rx_clk
foreach slice $slices {
  set inside [lmap pin $partition_sinks { expr {[string match u_slice$slice/* [get_full_name $pin]] ? $pin : [continue]} }]
  lassign [spread $inside] low high
  set core_skew [expr {$high - $low}]
  set rx_sinks [sinks rx_clk$slice]
  lassign [spread $rx_sinks] low high
  set rx_skew [expr {$high - $low}]
  set rx_insertion [expr {$high - [arrival [get_pins u_slice$slice/rx_clk]]}]
  verdict [expr {$core_skew <= 80}] "core_clk skew in u_slice$slice" [format "%.0f ps" $core_skew] "at most 80 ps"
  verdict [expr {$rx_skew <= 80}] "rx_clk$slice skew" [format "%.0f ps" $rx_skew] "at most 80 ps"
  verdict [expr {$rx_insertion <= 350}] "rx_clk$slice insertion from the partition pin" [format "%.0f ps" $rx_insertion] "at most 350 ps"
}

# worst slack of the flat design: setup is judged at the slow corner and hold at both
set setup [worst_slack -path_delay max]
set hold [worst_slack -path_delay min]
if {$slow} {
  verdict [expr {$setup ne "none" && $setup >= 0}] "setup wns, flat" "$setup ps" "at least 0"
} else {
  puts "setup wns, flat: $setup ps (judged at the slow corner)"
}
verdict [expr {$hold ne "none" && $hold >= 0}] "hold wns, flat" "$hold ps" "at least 0"

# the listed exception: the paths into the enable flops, and from them to their gates
foreach cell $enable_flops {
  set name [get_full_name $cell]
  set into_setup [worst_slack -to $cell -path_delay max]
  set into_hold [worst_slack -to $cell -path_delay min]
  set gate_setup [worst_slack -from $cell -path_delay max]
  set gate_hold [worst_slack -from $cell -path_delay min]
  set holds [list $into_hold $gate_hold]
  set setups [list $into_setup $gate_setup]
  set figure "setup $into_setup, hold $into_hold ps into it; setup $gate_setup, hold $gate_hold ps to its gate"
  set checked [expr {$slow ? [concat $setups $holds] : $holds}]
  set met [expr {"none" ni $checked && [tcl::mathfunc::min {*}$checked] >= 0}]
  verdict $met "enable $name" $figure [expr {$slow ? "setup and hold at least 0" : "hold at least 0"}]
}

# the four path families that bound a faster core clock, by name; each must find paths
set families [list \
  "status outputs into the deskew restart" [list -through [get_pins -quiet {u_slice*/st_rx_reset u_slice*/st_oof}]] \
  "core reset into the enable flops" [list -from [get_cells -quiet u_clock_control.u_core_reset_sync.*] -to $enable_flops] \
  "register read word" [list -to [get_cells -quiet {u_regs.low_word_q* u_regs.response_data*}]] \
  "overhead select into the partitions" [list -through [get_pins -quiet u_slice*/cf_oh_sel*]]]
foreach {family selection} $families {
  set empty [expr {[llength [lindex $selection 1]] == 0 || [llength [lindex $selection end]] == 0}]
  set family_setup [expr {$empty ? "none" : [worst_slack {*}$selection -path_delay max]}]
  set family_hold [expr {$empty ? "none" : [worst_slack {*}$selection -path_delay min]}]
  set checked [expr {$slow ? [list $family_setup $family_hold] : [list $family_hold]}]
  set met [expr {"none" ni $checked && [tcl::mathfunc::min {*}$checked] >= 0}]
  verdict $met "family: $family" "setup $family_setup, hold $family_hold ps" \
    [expr {$slow ? "setup and hold at least 0" : "hold at least 0"}]
}

# misses by where they start and end, then the worst paths in full
proc level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice\d)/} $name -> instance]} {
    return $instance
  }
  if {[get_property $pin is_port]} {
    return port
  }
  return top
}

proc clock_name {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

foreach {kind check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set counts [dict create]
  set worst [dict create]
  foreach path $paths {
    set key [list [clock_name $path startpoint] [level [get_property $path startpoint]] \
      [clock_name $path endpoint] [level [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  puts "$check misses at $corner: [llength $paths] endpoints"
  if {[llength $paths]} {
    puts [format "  %-10s %-8s %-10s %-8s %9s %9s  %s" from at to at endpoints "worst ps" "worst endpoint"]
    foreach entry [lsort -real -index 0 [lmap key [dict keys $worst] { list [lindex [dict get $worst $key] 0] $key }]] {
      set key [lindex $entry 1]
      lassign $key start_clock from end_clock to
      lassign [dict get $worst $key] slack endpoint
      puts [format "  %-10s %-8s %-10s %-8s %9d %9.1f  %s" $start_clock $from $end_clock $to [dict get $counts $key] $slack $endpoint]
    }
  }
}

report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1

if {$failures} {
  puts "flat timing at $corner: $failures failed"
  exit 1
}
puts "flat timing at $corner: all passed"
