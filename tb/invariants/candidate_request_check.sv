// Candidate request check

module candidate_request_check (
  input logic       clk,
  input logic       reset,
  input logic       phase_abort,
  input logic       epdcch,
  input logic [1:0] slot_requested,
  input logic [1:0] slot_filled,
  input logic       pending_slot,
  input logic       candidate_done
);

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
      epdcch && $rose(slot_filled[slot]) |-> $past(candidate_done) && $past(pending_slot) == slot[0]);
  end

endmodule

bind candidate_combiner candidate_request_check u_candidate_request_check (
  .clk            (clk),
  .reset          (reset),
  .phase_abort    (phase_abort),
  .epdcch         (epdcch),
  .slot_requested (slot_requested),
  .slot_filled    (slot_filled),
  .pending_slot   (pending_slot),
  .candidate_done (epdcch_candidate_done)
);
