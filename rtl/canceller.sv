// Aggressor CRS canceller and tone word packer

module canceller
  import pdcch_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // RE two cycles ahead of the RE stream, for the estimate reads
  input  logic              ahead_valid,
  input  logic [3:0]        ahead_subcarrier,
  input  logic [6:0]        ahead_prb,
  input  logic              ahead_valid_next,
  input  logic [3:0]        ahead_subcarrier_next,

  // Symbol of the RE a stage before that, from its first RE on
  input  logic [3:0]        early_symbol,

  // RE stream and its symbol's settings
  input  logic              re_valid,
  input  logic [3:0]        re_subcarrier,
  input  logic [3:0]        re_subcarrier_copy,
  input  logic [6:0]        re_prb,
  input  logic [47:0]       re_data,
  input  logic              re_valid_next,
  input  logic [3:0]        re_subcarrier_next,
  input  logic              symbol_estimates_valid,
  input  logic [3:0]        symbol_number,
  input  config_t           symbol_config,

  // Settings of the next symbol, latched at its set-up
  input  logic              symbol_begin,
  input  logic [3:0]        begin_symbol,
  input  config_t           tone_config,

  // Pilots of the current group of six
  input  logic              pilots_valid,
  input  logic [1:0]        pilot_1,
  input  logic [1:0]        pilot_2,
  output logic              group_step,

  // Aggressor estimates, and the EPDCCH carry words in the same RAM
  input  logic              estimates_skipped,
  output logic              estimate_read,
  output logic [7:0]        estimate_address,
  output logic              estimate_read_next,
  input  logic [127:0]      estimate_data,
  input  logic              estimate_stale,
  input  logic              solver_write,
  output logic              carry_read,
  output logic              carry_write,
  output logic [2:0]        carry_pair,
  output logic [95:0]       carry_data,
  output logic              carry_access_next,
  output logic              carry_waiting,

  // Correlation stream for the estimator
  output logic              correlate_valid,
  output logic              correlate_last,
  output logic              correlate_eleven,
  output logic [3:0]        correlate_subcarrier,
  output logic [6:0]        correlate_prb,
  output logic [1:0][47:0]  correlate_data,
  output logic [1:0]        correlate_hit,
  output logic [1:0]        correlate_port,
  output logic [8:0][1:0]   correlate_pilot_1,
  output logic [8:0][1:0]   correlate_pilot_2,
  output logic              correlate_cross,

  // Tone RAM writes
  input  logic [3:0]        tone_read_reserve,
  output logic [3:0]        tone_write_enable,
  output logic [7:0]        tone_write_address,
  output logic [255:0]      tone_write_data,
  output logic [3:0]        tone_write_access_next
);

  // ---------------------------------------------------------------
  // Symbol settings
  // ---------------------------------------------------------------

  logic setup_crs_symbol;
  logic [2:0] port_base;
  logic [2:0] serving_shift;
  logic [1:0] setup_serving_third;
  logic [1:0][2:0] aggressor_shift;
  logic [1:0][1:0] aggressor_third;
  logic [1:0][2:0] setup_offset_0;
  logic [1:0][2:0] setup_offset_1;
  logic [1:0] setup_colliding;
  logic setup_coupled;
  logic setup_swap;
  logic small_band;
  logic setup_control_symbol;
  logic setup_epdcch_symbol;
  logic setup_dmrs_symbol;
  logic [3:0] setup_pair_count;
  logic [6:0] setup_region_before;
  logic [9:0] setup_reg_base;

  function automatic logic [2:0] modulo_6(input logic [8:0] value);
    return 3'(value % 9'd6);
  endfunction

  function automatic logic [2:0] add_modulo_6(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  assign setup_crs_symbol = (begin_symbol == 4'd0) | (begin_symbol == 4'd4)
                    | (begin_symbol == 4'd7) | (begin_symbol == 4'd11);
  assign port_base = (begin_symbol == 4'd0 || begin_symbol == 4'd7) ? 3'd0 : 3'd3;

  // The configuration follows the shadow a cycle later, which is still ahead of the symbol set-up
  logic [1:0] aggressor_enable;
  logic epdcch_enable;
  logic [1:0] pair_code;
  logic [6:0] band;
  logic [9:0] band_times_5;

  always_ff @(posedge clk) begin
    serving_shift <= modulo_6(tone_config.serving_cell_id);
    aggressor_shift[0] <= modulo_6(tone_config.aggressor_1_id);
    aggressor_shift[1] <= modulo_6(tone_config.aggressor_2_id);
    aggressor_enable <= {tone_config.aggressor_2_enable, tone_config.aggressor_1_enable};
    small_band <= tone_config.n_rb <= 7'd10;
    epdcch_enable <= tone_config.epdcch_enable;
    pair_code <= tone_config.epdcch_pair_code;
    band <= tone_config.n_rb;
    band_times_5 <= {1'd0, tone_config.n_rb, 2'd0} + {3'd0, tone_config.n_rb};
  end

  assign setup_serving_third = (serving_shift >= 3'd3) ? 2'(serving_shift - 3'd3) : serving_shift[1:0];

  for (genvar a = 0; a < 2; a++) begin : g_offset
    assign aggressor_third[a] = (aggressor_shift[a] >= 3'd3) ? 2'(aggressor_shift[a] - 3'd3) : aggressor_shift[a][1:0];
    assign setup_offset_0[a] = add_modulo_6(port_base, aggressor_shift[a]);
    assign setup_offset_1[a] = add_modulo_6(port_base + 3'd3 - ((port_base == 3'd3) ? 3'd6 : 3'd0), aggressor_shift[a]);
    assign setup_colliding[a] = aggressor_enable[a] & (aggressor_third[a] != setup_serving_third);
  end

  assign setup_coupled = setup_colliding[0] & setup_colliding[1]
                 & (setup_offset_0[0] == setup_offset_0[1] || setup_offset_0[0] == setup_offset_1[1]);
  assign setup_swap = setup_coupled & (aggressor_shift[0] != aggressor_shift[1]);

  assign setup_control_symbol = small_band ? (begin_symbol <= 4'd3) : (begin_symbol <= 4'd2);
  assign setup_epdcch_symbol = epdcch_enable & ~setup_control_symbol & (begin_symbol <= 4'd13);
  assign setup_dmrs_symbol = (begin_symbol == 4'd5) | (begin_symbol == 4'd6)
                     | (begin_symbol == 4'd12) | (begin_symbol == 4'd13);

  always_comb begin
    case (pair_code)
      2'd0: setup_pair_count = 4'd2;
      2'd1: setup_pair_count = 4'd4;
      default: setup_pair_count = 4'd8;
    endcase
  end

  // REs of a pair stored before this symbol
  always_comb begin
    case (begin_symbol)
      4'd4: setup_region_before = 7'd12;
      4'd5: setup_region_before = 7'd24;
      4'd6: setup_region_before = 7'd30;
      4'd7: setup_region_before = 7'd36;
      4'd8: setup_region_before = 7'd48;
      4'd9: setup_region_before = 7'd60;
      4'd10: setup_region_before = 7'd72;
      4'd11: setup_region_before = 7'd84;
      4'd12: setup_region_before = 7'd96;
      4'd13: setup_region_before = 7'd102;
      default: setup_region_before = 7'd0;
    endcase
    if (small_band && begin_symbol >= 4'd4) begin
      setup_region_before = setup_region_before - 7'd12;
    end
  end

  // First REG word of the symbol
  always_comb begin
    case (begin_symbol)
      4'd1: setup_reg_base = {2'd0, band, 1'b0};
      4'd2: setup_reg_base = band_times_5;
      4'd3: setup_reg_base = {band, 3'd0};
      default: setup_reg_base = 10'd0;
    endcase
  end



  // Latch the settings with the symbol's configuration
  logic crs_symbol;
  logic [1:0] serving_third;
  logic [1:0][2:0] offset_0;
  logic [1:0][2:0] offset_1;
  logic [1:0] colliding;
  logic coupled;
  logic swap;
  logic control_symbol;
  logic epdcch_symbol;
  logic dmrs_symbol;
  logic [3:0] pair_count;
  logic [6:0] region_before;
  logic [9:0] reg_base;
  logic [3:0] last_symbol;
  logic carry_kept;

  // Take the carry into a straddling word only when the last burst was the symbol
  // before. After a missing symbol 5 or 12 the two carried REs are zero.
  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      last_symbol <= begin_symbol;
      carry_kept <= (begin_symbol == last_symbol + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      crs_symbol <= setup_crs_symbol;
      serving_third <= setup_serving_third;
      offset_0 <= setup_offset_0;
      offset_1 <= setup_offset_1;
      colliding <= setup_colliding;
      coupled <= setup_coupled;
      swap <= setup_swap;
      control_symbol <= setup_control_symbol;
      epdcch_symbol <= setup_epdcch_symbol;
      dmrs_symbol <= setup_dmrs_symbol;
      pair_count <= setup_pair_count;
      region_before <= setup_region_before;
      reg_base <= setup_reg_base;
    end
  end

  // ---------------------------------------------------------------
  // RE classification
  // ---------------------------------------------------------------

  logic [2:0] group_offset;
  logic upper_half;
  logic in_band;
  logic serving_crs;
  logic [1:0] hit;
  logic [1:0] hit_port;
  logic control_store;
  logic [1:0] reg_index;
  logic [1:0] reg_slot;
  logic dmrs_re;
  logic [7:0] pair_match;
  logic pair_found;
  logic [2:0] pair;
  logic epdcch_store;
  logic [3:0] pair_index;
  logic pair_last;

  assign upper_half = re_subcarrier >= 4'd6;
  assign group_offset = upper_half ? 3'(re_subcarrier - 4'd6) : re_subcarrier[2:0];
  assign in_band = re_prb < symbol_config.n_rb;
  assign serving_crs = crs_symbol & (group_offset == {1'b0, serving_third} || group_offset == {1'b0, serving_third} + 3'd3);

  for (genvar a = 0; a < 2; a++) begin : g_hit
    assign hit[a] = crs_symbol & colliding[a] & (group_offset == offset_0[a] || group_offset == offset_1[a]);
    assign hit_port[a] = (group_offset == offset_1[a]) ^ ((a == 1) & swap);
  end

  assign control_store = control_symbol & ~serving_crs & in_band;
  assign reg_index = (symbol_number == 4'd0) ? {1'b0, upper_half} : re_subcarrier[3:2];

  always_comb begin
    if (symbol_number == 4'd0) begin
      reg_slot = 2'(group_offset - ((group_offset > {1'b0, serving_third}) ? 3'd1 : 3'd0)
                 - ((group_offset > {1'b0, serving_third} + 3'd3) ? 3'd1 : 3'd0));
    end else begin
      reg_slot = re_subcarrier[1:0];
    end
  end

  assign dmrs_re = dmrs_symbol & (re_subcarrier == 4'd0 || re_subcarrier == 4'd1 || re_subcarrier == 4'd5
                                  || re_subcarrier == 4'd6 || re_subcarrier == 4'd10 || re_subcarrier == 4'd11);

  for (genvar p = 0; p < 8; p++) begin : g_pair
    assign pair_match[p] = (4'(p) < pair_count) & (symbol_config.epdcch_prb[p] == re_prb);
  end

  always_comb begin
    pair_found = 1'b0;
    pair = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (pair_match[p]) begin
        pair_found = 1'b1;
        pair = 3'(p);
      end
    end
  end

  assign epdcch_store = epdcch_symbol & pair_found & ~dmrs_re & in_band;

  always_comb begin
    pair_index = re_subcarrier_copy;
    if (dmrs_symbol) begin
      case (re_subcarrier_copy)
        4'd3: pair_index = 4'd1;
        4'd4: pair_index = 4'd2;
        4'd7: pair_index = 4'd3;
        4'd8: pair_index = 4'd4;
        4'd9: pair_index = 4'd5;
        default: pair_index = 4'd0;
      endcase
    end
  end

  assign pair_last = dmrs_symbol ? (re_subcarrier_copy == 4'd9) : (re_subcarrier_copy == 4'd11);

  // Step the pilots after each group of six
  assign group_step = re_valid & (re_subcarrier == 4'd5 || re_subcarrier == 4'd11);

  // ---------------------------------------------------------------
  // Estimate reads, two cycles ahead of the RE stream
  // ---------------------------------------------------------------

  // Settings for the RE two cycles ahead, from the symbol a cycle before. Those
  // of the first REs of a subframe may still follow the previous configuration,
  // but a change of them always stops the subtraction (estimator restart or
  // unusable pilots), and the assertion below checks every word that is used.
  logic ahead_crs_symbol;
  logic [1:0] ahead_colliding;
  logic [1:0][2:0] ahead_offset_0;
  logic [1:0][2:0] ahead_offset_1;
  logic ahead_swap;
  logic [2:0] early_port_base;
  logic [2:0] ahead_group_offset;
  logic [1:0] ahead_hit;
  logic [1:0] ahead_hit_port;

  assign early_port_base = (early_symbol == 4'd0 || early_symbol == 4'd7) ? 3'd0 : 3'd3;

  always_ff @(posedge clk) begin
    ahead_crs_symbol <= (early_symbol == 4'd0) | (early_symbol == 4'd4) | (early_symbol == 4'd7)
                      | (early_symbol == 4'd11);
    ahead_colliding <= setup_colliding;
    ahead_swap <= setup_swap;
    for (int a = 0; a < 2; a++) begin
      ahead_offset_0[a] <= add_modulo_6(early_port_base, aggressor_shift[a]);
      ahead_offset_1[a] <= add_modulo_6(3'd3 - early_port_base, aggressor_shift[a]);
    end
  end

  assign ahead_group_offset = (ahead_subcarrier >= 4'd6) ? 3'(ahead_subcarrier - 4'd6) : ahead_subcarrier[2:0];

  for (genvar a = 0; a < 2; a++) begin : g_ahead_hit
    assign ahead_hit[a] = ahead_colliding[a]
                        & (ahead_group_offset == ahead_offset_0[a] || ahead_group_offset == ahead_offset_1[a]);
    assign ahead_hit_port[a] = (ahead_group_offset == ahead_offset_1[a]) ^ ((a == 1) & ahead_swap);
  end

  // Both aggressors on one RE use the same word, h1 of port p and h2 of port p xor swap
  assign estimate_read = ahead_valid & ahead_crs_symbol & (|ahead_hit) & ~estimates_skipped;
  assign estimate_address = {ahead_prb, ahead_hit[0] ? ahead_hit_port[0] : ahead_hit_port[1]};

  // Flag the estimate reads of the next cycle. Both offsets of an aggressor
  // are congruent to its shift modulo 3, so a subcarrier hits when its
  // residue matches. This keeps the offset adders off the gate's enable.
  logic [1:0] next_residue;
  logic next_crs_symbol;
  logic [1:0] next_hit;

  assign next_residue = 2'(ahead_subcarrier_next % 4'd3);
  assign next_crs_symbol = (early_symbol == 4'd0) | (early_symbol == 4'd4) | (early_symbol == 4'd7)
                         | (early_symbol == 4'd11);

  for (genvar a = 0; a < 2; a++) begin : g_next_hit
    assign next_hit[a] = setup_colliding[a] & (next_residue == aggressor_third[a]);
  end

  assign estimate_read_next = ahead_valid_next & next_crs_symbol & (|next_hit);

  // The word arrives with the RE on the RE stream, kept only for the aggressors that subtract
  logic [1:0] subtract;
  logic [95:0] estimate_word;

  for (genvar a = 0; a < 2; a++) begin : g_subtract
    assign subtract[a] = symbol_estimates_valid & pilots_valid & hit[a];

    always_ff @(posedge clk) begin
      estimate_word[48 * a +: 48] <= subtract[a] ? estimate_data[48 * a +: 48] : 48'd0;
    end
  end

  // Every RE that subtracts had its word read two cycles before
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   re_valid && symbol_estimates_valid && pilots_valid && crs_symbol && (|hit)
                   |-> $past(estimate_read, 2) && $past(estimate_address, 2) == {re_prb, hit[0] ? hit_port[0] : hit_port[1]});

  // and the running solve had written that word
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   re_valid && symbol_estimates_valid && pilots_valid && crs_symbol && (|hit) |-> !$past(estimate_stale, 2));

  // ---------------------------------------------------------------
  // Stage 6: cancel
  // ---------------------------------------------------------------

  logic cancel_valid;
  logic cancel_correlate;
  logic cancel_last;
  logic cancel_eleven;
  logic [6:0] cancel_prb;
  logic [3:0] cancel_subcarrier;
  logic [47:0] cancel_data;
  logic [1:0][47:0] cancel_data_copy;
  logic [1:0] cancel_hit;
  logic [1:0] cancel_port;
  logic [8:0][1:0] cancel_pilot_1;
  logic [8:0][1:0] cancel_pilot_2;
  logic cancel_cross;
  logic cancel_epdcch;
  logic [1:0] cancel_epdcch_copy;
  logic [1:0] cancel_reg_index;
  logic [1:0] cancel_reg_slot;
  logic [2:0] cancel_pair;
  logic [3:0] cancel_pair_index;
  logic cancel_pair_last;
  logic cancel_carry_kept;
  logic [9:0] cancel_reg_base;
  logic [6:0] cancel_region_before;
  logic [3:0] cancel_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_valid <= 1'b0;
      cancel_correlate <= 1'b0;
    end else begin
      cancel_valid <= re_valid & (control_store | epdcch_store);
      cancel_correlate <= re_valid & pilots_valid & crs_symbol & in_band;
    end
  end

  always_ff @(posedge clk) begin
    cancel_last <= re_subcarrier == 4'd11 && re_prb == symbol_config.n_rb - 7'd1;
    cancel_eleven <= symbol_number == 4'd11;
    cancel_prb <= re_prb;
    cancel_subcarrier <= re_subcarrier;
    cancel_data <= re_data;
    cancel_data_copy <= {2{re_data}};
    cancel_hit <= hit;
    cancel_port <= hit_port;
    cancel_pilot_1 <= {9{pilot_1}};
    cancel_pilot_2 <= {9{pilot_2}};
    cancel_cross <= coupled & hit[0];
    cancel_epdcch <= epdcch_store;
    cancel_epdcch_copy <= {2{epdcch_store}};
    cancel_reg_index <= reg_index;
    cancel_reg_slot <= reg_slot;
    cancel_pair <= pair;
    cancel_pair_index <= pair_index;
    cancel_pair_last <= pair_last;
    cancel_carry_kept <= carry_kept;
    cancel_reg_base <= reg_base;
    cancel_region_before <= region_before;
    cancel_symbol <= symbol_number;
  end

  assign correlate_valid = cancel_correlate;
  assign correlate_last = cancel_last;
  assign correlate_eleven = cancel_eleven;
  assign correlate_subcarrier = cancel_subcarrier;
  assign correlate_prb = cancel_prb;
  assign correlate_data = cancel_data_copy;
  assign correlate_hit = cancel_hit;
  assign correlate_port = cancel_port;
  assign correlate_pilot_1 = cancel_pilot_1;
  assign correlate_pilot_2 = cancel_pilot_2;
  assign correlate_cross = cancel_cross;

  // Subtract h p of each colliding aggressor, pilot bit 1 means -1:
  // x_I - p_I h_I + p_Q h_Q and x_Q - p_Q h_I - p_I h_Q. The signs are set a
  // stage before as inversions and a count of carries, all 0 for an
  // aggressor that does not subtract, whose estimates are then 0 as well.
  logic [1:0][1:0][1:0] invert_i_copy;
  logic [1:0][1:0][1:0] invert_q_copy;
  logic [1:0][1:0][1:0] invert_i_high_copy;
  logic [1:0][1:0][1:0] invert_q_high_copy;
  logic [2:0] carries_i;
  logic [2:0] carries_q;

  always_ff @(posedge clk) begin
    logic [2:0] count_i;
    logic [2:0] count_q;
    logic [1:0] pilot;
    count_i = 3'd0;
    count_q = 3'd0;
    for (int a = 0; a < 2; a++) begin
      pilot = (a == 0) ? pilot_1 : pilot_2;
      // term of h_I, term of h_Q
      for (int antenna = 0; antenna < 2; antenna++) begin
        invert_i_copy[antenna][a] <= {2{subtract[a]}} & {pilot[1], ~pilot[0]};
        invert_q_copy[antenna][a] <= {2{subtract[a]}} & {~pilot[0], ~pilot[1]};
        invert_i_high_copy[antenna][a] <= {2{subtract[a]}} & {pilot[1], ~pilot[0]};
        invert_q_high_copy[antenna][a] <= {2{subtract[a]}} & {~pilot[0], ~pilot[1]};
      end
      if (subtract[a]) begin
        count_i = count_i + {2'd0, !pilot[0]} + {2'd0, pilot[1]};
        count_q = count_q + {2'd0, !pilot[1]} + {2'd0, !pilot[0]};
      end
    end
    carries_i <= count_i;
    carries_q <= count_q;
  end

  logic [47:0] cleaned;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [14:0] sum_i;
    logic signed [14:0] sum_q;

    always_comb begin
      logic [14:0] h_i;
      logic [14:0] h_q;
      sum_i = 15'(signed'(cancel_data[24 * antenna +: 12])) + 15'(carries_i);
      sum_q = 15'(signed'(cancel_data[24 * antenna + 12 +: 12])) + 15'(carries_q);
      for (int a = 0; a < 2; a++) begin
        h_i = 15'(signed'(estimate_word[48 * a + 24 * antenna +: 12]));
        h_q = 15'(signed'(estimate_word[48 * a + 24 * antenna + 12 +: 12]));
        sum_i = sum_i + ({{7{invert_i_high_copy[antenna][a][0]}}, {8{invert_i_copy[antenna][a][0]}}} ^ h_i)
                      + ({{7{invert_i_high_copy[antenna][a][1]}}, {8{invert_i_copy[antenna][a][1]}}} ^ h_q);
        sum_q = sum_q + ({{7{invert_q_high_copy[antenna][a][0]}}, {8{invert_q_copy[antenna][a][0]}}} ^ h_i)
                      + ({{7{invert_q_high_copy[antenna][a][1]}}, {8{invert_q_copy[antenna][a][1]}}} ^ h_q);
      end
    end

    assign cleaned[24 * antenna +: 12] = (sum_i > 15'sd2047) ? 12'sd2047 : (sum_i < -15'sd2048) ? -12'sd2048 : sum_i[11:0];
    assign cleaned[24 * antenna + 12 +: 12] = (sum_q > 15'sd2047) ? 12'sd2047 : (sum_q < -15'sd2048) ? -12'sd2048 : sum_q[11:0];
  end

  // ---------------------------------------------------------------
  // Stage 7: word and slot
  // ---------------------------------------------------------------

  logic store_valid;
  logic [2:0] store_valid_copy;
  logic store_epdcch;
  logic [47:0] store_data;
  logic [9:0] store_word;
  logic [1:0] store_slot;
  logic [2:0] store_pair;
  logic [17:0] store_carry_in_copy;
  logic [11:0] store_carry_kept_copy;
  logic store_carry_out;
  logic [6:0] store_prb;
  logic [1:0] store_symbol;

  logic [6:0] pair_re;
  logic [9:0] pair_word;
  logic [9:0] reg_word;

  assign pair_re = cancel_region_before + {3'd0, cancel_pair_index};
  assign pair_word = 10'(EpdcchBase) + 10'(cancel_pair) * 10'(EpdcchWordsPerPair) + {5'd0, pair_re[6:2]};
  assign reg_word = cancel_reg_base + ((cancel_symbol == 4'd0) ? {2'd0, cancel_prb, 1'b0} : {2'd0, cancel_prb, 1'b0} + {3'd0, cancel_prb})
                  + {8'd0, cancel_reg_index};

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
      store_valid_copy <= '0;
    end else begin
      store_valid <= cancel_valid;
      store_valid_copy <= {3{cancel_valid}};
    end
  end

  always_ff @(posedge clk) begin
    store_epdcch <= cancel_epdcch;
    store_data <= cleaned;
    store_word[4:0] <= cancel_epdcch_copy[0] ? pair_word[4:0] : reg_word[4:0];
    store_word[9:5] <= cancel_epdcch_copy[1] ? pair_word[9:5] : reg_word[9:5];
    store_slot <= cancel_epdcch ? pair_re[1:0] : cancel_reg_slot;
    store_pair <= cancel_pair;
    store_carry_in_copy <= {18{cancel_epdcch & (cancel_pair_index == 4'd0) & (pair_re[1:0] == 2'd2)}};
    store_carry_kept_copy <= {12{cancel_carry_kept}};
    store_carry_out <= cancel_epdcch & cancel_pair_last & (pair_re[1:0] == 2'd1);
    store_prb <= cancel_prb;
    store_symbol <= cancel_symbol[1:0];
  end

  // ---------------------------------------------------------------
  // Stage 8: assemble words
  // ---------------------------------------------------------------

  // The half word that ends a pair in symbols 5 and 12 waits in the
  // aggressor RAM at address 200 + pair, and is read back while the
  // pair's second subcarrier of the next symbol passes the RE stream
  logic [2:0][47:0] assembly;
  logic emit;
  logic [201:0] emit_data;

  // Each sixth of an assembly word with its own copy of the carry flag
  for (genvar slot = 0; slot < 3; slot++) begin : g_assembly
    for (genvar part = 0; part < 6; part++) begin : g_part
      logic [7:0] carried;

      if (slot == 2) begin : g_data
        assign carried = store_data[8 * part +: 8];
      end else begin : g_carry
        assign carried = estimate_data[48 * slot + 8 * part +: 8] & {8{store_carry_kept_copy[6 * slot + part]}};
      end

      always_ff @(posedge clk) begin
        if (store_valid_copy[slot]) begin
          if (store_carry_in_copy[6 * slot + part]) begin
            assembly[slot][8 * part +: 8] <= carried;
          end else if (store_slot == 2'(slot)) begin
            assembly[slot][8 * part +: 8] <= store_data[8 * part +: 8];
          end
        end
      end
    end
  end

  // Estimate reads go first and carry accesses that have waited next, ahead
  // of the solver's writes. Among carry accesses a read that has waited goes
  // first, then a write, then a new read, so no carry access waits twice.
  logic write_pending;
  logic write_waited;
  logic [2:0] write_pair;
  logic read_wanted;
  logic read_pending;
  logic [2:0] read_pair;
  logic carry_symbol;

  assign carry_symbol = epdcch_symbol & dmrs_symbol & region_before[1];
  assign read_wanted = re_valid & carry_symbol & pair_found & in_band & (re_subcarrier == 4'd1);

  assign carry_read = ~estimate_read & (read_pending | (read_wanted & ~write_pending & ~solver_write));
  assign carry_write = ~estimate_read & write_pending & ~read_pending & (write_waited | ~solver_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_waited <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= (store_valid & store_carry_out) | (write_pending & ~carry_write);
      write_waited <= write_pending & ~carry_write;
      read_pending <= (read_wanted | read_pending) & ~carry_read;
    end
  end

  assign carry_waiting = read_pending | write_waited;

  always_ff @(posedge clk) begin
    if (store_valid && store_carry_out) begin
      write_pair <= store_pair;
    end
    if (read_wanted) begin
      read_pair <= pair;
    end
  end

  assign carry_pair = read_pending ? read_pair : write_pending ? write_pair : pair;
  assign carry_data = {assembly[1], assembly[0]};

  // Flag the carry accesses of the next cycle: a read wanted at the next RE,
  // a write after the half word's last RE, and any access that may wait now.
  // A symbol's settings change only at its subcarrier 0, so this cycle's
  // settings hold for a subcarrier 1 next.
  assign carry_access_next = (re_valid_next & carry_symbol & (re_subcarrier_next == 4'd1))
                           | (store_valid & store_carry_out) | read_wanted | read_pending | write_pending;

  // The fourth RE completes a word
  assign emit = store_valid & (store_slot == 2'd3);
  assign emit_data = {store_epdcch ? 10'd0 : {store_symbol, 1'b0, store_prb},
                      store_data, assembly[2], assembly[1], assembly[0]};

  tone_write_queue u_write_queue (
    .clk               (clk),
    .reset             (reset),
    .push              (emit),
    .push_word         (store_word),
    .push_data         (emit_data),
    .read_reserve      (tone_read_reserve),
    .write_enable      (tone_write_enable),
    .write_address     (tone_write_address),
    .write_data        (tone_write_data),
    .write_access_next (tone_write_access_next)
  );

  // No carry access waits twice: a read is then in time for its RE, and a write finds its REs held
  assert property (@(posedge clk) disable iff (reset !== 1'b0) read_pending |-> !solver_write);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write_pending && $past(write_pending) |-> !solver_write);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) read_pending |-> carry_read);

  // A carry read never meets a carry write
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(carry_read && carry_write));

endmodule
