{
  "top": "roatan_ism",
  "files": [
    "rtl/ism_aligner.v",
    "rtl/ism_clock_gate.v",
    "rtl/ism_counters.v",
    "rtl/ism_encoder.v",
    "rtl/ism_encoder_extract.v",
    "rtl/ism_encoder_lowest.v",
    "rtl/ism_encoder_pack.v",
    "rtl/ism_input_stage.v",
    "rtl/ism_key_queue.v",
    "rtl/ism_lane.v",
    "rtl/ism_lane_buffer.v",
    "rtl/ism_loader.v",
    "rtl/ism_loader_gather.v",
    "rtl/ism_loader_merge.v",
    "rtl/ism_loader_queue.v",
    "rtl/ism_merge.v",
    "rtl/ism_outbuf_ctrl.v",
    "rtl/ism_pair_state.v",
    "rtl/ism_reg_bridge.v",
    "rtl/ism_reg_file.v",
    "rtl/ism_sequencer.v",
    "rtl/ism_sram_256x128.v",
    "rtl/ism_sram_256x256.v",
    "rtl/ism_sram_64x256.v",
    "rtl/ism_sync.v",
    "rtl/ism_top_popcount16.v",
    "rtl/ism_top_sum16.v",
    "rtl/roatan_ism.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roatan_ism_tb",
    "files": [
      "tb/roatan_ism_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload +seed=2",
      "+test=sparse +seed=3",
      "+test=stalls +seed=4",
      "+test=overrun +seed=5",
      "+test=encoder +seed=6",
      "+test=order +seed=7",
      "+test=rst_fabric +seed=8",
      "+test=rst_reg +seed=9",
      "+test=rst_both +seed=10",
      "+test=merges +seed=11",
      "+test=regs +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ism_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "ism_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/roatan_ism/config.mk",
    "sdc": [
      "constraints/roatan_ism.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_container",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
