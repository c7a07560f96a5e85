{
  "top": "lagos_slice",
  "files": [
    "rtl/lagos_pkg.sv",
    "rtl/lagos_sync.sv",
    "rtl/lagos_reset_sync.sv",
    "rtl/lagos_clock_gate.sv",
    "rtl/slice_aligner.sv",
    "rtl/slice_descrambler.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_monitor.sv",
    "rtl/slice_overhead.sv",
    "rtl/slice_reset.sv",
    "rtl/lagos_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lagos_dmx_tb",
    "files": [
      "rtl/lagos_deskew_ram.sv",
      "rtl/dmx_clock_control.sv",
      "rtl/dmx_crossbar.sv",
      "rtl/dmx_datapath.sv",
      "rtl/dmx_deskew.sv",
      "rtl/dmx_gmp.sv",
      "rtl/dmx_lanes.sv",
      "rtl/dmx_overhead.sv",
      "rtl/dmx_reg_port.sv",
      "rtl/dmx_regs.sv",
      "rtl/dmx_slot_counter.sv",
      "rtl/lagos_dmx.sv",
      "tb/tb_pkg.sv",
      "tb/tb_slice_source.sv",
      "tb/tb_reg_host.sv",
      "tb/tb_lane_monitor.sv",
      "tb/lagos_dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=skew +seed=2",
      "+test=realign",
      "+test=service",
      "+test=regs",
      "+test=gmp",
      "+test=omfi",
      "+test=resets",
      "+test=live_add",
      "+test=crossings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lagos_slice/config.mk",
    "sdc": [
      "constraints/lagos_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interfaces for the optical transport network, ITU-T G.709"
    ]
  }
}
