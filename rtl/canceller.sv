// Aggressor CRS canceller and tone word packer

module canceller
  import pdcch_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Early position for the estimate prefetch
  input  logic              early_first,
  input  logic              early_crs,
  input  logic              position_valid,
  input  logic [3:0]        position_subcarrier,
  input  logic [6:0]        position_prb,
  input  logic [3:0]        position_symbol,

  // RE stream and its symbol's settings
  input  logic              re_valid,
  input  logic [3:0]        re_subcarrier,
  input  logic [6:0]        re_prb,
  input  logic [47:0]       re_data,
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

  // Aggressor estimates
  output logic              estimate_read,
  output logic [7:0]        estimate_address,
  input  logic [127:0]      estimate_data,

  // Correlation stream for the estimator
  output logic              correlate_valid,
  output logic              correlate_last,
  output logic              correlate_eleven,
  output logic [3:0]        correlate_subcarrier,
  output logic [6:0]        correlate_prb,
  output logic [47:0]       correlate_data,
  output logic [1:0]        correlate_hit,
  output logic [1:0]        correlate_port,
  output logic [1:0]        correlate_pilot_1,
  output logic [1:0]        correlate_pilot_2,
  output logic              correlate_cross,

  // Tone RAM writes
  input  logic [3:0]        tone_read_reserve,
  output logic [3:0]        tone_write_enable,
  output logic [7:0]        tone_write_address,
  output logic [255:0]      tone_write_data
);

  // ---------------------------------------------------------------
  // Symbol settings
  // ---------------------------------------------------------------

  logic setup_crs_symbol;
  logic [2:0] port_base;
  logic [2:0] serving_shift;
  logic [1:0] setup_serving_third;
  logic [1:0][2:0] aggressor_shift;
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

  // Shifts follow the shadow a cycle later, which is still ahead of the symbol set-up
  always_ff @(posedge clk) begin
    serving_shift <= modulo_6(tone_config.serving_cell_id);
    aggressor_shift[0] <= modulo_6(tone_config.aggressor_1_id);
    aggressor_shift[1] <= modulo_6(tone_config.aggressor_2_id);
  end

  assign setup_serving_third = (serving_shift >= 3'd3) ? 2'(serving_shift - 3'd3) : serving_shift[1:0];

  for (genvar a = 0; a < 2; a++) begin : g_offset
    logic [1:0] third;
    assign third = (aggressor_shift[a] >= 3'd3) ? 2'(aggressor_shift[a] - 3'd3) : aggressor_shift[a][1:0];
    assign setup_offset_0[a] = add_modulo_6(port_base, aggressor_shift[a]);
    assign setup_offset_1[a] = add_modulo_6(port_base + 3'd3 - ((port_base == 3'd3) ? 3'd6 : 3'd0), aggressor_shift[a]);
    assign setup_colliding[a] = (a == 0 ? tone_config.aggressor_1_enable : tone_config.aggressor_2_enable)
                        & (third != setup_serving_third);
  end

  assign setup_coupled = setup_colliding[0] & setup_colliding[1]
                 & (setup_offset_0[0] == setup_offset_0[1] || setup_offset_0[0] == setup_offset_1[1]);
  assign setup_swap = setup_coupled & (aggressor_shift[0] != aggressor_shift[1]);

  assign small_band = tone_config.n_rb <= 7'd10;
  assign setup_control_symbol = small_band ? (begin_symbol <= 4'd3) : (begin_symbol <= 4'd2);
  assign setup_epdcch_symbol = tone_config.epdcch_enable & ~setup_control_symbol & (begin_symbol <= 4'd13);
  assign setup_dmrs_symbol = (begin_symbol == 4'd5) | (begin_symbol == 4'd6)
                     | (begin_symbol == 4'd12) | (begin_symbol == 4'd13);

  always_comb begin
    case (tone_config.epdcch_pair_code)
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
      4'd1: setup_reg_base = {2'd0, tone_config.n_rb, 1'b0};
      4'd2: setup_reg_base = {1'd0, tone_config.n_rb, 2'd0} + {3'd0, tone_config.n_rb};
      4'd3: setup_reg_base = {tone_config.n_rb, 3'd0};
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
    pair_index = re_subcarrier;
    if (dmrs_symbol) begin
      case (re_subcarrier)
        4'd3: pair_index = 4'd1;
        4'd4: pair_index = 4'd2;
        4'd7: pair_index = 4'd3;
        4'd8: pair_index = 4'd4;
        4'd9: pair_index = 4'd5;
        default: pair_index = 4'd0;
      endcase
    end
  end

  assign pair_last = dmrs_symbol ? (re_subcarrier == 4'd9) : (re_subcarrier == 4'd11);

  // Step the pilots after each group of six
  assign group_step = re_valid & (re_subcarrier == 4'd5 || re_subcarrier == 4'd11);

  // ---------------------------------------------------------------
  // Estimate prefetch, one PRB ahead
  // ---------------------------------------------------------------

  logic [1:0] read_pending;
  logic [1:0] read_port;
  logic [1:0][95:0] next_estimate;
  logic [1:0][95:0] current_estimate;
  logic position_symbol_crs;

  assign position_symbol_crs = (position_symbol == 4'd0) | (position_symbol == 4'd4)
                             | (position_symbol == 4'd7) | (position_symbol == 4'd11);

  always_comb begin
    estimate_read = 1'b0;
    estimate_address = 8'd0;
    if (early_first && early_crs) begin
      estimate_read = 1'b1;
      estimate_address = 8'd0;
    end else if (position_valid && position_symbol_crs && position_subcarrier == 4'd0 && position_prb == 7'd0) begin
      estimate_read = 1'b1;
      estimate_address = 8'd1;
    end else if (position_valid && position_symbol_crs && position_subcarrier == 4'd6 && position_prb < 7'(MaxPrb - 1)) begin
      estimate_read = 1'b1;
      estimate_address = {position_prb + 7'd1, 1'b0};
    end else if (position_valid && position_symbol_crs && position_subcarrier == 4'd7 && position_prb < 7'(MaxPrb - 1)) begin
      estimate_read = 1'b1;
      estimate_address = {position_prb + 7'd1, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], estimate_read};
    end
  end

  always_ff @(posedge clk) begin
    read_port <= {read_port[0], estimate_address[0]};
    if (read_pending[1]) begin
      next_estimate[read_port[1]] <= estimate_data[95:0];
    end
    if (re_valid && re_subcarrier == 4'd0) begin
      current_estimate <= next_estimate;
    end
  end

  // ---------------------------------------------------------------
  // Stage 6: cancel
  // ---------------------------------------------------------------

  logic cancel_valid;
  logic cancel_correlate;
  logic cancel_last;
  logic cancel_eleven;
  logic cancel_enable;
  logic [6:0] cancel_prb;
  logic [3:0] cancel_subcarrier;
  logic [47:0] cancel_data;
  logic [1:0] cancel_hit;
  logic [1:0] cancel_port;
  logic [1:0] cancel_pilot_1;
  logic [1:0] cancel_pilot_2;
  logic cancel_cross;
  logic cancel_epdcch;
  logic [1:0] cancel_reg_index;
  logic [1:0] cancel_reg_slot;
  logic [2:0] cancel_pair;
  logic [3:0] cancel_pair_index;
  logic cancel_pair_last;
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
    cancel_enable <= symbol_estimates_valid & pilots_valid;
    cancel_prb <= re_prb;
    cancel_subcarrier <= re_subcarrier;
    cancel_data <= re_data;
    cancel_hit <= hit;
    cancel_port <= hit_port;
    cancel_pilot_1 <= pilot_1;
    cancel_pilot_2 <= pilot_2;
    cancel_cross <= coupled & hit[0];
    cancel_epdcch <= epdcch_store;
    cancel_reg_index <= reg_index;
    cancel_reg_slot <= reg_slot;
    cancel_pair <= pair;
    cancel_pair_index <= pair_index;
    cancel_pair_last <= pair_last;
    cancel_reg_base <= reg_base;
    cancel_region_before <= region_before;
    cancel_symbol <= symbol_number;
  end

  assign correlate_valid = cancel_correlate;
  assign correlate_last = cancel_last;
  assign correlate_eleven = cancel_eleven;
  assign correlate_subcarrier = cancel_subcarrier;
  assign correlate_prb = cancel_prb;
  assign correlate_data = cancel_data;
  assign correlate_hit = cancel_hit;
  assign correlate_port = cancel_port;
  assign correlate_pilot_1 = cancel_pilot_1;
  assign correlate_pilot_2 = cancel_pilot_2;
  assign correlate_cross = cancel_cross;

  // Subtract h p of each colliding aggressor, pilot bit 1 means -1
  logic [47:0] cleaned;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [14:0] sum_i;
    logic signed [14:0] sum_q;

    always_comb begin
      logic signed [11:0] h_i;
      logic signed [11:0] h_q;
      logic [1:0] pilot;
      sum_i = 15'(signed'(cancel_data[24 * antenna +: 12]));
      sum_q = 15'(signed'(cancel_data[24 * antenna + 12 +: 12]));
      for (int a = 0; a < 2; a++) begin
        h_i = signed'(current_estimate[cancel_port[a]][48 * a + 24 * antenna +: 12]);
        h_q = signed'(current_estimate[cancel_port[a]][48 * a + 24 * antenna + 12 +: 12]);
        pilot = (a == 0) ? cancel_pilot_1 : cancel_pilot_2;
        if (cancel_enable && cancel_hit[a]) begin
          sum_i = sum_i - (pilot[0] ? -15'(h_i) : 15'(h_i)) + (pilot[1] ? -15'(h_q) : 15'(h_q));
          sum_q = sum_q - (pilot[1] ? -15'(h_i) : 15'(h_i)) - (pilot[0] ? -15'(h_q) : 15'(h_q));
        end
      end
    end

    assign cleaned[24 * antenna +: 12] = (sum_i > 15'sd2047) ? 12'sd2047 : (sum_i < -15'sd2048) ? -12'sd2048 : sum_i[11:0];
    assign cleaned[24 * antenna + 12 +: 12] = (sum_q > 15'sd2047) ? 12'sd2047 : (sum_q < -15'sd2048) ? -12'sd2048 : sum_q[11:0];
  end

  // ---------------------------------------------------------------
  // Stage 7: word and slot
  // ---------------------------------------------------------------

  logic store_valid;
  logic store_epdcch;
  logic [47:0] store_data;
  logic [9:0] store_word;
  logic [1:0] store_slot;
  logic [2:0] store_pair;
  logic store_carry_in;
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
    end else begin
      store_valid <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_epdcch <= cancel_epdcch;
    store_data <= cleaned;
    store_word <= cancel_epdcch ? pair_word : reg_word;
    store_slot <= cancel_epdcch ? pair_re[1:0] : cancel_reg_slot;
    store_pair <= cancel_pair;
    store_carry_in <= cancel_epdcch & (cancel_pair_index == 4'd0) & (pair_re[1:0] == 2'd2);
    store_carry_out <= cancel_epdcch & cancel_pair_last & (pair_re[1:0] == 2'd1);
    store_prb <= cancel_prb;
    store_symbol <= cancel_symbol[1:0];
  end

  // ---------------------------------------------------------------
  // Stage 8: assemble words
  // ---------------------------------------------------------------

  logic [2:0][47:0] assembly;
  logic [7:0][1:0][47:0] carry;
  logic emit;
  logic [255:0] emit_data;

  always_ff @(posedge clk) begin
    if (store_valid) begin
      if (store_carry_in) begin
        assembly[0] <= carry[store_pair][0];
        assembly[1] <= carry[store_pair][1];
        assembly[2] <= store_data;
      end else if (store_slot != 2'd3) begin
        assembly[store_slot] <= store_data;
      end
      if (store_carry_out) begin
        carry[store_pair][0] <= assembly[0];
        carry[store_pair][1] <= store_data;
      end
    end
  end

  // The fourth RE completes a word
  assign emit = store_valid & (store_slot == 2'd3);
  assign emit_data = {54'd0, store_epdcch ? 10'd0 : {store_symbol, 1'b0, store_prb},
                      store_data, assembly[2], assembly[1], assembly[0]};

  tone_write_queue #(.DEPTH(3)) u_write_queue (
    .clk           (clk),
    .reset         (reset),
    .push          (emit),
    .push_word     (store_word),
    .push_data     (emit_data),
    .read_reserve  (tone_read_reserve),
    .write_enable  (tone_write_enable),
    .write_address (tone_write_address),
    .write_data    (tone_write_data)
  );

endmodule
