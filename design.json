{
  "top": "chert_cac",
  "files": [
    "rtl/cac_clock_gate.sv",
    "rtl/cac_sync.sv",
    "rtl/cac_line_ram.sv",
    "rtl/cac_grid_ram.sv",
    "rtl/cac_config.sv",
    "rtl/cac_input.sv",
    "rtl/cac_pipe_ctrl.sv",
    "rtl/cac_line_buffer.sv",
    "rtl/cac_window.sv",
    "rtl/cac_gather.sv",
    "rtl/cac_grid_interp.sv",
    "rtl/cac_resample.sv",
    "rtl/cac_detail.sv",
    "rtl/cac_output.sv",
    "rtl/chert_cac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chert_cac_tb",
    "files": [
      "tb/tb_vectors_pkg.sv",
      "tb/tb_input_driver.sv",
      "tb/tb_ready_generator.sv",
      "tb/tb_output_scoreboard.sv",
      "tb/tb_port_checker.sv",
      "tb/chert_cac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=output_toggle",
      "+test=even_stall",
      "+test=reset",
      "+test=malformed",
      "+test=edges",
      "+test=grid_config",
      "+test=short_lines"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/chert_cac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
