{
  "top": "hazelwood_egq",
  "files": [
    "rtl/egq_sync.v",
    "rtl/egq_reset_sync.v",
    "rtl/egq_icg.v",
    "rtl/egq_secded_enc.v",
    "rtl/egq_secded_dec.v",
    "rtl/egq_ram_128x64.v",
    "rtl/egq_ram_64x64.v",
    "rtl/egq_ingress.v",
    "rtl/egq_line_alloc.v",
    "rtl/egq_config.v",
    "rtl/egq_write.v",
    "rtl/egq_entry_table.v",
    "rtl/egq_credit.v",
    "rtl/egq_sched.v",
    "rtl/egq_read.v",
    "rtl/egq_aon.v",
    "rtl/egq_clock_ctrl.v",
    "rtl/hazelwood_egq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "aon_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aon_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_hazelwood_egq",
    "files": ["tests/tb/tb_hazelwood_egq.sv"],
    "inc": ["tests/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=latency",
      "+test=idle",
      "+test=partial",
      "+test=ordering",
      "+test=credits",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_aon",
      "+test=sleep,sleep_regrant,sleep_regrant_idle,sleep_reset_core"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/tb/egq_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
