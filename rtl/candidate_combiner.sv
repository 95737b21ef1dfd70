// Candidate combiner

module candidate_combiner
  import pdcch_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Phase control
  input  config_t               pdcch_config,
  input  subframe_record_t      pdcch_record,
  input  config_t               epdcch_config,
  input  subframe_record_t      epdcch_record,
  input  logic [6:0]            pdcch_cce_count,
  input  logic                  pdcch_combine_start,
  input  logic                  epdcch_combine_start,
  input  logic                  phase_abort,
  output logic                  pdcch_combine_done,
  output logic                  epdcch_combine_done,

  // EPDCCH candidate requests to the equalizer
  output logic                  epdcch_candidate_start,
  output logic                  epdcch_candidate_buffer,
  output logic [2:0]            epdcch_candidate_level,
  output logic [4:0]            epdcch_candidate_ecce,
  input  logic                  epdcch_candidate_done,
  input  logic [9:0]            epdcch_candidate_res,

  // LLR RAMs 0 and 1
  output logic [1:0]            llr_read_enable,
  output logic [7:0]            llr_read_address,
  input  logic [1:0][127:0]     llr_read_data,
  output logic [1:0]            llr_read_access_next,

  // Soft values to the decoder
  output logic                  soft_valid,
  input  logic                  soft_ready,
  output logic [23:0]           soft_data,
  output logic                  soft_first,
  output logic                  soft_last,
  output logic [9:0]            soft_tag
);

  localparam int Lanes = 16;

  // Phase state
  logic active;
  logic epdcch;
  logic [14:0] epdcch_copy;
  logic start;
  logic list_start;
  logic [3:0] list_start_copy;
  logic phase_end;
  logic [47:0] pdcch_fields;
  logic [47:0] epdcch_fields;
  logic [47:0] phase_fields;
  logic [15:0] phase_rnti;
  logic [3:0] phase_subframe;
  logic phase_common_enable;
  logic phase_ue_enable;
  logic [1:0] phase_pair_code;
  logic [5:0][3:0] phase_candidates;

  // Candidate list
  logic candidate_valid;
  logic candidate_ready;
  logic [1:0] candidate_space;
  logic [2:0] candidate_level;
  logic [3:0] candidate_index;
  logic [6:0] candidate_first;
  logic list_finished;
  logic candidate_take;

  // Candidate slots, one per EPDCCH candidate buffer
  logic [1:0] slot_filled;
  logic [1:0] slot_requested;
  logic [1:0][1:0] slot_space;
  logic [1:0][2:0] slot_level;
  logic [1:0][3:0] slot_index;
  logic [1:0][6:0] slot_first;
  logic [1:0][9:0] slot_res;
  logic take_slot;
  logic gather_slot;
  logic [3:0] gather_slot_copy;
  logic [9:0] gather_res;
  logic [6:0] gather_first;
  logic [2:0] gather_level;
  logic [1:0] gather_space;
  logic [3:0] gather_index;
  logic pending_slot;

  // Gather requests, two sizes per candidate
  logic gather_size;
  logic [2:0] gather_size_copy;
  logic gather_pending;
  logic request_valid;
  logic request_ready;
  logic [8:0] request_word;
  logic [8:0] request_reads;
  logic [10:0] request_total;
  logic [6:0] request_length;
  logic [9:0] request_tag;
  logic gather_done;

  logic beat_valid;
  logic beat_ready;
  logic beat_start;
  logic beat_final;
  logic [1:0] beat_bank;
  logic [2:0] beat_group;
  logic [14:0] beat_select;
  logic [1:0][Lanes-1:0][1:0][14:0] beat_sum_select_copy;
  logic [4:0] beat_count;
  logic beat_first;
  logic [1:0][Lanes-1:0][7:0] beat_data_copy;
  logic [6:0] beat_length;
  logic [9:0] beat_tag;

  // Soft value path
  logic step_valid;
  logic [35:0] step_data;
  logic step_ready;
  logic dematcher_idle;
  logic output_empty;
  logic [35:0] output_data;

  // Start and end phases
  assign start = ~active & (pdcch_combine_start | epdcch_combine_start);

  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (phase_end) begin
      active <= 1'b0;
    end
  end

  // Latch the channel of the phase
  always_ff @(posedge clk) begin
    if (start) begin
      epdcch <= ~pdcch_combine_start;
      epdcch_copy <= {15{~pdcch_combine_start}};
    end
  end

  // Start the list once the channel is latched
  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      list_start <= 1'b0;
      list_start_copy <= '0;
    end else begin
      list_start <= start;
      list_start_copy <= {4{start}};
    end
  end

  // Select the fields of the phase's configuration copy, with a channel
  // copy for every 12 bits
  assign pdcch_fields = {pdcch_record.rnti, pdcch_record.subframe, pdcch_config.common_enable, pdcch_config.ue_enable,
                         pdcch_config.epdcch_pair_code, pdcch_config.epdcch_candidates};
  assign epdcch_fields = {epdcch_record.rnti, epdcch_record.subframe, epdcch_config.common_enable,
                          epdcch_config.ue_enable, epdcch_config.epdcch_pair_code, epdcch_config.epdcch_candidates};

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_phase_field
    assign phase_fields[bit_index] = epdcch_copy[bit_index / 12] ? epdcch_fields[bit_index] : pdcch_fields[bit_index];
  end

  assign {phase_rnti, phase_subframe, phase_common_enable, phase_ue_enable, phase_pair_code, phase_candidates}
    = phase_fields;

  // End when the list is done and the last beat has left
  assign phase_end = active & ~list_start & list_finished & ~|slot_filled & ~|slot_requested & ~gather_pending
                   & request_ready & ~beat_valid & dematcher_idle & output_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      pdcch_combine_done <= 1'b0;
      epdcch_combine_done <= 1'b0;
    end else begin
      pdcch_combine_done <= phase_end & ~epdcch & ~phase_abort;
      epdcch_combine_done <= phase_end & epdcch & ~phase_abort;
    end
  end

  search_space u_search_space (
    .clk             (clk),
    .reset           (reset),
    .abort           (phase_abort),
    .start_copy      (list_start_copy),
    .epdcch_copy     ({epdcch_copy[14], epdcch_copy[10:5]}),
    .cce_count       (pdcch_cce_count),
    .rnti            (phase_rnti),
    .subframe        (phase_subframe),
    .common_enable   (phase_common_enable),
    .ue_enable       (phase_ue_enable),
    .pair_code       (phase_pair_code),
    .epdcch_counts   (phase_candidates),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate_space (candidate_space),
    .candidate_level (candidate_level),
    .candidate_index (candidate_index),
    .candidate_first (candidate_first),
    .finished        (list_finished)
  );

  // Take candidates into free slots. An EPDCCH candidate also waits until
  // the equalizer has answered the open request.
  assign candidate_ready = active & ~slot_filled[take_slot] & ~slot_requested[take_slot]
                         & ~(epdcch & |slot_requested);
  assign candidate_take = candidate_valid & candidate_ready;

  always_ff @(posedge clk) begin
    if (reset || phase_abort || start) begin
      slot_filled <= 2'b00;
      slot_requested <= 2'b00;
      take_slot <= 1'b0;
      pending_slot <= 1'b0;
    end else begin
      if (candidate_take) begin
        take_slot <= ~take_slot;
        pending_slot <= take_slot;
        if (epdcch) begin
          slot_requested[take_slot] <= 1'b1;
        end else begin
          slot_filled[take_slot] <= 1'b1;
        end
      end
      if (epdcch_candidate_done && slot_requested[pending_slot]) begin
        slot_requested[pending_slot] <= 1'b0;
        slot_filled[pending_slot] <= 1'b1;
      end
      if (gather_done && gather_size) begin
        slot_filled[gather_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take) begin
      slot_space[take_slot] <= candidate_space;
      slot_level[take_slot] <= candidate_level;
      slot_index[take_slot] <= candidate_index;
      slot_first[take_slot] <= candidate_first;
    end
    if (epdcch_candidate_done) begin
      slot_res[pending_slot] <= epdcch_candidate_res;
    end
  end

  // Ask the equalizer for the candidate
  always_ff @(posedge clk) begin
    if (reset || phase_abort) begin
      epdcch_candidate_start <= 1'b0;
    end else begin
      epdcch_candidate_start <= candidate_take & epdcch;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take) begin
      epdcch_candidate_buffer <= take_slot;
      epdcch_candidate_level <= candidate_level;
      epdcch_candidate_ecce <= candidate_first[4:0];
    end
  end

  // Gather each filled slot for size 0, then size 1
  always_ff @(posedge clk) begin
    if (reset || phase_abort || start) begin
      gather_slot <= 1'b0;
      gather_slot_copy <= '0;
      gather_size <= 1'b0;
      gather_size_copy <= '0;
      gather_pending <= 1'b0;
    end else begin
      if (request_valid && request_ready) begin
        gather_pending <= 1'b1;
      end else if (gather_done) begin
        gather_pending <= 1'b0;
        gather_size <= ~gather_size;
        gather_size_copy <= {3{~gather_size}};
        if (gather_size) begin
          gather_slot <= ~gather_slot;
          gather_slot_copy <= {4{~gather_slot}};
        end
      end
    end
  end

  // Read the gathered slot, with a slot copy for each group of fields
  assign gather_res[4:0] = slot_res[gather_slot_copy[0]][4:0];
  assign gather_res[9:5] = slot_res[gather_slot_copy[3]][9:5];
  assign gather_first = slot_first[gather_slot_copy[1]];
  assign gather_level = slot_level[gather_slot_copy[2]];
  assign gather_space = slot_space[gather_slot_copy[2]];
  assign gather_index = slot_index[gather_slot_copy[2]];

  // Pick the code length three times, each with its own select copies
  logic [2:0][6:0] length_choice;

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      if (epdcch_copy[11 + part]) begin
        length_choice[part] = gather_size_copy[part] ? epdcch_config.epdcch_dci_size_2
                                                     : epdcch_config.epdcch_dci_size_1;
      end else if (!gather_size_copy[part]) begin
        length_choice[part] = pdcch_config.dci_size_1;
      end else if (gather_space == SpaceCommon) begin
        length_choice[part] = pdcch_config.dci_size_common;
      end else begin
        length_choice[part] = pdcch_config.dci_size_2;
      end
    end
  end

  assign request_length = {length_choice[2][6:5], length_choice[1][4:3], length_choice[0][2:0]};

  // Describe the decode: its LLR words, length, code size and tag
  assign request_valid = active & slot_filled[gather_slot] & ~gather_pending;

  always_comb begin
    if (epdcch_copy[4]) begin
      request_word = 9'd0;
      request_total = {gather_res, 1'b0};
      request_reads = 9'((11'(gather_res) + 11'd3) >> 2);
    end else begin
      request_word = 9'((10'(gather_first) * 10'd9) >> 1);
      request_total = 11'd72 << gather_level;
      request_reads = 9'((request_total + {6'd0, gather_first[0], 3'd0} + 11'd15) >> 4);
    end
    request_tag = {gather_space, gather_level, gather_index, gather_size};
  end

  llr_gather #(
    .LANES     (Lanes),
    .LLR_WIDTH (8),
    .DEPTH     (4)
  ) u_llr_gather (
    .clk              (clk),
    .reset            (reset),
    .abort            (phase_abort),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_epdcch   (epdcch),
    .request_buffer   (gather_slot),
    .request_word     (request_word),
    .request_offset   (~epdcch & gather_first[0]),
    .request_reads    (request_reads),
    .request_total    (request_total),
    .request_length   (request_length),
    .request_tag      (request_tag),
    .done             (gather_done),
    .llr_read_enable  (llr_read_enable),
    .llr_read_address (llr_read_address),
    .llr_read_data    (llr_read_data),
    .llr_read_access_next (llr_read_access_next),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_start       (beat_start),
    .beat_final       (beat_final),
    .beat_bank        (beat_bank),
    .beat_group       (beat_group),
    .beat_select      (beat_select),
    .beat_sum_select_copy (beat_sum_select_copy),
    .beat_count       (beat_count),
    .beat_first       (beat_first),
    .beat_data_copy   (beat_data_copy),
    .beat_length      (beat_length),
    .beat_tag         (beat_tag)
  );

  rate_dematcher #(
    .LANES     (Lanes),
    .LLR_WIDTH (8),
    .SUM_WIDTH (12)
  ) u_rate_dematcher (
    .clk         (clk),
    .reset       (reset),
    .abort       (phase_abort),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_start  (beat_start),
    .beat_final  (beat_final),
    .beat_bank   (beat_bank),
    .beat_group  (beat_group),
    .beat_select (beat_select),
    .beat_sum_select_copy (beat_sum_select_copy),
    .beat_count  (beat_count),
    .beat_first  (beat_first),
    .beat_data_copy (beat_data_copy),
    .beat_length (beat_length),
    .beat_tag    (beat_tag),
    .step_valid  (step_valid),
    .step_data   (step_data),
    .step_ready  (step_ready),
    .idle        (dematcher_idle)
  );

  soft_output_buffer #(
    .WIDTH (36)
  ) u_soft_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .abort     (phase_abort),
    .scan_en   (scan_en),
    .in_valid  (step_valid),
    .in_data   (step_data),
    .in_ready  (step_ready),
    .out_valid (soft_valid),
    .out_data  (output_data),
    .out_ready (soft_ready),
    .empty     (output_empty)
  );

  assign soft_data = output_data[23:0];
  assign soft_first = output_data[24];
  assign soft_last = output_data[25];
  assign soft_tag = output_data[35:26];

endmodule
