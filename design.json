{
  "top": "aoa",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/srs_ingest.sv",
    "rtl/cov_bank.sv",
    "rtl/cov_accumulator.sv",
    "rtl/dsp_port.sv",
    "rtl/normalizer.sv",
    "rtl/scan_bank.sv",
    "rtl/manifold_bank.sv",
    "rtl/manifold_store.sv",
    "rtl/scan_sequencer.sv",
    "rtl/qf_lane.sv",
    "rtl/qf_array.sv",
    "rtl/qf_final.sv",
    "rtl/peak_tracker.sv",
    "rtl/reg_bank.sv",
    "rtl/reg_interface.sv",
    "rtl/aoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aoa_tb",
    "files": [
      "tb/aoa_tb_pkg.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capon_deadlock +seed=1",
      "+test=backpressure_norm_stall +seed=1",
      "+test=minus2048 +seed=1",
      "+test=framing +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=release_sweep +seed=1",
      "+test=reset_start +seed=1",
      "+test=basic_bounds +seed=1",
      "+test=saturate +seed=1",
      "+test=cases +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_point_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
