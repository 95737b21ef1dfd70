// Solve order check

module solve_margin_check (
  input logic       clk,
  input logic       reset,
  input logic       symbol_begin,
  input logic [3:0] begin_symbol,
  input logic [3:0] begin_subframe,
  input logic       solver_busy,
  input logic       solver_done,
  input logic       solver_read,
  input logic [7:0] solver_read_address,
  input logic       statistics_write,
  input logic [7:0] statistics_address,
  input logic       estimate_read,
  input logic       estimate_write,
  input logic [7:0] estimate_address
);

  // Track the symbol in progress and the one before it
  logic [3:0] last_symbol;
  logic [3:0] last_subframe;
  logic [3:0] earlier_symbol;
  logic [3:0] earlier_subframe;
  logic [3:0] current_symbol;
  logic [3:0] current_subframe;
  logic [3:0] previous_symbol;
  logic [3:0] previous_subframe;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_symbol <= 4'd15;
      last_subframe <= 4'd15;
      earlier_symbol <= 4'd15;
      earlier_subframe <= 4'd15;
    end else if (symbol_begin) begin
      last_symbol <= begin_symbol;
      last_subframe <= begin_subframe;
      earlier_symbol <= last_symbol;
      earlier_subframe <= last_subframe;
    end
  end

  assign current_symbol = symbol_begin ? begin_symbol : last_symbol;
  assign current_subframe = symbol_begin ? begin_subframe : last_subframe;
  assign previous_symbol = symbol_begin ? last_symbol : earlier_symbol;
  assign previous_subframe = symbol_begin ? last_subframe : earlier_subframe;

  // Mark the estimate words written and the statistics words rewritten since the solve began
  logic solver_busy_before;
  logic solve_start;
  logic [255:0] written;
  logic [255:0] rewritten;

  assign solve_start = solver_busy && !solver_busy_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      solver_busy_before <= 1'b0;
      written <= '0;
      rewritten <= '0;
    end else begin
      solver_busy_before <= solver_busy;
      if (solve_start) begin
        written <= '0;
        rewritten <= '0;
      end
      if (estimate_write) begin
        written[estimate_address] <= 1'b1;
      end
      if (statistics_write) begin
        rewritten[statistics_address] <= 1'b1;
      end
    end
  end

  // Tell whether the word on the RAM port holds the newest solve's estimate
  logic read_written;

  assign read_written = !solve_start && written[estimate_address];

  // Keep the words of the last complete solve that no later solve has overwritten
  logic [255:0] complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= '0;
    end else begin
      if (estimate_write) begin
        complete[estimate_address] <= 1'b0;
      end
      if (solver_done) begin
        complete <= written;
      end
    end
  end

  // Mark the words read during the solve before it wrote them
  logic [255:0] read_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_early <= '0;
    end else begin
      if (solve_start) begin
        read_early <= '0;
      end
      if (solver_busy && estimate_read && !read_written) begin
        read_early[estimate_address] <= 1'b1;
      end
    end
  end

  // Note which words a symbol that begins during a solve has taken
  logic solve_stopped;
  logic symbol_during_solve;
  logic took_solve_words;
  logic took_older_words;

  assign solve_stopped = solver_busy_before && !solver_busy && !solver_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_during_solve <= 1'b0;
      took_solve_words <= 1'b0;
      took_older_words <= 1'b0;
    end else begin
      if (symbol_begin) begin
        symbol_during_solve <= solver_busy;
        took_solve_words <= 1'b0;
        took_older_words <= 1'b0;
      end
      if (solve_stopped) begin
        symbol_during_solve <= 1'b0;
      end
      if (estimate_read && read_written) begin
        took_solve_words <= 1'b1;
      end
      if (estimate_read && !read_written) begin
        took_older_words <= 1'b1;
      end
    end
  end

  // Count the cycles from the end of a solve to the next symbol 0
  logic solve_ended;
  logic [19:0] since_solve;
  logic [19:0] smallest_margin;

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
      if (symbol_begin && begin_symbol == 4'd0 && solve_ended) begin
        solve_ended <= 1'b0;
        if (since_solve < smallest_margin) begin
          smallest_margin <= since_solve;
          $display("FIGURE solve_margin_cycles %0d", since_solve);
        end
      end
    end
  end

  // A solve begins only once symbol 12 or 13 has followed symbol 11 of its subframe
  solve_starts_after_symbol_11: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    solve_start |-> (current_symbol == 4'd12 || current_symbol == 4'd13) && previous_symbol == 4'd11
                    && previous_subframe == current_subframe)
  else $error("solve started in symbol %0d of subframe %0d after symbol %0d of subframe %0d",
              $sampled(current_symbol), $sampled(current_subframe), $sampled(previous_symbol),
              $sampled(previous_subframe));

  // An estimate read during a solve takes a word of this solve or of the last complete one
  estimates_from_solve_or_complete_set: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    solver_busy && estimate_read |-> read_written || complete[estimate_address])
  else $error("estimate word %0d read during a solve holds neither its estimates nor the last complete set",
              $sampled(estimate_address));

  // A solve writes no word that was read while it ran and before its write
  estimates_written_before_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    estimate_write |-> !read_early[estimate_address])
  else $error("estimate word %0d read before the running solve wrote it", $sampled(estimate_address));

  // A symbol that begins during a solve takes this solve's words or older ones, not both
  estimate_set_whole: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    symbol_during_solve && !symbol_begin && estimate_read
      |-> read_written ? !took_older_words : !took_solve_words)
  else $error("symbol %0d of subframe %0d mixed estimates of the newest solve and an older set at word %0d",
              $sampled(last_symbol), $sampled(last_subframe), $sampled(estimate_address));

  // The solver reads every statistics word before a later filter update rewrites it
  statistics_read_before_rewrite: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    solver_busy && solver_read |-> (solve_start || !rewritten[solver_read_address])
                                   && !(statistics_write && statistics_address == solver_read_address))
  else $error("statistics word %0d rewritten before the running solve read it", $sampled(solver_read_address));

endmodule

bind input_side solve_margin_check u_solve_margin_check (
  .clk                    (clk),
  .reset                  (reset),
  .symbol_begin           (symbol_begin),
  .begin_symbol           (begin_symbol),
  .begin_subframe         (begin_subframe),
  .solver_busy            (u_joint_estimator.u_solver.busy),
  .solver_done            (u_joint_estimator.u_solver.done),
  .solver_read            (u_joint_estimator.u_solver.statistics_read),
  .solver_read_address    (u_joint_estimator.u_solver.statistics_address),
  .statistics_write       (statistics_ram_enable && statistics_ram_write),
  .statistics_address     (statistics_ram_address),
  .estimate_read          (aggressor_ram_enable && !aggressor_ram_write && aggressor_ram_address < 8'd200),
  .estimate_write         (aggressor_ram_enable && aggressor_ram_write && aggressor_ram_address < 8'd200),
  .estimate_address       (aggressor_ram_address)
);
