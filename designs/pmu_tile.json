{
  "top": "pmu_tile",
  "files": [
    "rtl/pmu_pkg.sv",
    "rtl/pmu_clock_gate.sv",
    "rtl/pmu_counter.sv",
    "rtl/pmu_tile_slice.sv",
    "rtl/pmu_group.sv",
    "rtl/pmu_tile_regs.sv",
    "rtl/pmu_tile_trigger.sv",
    "rtl/pmu_tile_ring.sv",
    "rtl/pmu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pmu_tile_tb",
    "files": [
      "model/pmu_ref_pkg.sv",
      "tb/pmu_stim_pkg.sv",
      "tb/pmu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=count",
      "+test=peak",
      "+test=skip",
      "+test=config",
      "+test=ring",
      "+test=reset",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=upper",
      "+test=drain"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pmu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmu_tile/config.mk",
    "sdc": [
      "constraints/pmu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
