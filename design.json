{
  "top": "rbe_top",
  "files": [
    "rtl/rbe_gf_pkg.sv",
    "rtl/rbe_clock_gate.sv",
    "rtl/rbe_reset_sync.sv",
    "rtl/rbe_sram_256x128.sv",
    "rtl/rbe_slice_input.sv",
    "rtl/rbe_fold_term.sv",
    "rtl/rbe_bank_arbiter.sv",
    "rtl/rbe_bank.sv",
    "rtl/rbe_row_valid.sv",
    "rtl/rbe_slice_fold.sv",
    "rtl/rbe_solve.sv",
    "rtl/rbe_slice_output.sv",
    "rtl/rbe_drain.sv",
    "rtl/rbe_slice_ctrl.sv",
    "rtl/rbe_slice.sv",
    "rtl/rbe_sync.sv",
    "rtl/rbe_sram_256x64.sv",
    "rtl/rbe_sram_256x32.sv",
    "rtl/rbe_reg_port.sv",
    "rtl/rbe_csr.sv",
    "rtl/rbe_desc_queue.sv",
    "rtl/rbe_mapper.sv",
    "rtl/rbe_read_issue.sv",
    "rtl/rbe_tracker.sv",
    "rtl/rbe_gf_coef.sv",
    "rtl/rbe_crossbar.sv",
    "rtl/rbe_spare_path.sv",
    "rtl/rbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rbe_tb",
    "files": ["tb/models/*.sv", "tb/rbe_tb_pkg.sv", "tb/rbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle",
      "+test=losses",
      "+test=crossing",
      "+test=stream_drain",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=outcomes",
      "+test=random +seed=7",
      "+test=completion_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbe_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "rbe_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/rbe_top/setup.tcl", "sdc": ["constraints/rbe_top_func.sdc"]},
  "goal": {"figure": "bench_rebuild_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
