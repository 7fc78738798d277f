{
  "top": "weisshorn_rns",
  "files": [
    "rtl/rns_pkg.sv",
    "rtl/rns_axil_regs.sv",
    "rtl/rns_booth_encode.sv",
    "rtl/rns_booth_rows.sv",
    "rtl/rns_clock_gate.sv",
    "rtl/rns_cmd_core.sv",
    "rtl/rns_const_bank.sv",
    "rtl/rns_correction.sv",
    "rtl/rns_crossbar.sv",
    "rtl/rns_csa_tree.sv",
    "rtl/rns_data_bank.sv",
    "rtl/rns_engine.sv",
    "rtl/rns_lane.sv",
    "rtl/rns_load_unpacker.sv",
    "rtl/rns_mont_reduce.sv",
    "rtl/rns_mul28.sv",
    "rtl/rns_reset_sync.sv",
    "rtl/rns_result_packer.sv",
    "rtl/rns_row_register.sv",
    "rtl/rns_sync_2ff.sv",
    "rtl/weisshorn_rns.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.887,
      "target_ns": 1.887
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weisshorn_rns_tb",
    "files": [
      "tb/rns_bench_pkg.sv",
      "tb/weisshorn_rns_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes6"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3 +core_ns=1.887",
      "+test=commits +seed=1",
      "+test=commits +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rns_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_coefficient_minus_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A high speed coprocessor for elliptic curve, section Hardware architecture"
    ]
  }
}
