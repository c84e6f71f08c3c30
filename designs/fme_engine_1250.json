{
  "top": "fme_engine",
  "files": [
    "rtl/fme_sync.sv",
    "rtl/fme_reset_ctrl.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_sram_window.sv",
    "rtl/fme_sram_source.sv",
    "rtl/ring_hop.sv",
    "rtl/ring_counter_sync.sv",
    "rtl/eng_cost.sv",
    "rtl/eng_hf_chroma_taps.sv",
    "rtl/eng_hf_luma_taps.sv",
    "rtl/eng_hfilter.sv",
    "rtl/eng_ring_node.sv",
    "rtl/eng_satd.sv",
    "rtl/eng_sequencer.sv",
    "rtl/eng_vf_chroma_taps.sv",
    "rtl/eng_vf_luma_taps.sv",
    "rtl/eng_vf_round.sv",
    "rtl/eng_vfilter.sv",
    "rtl/eng_win_aligner.sv",
    "rtl/eng_win_walker.sv",
    "rtl/eng_window.sv",
    "rtl/fme_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fme_engine_tb",
    "files": [
      "tb/fme_ref_pkg.sv",
      "tb/fme_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=clamp +seed=4",
      "+test=held +seed=5",
      "+test=collide +seed=6",
      "+test=weights +seed=7",
      "+test=reset_main +seed=8 +verilator+rand+reset+2",
      "+test=reset_weights +seed=9",
      "+test=reset_ring +seed=10 +verilator+rand+reset+2",
      "+test=reset_both +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/fme_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
