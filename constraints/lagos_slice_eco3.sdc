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
} else {
  set core_period 941
  set rx_period 1176
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# scan enable
if {$mode eq "func"} {
  # functional mode: scan muxes pass functional data and the rx root gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every flop takes its chain input and the rx root gate is held open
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

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# slice input, west edge
# r0 sits at the pins. the top has no register on the receive clock, so it counts these ports from its
# rx_clk port, and these budgets count from the rx_clk pin. hold repair here absorbs the tree's insertion.
# the top's west strip buffers the data and the clock alike (a BUFx4f each), so the top's budgets reach
# these pins shifted by the data buffer's delay less the clock buffer's: at most 6 ps later at SS and
# 2 ps earlier at FF, with derates. an output here also pays both buffers, at most 60 ps at SS.
set rx_pin_clock [list -clock rx_clk]
set strip_late 6
set strip_early -2
set strip_output 60
if {$mode eq "shift"} {
  set slice_input [expr {0.4 * $rx_period}]
} else {
  set slice_input 520
}
set_input_delay {*}$rx_pin_clock -max [expr {$slice_input + $strip_late}] [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$rx_pin_clock -min $strip_early [get_ports {rx_data[*] rx_valid}]

# slice stream and status, east edge
# the stream's output register drives the pins and the top's t0 register stands beside this edge. of the
# 913 ps after uncertainty, about 100 ps go to clock to output and the wire here, and about 150 ps to the
# top's wire, t0's setup and 100 ps of skew across the levels. the rest is split, so the top gets 470 ps.
# the status outputs have no t0 register and feed the deskew's restart cone at the top, which took
# 542 ps from the pin in release 1.3's layout, so the top gets 693 ps and the partition keeps 220 ps.
if {$mode eq "shift"} {
  set stream_output [expr {0.4 * $core_period}]
  set status_output $stream_output
} else {
  set stream_output 470
  set status_output 693
}
set_output_delay {*}$core_clock -max $stream_output [get_ports {sl_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {sl_*}]
set_output_delay {*}$core_clock -max $status_output [get_ports {st_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {st_*}]

# configuration, east edge
# cf_* leave the top's register block under the north edge and cross up to 150 um to reach partition 3,
# so the top gets 520 ps for that wire and the skew across the levels, and 393 ps are left here
if {$mode eq "shift"} {
  set config_input [expr {0.4 * $core_period}]
} else {
  set config_input 520
}
if {$mode eq "shift"} {
  set config_ports [get_ports {cf_oh_sel*}]
} else {
  set config_ports [get_ports {cf_*}]
}
set_input_delay {*}$core_clock -max $config_input $config_ports
set_input_delay {*}$core_clock -min 0 $config_ports

# in shift the configuration inputs that cross into rx_clk are taken as asynchronous: the 40% scan budget
# on core_clk leaves nothing of a 940 ps crossing bound, and the cells behind them only shift in that mode
if {$mode eq "shift"} {
  set_max_delay 940 -ignore_clock_latency -from [get_ports {cf_hold cf_oh_req cf_alarm_frames*}]
  # an asynchronous input has no hold relation to any clock
  set_false_path -hold -from [get_ports {cf_hold cf_oh_req cf_alarm_frames*}]
}

# scan chains, west edge: chains 0 to 7 on rx_clk, chain 8 on core_clk
set rx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set rx_scan_budget [expr {0.4 * $rx_period}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$rx_pin_clock -max [expr {$rx_scan_budget + $strip_late}] $rx_scan_in
set_input_delay {*}$rx_pin_clock -min $strip_early $rx_scan_in
set_output_delay {*}$rx_pin_clock -max [expr {$rx_scan_budget + $strip_output}] $rx_scan_out
set_output_delay {*}$rx_pin_clock -min 0 $rx_scan_out

# chain 8 enters on the west edge, where no clock buffer in the top's strip offsets its data buffer, so it
# counts from the core_clk pin. the top adds its offset from this pin to its mean arrival and the strip
# buffer's delay, so that hold repair here covers this partition's own tree at each corner. the early
# figures are read off the top's hold paths with their derates (routed top, run T8) and lose 6 ps of
# margin; the late ones bound setup generously. where both corners share one session, and at the typical
# corner, the earlier arrival binds hold and the later one setup.
set core_pin_clock [list -clock core_clk]
set top_offset [dict create slow {10.6 90} fast {12.6 58}]
set strip_buffer [dict create slow {36.0 40} fast {17.2 20}]
set chain_margin 6
set corner_role both
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) in {slow fast}} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set chain_early {}
set chain_late {}
foreach role {slow fast} {
  if {$corner_role in [list $role both]} {
    lappend chain_early [expr {[lindex [dict get $top_offset $role] 0] + [lindex [dict get $strip_buffer $role] 0] - $chain_margin}]
    lappend chain_late [expr {[lindex [dict get $top_offset $role] 1] + [lindex [dict get $strip_buffer $role] 1]}]
  }
}
set chain_early [tcl::mathfunc::min {*}$chain_early]
set chain_late [tcl::mathfunc::max {*}$chain_late]
set_input_delay {*}$core_pin_clock -max [expr {$core_scan_budget + $chain_late}] [get_ports {scan_in[8]}]
set_input_delay {*}$core_pin_clock -min $chain_early [get_ports {scan_in[8]}]
# the strip's data buffer on the way out, at most 30 ps at SS
set_output_delay {*}$core_clock -max [expr {$core_scan_budget + 30}] [get_ports {scan_out[8]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# raw resets reach only two-flop reset synchronizers, so one core cycle bounds their wires
set_max_delay 940 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# a raw reset has no hold relation to any clock; its synchronizer samples it
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# receive side to core side
# gray write pointer, status and snapshot acknowledge enter synchronizers and fifo words and snapshot are held behind them
set_max_delay 940 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# the receive and core clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core side to receive side
# gray read pointer, hold, snapshot request and reset enter synchronizers and cf_alarm_frames is quasi-static
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# the core and receive clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
