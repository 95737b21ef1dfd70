// Solve margin check

module solve_margin_check (
  input logic       clk,
  input logic       reset,
  input logic       estimator_restart,
  input logic       symbol_begin,
  input logic [3:0] begin_symbol,
  input logic       solve_handoff,
  input logic       solver_done
);

  // Track the solve from the hand-off of symbol 11's last PRB to its end
  logic solve_pending;
  logic solve_ended;
  logic [19:0] since_solve;
  logic [19:0] smallest_margin;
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
      end else if (solve_ended) begin
        since_solve <= since_solve + 20'd1;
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
  // margin, and the last figure printed is the run's. The failure action is
  // written out because the simulator reports nothing for an assertion that has
  // a pass action alone.
  solve_before_symbol_0: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    symbol_begin && begin_symbol == 4'd0 |-> !solve_pending && !solver_done)
  begin
    if (margin_sample && since_solve < smallest_margin) $display("FIGURE solve_margin_cycles %0d", since_solve);
  end else begin
    $error("solve still running at symbol 0");
  end

endmodule

bind input_side solve_margin_check u_solve_margin_check (
  .clk               (clk),
  .reset             (reset),
  .estimator_restart (estimator_restart),
  .symbol_begin      (symbol_begin),
  .begin_symbol      (begin_symbol),
  .solve_handoff     (u_joint_estimator.handoff && u_joint_estimator.handoff_last
                      && u_joint_estimator.handoff_eleven),
  .solver_done       (u_joint_estimator.solver_done)
);
