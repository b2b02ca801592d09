{
  "top": "nbic_port",
  "files": [
    "rtl/nbic_pkg.sv",
    "rtl/common/nbic_sync.sv",
    "rtl/common/nbic_reset_sync.sv",
    "rtl/port/nbic_port_regs.sv",
    "rtl/port/nbic_nco.sv",
    "rtl/port/nbic_lock_detector.sv",
    "rtl/port/nbic_tone_slot.sv",
    "rtl/port/nbic_subtract_slice.sv",
    "rtl/port/nbic_capture_writer.sv",
    "rtl/port/nbic_port.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_rx",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    }
  ],
  "reset": {
    "port": "rst_rx_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nbic_port_tb",
    "files": [
      "model/nbic_model_pkg.sv",
      "tb/nbic_port_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "plusargs": [
      "+test=track +seed=1",
      "+test=track +seed=2",
      "+test=acquire +seed=1",
      "+test=acquire +seed=2",
      "+test=acquire_large +seed=1",
      "+test=lock +seed=1",
      "+test=capture +seed=1",
      "+test=access +seed=1",
      "+test=offer +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=saturate +seed=1"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/nbic_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/nbic_port.tcl",
    "sdc": [
      "constraints/nbic_port.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
