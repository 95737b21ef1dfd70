// Front-end invariants

module pdcch_frontend_invariants (
  input logic       clk,
  input logic       reset,

  // Solve against the next symbol 0
  input logic       estimator_restart,
  input logic       symbol_begin,
  input logic [3:0] begin_symbol,
  input logic       solve_handoff,
  input logic       solver_done,

  // Record wait and the equalizer control
  input logic       reg_map_start,
  input logic       record_wait,
  input logic       equalizer_idle,
  input logic       phase_abort,

  // Candidate requests of the combiner
  input logic       combiner_epdcch,
  input logic [1:0] slot_requested,
  input logic [1:0] slot_filled,
  input logic       pending_slot,
  input logic       candidate_done,

  // Sequence preparation
  input logic       symbol_begin_next,
  input logic [1:0] preparation_idle,
  input logic [1:0] preparation_jump,
  input logic [7:0] skip_bits
);

  // Track the solve from the hand-off of symbol 11's last PRB to its end
  logic solve_pending;
  logic solve_ended;
  logic [15:0] since_solve;
  logic [15:0] smallest_margin;
  logic margin_sample;

  assign margin_sample = symbol_begin && begin_symbol == 4'd0 && solve_ended;

  always_ff @(posedge clk) begin
    if (reset || estimator_restart) begin
      solve_pending <= 1'b0;
    end else if (solve_handoff) begin
      solve_pending <= 1'b1;
    end else if (solver_done) begin
      solve_pending <= 1'b0;
    end
  end

  // Count the cycles from the estimates-valid flag to the symbol 0 that takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      solve_ended <= 1'b0;
      since_solve <= '0;
      smallest_margin <= '1;
    end else begin
      if (solver_done) begin
        solve_ended <= 1'b1;
        since_solve <= '0;
      end else if (since_solve != '1) begin
        since_solve <= since_solve + 16'd1;
      end
      if (margin_sample) begin
        solve_ended <= 1'b0;
        if (since_solve < smallest_margin) begin
          smallest_margin <= since_solve;
        end
      end
    end
  end

  // The solve ends before the next symbol 0 samples the estimates-valid flag. The
  // pass action also runs on vacuous passes, so it prints only a new smallest
  // margin, and the last figure printed is the run's.
  solve_before_symbol_0: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    symbol_begin && begin_symbol == 4'd0 |-> !solve_pending && !solver_done)
    if (margin_sample && since_solve < smallest_margin) $display("FIGURE solve_margin_cycles %0d", since_solve);

  // A map start finds the equalizer control idle, and so does the record wait
  // except in the cycle of an abort, which idles it a cycle later
  map_start_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reg_map_start |-> equalizer_idle);

  record_wait_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    record_wait && !phase_abort |-> equalizer_idle);

  // No candidate request is open after a reset or an abort
  no_request_after_reset: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $fell(reset) |-> slot_requested == 2'b00);

  no_request_after_abort: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    phase_abort |=> slot_requested == 2'b00);

  // An answer always meets an open request
  answer_meets_request: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    candidate_done |-> slot_requested[pending_slot]);

  // An EPDCCH slot fills only with an answer, which writes its RE count
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    epdcch_slot_filled_by_answer: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      combiner_epdcch && $rose(slot_filled[slot]) |-> $past(candidate_done) && $past(pending_slot) == slot[0]);
  end

  // Both sequences are prepared before a symbol start reads them, and the skip has steps
  prepared_before_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    symbol_begin_next |-> preparation_idle == 2'b11);

  skip_has_steps: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    |preparation_jump |-> skip_bits[7:1] != 7'd0);

endmodule

bind pdcch_frontend pdcch_frontend_invariants u_invariants (
  .clk               (core_clk),
  .reset             (core_reset),
  .estimator_restart (u_input_side.u_joint_estimator.estimator_restart),
  .symbol_begin      (u_input_side.u_tone_input.symbol_begin),
  .begin_symbol      (u_input_side.u_tone_input.begin_symbol),
  .solve_handoff     (u_input_side.u_joint_estimator.handoff
                      && u_input_side.u_joint_estimator.handoff_last
                      && u_input_side.u_joint_estimator.handoff_eleven),
  .solver_done       (u_input_side.u_joint_estimator.solver_done),
  .reg_map_start     (reg_map_start),
  .record_wait       (u_phase_sequencer.state == u_phase_sequencer.PdcchWait),
  .equalizer_idle    (u_equalizer_control.mode == u_equalizer_control.Idle),
  .phase_abort       (phase_abort),
  .combiner_epdcch   (u_candidate_combiner.epdcch),
  .slot_requested    (u_candidate_combiner.slot_requested),
  .slot_filled       (u_candidate_combiner.slot_filled),
  .pending_slot      (u_candidate_combiner.pending_slot),
  .candidate_done    (u_candidate_combiner.epdcch_candidate_done),
  .symbol_begin_next (u_input_side.u_pilot_generator.symbol_begin_next),
  .preparation_idle  ({u_input_side.u_pilot_generator.u_aggressor_2.state == u_input_side.u_pilot_generator.u_aggressor_2.Idle,
                       u_input_side.u_pilot_generator.u_aggressor_1.state == u_input_side.u_pilot_generator.u_aggressor_1.Idle}),
  .preparation_jump  ({u_input_side.u_pilot_generator.u_aggressor_2.state == u_input_side.u_pilot_generator.u_aggressor_2.Jump,
                       u_input_side.u_pilot_generator.u_aggressor_1.state == u_input_side.u_pilot_generator.u_aggressor_1.Jump}),
  .skip_bits         (u_input_side.u_pilot_generator.skip_bits)
);
