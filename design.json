{
  "top": "talca_wfs_pair",
  "files": [
    "rtl/talca_accumulator.sv",
    "rtl/talca_clock_gate.sv",
    "rtl/talca_coef_buffer.sv",
    "rtl/talca_dot_unit.sv",
    "rtl/talca_gain_estimator.sv",
    "rtl/talca_mode_table.sv",
    "rtl/talca_output_unit.sv",
    "rtl/talca_pixel_port.sv",
    "rtl/talca_reciprocal.sv",
    "rtl/talca_regfile_128x64.sv",
    "rtl/talca_regs.sv",
    "rtl/talca_reset_sync.sv",
    "rtl/talca_result_chain.sv",
    "rtl/talca_ring_node.sv",
    "rtl/talca_slope_unit.sv",
    "rtl/talca_sram_256x128.sv",
    "rtl/talca_sram_256x64.sv",
    "rtl/talca_sync.sv",
    "rtl/talca_wfs.sv",
    "rtl/talca_wfs_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "talca_wfs_pair_tb",
    "files": [
      "tb/talca_wfs_tb_pkg.sv",
      "tb/talca_wfs_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +node=0",
      "+test=upstream +seed=2 +node=1",
      "+test=stalls +seed=3 +node=0",
      "+test=ring +seed=4 +node=1",
      "+test=cases +seed=5 +node=0",
      "+test=corners +seed=6 +node=1",
      "+test=realign +seed=7 +node=0",
      "+test=resets +seed=8 +node=1",
      "+test=gain +seed=9 +node=0",
      "+test=overflow +seed=10 +node=0",
      "+test=pairing +seed=11 +node=1",
      "+test=capture +seed=12 +node=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/talca_wfs.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "talca_wfs"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/talca_wfs_pair/config.mk",
    "sdc": [
      "flow/talca_wfs_pair/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
