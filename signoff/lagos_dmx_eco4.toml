# the top of release 1.6: release 1.5's RTL with ECO 4's repairs, laid out again on release 1.6's partition
include = "signoff/lagos_dmx_eco4.limits.toml"
design = "designs/lagos_dmx_eco4.json"
patience = 4

[files]
synth = "build/eco4/lagos_dmx/synth/lagos_dmx.v"
def = "build/eco4/lagos_dmx/6_final.def"
gds = "build/eco4/lagos_dmx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lagos_dmx.sdc"]
vars = { LAGOS_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lagos_dmx.sdc"]
vars = { LAGOS_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "lagos_slice"
lef = "build/eco4/lagos_slice/abstract/lagos_slice.lef"
gds = "build/eco4/lagos_slice/6_final.gds"
lib = { slow = "build/eco4/lagos_slice/abstract/lagos_slice_slow.lib", typical = "build/eco4/lagos_slice/abstract/lagos_slice_typical.lib", fast = "build/eco4/lagos_slice/abstract/lagos_slice_fast.lib" }
report = "build/signoff/lagos_slice_eco4/report.json"

# write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field reaches above bit 15 (JC_REJECT's write-one-clear bits 15:0 are the widest), so nothing reads the upper write data bits"

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_slice*.core_rst_n", "u_slice*.rx_rst_n"]
modes = ["func"]
reason = "each partition takes its raw resets into its own reset synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset enters two-flop reset synchronizers on the clocks that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.acknowledge_toggle"]
reason = "the register port's request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_core_reset_sync.stage2_n"]
to = ["u_reg_port.u_core_reset_sync.stage1"]
reason = "the synchronized core reset clears the register port's handshake on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_data"]
reason = "write, address and data are held while the request toggle crosses, and taken when it has"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_hold"]
reason = "read data is held while the acknowledge toggle crosses, and taken when it has"

[[crossing]]
scheme = "other"
from = ["u_regs.oh_request", "u_regs.alarm_frames"]
to = ["u_slice*.cf_oh_req", "u_slice*.cf_alarm_frames"]
reason = "each partition takes these into its receive clock through its own synchronizers, which its own sign-off checks. The partition takes cf_hold into a core_clk flop, so the hold is a synchronous core_clk path here"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
