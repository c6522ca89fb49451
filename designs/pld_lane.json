{
  "top": "pld_lane",
  "files": [
    "rtl/pld_pkg.sv",
    "rtl/pld_byte_select.sv",
    "rtl/pld_rank_byte.sv",
    "rtl/pld_word_rank.sv",
    "rtl/pld_fill_sampler.sv",
    "rtl/pld_sram_256x128.sv",
    "rtl/pld_sram_256x64.sv",
    "rtl/pld_lane_buffer.sv",
    "rtl/pld_lane_pointers.sv",
    "rtl/pld_select.sv",
    "rtl/pld_unpack.sv",
    "rtl/pld_merge.sv",
    "rtl/pld_lane_ctrl.sv",
    "rtl/pld_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pld_tb",
    "files": [
      "rtl/pld_sync.sv",
      "rtl/pld_reset_sync.sv",
      "rtl/pld_clock_gate.sv",
      "rtl/pld_clamp.sv",
      "rtl/pld_relay.sv",
      "rtl/pld_fill.sv",
      "rtl/pld_desc_table.sv",
      "rtl/pld_dispatch.sv",
      "rtl/pld_collect.sv",
      "rtl/pld_power_seq.sv",
      "rtl/pld_top.sv",
      "tb/pld_tb_bus.sv",
      "tb/pld_tb_pkg.sv",
      "tb/pld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=skip_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=gaps",
      "+test=races",
      "+test=power",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=idle",
      "+test=stream_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pld_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pld_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
