{
  "top": "rneq_slice",
  "files": [
    "rtl/rneq_clock_gate.sv",
    "rtl/rneq_lockup.sv",
    "rtl/rneq_sram.sv",
    "rtl/rneq_step.sv",
    "rtl/rneq_output.sv",
    "rtl/rneq_slice_weights.sv",
    "rtl/rneq_slice_capture.sv",
    "rtl/rneq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rneq_tb",
    "files": [
      "rtl/rneq_sync.sv",
      "rtl/rneq_reset_sync.sv",
      "rtl/rneq_clock_mux.sv",
      "rtl/rneq_scan_gate.sv",
      "rtl/rneq_revision.sv",
      "rtl/rneq_ahb.sv",
      "rtl/rneq_tap.sv",
      "rtl/rneq_mbist.sv",
      "rtl/rneq_window.sv",
      "rtl/rneq_slicer.sv",
      "rtl/rneq_capture.sv",
      "rtl/rneq_trainer.sv",
      "rtl/rneq_weight_ctrl.sv",
      "rtl/rneq_regs.sv",
      "rtl/rneq_top.sv",
      "tb/rneq_tb_model.sv",
      "tb/rneq_tb_ahb.sv",
      "tb/rneq_tb_stream.sv",
      "tb/rneq_tb_tap.sv",
      "tb/rneq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rneq_weights.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=stop_restart",
      "+test=switch",
      "+test=train",
      "+test=contend",
      "+test=saturate",
      "+test=resets",
      "+test=ahb_map",
      "+test=tap",
      "+test=abort",
      "+test=datapath"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rneq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rneq_slice.cfg.tcl",
    "sdc": [
      "constraints/rneq_slice_func.sdc"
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