# mode: func or shift as signed off, or flow, which is func with scan_en left free for placement and repair
set mode func
if {[info exists ::env(LAGOS_MODE)]} {
  set mode $::env(LAGOS_MODE)
}
if {$mode ni {func shift flow}} {
  error "LAGOS_MODE is func, shift or flow, not $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set rx_period 10000
  set reg_period 10000
} else {
  set core_period 833
  set rx_period 1176
  set reg_period 8000
}
set slices {0 1 2 3}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach slice $slices {
  create_clock -name rx_clk$slice -period $rx_period [get_ports rx_clk$slice]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {rx_clk*}]
set_clock_uncertainty -setup 250 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
if {$mode eq "func"} {
  # functional mode: scan muxes pass functional data and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every flop takes its chain input and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the deskew sram has a typical view only, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set reg_clock [at_mean_arrival reg_clk]

# slice inputs, west edge, on partition k's own edge
# r0 of each partition sits at its pins
if {$mode eq "shift"} {
  set slice_input [expr {0.4 * $rx_period}]
} else {
  set slice_input 520
}
foreach slice $slices {
  set rx_clock [at_mean_arrival rx_clk$slice]
  set_input_delay {*}$rx_clock -max $slice_input [get_ports "rx_data$slice\[*\] rx_valid$slice"]
  set_input_delay {*}$rx_clock -min 0 [get_ports "rx_data$slice\[*\] rx_valid$slice"]
}

# client lanes, east edge
# t9 drives the pins
if {$mode eq "shift"} {
  set lane_output [expr {0.4 * $core_period}]
} else {
  set lane_output 470
}
set_output_delay {*}$core_clock -max $lane_output [get_ports {cl_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {cl_*}]

# register port, north edge
if {$mode eq "shift"} {
  set register_budget [expr {0.4 * $reg_period}]
} else {
  set register_budget 4000
}
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max $register_budget $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max $register_budget $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# scan chains: 9k to 9k+7 on rx_clk<k> and 9k+8 on core_clk beside slice k, 36 to 50 on core_clk and 51 on reg_clk north
set core_chains {}
foreach slice $slices {
  set rx_chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend rx_chains [expr {9 * $slice + $chain}]
  }
  lappend core_chains [expr {9 * $slice + 8}]
  set rx_clock [at_mean_arrival rx_clk$slice]
  set rx_scan_budget [expr {0.4 * $rx_period}]
  set_input_delay {*}$rx_clock -max $rx_scan_budget [get_ports [lmap chain $rx_chains { string cat scan_in\[$chain\] }]]
  set_input_delay {*}$rx_clock -min 0 [get_ports [lmap chain $rx_chains { string cat scan_in\[$chain\] }]]
  set_output_delay {*}$rx_clock -max $rx_scan_budget [get_ports [lmap chain $rx_chains { string cat scan_out\[$chain\] }]]
  set_output_delay {*}$rx_clock -min 0 [get_ports [lmap chain $rx_chains { string cat scan_out\[$chain\] }]]
}
for {set chain 36} {$chain <= 50} {incr chain} {
  lappend core_chains $chain
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set_input_delay {*}$core_clock -min 0 [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_output_delay {*}$core_clock -min 0 [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set register_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_clock -max $register_scan_budget [get_ports {scan_in[51]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$reg_clock -max $register_scan_budget [get_ports {scan_out[51]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[51]}]

# asynchronous resets
set reset_ports [get_ports {core_rst_n reg_rst_n rx_rst_n*}]
# raw resets reach only two-flop reset synchronizers, here and in the partitions, so one core cycle bounds their wires
set_max_delay 830 -ignore_clock_latency -from $reset_ports
# a raw reset has no hold relation to any clock; its synchronizer samples it
set_false_path -hold -from $reset_ports

# register port to core side
# the request toggle enters a synchronizer and write, address and data are held behind it
set_max_delay 830 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the register and core clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core side to the partitions' receive side
# cf_hold and cf_oh_req enter synchronizers in the partition, and cf_alarm_frames is quasi-static
set_max_delay 830 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# each receive clock is asynchronous to core_clk, so no hold relation exists at these pins
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

# core side to register port
# the acknowledge toggle enters a synchronizer and the read data is held behind it
set_max_delay 830 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the core and register clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
