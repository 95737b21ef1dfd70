{
  "top": "pdcch_frontend",
  "files": [
    "build/1g2/src/rtl/pdcch_pkg.sv",
    "build/1g2/src/rtl/aggressor_solver.sv",
    "build/1g2/src/rtl/canceller.sv",
    "build/1g2/src/rtl/candidate_combiner.sv",
    "build/1g2/src/rtl/clock_gate.sv",
    "build/1g2/src/rtl/config_shadow.sv",
    "build/1g2/src/rtl/crs_sequence.sv",
    "build/1g2/src/rtl/epdcch_walker.sv",
    "build/1g2/src/rtl/equalizer_control.sv",
    "build/1g2/src/rtl/equalizer_lane.sv",
    "build/1g2/src/rtl/gold_advance.sv",
    "build/1g2/src/rtl/gold_jump.sv",
    "build/1g2/src/rtl/input_side.sv",
    "build/1g2/src/rtl/joint_estimator.sv",
    "build/1g2/src/rtl/llr_gather.sv",
    "build/1g2/src/rtl/pdcch_frontend.sv",
    "build/1g2/src/rtl/phase_sequencer.sv",
    "build/1g2/src/rtl/pilot_generator.sv",
    "build/1g2/src/rtl/rate_dematcher.sv",
    "build/1g2/src/rtl/reciprocal.sv",
    "build/1g2/src/rtl/reg_map_builder.sv",
    "build/1g2/src/rtl/register_file.sv",
    "build/1g2/src/rtl/search_space.sv",
    "build/1g2/src/rtl/serving_writer.sv",
    "build/1g2/src/rtl/soft_buffer.sv",
    "build/1g2/src/rtl/soft_output_buffer.sv",
    "build/1g2/src/rtl/sram_256x128.sv",
    "build/1g2/src/rtl/sram_256x256.sv",
    "build/1g2/src/rtl/synchronizer.sv",
    "build/1g2/src/rtl/tone_input.sv",
    "build/1g2/src/rtl/tone_write_queue.sv",
    "build/1g2/src/tb/invariants/candidate_request_check.sv",
    "build/1g2/src/tb/invariants/map_start_check.sv",
    "build/1g2/src/tb/invariants/preparation_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/1g2/src/tb/models/fakeram7_256x256.sv",
      "build/1g2/src/tb/models/fakeram_256x128.sv",
      "build/1g2/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/1g2/src/tb/pdcch_frontend_tb.sv"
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
  "model": "build/1g2/src/model/frontend.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade_1g2/config.mk",
    "sdc": [
      "grade_1g2/pdcch_frontend_1g2_flow.sdc"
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