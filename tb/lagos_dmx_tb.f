+incdir+tb
rtl/lagos_pkg.sv
rtl/lagos_sync.sv
rtl/lagos_reset_sync.sv
rtl/lagos_clock_gate.sv
rtl/slice_aligner.sv
rtl/slice_descrambler.sv
rtl/slice_fifo.sv
rtl/slice_monitor.sv
rtl/slice_overhead.sv
rtl/slice_reset.sv
rtl/lagos_slice.sv
rtl/lagos_deskew_ram.sv
rtl/dmx_clock_control.sv
rtl/dmx_crossbar.sv
rtl/dmx_datapath.sv
rtl/dmx_deskew.sv
rtl/dmx_gmp.sv
rtl/dmx_lanes.sv
rtl/dmx_overhead.sv
rtl/dmx_reg_port.sv
rtl/dmx_regs.sv
rtl/dmx_slot_counter.sv
rtl/lagos_dmx.sv
sim/fakeregfile_128x64.sv
sim/ICGx2_ASAP7_75t_R.sv
tb/tb_pkg.sv
tb/tb_slice_source.sv
tb/tb_reg_host.sv
tb/tb_lane_monitor.sv
tb/lagos_dmx_tb.sv
