# a disabled arc names no path, so the flat run has no instance pin to map it onto
create_clock -name core_clk -period 941 [get_ports core_clk]
set_disable_timing [get_ports scan_en]
