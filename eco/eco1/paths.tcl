# slack of the paths that ECO 1 added, timed as the sign-off times the top: the partition by its
# Liberty view, the top's wires from the sign-off run's parasitics
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design lagos_dmx
read_spef $::env(PARASITICS)
set ::env(LAGOS_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

set flags_d [get_pins {u_regs.jc_reject*/D}]
set flags_clock [get_pins {u_regs.jc_reject*/CLK}]
set words_d [get_pins {u_regs.low_word_q*/D}]
set groups [list \
  set_demapper "-from [list [get_pins {u_datapath.u_gmp.step*/CLK u_datapath.u_gmp.slice_entry*/CLK u_datapath.u_gmp.slice_good*/CLK u_datapath.u_gmp.seen*/CLK}]] -to [list $flags_d]" \
  set "-through [list [get_pins {u_datapath.u_gmp.eco1_reject*/Y}]] -to [list $flags_d]" \
  clear "-through [list [get_pins {u_regs.eco1_clear/Y}]] -to [list $flags_d]" \
  hold_loop "-from [list $flags_clock] -to [list $flags_d]" \
  read "-from [list $flags_clock] -to [list $words_d]" \
  write_held "-to [list [get_pins {u_reg_port.hold_data?15?*/D}]]" \
  write_access "-to [list [get_pins {u_reg_port.access_data?15?*/D}]]" \
  scan_in "-to [list [get_pins {u_regs.jc_reject*/SI u_reg_port.access_data?15?*/SI u_reg_port.hold_data?15?*/SI}]]"]

puts "new paths at $::env(CORNER_NAME), mode $::env(MODE)"
foreach {name selection} $groups {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
      puts [format "%-13s %-5s no path" $name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-13s %-5s %8.1f ps  %s -> %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
