# the register block's cells four times slower, so the read word misses setup
set_timing_derate -late -cell_delay 4.0 [get_cells u_regs.*]
