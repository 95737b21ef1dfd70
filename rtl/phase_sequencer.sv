// PDCCH and EPDCCH phase sequencer

module phase_sequencer
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Symbol events and shadow
  input  logic             symbol_start,
  input  logic [3:0]       symbol_index,
  input  logic [3:0]       subframe_index,
  input  logic             shadow_ready,
  input  config_t          tone_config,
  input  logic             band_change,
  output logic             subframe_start,

  // Subframe records
  input  logic             subframe_record_valid,
  input  subframe_record_t subframe_record,
  output logic             subframe_record_taken,

  // Phase copies
  output config_t          pdcch_config,
  output subframe_record_t pdcch_record,
  output config_t          epdcch_config,
  output subframe_record_t epdcch_record,

  // Steps
  output logic             reg_map_start,
  input  logic             reg_map_done,
  input  logic             serving_crs_done,
  input  logic             serving_dmrs_done,
  output logic             pdcch_equalize_start,
  input  logic             pdcch_equalize_done,
  output logic             pdcch_combine_start,
  input  logic             pdcch_combine_done,
  output logic             epdcch_combine_start,
  input  logic             epdcch_combine_done,
  output logic             phase_abort,

  // Events
  output logic             pdcch_abandoned,
  output logic             epdcch_abandoned,
  output logic             record_stale,
  output logic             pdcch_completed,
  output logic             epdcch_completed
);

  typedef enum logic [2:0] {
    Idle,
    PdcchWait,
    PdcchMap,
    PdcchEqualize,
    PdcchCombine,
    EpdcchWait,
    EpdcchCombine,
    Done
  } state_t;

  state_t state;
  logic [3:0] latest_subframe;
  logic next_pending;
  logic crs_seen;
  logic dmrs_seen;
  logic [3:0] dmrs_subframe;
  logic map_done_seen;
  logic epdcch_wanted;
  logic epdcch_dropped;
  logic [2:0] epdcch_deadline;

  // Recognize a later subframe at its first symbol start
  logic symbol_seen;
  logic [3:0] previous_symbol;
  logic [3:0] previous_subframe;
  logic symbol_0_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_seen <= 1'b0;
    end else if (symbol_start) begin
      symbol_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      previous_symbol <= symbol_index;
      previous_subframe <= subframe_index;
    end
  end

  assign subframe_start = symbol_start
                        & (~symbol_seen | (subframe_index != previous_subframe)
                           | (symbol_index <= previous_symbol));
  assign symbol_0_start = symbol_start & (symbol_index == 4'd0);

  // Past the first symbol that EPDCCH reads, a second subframe start, or a new n_rb
  logic pending_after;
  logic epdcch_overdue;

  assign pending_after = next_pending | subframe_start;
  assign epdcch_overdue = (symbol_start & pending_after & (symbol_index >= {1'b0, epdcch_deadline}))
                        | (subframe_start & next_pending)
                        | band_change;

  // Match the record against the latest subframe
  logic [3:0] following_subframe;
  logic record_evaluate;
  logic record_bad;
  logic record_current;
  logic record_following;
  logic record_wanted;
  logic record_take;
  logic record_discard;

  assign following_subframe = (latest_subframe == 4'd9) ? 4'd0 : latest_subframe + 4'd1;
  assign record_evaluate = subframe_record_valid & (state != Idle) & ~subframe_start;
  assign record_bad = (subframe_record.cfi == 2'd0) | (subframe_record.subframe > 4'd9);
  assign record_current = subframe_record.subframe == latest_subframe;
  assign record_following = subframe_record.subframe == following_subframe;
  assign record_wanted = (state == PdcchWait) | next_pending;
  assign record_take = record_evaluate & ~record_bad & record_current & (state == PdcchWait);
  assign record_discard = record_evaluate
                        & (record_bad | (record_current ? ~record_wanted : ~record_following));
  assign subframe_record_taken = record_take | record_discard;

  // EPDCCH deadline symbol from the start symbol
  logic small_band;
  logic [2:0] start_symbol;
  logic [2:0] region_symbol;
  logic [2:0] deadline_next;

  always_comb begin
    small_band = tone_config.n_rb <= 7'd10;
    region_symbol = small_band ? 3'd4 : 3'd3;
    if (tone_config.epdcch_start_symbol != 3'd0) begin
      start_symbol = tone_config.epdcch_start_symbol;
    end else begin
      start_symbol = {1'b0, subframe_record.cfi} + {2'b0, small_band};
    end
    deadline_next = (start_symbol < region_symbol) ? start_symbol : region_symbol;
  end

  // Copy the subframe's configuration when PDCCH takes its record
  logic phase_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (record_take | reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  config_t config_copy;

  always_ff @(posedge phase_clk) begin
    if (reset) begin
      pdcch_config <= '0;
      config_copy <= '0;
      pdcch_record <= '0;
    end else begin
      pdcch_config <= tone_config;
      config_copy <= tone_config;
      pdcch_record <= subframe_record;
    end
  end

  // EPDCCH(n) ends before PDCCH(n + 1) takes a record, so both share the
  // copy; the EPDCCH side reads its own register of it
  assign epdcch_config = config_copy;
  assign epdcch_record = pdcch_record;

  // Estimates seen for the latest subframe. The writer drops the done pulse of a set
  // that ended at the port before the subframe's first RE, and a done in the cycle of
  // the start itself belongs to that earlier set, so the clear wins.
  always_ff @(posedge clk) begin
    if (reset || subframe_start) begin
      crs_seen <= 1'b0;
    end else if (serving_crs_done) begin
      crs_seen <= 1'b1;
    end
  end

  // DMRS estimates belong to the subframe of the last symbol 13
  always_ff @(posedge clk) begin
    if (reset) begin
      dmrs_seen <= 1'b0;
      dmrs_subframe <= '0;
    end else if (symbol_start && symbol_index == 4'd13) begin
      dmrs_seen <= 1'b0;
      dmrs_subframe <= subframe_index;
    end else if (serving_dmrs_done) begin
      dmrs_seen <= 1'b1;
    end
  end

  // Phase state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      latest_subframe <= '0;
      next_pending <= 1'b0;
      map_done_seen <= 1'b0;
      epdcch_wanted <= 1'b0;
      epdcch_dropped <= 1'b0;
      epdcch_deadline <= '0;
      reg_map_start <= 1'b0;
      pdcch_equalize_start <= 1'b0;
      pdcch_combine_start <= 1'b0;
      epdcch_combine_start <= 1'b0;
      phase_abort <= 1'b0;
      pdcch_abandoned <= 1'b0;
      epdcch_abandoned <= 1'b0;
      record_stale <= 1'b0;
      pdcch_completed <= 1'b0;
      epdcch_completed <= 1'b0;
    end else begin
      reg_map_start <= 1'b0;
      pdcch_equalize_start <= 1'b0;
      pdcch_combine_start <= 1'b0;
      epdcch_combine_start <= 1'b0;
      phase_abort <= 1'b0;
      pdcch_abandoned <= 1'b0;
      epdcch_abandoned <= 1'b0;
      record_stale <= record_discard;
      pdcch_completed <= 1'b0;
      epdcch_completed <= 1'b0;

      if (subframe_start) begin
        latest_subframe <= subframe_index;
      end

      // Drop the pending subframe at the next subframe start
      if (subframe_start && next_pending) begin
        pdcch_abandoned <= 1'b1;
        if (tone_config.epdcch_enable) begin
          epdcch_abandoned <= 1'b1;
        end
      end

      case (state)
        Idle: begin
          if (symbol_0_start && shadow_ready) begin
            state <= PdcchWait;
          end
        end

        PdcchWait: begin
          if (subframe_start) begin
            pdcch_abandoned <= 1'b1;
            epdcch_abandoned <= tone_config.epdcch_enable;
          end else if (record_take) begin
            reg_map_start <= 1'b1;
            map_done_seen <= 1'b0;
            epdcch_wanted <= tone_config.epdcch_enable;
            epdcch_dropped <= 1'b0;
            epdcch_deadline <= deadline_next;
            state <= PdcchMap;
          end
        end

        PdcchMap: begin
          if (subframe_start) begin
            phase_abort <= 1'b1;
            pdcch_abandoned <= 1'b1;
            epdcch_abandoned <= epdcch_wanted;
            state <= PdcchWait;
          end else begin
            if (reg_map_done) begin
              map_done_seen <= 1'b1;
            end
            if (map_done_seen && crs_seen) begin
              pdcch_equalize_start <= 1'b1;
              state <= PdcchEqualize;
            end
          end
        end

        PdcchEqualize: begin
          if (pdcch_equalize_done) begin
            pdcch_combine_start <= 1'b1;
            next_pending <= subframe_start;
            state <= PdcchCombine;
          end else if (subframe_start) begin
            phase_abort <= 1'b1;
            pdcch_abandoned <= 1'b1;
            epdcch_abandoned <= epdcch_wanted;
            state <= PdcchWait;
          end
        end

        PdcchCombine: begin
          next_pending <= pending_after;
          if (epdcch_overdue && epdcch_wanted && !epdcch_dropped) begin
            epdcch_abandoned <= 1'b1;
            epdcch_dropped <= 1'b1;
          end
          if (pdcch_combine_done) begin
            pdcch_completed <= 1'b1;
            if (epdcch_wanted && !epdcch_dropped && !epdcch_overdue) begin
              state <= EpdcchWait;
            end else if (pending_after) begin
              next_pending <= 1'b0;
              state <= PdcchWait;
            end else begin
              state <= Done;
            end
          end
        end

        EpdcchWait: begin
          next_pending <= pending_after;
          if (epdcch_overdue) begin
            epdcch_abandoned <= 1'b1;
            next_pending <= 1'b0;
            state <= PdcchWait;
          end else if (dmrs_seen && dmrs_subframe == epdcch_record.subframe) begin
            epdcch_combine_start <= 1'b1;
            state <= EpdcchCombine;
          end
        end

        EpdcchCombine: begin
          next_pending <= pending_after;
          if (epdcch_combine_done) begin
            epdcch_completed <= 1'b1;
            if (pending_after) begin
              next_pending <= 1'b0;
              state <= PdcchWait;
            end else begin
              state <= Done;
            end
          end else if (epdcch_overdue) begin
            phase_abort <= 1'b1;
            epdcch_abandoned <= 1'b1;
            next_pending <= 1'b0;
            state <= PdcchWait;
          end
        end

        Done: begin
          if (subframe_start) begin
            state <= PdcchWait;
          end
        end

        default: state <= Idle;
      endcase
    end
  end

endmodule
