{
  "top": "pld_top",
  "files": [
    "build/pld_top_eco/src/rtl/pld_pkg.sv",
    "build/pld_top_eco/src/rtl/pld_byte_select.sv",
    "build/pld_top_eco/src/rtl/pld_rank_byte.sv",
    "build/pld_top_eco/src/rtl/pld_word_rank.sv",
    "build/pld_top_eco/src/rtl/pld_fill_sampler.sv",
    "build/pld_top_eco/src/rtl/pld_sram_256x128.sv",
    "build/pld_top_eco/src/rtl/pld_sram_256x64.sv",
    "build/pld_top_eco/src/rtl/pld_lane_buffer.sv",
    "build/pld_top_eco/src/rtl/pld_lane_pointers.sv",
    "build/pld_top_eco/src/rtl/pld_select.sv",
    "build/pld_top_eco/src/rtl/pld_unpack.sv",
    "build/pld_top_eco/src/rtl/pld_merge.sv",
    "build/pld_top_eco/src/rtl/pld_lane_ctrl.sv",
    "build/pld_top_eco/src/rtl/pld_lane.sv",
    "build/pld_top_eco/src/rtl/pld_sync.sv",
    "build/pld_top_eco/src/rtl/pld_reset_sync.sv",
    "build/pld_top_eco/src/rtl/pld_clock_gate.sv",
    "build/pld_top_eco/src/rtl/pld_clamp.sv",
    "build/pld_top_eco/src/rtl/pld_relay.sv",
    "build/pld_top_eco/src/rtl/pld_fill.sv",
    "build/pld_top_eco/src/rtl/pld_desc_table.sv",
    "build/pld_top_eco/src/rtl/pld_dispatch.sv",
    "build/pld_top_eco/src/rtl/pld_collect.sv",
    "build/pld_top_eco/src/rtl/pld_power_seq.sv",
    "build/pld_top_eco/src/rtl/pld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pm_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pld_tb",
    "files": [
      "build/pld_top_eco/src/tb/pld_tb_bus.sv",
      "build/pld_top_eco/src/tb/pld_tb_pkg.sv",
      "build/pld_top_eco/src/tb/pld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=fill_progress"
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
    },
    {
      "name": "pld_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pld_top_func.sdc"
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
