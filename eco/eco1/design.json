{
  "top": "pdcch_frontend",
  "files": [
    "build/eco1/src/rtl/pdcch_pkg.sv",
    "build/eco1/src/rtl/aggressor_solver.sv",
    "build/eco1/src/rtl/canceller.sv",
    "build/eco1/src/rtl/candidate_combiner.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/config_shadow.sv",
    "build/eco1/src/rtl/crs_sequence.sv",
    "build/eco1/src/rtl/epdcch_walker.sv",
    "build/eco1/src/rtl/equalizer_control.sv",
    "build/eco1/src/rtl/equalizer_lane.sv",
    "build/eco1/src/rtl/gold_advance.sv",
    "build/eco1/src/rtl/gold_jump.sv",
    "build/eco1/src/rtl/input_side.sv",
    "build/eco1/src/rtl/joint_estimator.sv",
    "build/eco1/src/rtl/llr_gather.sv",
    "build/eco1/src/rtl/pdcch_frontend.sv",
    "build/eco1/src/rtl/phase_sequencer.sv",
    "build/eco1/src/rtl/pilot_generator.sv",
    "build/eco1/src/rtl/rate_dematcher.sv",
    "build/eco1/src/rtl/reciprocal.sv",
    "build/eco1/src/rtl/reg_map_builder.sv",
    "build/eco1/src/rtl/register_file.sv",
    "build/eco1/src/rtl/search_space.sv",
    "build/eco1/src/rtl/serving_writer.sv",
    "build/eco1/src/rtl/soft_buffer.sv",
    "build/eco1/src/rtl/soft_output_buffer.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_256x256.sv",
    "build/eco1/src/rtl/synchronizer.sv",
    "build/eco1/src/rtl/tone_input.sv",
    "build/eco1/src/rtl/tone_write_queue.sv",
    "build/eco1/src/tb/invariants/candidate_request_check.sv",
    "build/eco1/src/tb/invariants/map_start_check.sv",
    "build/eco1/src/tb/invariants/preparation_check.sv"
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
      "build/eco1/src/tb/models/fakeram7_256x256.sv",
      "build/eco1/src/tb/models/fakeram_256x128.sv",
      "build/eco1/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/eco1/src/tb/pdcch_frontend_tb.sv"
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
  "model": "build/eco1/src/model/frontend.py",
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