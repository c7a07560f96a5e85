{
  "top": "lagos_dmx",
  "files": [
    "build/eco4/rtl/lagos_pkg.sv",
    "build/eco4/rtl/lagos_sync.sv",
    "build/eco4/rtl/lagos_reset_sync.sv",
    "build/eco4/rtl/lagos_clock_gate.sv",
    "build/eco4/rtl/slice_aligner.sv",
    "build/eco4/rtl/slice_descrambler.sv",
    "build/eco4/rtl/slice_fifo.sv",
    "build/eco4/rtl/slice_monitor.sv",
    "build/eco4/rtl/slice_overhead.sv",
    "build/eco4/rtl/slice_reset.sv",
    "build/eco4/rtl/lagos_slice.sv",
    "build/eco4/rtl/lagos_deskew_ram.sv",
    "build/eco4/rtl/dmx_clock_control.sv",
    "build/eco4/rtl/dmx_crossbar.sv",
    "build/eco4/rtl/dmx_datapath.sv",
    "build/eco4/rtl/dmx_deskew.sv",
    "build/eco4/rtl/dmx_gmp.sv",
    "build/eco4/rtl/dmx_lanes.sv",
    "build/eco4/rtl/dmx_overhead.sv",
    "build/eco4/rtl/dmx_reg_port.sv",
    "build/eco4/rtl/dmx_regs.sv",
    "build/eco4/rtl/dmx_slot_counter.sv",
    "build/eco4/rtl/lagos_dmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lagos_dmx_tb",
    "files": [
      "build/eco4/tb/tb_pkg.sv",
      "build/eco4/tb/tb_slice_source.sv",
      "build/eco4/tb/tb_reg_host.sv",
      "build/eco4/tb/tb_lane_monitor.sv",
      "build/eco4/tb/lagos_dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=jc_reject",
      "+test=crossings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "lagos_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lagos_dmx_eco4/config.mk",
    "sdc": [
      "constraints/lagos_dmx.sdc"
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
