// Joint aggressor estimator

module joint_estimator
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         estimator_restart,
  input  config_t      symbol_config,

  // Symbol starts, for the start of the solve
  input  logic         symbol_start,
  input  logic [3:0]   symbol_index,
  input  logic [3:0]   subframe_index,

  // Correlation stream from the canceller
  input  logic         correlate_valid,
  input  logic         correlate_last,
  input  logic         correlate_eleven,
  input  logic [3:0]   correlate_subcarrier,
  input  logic [6:0]   correlate_prb,
  input  logic [1:0][47:0] correlate_data,
  input  logic [1:0]   correlate_hit,
  input  logic [1:0]   correlate_port,
  input  logic [8:0][1:0] correlate_pilot_1,
  input  logic [8:0][1:0] correlate_pilot_2,
  input  logic         correlate_cross,

  // Estimate reads and EPDCCH carry words of the canceller
  input  logic         estimate_read,
  input  logic [7:0]   estimate_address,
  input  logic         estimate_read_next,
  output logic         estimate_stale,
  output logic         solver_write,
  input  logic         carry_read,
  input  logic         carry_write,
  input  logic [2:0]   carry_pair,
  input  logic [95:0]  carry_data,
  input  logic         carry_access_next,
  input  logic         carry_waiting,

  output logic         aggressor_valid,
  output logic         estimates_usable,
  output logic         estimates_skipped,

  output logic         statistics_ram_enable,
  output logic         statistics_ram_write,
  output logic [7:0]   statistics_ram_address,
  output logic [127:0] statistics_ram_write_data,
  input  logic [127:0] statistics_ram_read_data,
  output logic         statistics_ram_access_next,
  output logic         aggressor_ram_enable,
  output logic         aggressor_ram_write,
  output logic [7:0]   aggressor_ram_address,
  output logic [127:0] aggressor_ram_write_data,
  output logic         aggressor_ram_access_next
);

  // ---------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------

  logic term_valid;
  logic handoff;
  logic filter_active;
  logic correlate_clk;
  logic solver_clk;
  logic solver_start;
  logic [5:0] solver_start_copy;
  logic solver_busy;
  logic solver_done;
  logic solver_hold;

  clock_gate u_correlate_gate (
    .clk         (clk),
    .enable      (correlate_valid | term_valid | handoff | filter_active),
    .test_enable (scan_en),
    .gated_clk   (correlate_clk)
  );

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_start | (solver_busy & ~solver_hold) | solver_done | reset | estimator_restart),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // ---------------------------------------------------------------
  // Stage 7: conj(p) x for each aggressor and antenna
  // ---------------------------------------------------------------

  logic [16:0] term_first_copy;
  logic term_last;
  logic term_symbol_last;
  logic term_eleven;
  logic [6:0] term_prb;
  logic [1:0][1:0][1:0][13:0] term;
  logic [1:0][2:0] cross_term;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= correlate_valid;
    end
  end

  always_ff @(posedge correlate_clk) begin
    term_first_copy <= {17{correlate_subcarrier == 4'd0}};
    term_last <= correlate_subcarrier == 4'd11;
    term_symbol_last <= correlate_last;
    term_eleven <= correlate_eleven;
    term_prb <= correlate_prb;
  end

  // Which accumulators take the terms, port by aggressor, and the cross term by port
  logic [1:0][1:0][3:0] term_take_copy;
  logic [1:0] cross_take_port;

  always_ff @(posedge correlate_clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int a = 0; a < 2; a++) begin
        term_take_copy[port][a] <= {4{correlate_hit[a] & (correlate_port[a] == port[0])}};
      end
      cross_take_port[port] <= correlate_cross & (correlate_port[0] == port[0]);
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_term
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic [1:0][1:0] pilot;
      logic [1:0][1:0] pilot_high;
      logic [13:0] x_i;
      logic [13:0] x_q;
      assign pilot[0] = (a == 0) ? correlate_pilot_1[4 * antenna] : correlate_pilot_2[4 * antenna];
      assign pilot[1] = (a == 0) ? correlate_pilot_1[4 * antenna + 1] : correlate_pilot_2[4 * antenna + 1];
      assign pilot_high[0] = (a == 0) ? correlate_pilot_1[4 * antenna + 2] : correlate_pilot_2[4 * antenna + 2];
      assign pilot_high[1] = (a == 0) ? correlate_pilot_1[4 * antenna + 3] : correlate_pilot_2[4 * antenna + 3];
      // Each aggressor takes its own copy of the data
      assign x_i = 14'(signed'(correlate_data[a][24 * antenna +: 12]));
      assign x_q = 14'(signed'(correlate_data[a][24 * antenna + 12 +: 12]));

      // p_I x_I + p_Q x_Q and p_I x_Q - p_Q x_I, each negation an inversion and a carry
      always_ff @(posedge correlate_clk) begin
        term[a][antenna][0] <= (x_i ^ {{7{pilot_high[0][0]}}, {7{pilot[0][0]}}})
                               + (x_q ^ {{7{pilot_high[0][1]}}, {7{pilot[0][1]}}})
                               + {13'd0, pilot[0][0]} + {13'd0, pilot[0][1]};
        term[a][antenna][1] <= (x_q ^ {{7{pilot_high[1][0]}}, {7{pilot[1][0]}}})
                               + (x_i ^ {{7{!pilot_high[1][1]}}, {7{!pilot[1][1]}}})
                               + {13'd0, pilot[1][0]} + {13'd0, !pilot[1][1]};
      end
    end
  end

  // conj(p1) p2
  always_ff @(posedge correlate_clk) begin
    cross_term[0] <= 3'((correlate_pilot_1[8][0] == correlate_pilot_2[8][0]) ? 1 : -1)
                   + 3'((correlate_pilot_1[8][1] == correlate_pilot_2[8][1]) ? 1 : -1);
    cross_term[1] <= 3'((correlate_pilot_1[8][0] == correlate_pilot_2[8][1]) ? 1 : -1)
                   - 3'((correlate_pilot_1[8][1] == correlate_pilot_2[8][0]) ? 1 : -1);
  end

  // ---------------------------------------------------------------
  // Accumulate over the PRB in one cycle
  // ---------------------------------------------------------------

  logic [1:0][1:0][1:0][1:0][14:0] accumulator;
  logic [1:0][1:0][3:0] cross_accumulator;
  logic accumulate_clk;

  // Clock the accumulators only with a term, each field with its own copy
  // of the first and take flags
  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int a = 0; a < 2; a++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          for (int part = 0; part < 2; part++) begin
            accumulator[port][a][antenna][part] <= (term_first_copy[8 * port + 4 * a + 2 * antenna + part] ? 15'd0
                                                   : accumulator[port][a][antenna][part])
              + (term_take_copy[port][a][2 * antenna + part] ? 15'(signed'(term[a][antenna][part])) : 15'd0);
          end
        end
      end
      for (int part = 0; part < 2; part++) begin
        cross_accumulator[port][part] <= (term_first_copy[16] ? 4'd0 : cross_accumulator[port][part])
          + (cross_take_port[port] ? 4'(signed'(cross_term[part])) : 4'd0);
      end
    end
  end

  // ---------------------------------------------------------------
  // Filter each PRB's two statistics words, two wide fields and one
  // cross field a cycle
  // ---------------------------------------------------------------

  // Step 0 reads port 0 and step 4 port 1; fields of port 0 are taken in
  // steps 2 to 5 and those of port 1 in steps 6 to 9, one step later they
  // are done; step 7 writes port 0 and step 11 port 1
  logic handoff_last;
  logic [6:0] handoff_prb;
  logic handoff_eleven;
  logic filter_eleven;
  logic [6:0] filter_prb;
  logic filter_symbol_last;
  logic [3:0] filter_step;
  logic fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff <= 1'b0;
    end else begin
      handoff <= term_valid & term_last;
    end
  end

  always_ff @(posedge correlate_clk) begin
    if (term_valid && term_last) begin
      handoff_last <= term_symbol_last;
      handoff_prb <= term_prb;
      handoff_eleven <= term_eleven;
    end
  end

  function automatic logic [13:0] saturate_14(input logic [14:0] value);
    logic signed [14:0] signed_value;
    signed_value = signed'(value);
    if (signed_value > 15'sd8191) begin
      return 14'h1fff;
    end else if (signed_value < -15'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_active <= 1'b0;
      filter_step <= 4'd0;
    end else if (handoff) begin
      filter_active <= 1'b1;
      filter_step <= 4'd0;
    end else if (filter_active) begin
      filter_step <= filter_step + 4'd1;
      if (filter_step == 4'd11) begin
        filter_active <= 1'b0;
      end
    end
  end

  // Which pair of fields a step takes, chosen a step before, one copy a lane
  logic wide_take;
  logic cross_take;
  logic [3:0] next_step;
  logic [2:0][3:0] pair_select;

  assign wide_take = filter_active & (filter_step >= 4'd2) & (filter_step <= 4'd9);
  assign cross_take = wide_take & ~filter_step[1];
  assign next_step = handoff ? 4'd0 : filter_step + 4'd1;

  // Whether the new values move on after this step, decided a step before
  logic [3:0] wide_moves;
  logic cross_moves;
  logic next_active;

  assign next_active = handoff | (filter_active & (filter_step != 4'd11));

  always_ff @(posedge correlate_clk) begin
    wide_moves <= {4{next_active & (next_step >= 4'd2) & (next_step <= 4'd8)}};
    cross_moves <= next_active & (next_step == 4'd4 || next_step == 4'd8);
  end

  always_ff @(posedge correlate_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      pair_select[lane] <= 4'd1 << {~next_step[1], next_step[0]};
    end
  end

  // New values in the order of the lanes: port 0 before port 1, wide fields
  // by pairs, cross terms scaled by 16
  logic [7:0][27:0] fresh_pairs;
  logic [3:0][7:0] fresh_cross;

  // A run takes the new values as they are while fresh: no old value, no half, no shift
  logic [2:0] run_fresh_copy;
  logic [15:0] half;
  logic [2:0][2:0][2:0] lane_shift_copy;
  logic handoff_clk;

  // Load the run's settings behind a clock gate, each lane with two copies
  // of its shift
  clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    filter_prb <= handoff_prb;
    filter_symbol_last <= handoff_last;
    filter_eleven <= handoff_eleven;
    run_fresh_copy <= {3{fresh}};
    half <= (fresh || symbol_config.filter_shift == 3'd0) ? 16'd0 : 16'd1 << (symbol_config.filter_shift - 3'd1);
    for (int lane = 0; lane < 3; lane++) begin
      lane_shift_copy[lane] <= {3{fresh ? 3'd0 : symbol_config.filter_shift}};
    end
  end

  // A copy of the hand-off for each pair of new values, and one for the cross terms
  logic [19:0] load_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_fresh <= '0;
    end else begin
      load_fresh <= {20{term_valid & term_last}};
    end
  end

  always_ff @(posedge correlate_clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int pair = 0; pair < 4; pair++) begin
        for (int part = 0; part < 2; part++) begin
          if (load_fresh[8 * port + 2 * pair + part]) begin
            fresh_pairs[4 * port + pair][14 * part +: 14] <= saturate_14(accumulator[port][pair / 2][pair % 2][part]);
          end else if (wide_take) begin
            fresh_pairs[4 * port + pair][14 * part +: 14] <= (4 * port + pair == 7) ? 14'd0
                                                           : fresh_pairs[4 * port + pair + 1][14 * part +: 14];
          end
        end
      end
      for (int part = 0; part < 2; part++) begin
        if (load_fresh[16 + 2 * port + part]) begin
          fresh_cross[2 * port + part] <= {cross_accumulator[port][part], 4'd0};
        end else if (cross_take) begin
          fresh_cross[2 * port + part] <= (2 * port + part == 3) ? 8'd0 : fresh_cross[2 * port + part + 1];
        end
      end
    end
  end

  // New values with the rounding half, a step ahead
  logic [1:0][15:0] wide_new;
  logic [9:0] cross_new;

  always_ff @(posedge correlate_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [13:0] moved;
      moved[6:0] = wide_moves[2 * lane] ? fresh_pairs[1][14 * lane +: 7] : fresh_pairs[0][14 * lane +: 7];
      moved[13:7] = wide_moves[2 * lane + 1] ? fresh_pairs[1][14 * lane + 7 +: 7] : fresh_pairs[0][14 * lane + 7 +: 7];
      wide_new[lane] <= 16'(signed'(moved)) + half;
    end
    cross_new <= 10'(signed'(cross_moves ? fresh_cross[1] : fresh_cross[0])) + half[9:0];
  end

  // Difference with the old value, 0 while fresh
  logic [1:0][13:0] wide_old;
  logic [1:0][15:0] wide_difference;
  logic [7:0] cross_old;
  logic [9:0] cross_difference;

  always_ff @(posedge correlate_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [13:0] chosen;
      chosen = '0;
      for (int pair = 0; pair < 4; pair++) begin
        chosen = chosen | ({14{pair_select[lane][pair]}} & statistics_ram_read_data[14 * (2 * pair + lane) +: 14]);
      end
      chosen = run_fresh_copy[lane] ? 14'd0 : chosen;
      wide_old[lane] <= chosen;
      wide_difference[lane] <= wide_new[lane] - 16'(signed'(chosen));
    end
  end

  always_ff @(posedge correlate_clk) begin
    logic [7:0] chosen;
    chosen = run_fresh_copy[2] ? 8'd0 : pair_select[2][3] ? statistics_ram_read_data[127:120] : statistics_ram_read_data[119:112];
    cross_old <= chosen;
    cross_difference <= cross_new - 10'(signed'(chosen));
  end

  // Shift, add and saturate into the word, the first pair lowest
  logic [111:0] filtered_wide;
  logic [15:0] filtered_cross;

  always_ff @(posedge correlate_clk) begin
    logic [27:0] pair_result;
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [15:0] sum;
      logic signed [15:0] low_shifted;
      logic signed [15:0] middle_shifted;
      logic signed [15:0] high_shifted;
      low_shifted = signed'(wide_difference[lane]) >>> lane_shift_copy[lane][0];
      middle_shifted = signed'(wide_difference[lane]) >>> lane_shift_copy[lane][1];
      high_shifted = signed'(wide_difference[lane]) >>> lane_shift_copy[lane][2];
      sum = 16'(signed'(wide_old[lane])) + {high_shifted[15:11], middle_shifted[10:6], low_shifted[5:0]};
      if (sum > 16'sd8191) begin
        pair_result[14 * lane +: 14] = 14'h1fff;
      end else if (sum < -16'sd8192) begin
        pair_result[14 * lane +: 14] = 14'h2000;
      end else begin
        pair_result[14 * lane +: 14] = sum[13:0];
      end
    end
    filtered_wide <= {pair_result, filtered_wide[111:28]};
  end

  always_ff @(posedge correlate_clk) begin
    logic signed [9:0] sum;
    logic [7:0] result;
    logic signed [9:0] low_shifted;
    logic signed [9:0] high_shifted;
    low_shifted = signed'(cross_difference) >>> lane_shift_copy[2][0];
    high_shifted = signed'(cross_difference) >>> lane_shift_copy[2][1];
    sum = 10'(signed'(cross_old)) + {high_shifted[9:5], low_shifted[4:0]};
    if (sum > 10'sd127) begin
      result = 8'h7f;
    end else if (sum < -10'sd128) begin
      result = 8'h80;
    end else begin
      result = sum[7:0];
    end
    filtered_cross <= {result, filtered_cross[15:8]};
  end

  // ---------------------------------------------------------------
  // Flags and the solve
  // ---------------------------------------------------------------

  logic filter_done;
  logic eleven_done;
  logic solver_read;
  logic solver_write_wanted;
  logic [7:0] solver_read_address;
  logic [7:0] solver_write_address;
  logic [127:0] solver_write_data;
  logic solver_read_next;
  logic solver_write_next;
  logic solver_read_slot;
  logic solver_write_slot;
  logic [7:0] solve_words;
  logic [7:0] words_written;
  logic [7:0] words_taken;

  assign filter_done = filter_active & (filter_step == 4'd11);
  assign eleven_done = filter_done & filter_symbol_last & filter_eleven;

  // Follow the symbols after symbol 11: 12 or 13 of its subframe continue it,
  // and 13 after 12 gives the solve two symbols before the next CRS symbol
  logic eleven_open;
  logic [3:0] eleven_subframe;
  logic follow_twelve;
  logic follow_thirteen;
  logic follow_two;
  logic same_subframe;
  logic continues;
  logic short_solve;
  logic skip_symbol;
  logic lone_follow;
  logic lone_running;

  assign same_subframe = subframe_index == eleven_subframe;
  assign continues = same_subframe & ((eleven_open & (symbol_index == 4'd12 || symbol_index == 4'd13))
                                      | (follow_twelve & (symbol_index == 4'd13)));

  always_ff @(posedge clk) begin
    if (reset) begin
      eleven_open <= 1'b0;
      follow_twelve <= 1'b0;
      follow_thirteen <= 1'b0;
      follow_two <= 1'b0;
      skip_symbol <= 1'b0;
    end else if (symbol_start) begin
      eleven_open <= symbol_index == 4'd11;
      follow_twelve <= continues & (symbol_index == 4'd12);
      follow_thirteen <= continues & (symbol_index == 4'd13);
      follow_two <= continues & follow_twelve;
      skip_symbol <= lone_running & ~aggressor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start && symbol_index == 4'd11) begin
      eleven_subframe <= subframe_index;
    end
  end

  // Start the solve once the filter of symbol 11 is done and symbol 12 or 13
  // has begun; drop it when a later subframe begins first
  logic solve_due;
  logic solve_pending;
  logic solve_go;

  assign solve_due = eleven_done | solve_pending;
  assign solve_go = solve_due & (follow_twelve | follow_thirteen);

  // A symbol that begins after a single symbol 12 or 13 while the solve that
  // it started runs below 12 PRBs, where the solve does not stay ahead of
  // the estimate reads
  assign lone_follow = ~continues & (follow_twelve | (follow_thirteen & ~follow_two));
  assign lone_running = lone_follow & (((solve_go | solver_start) & (symbol_config.n_rb < 7'd12))
                                       | (solver_busy & short_solve));

  always_ff @(posedge clk) begin
    if (reset || estimator_restart) begin
      fresh <= 1'b1;
      aggressor_valid <= 1'b0;
      solver_start <= 1'b0;
      solver_start_copy <= '0;
      solve_pending <= 1'b0;
      short_solve <= 1'b0;
    end else begin
      solver_start <= solve_go;
      solver_start_copy <= {6{solve_go}};
      solve_pending <= solve_due & eleven_open & ~(symbol_start & (symbol_index == 4'd11));
      if (filter_done && filter_symbol_last) begin
        fresh <= 1'b0;
      end
      if (solver_done) begin
        aggressor_valid <= 1'b1;
      end
      if (solver_start) begin
        short_solve <= symbol_config.n_rb < 7'd12;
      end else if (symbol_start && !continues) begin
        short_solve <= 1'b0;
      end
    end
  end

  // Estimate banks. From 12 PRBs on every solve writes words 0 to 2 n_rb - 1
  // (bank 0) and stays ahead of the canceller's reads. Below 12 PRBs the
  // solve writes the bank that the last complete solve did not (bank 1 is
  // words 128 on), so that a symbol that begins after a single symbol 12 or
  // 13 while that solve runs reads the last complete set, whole. Without a
  // complete set since the last restart, that symbol subtracts nothing.
  logic solve_bank;
  logic complete_bank;
  logic held_bank;
  logic keep_complete;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (reset || estimator_restart) begin
      solve_bank <= 1'b0;
      complete_bank <= 1'b0;
      held_bank <= 1'b0;
      keep_complete <= 1'b0;
    end else begin
      if (solver_start) begin
        solve_bank <= (symbol_config.n_rb < 7'd12) & ~complete_bank;
      end
      if (solver_done) begin
        complete_bank <= solve_bank;
      end
      if (symbol_start) begin
        held_bank <= complete_bank;
        keep_complete <= lone_running;
      end
    end
  end

  assign read_bank = keep_complete ? held_bank : solve_bank;

  // A CRS symbol cancels with the estimates of a running solve, or with the
  // last complete set in the case above
  assign estimates_usable = ~skip_symbol & (aggressor_valid | solver_start | solver_busy | solver_done);
  assign estimates_skipped = skip_symbol;

  // Hold the solver while the filter needs the statistics RAM, or while an
  // estimate read or a carry access that has waited takes the aggressor
  // RAM. A solver read is kept out of steps 0 to 7
  // and 11, as its data would replace the filter's on the RAM output.
  logic statistics_blocked;
  logic estimate_taken;

  assign statistics_blocked = filter_active & (filter_step <= 4'd7 || filter_step == 4'd11);

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_taken <= 1'b0;
    end else begin
      estimate_taken <= estimate_read_next;
    end
  end

  assign solver_hold = (solver_read_slot & statistics_blocked) | (solver_write_slot & (estimate_taken | carry_waiting));

  // Keep the solver's read data while it is held past the cycle it lands
  logic [1:0] solver_landing;
  logic [31:0] held_valid;
  logic [127:0] held_data;
  logic [127:0] solver_statistics;
  logic held_clk;

  always_ff @(posedge clk) begin
    if (reset || estimator_restart) begin
      solver_landing <= '0;
      held_valid <= '0;
    end else begin
      solver_landing <= {solver_landing[0], solver_read & ~solver_hold};
      held_valid <= {32{solver_hold & (held_valid[0] | solver_landing[1])}};
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (solver_landing[1] & solver_hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= statistics_ram_read_data;
  end

  // Select the kept word, one copy of the flag for each nibble
  always_comb begin
    for (int part = 0; part < 32; part++) begin
      solver_statistics[4 * part +: 4] = held_valid[part] ? held_data[4 * part +: 4]
                                                          : statistics_ram_read_data[4 * part +: 4];
    end
  end

  aggressor_solver u_solver (
    .clk                  (solver_clk),
    .reset                (reset | estimator_restart),
    .start_copy           (solver_start_copy),
    .n_rb                 (symbol_config.n_rb),
    .hold                 (solver_hold),
    .statistics_read      (solver_read),
    .statistics_address   (solver_read_address),
    .statistics_data      (solver_statistics),
    .estimate_write       (solver_write_wanted),
    .estimate_address     (solver_write_address),
    .estimate_data        (solver_write_data),
    .statistics_read_next (solver_read_next),
    .estimate_write_next  (solver_write_next),
    .read_slot            (solver_read_slot),
    .write_slot           (solver_write_slot),
    .word_count           (solve_words),
    .words_written        (words_written),
    .words_taken          (words_taken),
    .busy                 (solver_busy),
    .done                 (solver_done)
  );

  // ---------------------------------------------------------------
  // RAM ports
  // ---------------------------------------------------------------

  // The filter owns steps 0, 4, 7 and 11 of its run; the solver reads only
  // while it is not held
  logic filter_access;
  logic solver_read_granted;

  assign filter_access = filter_active & (filter_step == 4'd0 || filter_step == 4'd4 || filter_step == 4'd7
                                          || filter_step == 4'd11);
  assign solver_read_granted = solver_read & ~solver_hold;

  always_comb begin
    statistics_ram_enable = 1'b0;
    statistics_ram_write = 1'b0;
    statistics_ram_address = {filter_prb, filter_step[2] ^ filter_step[0]};
    if (filter_access) begin
      statistics_ram_enable = 1'b1;
      statistics_ram_write = filter_step[0];
    end else if (solver_read_granted) begin
      statistics_ram_enable = 1'b1;
      statistics_ram_address = solver_read_address;
    end
  end

  assign statistics_ram_write_data = {filtered_cross, filtered_wide};

  // Flag the RAM accesses of the next cycle. The filter's steps 0, 4, 7 and
  // 11 follow a hand-off and steps 3, 6 and 10.
  assign statistics_ram_access_next = solver_read_next | handoff
    | (filter_active & (filter_step == 4'd3 || filter_step == 4'd6 || filter_step == 4'd10));
  assign aggressor_ram_access_next = estimate_read_next | solver_write_next | carry_access_next;

  // Grant the solver's write
  assign solver_write = solver_write_wanted & ~estimate_taken & ~carry_waiting;

  // Carry words at 200 to 207, above the estimates of 100 PRBs
  always_comb begin
    aggressor_ram_enable = estimate_read | solver_write | carry_read | carry_write;
    aggressor_ram_write = solver_write | carry_write;
    aggressor_ram_address = {estimate_address[7] | read_bank, estimate_address[6:0]};
    aggressor_ram_write_data = solver_write_data;
    if (solver_write) begin
      aggressor_ram_address = {solver_write_address[7] | solve_bank, solver_write_address[6:0]};
    end else if (carry_read || carry_write) begin
      aggressor_ram_address = {5'b11001, carry_pair};
      aggressor_ram_write_data = {32'd0, carry_data};
    end
  end

  // An estimate read of a word that the running solve has not written yet
  assign estimate_stale = solver_busy & estimate_read & ~keep_complete & (estimate_address < solve_words)
                        & (estimate_address >= words_written);

  // A symbol that keeps the last complete set reads the other bank than the
  // running solve writes, and bank 1 is used below 12 PRBs only
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   estimate_read && keep_complete && solver_busy |-> read_bank != solve_bank);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   estimate_read && read_bank |-> symbol_config.n_rb < 7'd12 && estimate_address < 8'd128);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   solver_write && solve_bank |-> symbol_config.n_rb < 7'd12 && solver_write_address < 8'd128);

  // Users never meet on a RAM port
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(estimate_read && (solver_write || carry_read || carry_write)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(solver_write && (carry_read || carry_write)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(solver_read_granted && filter_access));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) handoff |-> !filter_active || filter_step == 4'd11);

  // The stall sees every estimate read, and a solver read never lands on the filter's data
  assert property (@(posedge clk) disable iff (reset !== 1'b0) estimate_read |-> estimate_taken);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   solver_read_granted |-> !filter_active || (filter_step >= 4'd8 && filter_step <= 4'd10));

  // A running solve reads a PRB's statistics before a later filter rewrites them
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   solver_busy && statistics_ram_write |-> statistics_ram_address < words_taken
                                                           || statistics_ram_address >= solve_words);

endmodule
