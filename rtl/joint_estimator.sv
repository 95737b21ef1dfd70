// Joint aggressor estimator

module joint_estimator
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         estimator_restart,
  input  config_t      symbol_config,

  // Correlation stream from the canceller
  input  logic         correlate_valid,
  input  logic         correlate_last,
  input  logic         correlate_eleven,
  input  logic [3:0]   correlate_subcarrier,
  input  logic [6:0]   correlate_prb,
  input  logic [47:0]  correlate_data,
  input  logic [1:0]   correlate_hit,
  input  logic [1:0]   correlate_port,
  input  logic [1:0]   correlate_pilot_1,
  input  logic [1:0]   correlate_pilot_2,
  input  logic         correlate_cross,

  // Estimate reads by the canceller
  input  logic         estimate_read,
  input  logic [7:0]   estimate_address,

  output logic         aggressor_valid,

  output logic         statistics_ram_enable,
  output logic         statistics_ram_write,
  output logic [7:0]   statistics_ram_address,
  output logic [127:0] statistics_ram_write_data,
  input  logic [127:0] statistics_ram_read_data,
  output logic         aggressor_ram_enable,
  output logic         aggressor_ram_write,
  output logic [7:0]   aggressor_ram_address,
  output logic [127:0] aggressor_ram_write_data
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
  logic solver_busy;

  clock_gate u_correlate_gate (
    .clk         (clk),
    .enable      (correlate_valid | term_valid | handoff | filter_active),
    .test_enable (scan_en),
    .gated_clk   (correlate_clk)
  );

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_start | solver_busy | solver_done | reset),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // ---------------------------------------------------------------
  // Stage 7: conj(p) x for each aggressor and antenna
  // ---------------------------------------------------------------

  logic term_first;
  logic term_last;
  logic term_symbol_last;
  logic term_eleven;
  logic [6:0] term_prb;
  logic [1:0] term_hit;
  logic [1:0] term_port;
  logic [1:0][1:0][1:0][13:0] term;
  logic term_cross;
  logic [1:0][2:0] cross_term;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= correlate_valid;
    end
  end

  always_ff @(posedge correlate_clk) begin
    term_first <= correlate_subcarrier == 4'd0;
    term_last <= correlate_subcarrier == 4'd11;
    term_symbol_last <= correlate_last;
    term_eleven <= correlate_eleven;
    term_prb <= correlate_prb;
    term_hit <= correlate_hit;
    term_port <= correlate_port;
    term_cross <= correlate_cross;
  end

  for (genvar a = 0; a < 2; a++) begin : g_term
    logic [1:0] pilot;
    assign pilot = (a == 0) ? correlate_pilot_1 : correlate_pilot_2;

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [13:0] x_i;
      logic signed [13:0] x_q;
      assign x_i = 14'(signed'(correlate_data[24 * antenna +: 12]));
      assign x_q = 14'(signed'(correlate_data[24 * antenna + 12 +: 12]));

      // p_I x_I + p_Q x_Q and p_I x_Q - p_Q x_I
      always_ff @(posedge correlate_clk) begin
        term[a][antenna][0] <= (pilot[0] ? -x_i : x_i) + (pilot[1] ? -x_q : x_q);
        term[a][antenna][1] <= (pilot[0] ? -x_q : x_q) - (pilot[1] ? -x_i : x_i);
      end
    end
  end

  // conj(p1) p2
  always_ff @(posedge correlate_clk) begin
    cross_term[0] <= 3'((correlate_pilot_1[0] == correlate_pilot_2[0]) ? 1 : -1)
                   + 3'((correlate_pilot_1[1] == correlate_pilot_2[1]) ? 1 : -1);
    cross_term[1] <= 3'((correlate_pilot_1[0] == correlate_pilot_2[1]) ? 1 : -1)
                   - 3'((correlate_pilot_1[1] == correlate_pilot_2[0]) ? 1 : -1);
  end

  // ---------------------------------------------------------------
  // Accumulate over the PRB in one cycle
  // ---------------------------------------------------------------

  logic [1:0][1:0][1:0][1:0][14:0] accumulator;
  logic [1:0][1:0][3:0] cross_accumulator;

  always_ff @(posedge correlate_clk) begin
    if (term_valid) begin
      for (int port = 0; port < 2; port++) begin
        for (int a = 0; a < 2; a++) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            for (int part = 0; part < 2; part++) begin
              accumulator[port][a][antenna][part] <= (term_first ? 15'd0 : accumulator[port][a][antenna][part])
                + ((term_hit[a] && term_port[a] == port[0]) ? 15'(signed'(term[a][antenna][part])) : 15'd0);
            end
          end
        end
        for (int part = 0; part < 2; part++) begin
          cross_accumulator[port][part] <= (term_first ? 4'd0 : cross_accumulator[port][part])
            + ((term_cross && term_port[0] == port[0]) ? 4'(signed'(cross_term[part])) : 4'd0);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Filter each PRB's two statistics words
  // ---------------------------------------------------------------

  logic handoff_last;
  logic [6:0] handoff_prb;
  logic handoff_eleven;
  logic filter_eleven;
  logic [6:0] filter_prb;
  logic filter_symbol_last;
  logic [2:0] filter_step;
  logic [1:0][9:0][13:0] fresh_fields;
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

  // New values, cross term scaled by 16
  always_ff @(posedge correlate_clk) begin
    if (handoff) begin
      filter_prb <= handoff_prb;
      filter_symbol_last <= handoff_last;
      filter_eleven <= handoff_eleven;
      for (int port = 0; port < 2; port++) begin
        for (int field = 0; field < 8; field++) begin
          fresh_fields[port][field] <= saturate_14(accumulator[port][field / 4][(field / 2) % 2][field % 2]);
        end
        fresh_fields[port][8] <= 14'(signed'({cross_accumulator[port][0], 4'd0}));
        fresh_fields[port][9] <= 14'(signed'({cross_accumulator[port][1], 4'd0}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_active <= 1'b0;
      filter_step <= 3'd0;
    end else if (handoff) begin
      filter_active <= 1'b1;
      filter_step <= 3'd0;
    end else if (filter_active) begin
      filter_step <= filter_step + 3'd1;
      if (filter_step == 3'd5) begin
        filter_active <= 1'b0;
      end
    end
  end

  // Difference with its rounding half, then shift and add
  logic [9:0][13:0] old_fields;
  logic [9:0][15:0] rounded_difference;
  logic [127:0] filtered_word;
  logic filter_port;

  assign filter_port = (filter_step == 3'd3);

  always_ff @(posedge correlate_clk) begin
    if (filter_step == 3'd2 || filter_step == 3'd3) begin
      for (int field = 0; field < 10; field++) begin
        logic signed [15:0] old_value;
        logic signed [15:0] new_value;
        logic signed [15:0] half;
        if (field < 8) begin
          old_value = 16'(signed'(statistics_ram_read_data[14 * field +: 14]));
        end else begin
          old_value = 16'(signed'(statistics_ram_read_data[112 + 8 * (field - 8) +: 8]));
        end
        new_value = 16'(signed'(fresh_fields[filter_port][field]));
        half = (symbol_config.filter_shift == 3'd0) ? 16'sd0 : 16'sd1 <<< (symbol_config.filter_shift - 3'd1);
        old_fields[field] <= old_value[13:0];
        rounded_difference[field] <= new_value - old_value + half;
      end
    end
  end

  always_ff @(posedge correlate_clk) begin
    if (filter_step == 3'd3 || filter_step == 3'd4) begin
      for (int field = 0; field < 10; field++) begin
        logic signed [15:0] step;
        logic signed [15:0] sum;
        logic signed [15:0] low;
        logic signed [15:0] high;
        logic signed [13:0] result;
        low = (field < 8) ? -16'sd8192 : -16'sd128;
        high = (field < 8) ? 16'sd8191 : 16'sd127;
        step = signed'(rounded_difference[field]) >>> symbol_config.filter_shift;
        sum = 16'(signed'(old_fields[field])) + step;
        if (fresh) begin
          result = signed'(fresh_fields[filter_step == 3'd4][field]);
        end else if (sum > high) begin
          result = 14'(high);
        end else if (sum < low) begin
          result = 14'(low);
        end else begin
          result = sum[13:0];
        end
        if (field < 8) begin
          filtered_word[14 * field +: 14] <= result;
        end else begin
          filtered_word[112 + 8 * (field - 8) +: 8] <= result[7:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Flags and the solve
  // ---------------------------------------------------------------

  logic filter_done;
  logic solver_done;
  logic solver_read;
  logic [7:0] solver_read_address;
  logic solver_write;
  logic [7:0] solver_write_address;
  logic [127:0] solver_write_data;

  assign filter_done = filter_active & (filter_step == 3'd5);

  always_ff @(posedge clk) begin
    if (reset || estimator_restart) begin
      fresh <= 1'b1;
      aggressor_valid <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      if (filter_done && filter_symbol_last) begin
        fresh <= 1'b0;
        solver_start <= filter_eleven;
      end
      if (solver_done) begin
        aggressor_valid <= 1'b1;
      end
    end
  end

  aggressor_solver u_solver (
    .clk                (solver_clk),
    .reset              (reset | estimator_restart),
    .start              (solver_start),
    .n_rb               (symbol_config.n_rb),
    .statistics_read    (solver_read),
    .statistics_address (solver_read_address),
    .statistics_data    (statistics_ram_read_data),
    .estimate_write     (solver_write),
    .estimate_address   (solver_write_address),
    .estimate_data      (solver_write_data),
    .busy               (solver_busy),
    .done               (solver_done)
  );

  // ---------------------------------------------------------------
  // RAM ports
  // ---------------------------------------------------------------

  always_comb begin
    statistics_ram_enable = 1'b0;
    statistics_ram_write = 1'b0;
    statistics_ram_address = {filter_prb, filter_step[0]};
    if (solver_read) begin
      statistics_ram_enable = 1'b1;
      statistics_ram_address = solver_read_address;
    end else if (filter_active && (filter_step <= 3'd1 || filter_step >= 3'd4)) begin
      statistics_ram_enable = 1'b1;
      statistics_ram_write = filter_step >= 3'd4;
      statistics_ram_address = {filter_prb, filter_step == 3'd1 || filter_step == 3'd5};
    end
  end

  assign statistics_ram_write_data = filtered_word;

  assign aggressor_ram_enable = estimate_read | solver_write;
  assign aggressor_ram_write = solver_write;
  assign aggressor_ram_address = solver_write ? solver_write_address : estimate_address;
  assign aggressor_ram_write_data = solver_write_data;

  // Users never meet on a RAM port
  assert property (@(posedge clk) disable iff (reset) !(estimate_read && solver_write));
  assert property (@(posedge clk) disable iff (reset) !(solver_read && filter_active));
  assert property (@(posedge clk) disable iff (reset) handoff |-> !filter_active);

endmodule
