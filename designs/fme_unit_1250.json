{
  "top": "fme_unit",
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
    "rtl/fme_engine.sv",
    "rtl/fme_dispatch.sv",
    "rtl/fme_fill.sv",
    "rtl/fme_result_arbiter.sv",
    "rtl/fme_ring.sv",
    "rtl/fme_unit.sv"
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
    "top": "fme_unit_tb",
    "files": [
      "tb/fme_ref_pkg.sv",
      "tb/fme_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput +seed=1",
      "+test=release_trickle +seed=2",
      "+test=release_pause +seed=3",
      "+test=release_odd_area +seed=4",
      "+test=release_order +seed=5",
      "+test=held_job +seed=6",
      "+test=reset_mid_fill +seed=7",
      "+test=reset_mid_traffic +seed=8",
      "+test=reset_job +seed=9",
      "+test=reset_weights +seed=10",
      "+test=weights_mid_job +seed=11",
      "+test=fill_tags +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fme_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/fme_unit.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
