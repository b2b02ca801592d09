{
  "top": "nbic_top",
  "files": [
    "build/nbic_top_eco/src/rtl/nbic_pkg.sv",
    "build/nbic_top_eco/src/rtl/common/nbic_sync.sv",
    "build/nbic_top_eco/src/rtl/common/nbic_reset_sync.sv",
    "build/nbic_top_eco/src/rtl/common/nbic_clock_mux.sv",
    "build/nbic_top_eco/src/rtl/models/fakeregfile_128x64.sv",
    "build/nbic_top_eco/src/rtl/models/fakeram_256x64.sv",
    "build/nbic_top_eco/src/rtl/models/fakeram7_256x32.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_port_regs.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_nco.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_lock_detector.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_tone_slot.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_subtract_slice.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_capture_writer.sv",
    "build/nbic_top_eco/src/rtl/port/nbic_port.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_capture_buffer.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_state_ram.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_power_ram.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_rx_io.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_port_agent.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_cfg_engine.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_core_regs.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_cordic.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_goertzel.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_picker_front.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_picker_back.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_sweep_ctrl.sv",
    "build/nbic_top_eco/src/rtl/top/nbic_top.sv"
  ],
  "inc": [
    "build/nbic_top_eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_rx0",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx1",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx2",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx3",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx4",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx5",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx6",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "clk_rx7",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbic_top_tb",
    "files": [
      "build/nbic_top_eco/src/model/nbic_model_pkg.sv",
      "build/nbic_top_eco/src/tb/nbic_top_tb.sv"
    ],
    "inc": [
      "build/nbic_top_eco/src/rtl",
      "build/nbic_top_eco/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_min",
      "+test=capture",
      "+test=grid",
      "+test=clock_loss",
      "+test=picker",
      "+test=access_reset",
      "+test=track",
      "+test=reset_cycles"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "build/nbic_top_eco/src/model/nbic_model_pkg.sv",
  "macros": [
    "nbic_port",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/nbic_top.tcl",
    "sdc": [
      "constraints/nbic_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
