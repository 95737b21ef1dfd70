// Serving estimate writer

module serving_writer
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         configured,
  input  config_t      tone_config,
  input  logic         symbol_start,
  input  logic [3:0]   symbol_index,
  input  logic         subframe_start,
  input  logic         serving_valid,
  input  logic         serving_first,
  input  logic         serving_kind,
  input  logic [47:0]  serving_data,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_enable_next,
  output logic         crs_done,
  output logic         dmrs_done
);

  // Quotient bits per divider stage: the first bit of stage 0 is always 1 and costs no adder
  localparam int DivideStages = 5;
  localparam int FirstStageBits = 4;
  localparam int StageBits = 3;

  // Port registers
  logic port_valid;
  logic port_first;
  logic port_first_copy;
  logic port_kind;
  logic [47:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= serving_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= serving_first;
    port_first_copy <= serving_first;
    port_kind <= serving_kind;
    port_data <= serving_data;
  end

  // Pair count of the subframe of the last symbol 13. DMRS estimates of subframe n
  // may arrive after a commit has reached the shadow at the start of n + 1.
  logic [1:0] dmrs_pair_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      dmrs_pair_code <= '0;
    end else if (symbol_start && symbol_index == 4'd13) begin
      dmrs_pair_code <= tone_config.epdcch_pair_code;
    end
  end

  // Set length from the configuration, taken at the first beat
  logic [7:0] crs_total;
  logic [7:0] dmrs_total;
  logic [7:0] first_total;

  assign crs_total = {tone_config.n_rb, 1'b0};

  always_comb begin
    case (dmrs_pair_code)
      2'd0: dmrs_total = 8'd8;
      2'd1: dmrs_total = 8'd16;
      default: dmrs_total = 8'd32;
    endcase
  end

  assign first_total = port_kind ? dmrs_total : crs_total;

  // Beat counting
  logic set_active;
  logic set_kind;
  logic [7:0] set_count;
  logic [7:0] set_total;
  logic beat_kind;
  logic [7:0] beat_index;
  logic [7:0] beat_total;
  logic accept;

  assign beat_kind = port_first ? port_kind : set_kind;
  assign beat_index = port_first ? 8'd0 : set_count;
  assign beat_total = port_first_copy ? first_total : set_total;
  assign accept = port_valid & configured & (port_first | set_active) & (beat_index < beat_total);

  always_ff @(posedge clk) begin
    if (reset || !configured) begin
      set_active <= 1'b0;
    end else if (port_valid && port_first) begin
      set_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && port_first_copy) begin
      set_kind <= port_kind;
      set_total <= first_total;
    end
    if (accept) begin
      set_count <= beat_index + 8'd1;
    end
  end

  // Valid pipeline and clock gate
  logic valid_accepted;
  logic valid_squared;
  logic valid_word;
  logic valid_normalized;
  logic [DivideStages-1:0] valid_divide;
  logic kind_squared;
  logic [7:0] index_squared;
  logic pipeline_enable;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_accepted <= 1'b0;
      valid_squared <= 1'b0;
      valid_word <= 1'b0;
      valid_normalized <= 1'b0;
      valid_divide <= '0;
    end else begin
      valid_accepted <= accept;
      valid_squared <= valid_accepted;
      valid_word <= valid_squared & (kind_squared | index_squared[0]);
      valid_normalized <= valid_word;
      valid_divide <= {valid_divide[DivideStages-2:0], valid_normalized};
    end
  end

  assign pipeline_enable = accept | valid_accepted | valid_squared | valid_word | valid_normalized
                         | (|valid_divide[DivideStages-2:0]);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Accepted beat
  logic kind_accepted;
  logic [7:0] index_accepted;
  logic last_accepted;
  logic [47:0] data_accepted;

  always_ff @(posedge pipeline_clk) begin
    kind_accepted <= beat_kind;
    index_accepted <= beat_index;
    last_accepted <= (beat_index + 8'd1 == beat_total);
    data_accepted <= port_data;
  end

  // Square partial products, each component split in a signed high and unsigned low half
  logic signed [17:0] square_high [4];
  logic signed [17:0] square_low [4];
  logic last_squared;
  logic [47:0] data_squared;

  always_ff @(posedge pipeline_clk) begin
    for (int component = 0; component < 4; component++) begin
      square_high[component] <= $signed(data_accepted[12*component +: 12])
                              * $signed(data_accepted[12*component + 6 +: 6]);
      square_low[component] <= $signed(data_accepted[12*component +: 12])
                             * $signed({1'b0, data_accepted[12*component +: 6]});
    end
    kind_squared <= kind_accepted;
    index_squared <= index_accepted;
    last_squared <= last_accepted;
    data_squared <= data_accepted;
  end

  // Word energy: the beat's, plus the held port 0 energy on a CRS port 1 beat
  logic crs_port_0;
  logic crs_port_1;
  logic [25:0] held_energy;
  logic [47:0] held_data;
  logic [25:0] word_energy;

  assign crs_port_0 = ~kind_squared & ~index_squared[0];
  assign crs_port_1 = ~kind_squared & index_squared[0];

  always_comb begin
    logic signed [27:0] sum;
    sum = crs_port_1 ? $signed({2'b00, held_energy}) : '0;
    for (int component = 0; component < 4; component++) begin
      sum = sum + 28'(square_high[component]) * 64 + 28'(square_low[component]);
    end
    word_energy = sum[25:0];
  end

  always_ff @(posedge pipeline_clk) begin
    if (valid_squared && crs_port_0) begin
      held_energy <= word_energy;
      held_data <= data_squared;
    end
  end

  // Word
  logic kind_word;
  logic [7:0] address_word;
  logic last_word;
  logic [95:0] estimate_word;
  logic [25:0] energy_word;

  always_ff @(posedge pipeline_clk) begin
    kind_word <= kind_squared;
    address_word <= kind_squared ? 8'd128 + index_squared : {1'b0, index_squared[7:1]};
    last_word <= last_squared;
    estimate_word <= crs_port_1 ? {data_squared, held_data} : {48'd0, data_squared};
    energy_word <= word_energy;
  end

  // Normalize the energy to 16 bits, left-justified
  logic [25:0] justified;
  logic [4:0] leading_zeros;

  always_comb begin
    justified = energy_word;
    leading_zeros = '0;
    if (justified[25:10] == '0) begin
      justified = justified << 16;
      leading_zeros = leading_zeros + 5'd16;
    end
    if (justified[25:18] == '0) begin
      justified = justified << 8;
      leading_zeros = leading_zeros + 5'd8;
    end
    if (justified[25:22] == '0) begin
      justified = justified << 4;
      leading_zeros = leading_zeros + 5'd4;
    end
    if (justified[25:24] == '0) begin
      justified = justified << 2;
      leading_zeros = leading_zeros + 5'd2;
    end
    if (!justified[25]) begin
      justified = justified << 1;
      leading_zeros = leading_zeros + 5'd1;
    end
  end

  logic kind_normalized;
  logic [7:0] address_normalized;
  logic last_normalized;
  logic [95:0] estimate_normalized;
  logic [15:0] divisor_normalized;
  logic [15:0] divisor_normalized_copy;
  logic [4:0] shift_normalized;

  always_ff @(posedge pipeline_clk) begin
    kind_normalized <= kind_word;
    address_normalized <= address_word;
    last_normalized <= last_word;
    estimate_normalized <= estimate_word;
    divisor_normalized <= justified[25:10];
    divisor_normalized_copy <= justified[25:10];
    shift_normalized <= (energy_word == '0) ? 5'd0 : 5'd26 - leading_zeros;
  end

  // Restoring division floor(2^31 / divisor), 16 quotient bits over five stages.
  // The remainder starts at 2^15, so a divisor of 2^15 or 0 gives all ones (65535).
  logic [3:0] kind_copy [DivideStages];
  logic [7:0] address_divide [DivideStages];
  logic last_divide [DivideStages];
  logic [95:0] estimate_divide [DivideStages];
  logic [15:0] divisor_copy [DivideStages][2];
  logic [4:0] shift_divide [DivideStages];
  logic [15:0] remainder_divide [DivideStages];
  logic [15:0] quotient_divide [DivideStages];

  for (genvar stage = 0; stage < DivideStages; stage++) begin : g_divide
    logic [15:0] divisor_in;
    logic [15:0] divisor_late;
    logic [15:0] remainder_in;
    logic [15:0] quotient_in;
    logic [15:0] remainder_out;
    logic [15:0] quotient_out;

    if (stage == 0) begin : g_first
      assign divisor_in = divisor_normalized;
      assign divisor_late = divisor_normalized_copy;
      assign remainder_in = 16'h8000;
      assign quotient_in = '0;
    end else begin : g_next
      assign divisor_in = divisor_copy[stage-1][0];
      assign divisor_late = divisor_copy[stage-1][1];
      assign remainder_in = remainder_divide[stage-1];
      assign quotient_in = quotient_divide[stage-1];
    end

    always_comb begin
      logic [16:0] doubled;
      logic [17:0] difference;
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      // Share the divisor's loads between its two copies
      for (int step = 0; step < (stage == 0 ? FirstStageBits : StageBits); step++) begin
        doubled = {remainder_out, 1'b0};
        difference = {1'b0, doubled} - {2'b00, (step < 2) ? divisor_in : divisor_late};
        quotient_out = {quotient_out[14:0], ~difference[17]};
        remainder_out = difference[17] ? doubled[15:0] : difference[15:0];
      end
    end

    always_ff @(posedge pipeline_clk) begin
      divisor_copy[stage][0] <= divisor_in;
      divisor_copy[stage][1] <= divisor_in;
      remainder_divide[stage] <= remainder_out;
      quotient_divide[stage] <= quotient_out;
    end

    if (stage == 0) begin : g_first_fields
      always_ff @(posedge pipeline_clk) begin
        kind_copy[stage] <= {4{kind_normalized}};
        address_divide[stage] <= address_normalized;
        last_divide[stage] <= last_normalized;
        estimate_divide[stage] <= estimate_normalized;
        shift_divide[stage] <= shift_normalized;
      end
    end else begin : g_next_fields
      always_ff @(posedge pipeline_clk) begin
        kind_copy[stage] <= kind_copy[stage-1];
        address_divide[stage] <= address_divide[stage-1];
        last_divide[stage] <= last_divide[stage-1];
        estimate_divide[stage] <= estimate_divide[stage-1];
        shift_divide[stage] <= shift_divide[stage-1];
      end
    end
  end

  // Credit boundaries. A set belongs to the subframe in force when its last beat is on
  // the port. The beat is in the accepted stage two cycles later, in step with the
  // symbol start of a first RE that was on the tone port in the same cycle as the beat.
  // A boundary in any later cycle up to the write marks the set late, and its done pulse
  // is dropped, because the sequencer has already moved on from its subframe.
  logic crs_boundary;
  logic dmrs_boundary;
  logic late_word;
  logic late_normalized;
  logic [DivideStages-1:0] late_divide;
  logic late_written;

  assign crs_boundary = subframe_start;
  assign dmrs_boundary = symbol_start & (symbol_index == 4'd13);

  always_ff @(posedge pipeline_clk) begin
    late_word <= kind_squared ? dmrs_boundary : crs_boundary;
    late_normalized <= late_word | (kind_word ? dmrs_boundary : crs_boundary);
    late_divide[0] <= late_normalized | (kind_normalized ? dmrs_boundary : crs_boundary);
    for (int stage = 1; stage < DivideStages; stage++) begin
      late_divide[stage] <= late_divide[stage-1]
                          | (kind_copy[stage-1][0] ? dmrs_boundary : crs_boundary);
    end
  end

  // Serving RAM write
  localparam int Last = DivideStages - 1;

  assign write_enable = valid_divide[Last];
  assign write_enable_next = valid_divide[Last-1];
  assign write_address = address_divide[Last];

  // Place the reciprocal by kind; a DMRS word's upper estimate half is already zero
  logic [3:0] write_kind;

  assign write_kind = kind_copy[Last];
  assign write_data[47:0] = estimate_divide[Last][47:0];
  assign write_data[55:48] = write_kind[0] ? quotient_divide[Last][7:0] : estimate_divide[Last][55:48];
  assign write_data[63:56] = write_kind[3] ? quotient_divide[Last][15:8] : estimate_divide[Last][63:56];
  assign write_data[68:64] = write_kind[1] ? shift_divide[Last] : estimate_divide[Last][68:64];
  assign write_data[95:69] = estimate_divide[Last][95:69];
  assign write_data[111:96] = write_kind[2] ? 16'd0 : quotient_divide[Last];
  assign write_data[116:112] = write_kind[1] ? 5'd0 : shift_divide[Last];
  assign write_data[127:117] = '0;

  // Set done pulses
  assign late_written = late_divide[Last] | (write_kind[0] ? dmrs_boundary : crs_boundary);

  always_ff @(posedge clk) begin
    if (reset) begin
      crs_done <= 1'b0;
      dmrs_done <= 1'b0;
    end else begin
      crs_done <= write_enable & last_divide[Last] & ~late_written & ~write_kind[0];
      dmrs_done <= write_enable & last_divide[Last] & ~late_written & write_kind[0];
    end
  end

endmodule
