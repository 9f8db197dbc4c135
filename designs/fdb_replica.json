{
  "top": "fdb_replica",
  "files": [
    "rtl/common/fdb_pkg.sv",
    "rtl/common/fdb_hash_pkg.sv",
    "rtl/common/fdb_clock_gate.sv",
    "rtl/common/fdb_reset_sync.sv",
    "rtl/common/fdb_sram_256x32.sv",
    "rtl/common/fdb_sram_256x64.sv",
    "rtl/common/fdb_sync.sv",
    "rtl/replica/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdb_tb",
    "files": [
      "rtl/central/*.sv",
      "rtl/top/*.sv",
      "tb/fdb_tb_pkg.sv",
      "tb/fdb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=learn +seed=2 +half=1",
      "+test=spill +seed=3",
      "+test=table_ops +seed=4",
      "+test=full +seed=5",
      "+test=ring +seed=6 +slice=5 +counter_clear",
      "+test=flush +seed=7",
      "+test=parity +seed=8",
      "+test=held +seed=9",
      "+test=reset_core +seed=10 +half=1",
      "+test=reset_ring +seed=11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "instance": "dut.u_rep0"
  },
  "spec": "doc/spec.rst",
  "model": "model/fdb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdb_replica/config.mk",
    "sdc": [
      "flow/fdb_replica/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
