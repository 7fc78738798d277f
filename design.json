{
  "top": "weisshorn_rns",
  "files": [
    "build/src/rtl/rns_pkg.sv",
    "build/src/rtl/rns_axil_regs.sv",
    "build/src/rtl/rns_booth_encode.sv",
    "build/src/rtl/rns_booth_rows.sv",
    "build/src/rtl/rns_clock_gate.sv",
    "build/src/rtl/rns_cmd_core.sv",
    "build/src/rtl/rns_const_bank.sv",
    "build/src/rtl/rns_correction.sv",
    "build/src/rtl/rns_crossbar.sv",
    "build/src/rtl/rns_csa_tree.sv",
    "build/src/rtl/rns_data_bank.sv",
    "build/src/rtl/rns_engine.sv",
    "build/src/rtl/rns_lane.sv",
    "build/src/rtl/rns_load_unpacker.sv",
    "build/src/rtl/rns_mont_reduce.sv",
    "build/src/rtl/rns_mul28.sv",
    "build/src/rtl/rns_reset_sync.sv",
    "build/src/rtl/rns_result_packer.sv",
    "build/src/rtl/rns_row_register.sv",
    "build/src/rtl/rns_sync_2ff.sv",
    "build/src/rtl/weisshorn_rns.sv"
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
      "build/src/tb/rns_bench_pkg.sv",
      "build/src/tb/weisshorn_rns_tb.sv"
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
