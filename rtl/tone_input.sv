// Tone input and symbol set-up

module tone_input
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         configured,
  input  config_t      tone_config,
  input  logic         estimates_valid,

  // Ports
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [3:0]   tone_symbol,
  input  logic [3:0]   tone_subframe,
  input  logic [47:0]  tone_data,

  // Symbol events
  output logic         symbol_start,
  output logic [3:0]   symbol_index,
  output logic [3:0]   subframe_index,

  // The RE stream two stages early, for RAM reads
  output logic         ahead_valid,
  output logic [3:0]   ahead_subcarrier,
  output logic [6:0]   ahead_prb,
  output logic         ahead_valid_next,
  output logic [3:0]   ahead_subcarrier_next,

  // Symbol set-up, for the pilot generator
  output logic         symbol_begin,
  output logic         symbol_begin_next,
  output logic         begin_accepted,
  output logic [3:0]   begin_symbol,
  output logic [3:0]   begin_symbol_copy,
  output logic [3:0]   begin_subframe,

  // RE stream with its symbol's settings
  output logic         re_valid,
  output logic [3:0]   re_subcarrier,
  output logic [3:0]   re_subcarrier_copy,
  output logic [6:0]   re_prb,
  output logic [47:0]  re_data,
  output logic         re_valid_next,
  output logic [3:0]   re_subcarrier_next,
  output logic         symbol_estimates_valid,
  output logic [3:0]   symbol_number,
  output config_t      symbol_config
);

  // Port registers
  logic in_valid;
  logic in_first;
  logic [3:0] in_symbol;
  logic [3:0] in_subframe;
  logic [47:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= tone_first;
    in_symbol <= tone_symbol;
    in_subframe <= tone_subframe;
    in_data <= tone_data;
  end

  // Count subcarriers and PRBs
  logic active;
  logic count_valid;
  logic count_first;
  logic [3:0] count_subcarrier;
  logic [6:0] count_prb;
  logic [3:0] count_symbol;
  logic [47:0] count_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count_valid <= 1'b0;
      count_first <= 1'b0;
    end else begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
      if (in_valid && in_first) begin
        active <= 1'b1;
        count_valid <= 1'b1;
        count_first <= 1'b1;
      end else if (in_valid && active) begin
        count_valid <= 1'b1;
        if (count_subcarrier == 4'd11 && count_prb == 7'(MaxPrb - 1)) begin
          active <= 1'b0;
          count_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      count_subcarrier <= 4'd0;
      count_prb <= 7'd0;
      count_symbol <= in_symbol;
      symbol_index <= in_symbol;
      subframe_index <= in_subframe;
    end else if (in_valid && active) begin
      if (count_subcarrier == 4'd11) begin
        count_subcarrier <= 4'd0;
        count_prb <= count_prb + 7'd1;
      end else begin
        count_subcarrier <= count_subcarrier + 4'd1;
      end
    end
    count_data <= in_data;
  end

  assign symbol_start = count_valid & count_first;

  // Delay two cycles, so that the shadow of a new subframe is in place
  logic [1:0] delay_valid;
  logic [1:0] delay_first;
  logic [1:0][3:0] delay_subcarrier;
  logic [1:0][6:0] delay_prb;
  logic [1:0][47:0] delay_data;
  logic [3:0] delay_symbol;
  logic [1:0][3:0] delay_symbol_copy;
  logic symbol_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[0], count_valid};
      delay_first <= {delay_first[0], count_first};
    end
  end

  always_ff @(posedge clk) begin
    delay_subcarrier <= {delay_subcarrier[0], count_subcarrier};
    delay_prb <= {delay_prb[0], count_prb};
    delay_data <= {delay_data[0], count_data};
    if (count_first) begin
      delay_symbol <= count_symbol;
      delay_symbol_copy <= {2{count_symbol}};
    end
  end

  // Sample the configuration at the symbol's first RE
  assign symbol_begin = delay_valid[1] & delay_first[1];
  assign symbol_begin_next = delay_valid[0] & delay_first[0];
  assign begin_accepted = configured;
  assign begin_symbol = delay_symbol;
  assign begin_symbol_copy = delay_symbol_copy[1];
  assign begin_subframe = subframe_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_accepted <= 1'b0;
      symbol_estimates_valid <= 1'b0;
    end else if (symbol_begin) begin
      symbol_accepted <= configured;
      symbol_estimates_valid <= estimates_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      symbol_number <= delay_symbol_copy[0];
      symbol_config <= tone_config;
    end
  end

  // RE stream
  assign ahead_valid = delay_valid[0];
  assign ahead_subcarrier = delay_subcarrier[0];
  assign ahead_prb = delay_prb[0];
  assign ahead_valid_next = count_valid;
  assign ahead_subcarrier_next = count_subcarrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      re_valid <= 1'b0;
    end else begin
      re_valid <= delay_valid[1] & (symbol_begin ? configured : symbol_accepted);
    end
  end

  assign re_valid_next = delay_valid[1];
  assign re_subcarrier_next = delay_subcarrier[1];

  always_ff @(posedge clk) begin
    re_subcarrier <= delay_subcarrier[1];
    re_subcarrier_copy <= delay_subcarrier[1];
    re_prb <= delay_prb[1];
    re_data <= delay_data[1];
  end

endmodule
