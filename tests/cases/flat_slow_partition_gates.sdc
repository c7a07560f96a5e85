# the clock gates of partition 2 six times slower, so its gated registers lag its ungated ones
set_timing_derate -late -cell_delay 6.0 [get_cells -filter "ref_name =~ ICG*" u_slice2/*]
