{
  "top": "capricorn_lds",
  "files": [
    "build/eco/rtl/lds_pkg.sv",
    "build/eco/rtl/capricorn_lds.sv",
    "build/eco/rtl/lds_cfg_cdc.sv",
    "build/eco/rtl/lds_clock_gate.sv",
    "build/eco/rtl/lds_compute.sv",
    "build/eco/rtl/lds_field_builder.sv",
    "build/eco/rtl/lds_field_fetch.sv",
    "build/eco/rtl/lds_kernel_cdc.sv",
    "build/eco/rtl/lds_lane.sv",
    "build/eco/rtl/lds_laser_link.sv",
    "build/eco/rtl/lds_mac_slice.sv",
    "build/eco/rtl/lds_pass.sv",
    "build/eco/rtl/lds_pixel_in.sv",
    "build/eco/rtl/lds_pixel_out.sv",
    "build/eco/rtl/lds_regs.sv",
    "build/eco/rtl/lds_reset_sync.sv",
    "build/eco/rtl/lds_sequencer.sv",
    "build/eco/rtl/lds_solver.sv",
    "build/eco/rtl/lds_sram_field.sv",
    "build/eco/rtl/lds_sram_kernel.sv",
    "build/eco/rtl/lds_sram_power.sv",
    "build/eco/rtl/lds_sram_stats.sv",
    "build/eco/rtl/lds_stats.sv",
    "build/eco/rtl/lds_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capricorn_lds_tb",
    "files": [
      "build/eco/tb/capricorn_lds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=solve",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cdc_reset",
      "+test=kernel",
      "+test=registers",
      "+test=skip",
      "+test=cut",
      "+test=random_start +seed=1",
      "+test=latency_restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lds_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sram/fakeram7_64x256.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sram/fakeram7_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sram/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/capricorn_lds_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
