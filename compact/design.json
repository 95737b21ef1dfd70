{
  "top": "pdcch_frontend",
  "files": [
    "build/compact/src/rtl/pdcch_pkg.sv",
    "build/compact/src/rtl/aggressor_solver.sv",
    "build/compact/src/rtl/canceller.sv",
    "build/compact/src/rtl/candidate_combiner.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/config_shadow.sv",
    "build/compact/src/rtl/crs_sequence.sv",
    "build/compact/src/rtl/epdcch_walker.sv",
    "build/compact/src/rtl/equalizer_control.sv",
    "build/compact/src/rtl/equalizer_lane.sv",
    "build/compact/src/rtl/gold_advance.sv",
    "build/compact/src/rtl/gold_jump.sv",
    "build/compact/src/rtl/input_side.sv",
    "build/compact/src/rtl/joint_estimator.sv",
    "build/compact/src/rtl/llr_gather.sv",
    "build/compact/src/rtl/pdcch_frontend.sv",
    "build/compact/src/rtl/phase_sequencer.sv",
    "build/compact/src/rtl/pilot_generator.sv",
    "build/compact/src/rtl/rate_dematcher.sv",
    "build/compact/src/rtl/reciprocal.sv",
    "build/compact/src/rtl/reg_map_builder.sv",
    "build/compact/src/rtl/register_file.sv",
    "build/compact/src/rtl/search_space.sv",
    "build/compact/src/rtl/serving_writer.sv",
    "build/compact/src/rtl/soft_buffer.sv",
    "build/compact/src/rtl/soft_output_buffer.sv",
    "build/compact/src/rtl/sram_256x128.sv",
    "build/compact/src/rtl/sram_256x256.sv",
    "build/compact/src/rtl/synchronizer.sv",
    "build/compact/src/rtl/tone_input.sv",
    "build/compact/src/rtl/tone_write_queue.sv",
    "build/compact/src/tb/invariants/candidate_request_check.sv",
    "build/compact/src/tb/invariants/map_start_check.sv",
    "build/compact/src/tb/invariants/preparation_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdcch_frontend_tb",
    "files": [
      "build/compact/src/tb/models/fakeram7_256x256.sv",
      "build/compact/src/tb/models/fakeram_256x128.sv",
      "build/compact/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/compact/src/tb/pdcch_frontend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=aggressor_shifts",
      "+test=ahb_carrier",
      "+test=back_to_back",
      "+test=carrier_indicator",
      "+test=commit_during_phase",
      "+test=directed",
      "+test=epdcch_distributed",
      "+test=epdcch_localized",
      "+test=fabric_reset",
      "+test=random_ready",
      "+test=small_bandwidth",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact/src/model/frontend.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/config.mk",
    "sdc": [
      "compact/pdcch_frontend_compact_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivery_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}