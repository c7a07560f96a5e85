kind = "block"
kit = "asap7"
cells = 48000                     # twice the partition's 24,000 planned cells

[limits]
ir_drop_pct = 1.0                 # the top holds the other 2.0 of the 3% per rail

[timing]
max_delay_ns = 0.83               # crossings and asynchronous inputs, one core_clk period of the 1.2 GHz grade

# functional mode
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on every clock pin
[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                     # the specification sets IR drop at SS, 0.63 V, 100 C

[[goal]]
figure = "die_area_um2"           # release 1.3's outline: 115.4 x 35.6 um at 52% at the RTL freeze
max = 4150.0
