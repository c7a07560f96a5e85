kind = "block"
kit = "asap7"
cells = 38000                     # twice the top logic's 19,000 planned cells

[limits]
ir_drop_pct = 2.0                 # the partition holds the other 1.0 of the 3% per rail

[timing]
max_delay_ns = 0.83               # crossings and asynchronous inputs, one core_clk period of the 1.2 GHz grade

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.25]

# scan shift, 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

# port budgets
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_line_gbps"        # FIGURE line_gbps from the workload run
min = 421.0

[power]
corner = "SS"                     # the specification sets IR drop at SS, 0.63 V, 100 C

[[goal]]
figure = "die_area_um2"           # release 1.3's outline: 221.6 x 157.1 um at 52% at the RTL freeze, and the west port-buffer strip
max = 35500.0
