# the partition of release 1.6: release 1.5's RTL with ECO 4's repairs, laid out again in release 1.3's pins
include = "signoff/lagos_slice_eco4.limits.toml"
design = "designs/lagos_slice_eco4.json"

[files]
synth = "build/eco4/lagos_slice/synth/lagos_slice.v"
def = "build/eco4/lagos_slice/6_final.def"
gds = "build/eco4/lagos_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lagos_slice_eco3.sdc"]
vars = { LAGOS_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lagos_slice_eco3.sdc"]
vars = { LAGOS_MODE = "shift" }

# the top's bench drives the partition, and the top's datapath holds the deskew srams
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# port budgets, derived from the top's through the west strip's buffers
# the top counts its receive ports from its rx_clk ports, so these budgets count from the pin
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 0.52]
against = "pin"

# chain 8's input counts from the core_clk pin, with the top's offset to its mean arrival and the strip
# buffer as its earliest arrival (40.6 ps at SS, 23.8 ps at FF)
[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.041, 0.3764]
against = "pin"

[[timing.port]]
name = ["scan_in[8]"]
modes = ["shift"]
input_ns = [0.041, 4.0]
against = "pin"

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["shift"]
input_pct = [0.0, 40.0]
against = "pin"

# the stream's t0 register at the top gets 470 ps. The status outputs feed the top's deskew restart
# cone with no register between, which took 542 ps from the pin in release 1.3's layout, so the top
# gets 693 ps of them and the partition keeps 220 ps
[[timing.port]]
name = ["sl_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.693]

[[timing.port]]
name = ["cf_*"]
modes = ["func"]
input_ns = [0.0, 0.52]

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

# crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "each raw reset enters two-flop reset synchronizers on the clocks that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_aligner.oof", "u_monitor.lof", "u_monitor.lom", "u_reset.write_reset", "u_reset.receive_reset", "u_overhead.acknowledge_rx"]
reason = "gray write pointer, receive status, the write side's and the receive side's resets and the snapshot acknowledge toggle, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
reason = "gray read pointer, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.hold_request"]
to = ["u_reset.u_hold_sync.stage1"]
reason = "the hold request, cf_hold, a receive-side reset owed after a lost clock or a write-side reset still owed, from its core_clk flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rx_divider"]
to = ["u_reset.u_divider_sync.stage1"]
reason = "the receive clock monitor's divider, sampled on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cf_oh_req"]
to = ["u_overhead.u_request_sync.stage1"]
reason = "the snapshot request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["cf_alarm_frames"]
to = ["u_alarm_frames_sync.stage1"]
reason = "the alarm count is quasi-static, so each bit settles through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "a fifo entry is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "other"
from = ["u_overhead.snapshot"]
reason = "the snapshot changes only between a request and its acknowledge, and software reads it only while the toggles agree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the partition alone, through the stop and reset orders, every word at the fifo's output checked
[[extra_bench]]
top = "lagos_slice_tb"
files = ["build/eco4/tb/lagos_slice_tb.sv"]
plusargs = ["+test=v6", "+test=core_reset", "+test=rx_reset", "+test=stop", "+test=edges", "+test=resets", "+test=sweep", "+test=owed_hold"]

# release 1.3's partition is the outline: its ports, pins and their order stay, so release 1.6 drops in.
# Release 1.3 kept release 1.0's pins.
[frozen]
start = "build/lagos_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
