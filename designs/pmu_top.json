{
  "top": "pmu_top",
  "files": [
    "rtl/pmu_pkg.sv",
    "rtl/pmu_clock_gate.sv",
    "rtl/pmu_counter.sv",
    "rtl/pmu_tile_slice.sv",
    "rtl/pmu_group.sv",
    "rtl/pmu_tile_regs.sv",
    "rtl/pmu_tile_trigger.sv",
    "rtl/pmu_tile_ring.sv",
    "rtl/pmu_tile.sv",
    "rtl/pmu_sync.sv",
    "rtl/pmu_record_ram.sv",
    "rtl/pmu_record_fifo.sv",
    "rtl/pmu_timebase.sv",
    "rtl/pmu_trigger.sv",
    "rtl/pmu_ring_rx.sv",
    "rtl/pmu_packer.sv",
    "rtl/pmu_axi_writer.sv",
    "rtl/pmu_cfg_stage.sv",
    "rtl/pmu_revision.sv",
    "rtl/pmu_ahb_slave.sv",
    "rtl/pmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "tref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmu_top_tb",
    "files": [
      "model/pmu_ref_pkg.sv",
      "tb/pmu_stim_pkg.sv",
      "tb/pmu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_tref+fifo",
      "+test=reset_both",
      "+test=skip",
      "+test=axi",
      "+test=full",
      "+test=config",
      "+test=registers",
      "+test=fill",
      "+test=fill_meet",
      "+test=reset_both+writer +seed=3 +reset_cycles=8 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pmu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "pmu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmu_top/config.mk",
    "sdc": [
      "constraints/pmu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
