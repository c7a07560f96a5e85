if {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
  puts "stage: placed databases with estimated wires and no clock tree, so these figures are not the final ones"
}
foreach path [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_PARASITICS) $::env(SLICE_PARASITICS) $::env(CONSTRAINTS)] {
  if {![file isfile $path]} {
    puts "FAIL gate spread: $path is missing"
    exit 1
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lagos_dmx
read_spef $::env(TOP_PARASITICS)
foreach slice {0 1 2 3} {
  read_spef -path u_slice$slice $::env(SLICE_PARASITICS)
}
set ::env(LAGOS_MODE) func
read_sdc $::env(CONSTRAINTS)
if {[info exists ::env(EXTRA_CONSTRAINTS)] && $::env(EXTRA_CONSTRAINTS) ne ""} {
  puts "extra constraints: $::env(EXTRA_CONSTRAINTS)"
  read_sdc $::env(EXTRA_CONSTRAINTS)
}
set_propagated_clock [all_clocks]

# arrival of the rising edge at each hub gate's output
set outputs [get_pins {u_clock_control.u_gate_*.u_icg/GCLK}]
if {[llength $outputs] != 7} {
  puts "FAIL gate spread: [llength $outputs] hub gate outputs found, wanted 7"
  exit 1
}
puts "gate output arrivals at $::env(CORNER_NAME):"
set times {}
foreach pin $outputs {
  set time [get_property $pin arrival_max_rise]
  puts [format "  %-44s %7.1f ps" [get_full_name $pin] $time]
  lappend times $time
}
set times [lsort -real $times]
set spread [expr {[lindex $times end] - [lindex $times 0]}]
if {$spread <= 25} {
  puts [format "PASS gate output spread %.1f ps at %s (limit 25 ps)" $spread $::env(CORNER_NAME)]
  exit 0
}
puts [format "FAIL gate output spread %.1f ps at %s (limit 25 ps)" $spread $::env(CORNER_NAME)]
exit 1
