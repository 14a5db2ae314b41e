{
  "top": "ktc_top",
  "files": [
    "rtl/ktc_pkg.sv",
    "rtl/ktc_a_feeder.sv",
    "rtl/ktc_accum.sv",
    "rtl/ktc_align.sv",
    "rtl/ktc_b_network.sv",
    "rtl/ktc_clock_div.sv",
    "rtl/ktc_clock_gate.sv",
    "rtl/ktc_csa.sv",
    "rtl/ktc_drain.sv",
    "rtl/ktc_exp_max.sv",
    "rtl/ktc_lane.sv",
    "rtl/ktc_loader.sv",
    "rtl/ktc_regs.sv",
    "rtl/ktc_reset_sync.sv",
    "rtl/ktc_result_chain.sv",
    "rtl/ktc_round.sv",
    "rtl/ktc_sequencer.sv",
    "rtl/ktc_split_mul.sv",
    "rtl/ktc_sram.sv",
    "rtl/ktc_tile.sv",
    "rtl/ktc_top.sv",
    "rtl/ktc_tree.sv",
    "rtl/ktc_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ktc_tb",
    "files": [
      "tb/ktc_axil_master.sv",
      "tb/ktc_load_driver.sv",
      "tb/ktc_result_monitor.sv",
      "tb/ktc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 66,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=faults_permanent",
      "+test=faults_mixed",
      "+test=directed",
      "+test=resets +seed=1",
      "+test=protocol +seed=1",
      "+test=registers +seed=1",
      "+test=inject_passes +seed=1",
      "+test=load_buffer +seed=1",
      "+test=infinities +seed=1",
      "+test=edge_cases +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ktc_model.py",
  "macros": [
    "fakeram7_256x256",
    "ktc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ktc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "gemm_cycles_at_16_lanes",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
