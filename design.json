{
  "top": "pdcch_frontend",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/aggressor_solver.sv",
    "rtl/canceller.sv",
    "rtl/candidate_combiner.sv",
    "rtl/clock_gate.sv",
    "rtl/config_shadow.sv",
    "rtl/crs_sequence.sv",
    "rtl/epdcch_walker.sv",
    "rtl/equalizer_control.sv",
    "rtl/equalizer_lane.sv",
    "rtl/gold_advance.sv",
    "rtl/gold_jump.sv",
    "rtl/input_side.sv",
    "rtl/joint_estimator.sv",
    "rtl/llr_gather.sv",
    "rtl/pdcch_frontend.sv",
    "rtl/phase_sequencer.sv",
    "rtl/pilot_generator.sv",
    "rtl/rate_dematcher.sv",
    "rtl/reciprocal.sv",
    "rtl/reg_map_builder.sv",
    "rtl/register_file.sv",
    "rtl/search_space.sv",
    "rtl/serving_writer.sv",
    "rtl/soft_buffer.sv",
    "rtl/soft_output_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/synchronizer.sv",
    "rtl/tone_input.sv",
    "rtl/tone_write_queue.sv",
    "tb/invariants/candidate_request_check.sv",
    "tb/invariants/map_start_check.sv",
    "tb/invariants/preparation_check.sv"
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
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/pdcch_frontend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=aggressor_shifts",
      "+test=ahb",
      "+test=back_to_back",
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
  "model": "model/frontend.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdcch_frontend_flow.sdc"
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
