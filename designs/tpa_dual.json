{
  "top": "tpa_dual",
  "files": [
    "rtl/tpa_pkg.sv",
    "rtl/tpa.sv",
    "rtl/tpa_axi.sv",
    "rtl/tpa_buffer.sv",
    "rtl/tpa_buffer_ram.sv",
    "rtl/tpa_capture.sv",
    "rtl/tpa_clock_gate.sv",
    "rtl/tpa_coef_port.sv",
    "rtl/tpa_error_unit.sv",
    "rtl/tpa_error_unit_accumulate.sv",
    "rtl/tpa_error_unit_bin.sv",
    "rtl/tpa_error_unit_error.sv",
    "rtl/tpa_lag_array.sv",
    "rtl/tpa_lag_array_accumulate.sv",
    "rtl/tpa_lag_array_cell.sv",
    "rtl/tpa_lag_array_correlator.sv",
    "rtl/tpa_lag_array_multiplier.sv",
    "rtl/tpa_reset_sync.sv",
    "rtl/tpa_sequencer.sv",
    "rtl/tpa_solver.sv",
    "rtl/tpa_solver_control.sv",
    "rtl/tpa_solver_fma.sv",
    "rtl/tpa_solver_int2fp.sv",
    "rtl/tpa_solver_quantizer.sv",
    "rtl/tpa_solver_rsqrt_table.sv",
    "rtl/tpa_solver_seed.sv",
    "rtl/tpa_store_ram.sv",
    "rtl/tpa_register_slice.sv",
    "rtl/tpa_dual.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpa_dual_tb",
    "files": [
      "tb/tpa_tb_pkg.sv",
      "tb/tpa_tb_channel.sv",
      "tb/tpa_dual_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=concurrent",
      "+test=stalled +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tpa"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpa_dual/Makefile",
    "sdc": [
      "flow/constraints/tpa_dual_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
