{
  "top": "pipal_tja",
  "files": [
    "rtl/tja_sync.sv",
    "rtl/tja_reset_sync.sv",
    "rtl/tja_clock_gate.sv",
    "rtl/tja_cell.sv",
    "rtl/tja_keybuf.sv",
    "rtl/tja_ingress.sv",
    "rtl/tja_seq.sv",
    "rtl/tja_bcast.sv",
    "rtl/tja_grid.sv",
    "rtl/tja_rowfifo.sv",
    "rtl/tja_merge.sv",
    "rtl/tja_pairbuf.sv",
    "rtl/tja_egress.sv",
    "rtl/tja_cdc.sv",
    "rtl/tja_ring.sv",
    "rtl/pipal_tja.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pipal_tja_tb",
    "files": [
      "model/tja_model.sv",
      "tb/tja_tb_random_pkg.sv",
      "tb/tja_tb_stimulus_pkg.sv",
      "tb/tja_tb_model_check_pkg.sv",
      "tb/tja_tb_if.sv",
      "tb/tja_tb_env_pkg.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.sv",
      "tb/cells/ICGx3_ASAP7_75t_R.sv",
      "tb/cells/ICGx4_ASAP7_75t_R.sv",
      "tb/cells/ICGx5_ASAP7_75t_R.sv",
      "tb/pipal_tja_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=egress_half",
      "+test=operators,filter",
      "+test=partial,late_outer",
      "+test=burst",
      "+test=two_row",
      "+test=merge_next",
      "+test=core_reset",
      "+test=core_reset +ring_period_ns=12",
      "+test=ring_reset",
      "+test=job_end",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tja_model.sv",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
